# Cluster cycle model

import collections

from model.cell import BEAT_BYTES, BEATS, PORTS, classify, split_beats

SLOT_CYCLES = 8
STAMP_MODULO = 4096
VOQ_DEPTH = 64
CELLS_PER_INPUT = 128
CREDIT_MAX = 63

# A cell whose last beat is taken in cycle t is pushed to its VOQs at the
# end of t+3, so its heads are valid from t+4. This sets the 13 to 20 cycles.
CHECK_DELAY = 3
POINTER_DELAY = 2
SPINE_OUTPUT_PHASE = 4
EGRESS_PHASE = 6
RESET_READY_DELAY = 3


def outputs_of(bitmap):
    return [o for o in range(PORTS) if bitmap >> o & 1]


class Slice:
    def __init__(self, cells_per_input, cycle=0):
        self.free = set(range(cells_per_input))
        self.pointer = None
        self.take_pointer(cycle)
        self.voqs = [collections.deque() for _ in range(PORTS)]
        self.reserved = [0] * PORTS
        self.fanout = {}
        self.store = {}
        self.beats = []
        self.cell_pointer = None
        self.bitmap = 0
        self.cell_reserved = False
        self.holding = False
        self.snapshot = [None] * PORTS
        self.free_q = 0
        self.grant_q = 0
        self.matched = False
        self.request_pointer = None
        self.match_pointer = None
        self.match_outputs = 0
        self.synced_from = cycle
        self.counters = collections.Counter()

    def take_pointer(self, cycle):
        if self.pointer is None and self.free:
            self.pointer = min(self.free)
            self.free.remove(self.pointer)
            self.pointer_ready = cycle + POINTER_DELAY

    def release(self, pointer, cycle):
        assert pointer not in self.free, "pointer freed twice"
        self.free.add(pointer)
        self.take_pointer(cycle)

    def buffer_free(self):
        return len(self.free) + (self.pointer is not None)

    def voq_busy(self):
        return sum(1 << o for o in range(PORTS) if self.voqs[o])

    def has_space(self, outputs):
        return all(len(self.voqs[o]) + self.reserved[o] < VOQ_DEPTH for o in outputs)

    def ready(self, cycle):
        if not self.beats:
            return self.pointer is not None and cycle >= self.pointer_ready
        return not self.holding

    def reserve(self):
        for o in outputs_of(self.bitmap):
            self.reserved[o] += 1
        self.cell_reserved = True
        self.holding = False

    def take_beat(self, cycle, data, last, slot):
        if not self.beats:
            self.cell_pointer = self.pointer
            self.pointer = None
            self.take_pointer(cycle)
            self.bitmap = data[0]
            self.cell_reserved = False
            if not last and self.has_space(outputs_of(self.bitmap)):
                self.reserve()
            elif not last:
                self.holding = True
        self.beats.append(data)
        if not last:
            return None
        record = (self.beats, self.cell_pointer, self.bitmap, self.cell_reserved, slot)
        self.beats = []
        return record

    def check(self, record, cycle):
        beats, pointer, bitmap, reserved, stamp = record
        if reserved:
            for o in outputs_of(bitmap):
                self.reserved[o] -= 1
        verdict = classify(beats)
        if verdict != "ok":
            self.counters["drops_" + verdict] += 1
            self.release(pointer, cycle)
            return
        self.store[pointer] = b"".join(beats)
        self.fanout[pointer] = len(outputs_of(bitmap))
        for o in outputs_of(bitmap):
            self.voqs[o].append((stamp, pointer))
            assert len(self.voqs[o]) <= VOQ_DEPTH, "VOQ overflow"
        self.counters["cells_accepted"] += 1

    def request(self, cycle, slot, enable):
        if self.matched or cycle < self.synced_from:
            return 0, 0, None
        usable = self.free_q & enable & ~self.grant_q
        candidates = [o for o in range(PORTS) if self.snapshot[o] and usable >> o & 1]
        if not candidates:
            return 0, 0, None
        ages = {o: (slot - self.snapshot[o][0]) % STAMP_MODULO for o in candidates}
        oldest = max(ages.values())
        first = min(o for o in candidates if ages[o] == oldest)
        stamp, pointer = self.snapshot[first]
        mask = sum(1 << o for o in candidates if self.snapshot[o] == (stamp, pointer))
        return mask, stamp, pointer


# Buffer behind one egress port
class Downstream:
    def __init__(self, capacity, delay):
        self.capacity = capacity
        self.delay = delay
        self.current = []
        self.last_cycle = None
        self.first_cycle = None
        self.returning = []
        self.cells = []
        self.beat_cycles = []
        self.cut = 0

    def receive(self, cycle, beat, data, last):
        self.beat_cycles.append(cycle)
        if beat == 0:
            assert not self.current, "new cell inside a cell"
            self.returning = [c for c in self.returning if c >= cycle]
            assert len(self.returning) < self.capacity, "more cells in flight than credits"
            self.first_cycle = cycle
        else:
            assert self.last_cycle == cycle - 1 and len(self.current) == beat, "beat gap"
        self.current.append(data)
        self.last_cycle = cycle
        if last:
            self.cells.append((self.first_cycle, b"".join(self.current)))
            self.current = []
            self.returning.append(cycle + self.delay)
            return cycle + self.delay
        return None

    def tick(self, cycle):
        # A gap inside a cell means it was cut short, so drop it and return its credit
        if self.current and self.last_cycle < cycle:
            self.current = []
            self.cut += 1
            self.returning.append(cycle + self.delay)
            return cycle + self.delay
        return None


class Cluster:
    def __init__(self, credits=8, credit_delay=1, cells_per_input=CELLS_PER_INPUT):
        self.cells_per_input = cells_per_input
        self.cycle = 0
        self.origin = 0
        self.enable = 0xFF
        self.credit = [min(credits, CREDIT_MAX)] * PORTS
        self.in_flight = [0] * PORTS
        self.downstream = [Downstream(credits, credit_delay) for _ in range(PORTS)]
        self.sources = [collections.deque() for _ in range(PORTS)]
        self.last_taken = [[] for _ in range(PORTS)]
        self.egress = collections.defaultdict(list)
        self.returns = collections.defaultdict(list)
        self.reset_core()

    def reset_core(self):
        t = self.cycle
        self.slices = [Slice(self.cells_per_input, t) for _ in range(PORTS)]
        for s in self.slices:
            s.pointer_ready = t + RESET_READY_DELAY
            s.synced_from = t + SLOT_CYCLES
        self.origin = t
        self.events = collections.defaultdict(list)
        self.requests = [(0, 0, None)] * PORTS
        self.rr = [0] * PORTS
        self.granted = 0

        # Beats up to t+1 were already past the spine, later ones are lost
        for cycle in [c for c in self.egress if c >= t + 2]:
            del self.egress[cycle]

        # Give back the credits of grants whose first beat never left
        for o in range(PORTS):
            self.credit[o] = min(CREDIT_MAX, self.credit[o] + self.in_flight[o])
            self.in_flight[o] = 0
        self.free_slot = sum(1 << o for o in range(PORTS) if self.credit[o] > 0)

    def offer(self, port, cell, length=BEATS, due=0):
        for data, last in split_beats(cell, length):
            self.sources[port].append((due, data, last))

    def offer_stream(self, port, stream, due=0):
        for data, last in stream:
            self.sources[port].append((due, data, last))

    def pulse_credits(self, output, count):
        self.downstream[output].capacity += count
        for n in range(count):
            self.returns[self.cycle + n + 1].append(output)

    def arbitrate(self, slot):
        grants = [0] * PORTS
        for o in range(PORTS):
            if not self.free_slot >> o & 1 or self.granted >> o & 1:
                continue
            bidders = [i for i in range(PORTS) if self.requests[i][0] >> o & 1]
            if not bidders:
                continue
            ages = {i: (slot - self.requests[i][1]) % STAMP_MODULO for i in bidders}
            oldest = max(ages.values())
            tied = [i for i in bidders if ages[i] == oldest]
            winner = min(tied, key=lambda i: (i - self.rr[o]) % PORTS)
            grants[winner] |= 1 << o
            self.rr[o] = (winner + 1) % PORTS
            self.granted |= 1 << o
            self.credit[o] -= 1
            self.in_flight[o] += 1
            assert self.credit[o] >= 0, "grant without a credit"
        return grants

    def start_read(self, index, pointer, outputs, cycle):
        s = self.slices[index]
        s.fanout[pointer] -= len(outputs_of(outputs))
        assert s.fanout[pointer] >= 0, "fanout counter below zero"
        s.counters["cells_sent"] += 1
        cell = s.store[pointer]
        for o in outputs_of(outputs):
            self.events[cycle + SPINE_OUTPUT_PHASE].append(("first_beat", o))
            for b in range(BEATS):
                data = cell[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]
                self.egress[cycle + EGRESS_PHASE + b].append((o, b, data))
        if s.fanout[pointer] == 0:
            self.events[cycle + BEATS].append(("free", index, pointer))

    def run_event(self, event, cycle):
        kind = event[0]
        if kind == "check":
            self.slices[event[1]].check(event[2], cycle)
        elif kind == "pop":
            voq = self.slices[event[1]].voqs[event[2]]
            assert voq, "pop of an empty VOQ"
            voq.popleft()
        elif kind == "read":
            self.start_read(event[1], event[2], event[3], cycle)
        elif kind == "free":
            s = self.slices[event[1]]
            assert s.fanout[event[2]] == 0, "live cell freed"
            del s.store[event[2]]
            del s.fanout[event[2]]
            s.release(event[2], cycle)
        elif kind == "first_beat":
            self.in_flight[event[1]] -= 1

    def step(self):
        t = self.cycle
        phase = (t - self.origin) % SLOT_CYCLES
        slot = ((t - self.origin) // SLOT_CYCLES) % STAMP_MODULO

        # Sample ingress with this cycle's ready
        taken = []
        for p, s in enumerate(self.slices):
            source = self.sources[p]
            if source and source[0][0] <= t and s.ready(t):
                taken.append((p, source.popleft()))

        # Request half in even phases
        if phase % 2 == 0:
            requests = [s.request(t, slot, self.enable) for s in self.slices]
        heads = [[voq[0] if voq else None for voq in s.voqs] for s in self.slices]

        # Register ingress state
        for s in self.slices:
            if s.holding and s.has_space(outputs_of(s.bitmap)):
                s.reserve()
        for p, (due, data, last) in taken:
            record = self.slices[p].take_beat(t, data, last, slot)
            if last:
                self.last_taken[p].append(t)
            if record:
                self.events[t + CHECK_DELAY].append(("check", p, record))

        for event in self.events.pop(t, []):
            self.run_event(event, t)

        # Grant half in odd phases
        if phase % 2 == 0:
            self.requests = requests
            for s, request in zip(self.slices, requests):
                s.request_pointer = request[2]
        else:
            grants = self.arbitrate(slot)

        # Close the slot with the next free vector and the final matches.
        # The vector sees this cycle's grants but not this cycle's credit
        # return, which counts from the next slot.
        if phase == SLOT_CYCLES - 1:
            self.free_slot = sum(1 << o for o in range(PORTS) if self.credit[o] > 0)
            self.granted = 0
            sched_free = self.free_slot
        elif phase % 2 == 1:
            sched_free = self.free_slot & ~self.granted

        for o in self.returns.pop(t, []):
            self.credit[o] = min(CREDIT_MAX, self.credit[o] + 1)
        if phase % 2 == 1:
            for i, s in enumerate(self.slices):
                s.free_q = sched_free
                s.grant_q = grants[i]
                if grants[i]:
                    s.matched = True
                    s.match_pointer = s.request_pointer
                    s.match_outputs |= grants[i]
                for o in outputs_of(grants[i]):
                    self.events[t + 1].append(("pop", i, o))
        if phase == SLOT_CYCLES - 1:
            for i, s in enumerate(self.slices):
                if s.matched:
                    self.events[t + 1].append(("read", i, s.match_pointer, s.match_outputs))
                s.matched = False
                s.match_outputs = 0

        # Egress ports and the buffers behind them
        for o, b, data in self.egress.pop(t, []):
            back = self.downstream[o].receive(t, b, data, b == BEATS - 1)
            if back is not None:
                self.returns[back + 1].append(o)
        for o, receiver in enumerate(self.downstream):
            back = receiver.tick(t)
            if back is not None:
                self.returns[back + 1].append(o)

        for s, head in zip(self.slices, heads):
            s.snapshot = head
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def busy(self):
        return (any(self.sources) or self.events or self.egress or self.returns
                or any(s.beats or s.matched or any(s.voqs) for s in self.slices)
                or any(d.current for d in self.downstream))

    def drain(self, limit=100000):
        for _ in range(limit):
            if not self.busy():
                return True
            self.step()
        return False

    def counters(self):
        total = collections.Counter()
        for s in self.slices:
            total.update(s.counters)
        return total
