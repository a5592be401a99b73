diff --git a/model/cluster.py b/model/cluster.py
index 073311d..023f5fa 100644
--- a/model/cluster.py
+++ b/model/cluster.py
@@ -18,6 +18,11 @@ SPINE_OUTPUT_PHASE = 4
 EGRESS_PHASE = 6
 RESET_READY_DELAY = 3
 
+# Stop sequence: cycles for cfg_stop to reach the slices, and cycles from
+# the scheduler's halt until the last cell has left the egress ports
+STOP_SETTLE = 7
+STOP_WAIT = 24
+
 
 def outputs_of(bitmap):
     return [o for o in range(PORTS) if bitmap >> o & 1]
@@ -45,6 +50,11 @@ class Slice:
         self.match_pointer = None
         self.match_outputs = 0
         self.synced_from = cycle
+        self.stopped = False
+        self.enable_sample = 0xFF
+        self.disabled = 0
+        self.drain_next = 0
+        self.reading = None
         self.counters = collections.Counter()
 
     def take_pointer(self, cycle):
@@ -69,7 +79,7 @@ class Slice:
 
     def ready(self, cycle):
         if not self.beats:
-            return self.pointer is not None and cycle >= self.pointer_ready
+            return self.pointer is not None and cycle >= self.pointer_ready and not self.stopped
         return not self.holding
 
     def reserve(self):
@@ -113,6 +123,26 @@ class Slice:
             assert len(self.voqs[o]) <= VOQ_DEPTH, "VOQ overflow"
         self.counters["cells_accepted"] += 1
 
+    def drain(self, cycle):
+        # Take the first disabled VOQ at or after the pointer that no grant
+        # of this slot has popped
+        if cycle < self.synced_from:
+            return None
+        candidates = [o for o in range(PORTS)
+                      if self.voqs[o] and self.disabled >> o & 1 and not self.match_outputs >> o & 1]
+        if not candidates:
+            return None
+        output = min(candidates, key=lambda o: (o - self.drain_next) % PORTS)
+        pointer = self.voqs[output][0][1]
+        if pointer == self.reading:
+            return None
+        self.drain_next = (output + 1) % PORTS
+        self.voqs[output].popleft()
+        self.fanout[pointer] -= 1
+        assert self.fanout[pointer] >= 0, "fanout counter below zero"
+        self.counters["drained"] += 1
+        return output, pointer
+
     def request(self, cycle, slot, enable):
         if self.matched or cycle < self.synced_from:
             return 0, 0, None
@@ -191,6 +221,12 @@ class Cluster:
             s.pointer_ready = t + RESET_READY_DELAY
             s.synced_from = t + SLOT_CYCLES
         self.origin = t
+        self.enable = 0xFF
+        self.stop_state = None
+        self.halt = False
+        self.halted = None
+        self.drained_q = False
+        self.gate_closed = None
         self.events = collections.defaultdict(list)
         self.requests = [(0, 0, None)] * PORTS
         self.rr = [0] * PORTS
@@ -241,9 +277,11 @@ class Cluster:
 
     def start_read(self, index, pointer, outputs, cycle):
         s = self.slices[index]
+        assert pointer in s.fanout, "read of a freed cell"
         s.fanout[pointer] -= len(outputs_of(outputs))
         assert s.fanout[pointer] >= 0, "fanout counter below zero"
         s.counters["cells_sent"] += 1
+        s.reading = pointer
         cell = s.store[pointer]
         for o in outputs_of(outputs):
             self.events[cycle + SPINE_OUTPUT_PHASE].append(("first_beat", o))
@@ -266,14 +304,48 @@ class Cluster:
         elif kind == "free":
             s = self.slices[event[1]]
             assert s.fanout[event[2]] == 0, "live cell freed"
+            assert s.reading != event[2], "cell freed while it is read"
             del s.store[event[2]]
             del s.fanout[event[2]]
             s.release(event[2], cycle)
         elif kind == "first_beat":
             self.in_flight[event[1]] -= 1
 
+    def stop(self):
+        # Clear CLOCK_ENABLE
+        self.stop_state = ("settle", self.cycle + STOP_SETTLE)
+        for s in self.slices:
+            s.stopped = True
+
+    def run_stop(self, t):
+        # Halt the scheduler once no cell is arriving, then close the gate
+        # once the last cell has left and no disabled VOQ holds a cell
+        if self.stop_state is None or self.gate_closed is not None:
+            return
+        stage, until = self.stop_state
+        drained = self.drained_q
+        self.drained_q = not any(s.voq_busy() & ~self.enable & 0xFF for s in self.slices)
+        if t < until:
+            return
+        if stage == "settle":
+            checking = any(event[0] == "check" for events in self.events.values() for event in events)
+            if not checking and not any(s.beats for s in self.slices):
+                self.halt = True
+                self.halted = t
+                self.stop_state = ("wait", t + STOP_WAIT)
+        elif drained:
+            self.gate_closed = t
+
     def step(self):
         t = self.cycle
+
+        # A closed root gate leaves only the credit counters running
+        if self.gate_closed is not None:
+            for o in self.returns.pop(t, []):
+                self.credit[o] = min(CREDIT_MAX, self.credit[o] + 1)
+            self.cycle += 1
+            return
+
         phase = (t - self.origin) % SLOT_CYCLES
         slot = ((t - self.origin) // SLOT_CYCLES) % STAMP_MODULO
 
@@ -286,7 +358,7 @@ class Cluster:
 
         # Request half in even phases
         if phase % 2 == 0:
-            requests = [s.request(t, slot, self.enable) for s in self.slices]
+            requests = [s.request(t, slot, s.enable_sample) for s in self.slices]
         heads = [[voq[0] if voq else None for voq in s.voqs] for s in self.slices]
 
         # Register ingress state
@@ -303,6 +375,20 @@ class Cluster:
         for event in self.events.pop(t, []):
             self.run_event(event, t)
 
+        # Drain disabled VOQs in phase 5. The snapshot keeps the popped head,
+        # so its output leaves the free vector for the phase 6 request.
+        drained = [0] * PORTS
+        if phase == 5:
+            for i, s in enumerate(self.slices):
+                result = s.drain(t)
+                if result is None:
+                    continue
+                output, pointer = result
+                assert not self.requests[i][0] >> output & 1, "drained head was requested"
+                drained[i] = 1 << output
+                if s.fanout[pointer] == 0:
+                    self.events[t + 1].append(("free", i, pointer))
+
         # Grant half in odd phases
         if phase % 2 == 0:
             self.requests = requests
@@ -316,6 +402,8 @@ class Cluster:
         # return, which counts from the next slot.
         if phase == SLOT_CYCLES - 1:
             self.free_slot = sum(1 << o for o in range(PORTS) if self.credit[o] > 0)
+            if self.halt:
+                self.free_slot = 0
             self.granted = 0
             sched_free = self.free_slot
         elif phase % 2 == 1:
@@ -325,7 +413,7 @@ class Cluster:
             self.credit[o] = min(CREDIT_MAX, self.credit[o] + 1)
         if phase % 2 == 1:
             for i, s in enumerate(self.slices):
-                s.free_q = sched_free
+                s.free_q = sched_free & ~drained[i]
                 s.grant_q = grants[i]
                 if grants[i]:
                     s.matched = True
@@ -339,6 +427,13 @@ class Cluster:
                     self.events[t + 1].append(("read", i, s.match_pointer, s.match_outputs))
                 s.matched = False
                 s.match_outputs = 0
+                s.reading = None
+
+        # Sample the enables with the snapshot of every odd phase
+        if phase % 2 == 1:
+            for s in self.slices:
+                s.enable_sample = self.enable
+                s.disabled = ~self.enable & 0xFF
 
         # Egress ports and the buffers behind them
         for o, b, data in self.egress.pop(t, []):
@@ -352,6 +447,7 @@ class Cluster:
 
         for s, head in zip(self.slices, heads):
             s.snapshot = head
+        self.run_stop(t)
         self.cycle += 1
 
     def run(self, cycles):
diff --git a/model/selftest.py b/model/selftest.py
index 7cd5789..3c1f7f0 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -7,7 +7,7 @@ import zlib
 
 from model import figures
 from model.cell import ERROR_CASES, PORTS, case_stream, classify, drop_counts, make_cell, split_beats
-from model.cluster import CELLS_PER_INPUT, SLOT_CYCLES, Cluster
+from model.cluster import CELLS_PER_INPUT, SLOT_CYCLES, STOP_WAIT, VOQ_DEPTH, Cluster
 
 IDLE_LATENCY = [14, 13, 20, 19, 18, 17, 16, 15]
 LATENCY_LIMIT = 25
@@ -117,16 +117,239 @@ def test_full_buffer():
     check_delivery(cluster, offered, 3)
 
 
-def test_egress_disable():
+def drained_run(cluster, offered, output):
+    # Return the cells that left the output, in the order of each input
+    left = [offered[data] for _, data in cluster.downstream[output].cells if data in offered]
+    assert len(left) == len(set(left)), f"output {output} took a cell twice"
+    for port in range(PORTS):
+        order = [k for p, k, _ in left if p == port]
+        assert order == sorted(order), f"input {port} to output {output} out of order"
+    return set(left)
+
+
+def check_buffers_empty(cluster, initial_credits):
+    for s in cluster.slices:
+        assert s.buffer_free() == CELLS_PER_INPUT, "buffer cells leaked"
+        assert not s.fanout and not s.store and s.voq_busy() == 0 and sum(s.reserved) == 0
+    assert cluster.credit == [initial_credits] * PORTS, f"credits {cluster.credit}"
+    assert cluster.in_flight == [0] * PORTS
+
+
+def test_egress_drain():
+    # Outputs disabled under multicast traffic in every slot phase: their
+    # copies are drained and every other copy leaves. With two outputs
+    # disabled the drain falls behind the reads. CELLS_SENT counts every
+    # slot with a send, those granted just before the bit was cleared too.
+    granted_before = 0
+    for phase in range(SLOT_CYCLES):
+        disabled = 0x08 if phase % 2 == 0 else 0x0A
+        cluster = Cluster(credits=2)
+        offered = offer_random(cluster, random.Random(11 + phase), 40, tag=11)
+        cluster.run(240 + phase)
+        cutoff = cluster.cycle
+        cluster.enable = 0xFF & ~disabled
+        assert cluster.drain()
+        drained = cluster.counters()["drained"]
+        queued = 0
+        for o in range(PORTS):
+            left = drained_run(cluster, offered, o)
+            if not disabled >> o & 1:
+                assert left == {key for key in offered.values() if key[2] >> o & 1}, f"output {o} lost cells"
+                continue
+            late = [first for first, _ in cluster.downstream[o].cells if first > cutoff + 16]
+            assert not late, f"output {o} sent {len(late)} cells after it was disabled"
+            granted_before += sum(1 for first, _ in cluster.downstream[o].cells if first > cutoff)
+            queued += sum(1 for key in offered.values() if key[2] >> o & 1) - len(left)
+        assert drained > 0 and drained == queued, f"{drained} drained, {queued} not sent"
+        sends = {(offered[data][0], first) for receiver in cluster.downstream for first, data in receiver.cells}
+        assert cluster.counters()["cells_sent"] == len(sends), "CELLS_SENT does not count the slots with a send"
+        check_buffers_empty(cluster, 2)
+    assert granted_before > 0, "no cell granted before the bit was cleared left after it"
+
+    # Cells for disabled outputs only are accepted and freed without leaving
     cluster = Cluster(credits=4)
-    cluster.enable = 0xFF & ~(1 << 3)
-    offered = offer_random(cluster, random.Random(11), 20, tag=11)
-    cluster.run(2000)
-    assert cluster.downstream[3].cells == []
-    assert all(s.voq_busy() == 1 << 3 for s in cluster.slices), "only VOQ 3 stays busy"
-    cluster.enable = 0xFF
+    cluster.enable = 0x0F
+    offered = offer_random(cluster, random.Random(12), 30, tag=12)
+    assert cluster.drain()
+    for o in range(4, PORTS):
+        assert cluster.downstream[o].cells == []
+    assert cluster.counters()["cells_accepted"] == len(offered)
+    check_buffers_empty(cluster, 4)
+
+
+def test_drain_rate():
+    # A VOQ of n address cells with no other traffic drains in n + 2 slots
+    for count in (1, 20, 64):
+        cluster = Cluster(credits=0)
+        for k in range(count):
+            cluster.offer(0, make_cell(0x04, k))
+        cluster.run((count + 4) * SLOT_CYCLES)
+        assert len(cluster.slices[0].voqs[2]) == count
+        cluster.enable = 0xFB
+        start = cluster.cycle
+        while cluster.slices[0].voqs[2]:
+            cluster.step()
+            assert cluster.cycle - start <= (count + 2) * SLOT_CYCLES, f"{count} cells drain too slowly"
+        cluster.run(2 * SLOT_CYCLES)
+        check_buffers_empty(cluster, 0)
+
+
+def test_drain_set_again():
+    # Output 2 is disabled with cells queued and set again part way: every
+    # queued copy either leaves or is drained, never both
+    for pause in (3, 9, 30):
+        cluster = Cluster(credits=0)
+        offered = {}
+        for port in (0, 1, 5):
+            for k in range(24):
+                bitmap = 0x04 | (0x10 if k % 3 == 0 else 0)
+                cell = make_cell(bitmap, port * 100 + k)
+                offered[cell] = (port, k, bitmap)
+                cluster.offer(port, cell)
+        cluster.run(40 * SLOT_CYCLES)
+        cluster.enable = 0xFB
+        cluster.run(pause * SLOT_CYCLES)
+        cluster.enable = 0xFF
+        for o in range(PORTS):
+            cluster.pulse_credits(o, 2)
+        assert cluster.drain()
+        left = drained_run(cluster, offered, 2)
+        drained = cluster.counters()["drained"]
+        assert drained > 0 and drained + len(left) == len(offered), f"pause {pause}: {drained} drained, {len(left)} left"
+        assert drained_run(cluster, offered, 4) == {key for key in offered.values() if key[2] & 0x10}
+        check_buffers_empty(cluster, 2)
+
+
+def step_to_phase(cluster, phase):
+    # Step until the next cycle is in the given slot phase
+    while (cluster.cycle - cluster.origin) % SLOT_CYCLES != phase:
+        cluster.step()
+
+
+def test_drain_late_rise():
+    # The bit rises again while its VOQ drains. A rise in phase 4 or 5 is
+    # too late for the phase 3 sample, so that slot still drains its head,
+    # and the phase 6 request must not send the same head.
+    for rise in range(SLOT_CYCLES):
+        cluster = Cluster(credits=0)
+        offered = {}
+        for k in range(6):
+            cell = make_cell(0x08, 200 + k)
+            offered[cell] = (2, k, 0x08)
+            cluster.offer(2, cell)
+        cluster.run(12 * SLOT_CYCLES)
+        assert len(cluster.slices[2].voqs[3]) == 6
+        cluster.enable = 0xF7
+        for o in range(PORTS):
+            cluster.pulse_credits(o, 4)
+        while cluster.counters()["drained"] < 2:
+            cluster.step()
+        step_to_phase(cluster, rise)
+        cluster.enable = 0xFF
+        assert cluster.drain()
+        drained = 3 if rise in (4, 5) else 2
+        assert cluster.counters()["drained"] == drained, f"rise in phase {rise}: {cluster.counters()['drained']} drained"
+        left = drained_run(cluster, offered, 3)
+        assert left == {(2, k, 0x08) for k in range(drained, 6)}, f"rise in phase {rise}: output 3 took {sorted(left)}"
+        check_buffers_empty(cluster, 4)
+
+
+def test_drain_rotation():
+    # Two outputs disabled by one write share the slice's drain slots in
+    # turn, and each VOQ of n address cells is empty within 2n + 2 slots
+    cluster = Cluster(credits=0)
+    for k in range(10):
+        cluster.offer(0, make_cell(0x02, k))
+        cluster.offer(0, make_cell(0x40, 100 + k))
+    cluster.run(30 * SLOT_CYCLES)
+    voqs = cluster.slices[0].voqs
+    assert len(voqs[1]) == len(voqs[6]) == 10
+    cluster.enable = 0xBD
+    start = cluster.cycle
+    while voqs[1] or voqs[6]:
+        cluster.step()
+        assert abs(len(voqs[1]) - len(voqs[6])) <= 1, "the disabled VOQs are not drained in turn"
+        assert cluster.cycle - start <= (2 * 10 + 2) * SLOT_CYCLES, "the drain is too slow"
+    cluster.run(2 * SLOT_CYCLES)
+    check_buffers_empty(cluster, 0)
+
+    # Line-rate traffic to one disabled output does not starve the other
+    cluster = Cluster(credits=0)
+    for k in range(10):
+        cluster.offer(0, make_cell(0x40, k))
+    cluster.run(20 * SLOT_CYCLES)
+    voqs = cluster.slices[0].voqs
+    assert len(voqs[6]) == 10
+    cluster.enable = 0xBD
+    for k in range(100):
+        cluster.offer(0, make_cell(0x02, 1000 + k))
+    start = cluster.cycle
+    while voqs[6]:
+        cluster.step()
+        assert cluster.cycle - start <= (2 * 10 + 2) * SLOT_CYCLES, "VOQ 6 starves behind VOQ 1"
+    assert voqs[1], "no traffic for output 1 while VOQ 6 drained"
+    assert cluster.drain()
+    check_buffers_empty(cluster, 0)
+
+
+def stop_and_wait(cluster, limit):
+    cluster.stop()
+    for _ in range(limit):
+        if cluster.gate_closed is not None:
+            return cluster.gate_closed - cluster.halted
+        cluster.step()
+    raise AssertionError("the root gate did not close")
+
+
+def test_drain_stop():
+    # CLOCK_ENABLE is cleared at once after the bit: the gate closes only
+    # once the disabled VOQ is empty, within n + 3 slots of the halt
+    cluster = Cluster(credits=0)
+    for k in range(20):
+        cluster.offer(0, make_cell(0x08, k))
+    cluster.run(26 * SLOT_CYCLES)
+    assert len(cluster.slices[0].voqs[3]) == 20
+    cluster.enable = 0xF7
+    waited = stop_and_wait(cluster, 100 * SLOT_CYCLES)
+    assert waited <= (20 + 3) * SLOT_CYCLES, f"gate closed {waited} cycles after the halt"
+    check_buffers_empty(cluster, 0)
+
+    # Every output disabled with full VOQs: the bound of 64 k + 3 slots
+    cluster = Cluster(credits=0)
+    for k in range(VOQ_DEPTH):
+        cluster.offer(0, make_cell(0xFF, k))
+    cluster.run((VOQ_DEPTH + 6) * SLOT_CYCLES)
+    assert all(len(voq) == VOQ_DEPTH for voq in cluster.slices[0].voqs)
+    cluster.enable = 0x00
+    waited = stop_and_wait(cluster, (PORTS * VOQ_DEPTH + 10) * SLOT_CYCLES)
+    assert waited <= (PORTS * VOQ_DEPTH + 3) * SLOT_CYCLES, f"gate closed {waited} cycles after the halt"
+    check_buffers_empty(cluster, 0)
+
+    # With every output enabled the gate closes as in the frozen design
+    cluster = Cluster(credits=2)
+    offer_random(cluster, random.Random(15), 10, tag=15)
+    cluster.run(200)
+    assert stop_and_wait(cluster, 1000) == STOP_WAIT
+
+
+def test_drain_reset():
+    # A core reset in the middle of a drain empties everything and enables
+    # every output again
+    cluster = Cluster(credits=2, credit_delay=3)
+    offer_random(cluster, random.Random(13), 30, tag=13)
+    cluster.run(300)
+    cluster.enable = 0x5A
+    cluster.run(100)
+    assert cluster.counters()["drained"] > 0 and any(s.voq_busy() & 0xA5 for s in cluster.slices)
+    cluster.reset_core()
+    assert cluster.enable == 0xFF
+    assert cluster.drain()
+    late = offer_random(cluster, random.Random(14), 10, start=cluster.cycle, tag=14)
+    before = [len(d.cells) for d in cluster.downstream]
     assert cluster.drain()
-    check_delivery(cluster, offered, 4)
+    for receiver, count in zip(cluster.downstream, before):
+        receiver.cells = receiver.cells[count:]
+    check_delivery(cluster, late, 2)
 
 
 def test_core_reset():
@@ -176,7 +399,9 @@ def test_one_credit():
 
 TESTS = [test_crc, test_idle_latency, test_broadcast_latency, test_workload,
          test_random_multicast, test_error_cases, test_full_buffer,
-         test_egress_disable, test_core_reset, test_tie_and_age, test_one_credit]
+         test_egress_drain, test_drain_rate, test_drain_set_again, test_drain_late_rise,
+         test_drain_rotation, test_drain_stop, test_drain_reset,
+         test_core_reset, test_tie_and_age, test_one_credit]
 
 
 def main():
diff --git a/rtl/slice/mxs_slice_scheduler.sv b/rtl/slice/mxs_slice_scheduler.sv
index ce383f2..0bee975 100644
--- a/rtl/slice/mxs_slice_scheduler.sv
+++ b/rtl/slice/mxs_slice_scheduler.sv
@@ -39,6 +39,15 @@ module mxs_slice_scheduler (
     return total;
   endfunction
 
+  // Index of a one-hot vector
+  function automatic logic [2:0] one_hot_index(input logic [7:0] bits);
+    logic [2:0] index;
+    index = 3'd0;
+    for (int i = 0; i < 8; i++)
+      index = index | ({3{bits[i]}} & 3'(i));
+    return index;
+  endfunction
+
   logic [2:0]       phase_q;
   logic             synced_q;
   logic             slot_load;
@@ -62,6 +71,7 @@ module mxs_slice_scheduler (
   logic             snapshot_clk;
   logic [7:0]       eligible_q;
   logic [7:0][7:0]  blocker_q;
+  logic [7:0]       disabled_q;
 
   logic             request_enable_q;
   logic             request_phase;
@@ -79,6 +89,19 @@ module mxs_slice_scheduler (
   logic             read_final_q;
   logic [7:0]       requested_q;
 
+  logic [7:0]       grant_pop;
+  logic [7:0]       drain_candidate;
+  logic [7:0]       drain_ahead;
+  logic [7:0]       drain_choice;
+  logic [7:0]       drain_select;
+  logic [2:0]       drain_next_q;
+  logic [7:0]       drain_pointer;
+  logic             drain_busy;
+  logic             drain_valid;
+  logic [7:0]       drain_pop;
+  logic [7:0]       drained_q;
+  logic             match_decrement;
+
   // Slot phase and number
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -110,10 +133,12 @@ module mxs_slice_scheduler (
   assign slot_end   = phase_q == 3'd7;
   assign even_next  = sched_slot_start | phase_q[0];
 
-  // Scheduler inputs go straight to flops
+  // Scheduler inputs go to flops. The output drained in phase 5 is left
+  // out of the free vector for phase 6, because the snapshot taken on the
+  // same edge still holds the popped head.
   always_ff @(posedge clk) begin
     grant_q <= grant;
-    free_q  <= sched_free;
+    free_q  <= sched_free & ~drain_pop;
   end
 
   assign grant_any = |grant_q;
@@ -183,8 +208,9 @@ module mxs_slice_scheduler (
 
   assign request = {8{request_phase}} & select;
 
-  // The heads are unchanged since the snapshot, so read them live. The
-  // stamp is left ungated because the spine reads it only with a request.
+  // The selected heads are unchanged since the snapshot, so read them live.
+  // A head drained on the snapshot's edge is never selected. The stamp is
+  // left ungated because the spine reads it only with a request.
   always_comb begin
     request_stamp   = 12'd0;
     request_pointer = 8'd0;
@@ -214,14 +240,56 @@ module mxs_slice_scheduler (
   end
 
   // Pop each granted head at the end of the phase after the grant
-  assign voq_pop = grant_q & {8{synced_q & !phase_q[0]}};
+  assign grant_pop = grant_q & {8{synced_q & !phase_q[0]}};
+
+  // Sample the enables at the end of every odd phase, as the snapshot does
+  always_ff @(posedge clk) begin
+    if (reset)
+      disabled_q <= 8'd0;
+    else if (even_next)
+      disabled_q <= ~cfg_egress_enable;
+  end
+
+  // Drain one head of a disabled VOQ in phase 5. The phase 3 sample kept
+  // that VOQ out of the phase 4 request, and a VOQ granted in phase 1 or 3
+  // waits, so that no grant pops the same VOQ within four cycles.
+  assign drain_candidate = head_valid & disabled_q & ~match_outputs_q;
+
+  // Take the first candidate at or after the pointer, wrapping round
+  assign drain_ahead  = drain_candidate & ~((8'd1 << drain_next_q) - 8'd1);
+  assign drain_choice = (drain_ahead != 8'd0) ? drain_ahead : drain_candidate;
+  assign drain_select = drain_choice & (~drain_choice + 8'd1);
+
+  always_comb begin
+    drain_pointer = 8'd0;
+    for (int o = 0; o < 8; o++)
+      drain_pointer = drain_pointer | ({8{drain_select[o]}} & head_pointer[o]);
+  end
+
+  // Leave the cell that is being read for a later slot, so that a drain
+  // never frees it under the read
+  assign drain_busy  = read_active_q & (drain_pointer == read_pointer_q);
+  assign drain_valid = synced_q & (phase_q == 3'd5) & (drain_candidate != 8'd0) & !drain_busy;
+  assign drain_pop   = drain_select & {8{drain_valid}};
 
-  // Phase 0 closes the last slot: decrement the counter and start the read
+  assign voq_pop = grant_pop | drain_pop;
+
+  // Move the pointer one past the drained VOQ
+  always_ff @(posedge clk) begin
+    if (reset)
+      drain_next_q <= 3'd0;
+    else if (drain_valid)
+      drain_next_q <= one_hot_index(drain_select) + 3'd1;
+  end
+
+  // Phase 0 closes the last slot: decrement the counter and start the read.
+  // Phase 5 decrements the drained cell by one.
   assign slot_matched      = synced_q & (matched_q | grant_any);
-  assign decrement_valid   = slot_begin & slot_matched;
-  assign decrement_pointer = req_pointer_q;
-  assign decrement_amount  = count_ones(match_outputs_q | grant_q);
-  assign sent              = decrement_valid;
+  assign match_decrement   = slot_begin & slot_matched;
+  assign decrement_valid   = match_decrement | drain_valid;
+  assign decrement_pointer = slot_begin ? req_pointer_q : drain_pointer;
+  assign decrement_amount  = slot_begin ? count_ones(match_outputs_q | grant_q) : 4'd1;
+  assign sent              = match_decrement;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -243,21 +311,29 @@ module mxs_slice_scheduler (
   assign read_valid   = slot_begin ? slot_matched : read_active_q;
   assign read_pointer = slot_begin ? req_pointer_q : read_pointer_q;
 
-  // Return the cell after the last beat of its final read
-  assign retire_valid   = read_active_q & slot_end & read_final_q;
-  assign retire_pointer = read_pointer_q;
+  // Return the cell after the last beat of its final read, or at once when
+  // a drain empties its counter
+  assign retire_valid   = (read_active_q & slot_end & read_final_q) | (drain_valid & decrement_final);
+  assign retire_pointer = slot_end ? read_pointer_q : drain_pointer;
 
   assign phase = phase_q;
   assign slot  = slot_q;
 
-  // Check that grants answer this slice's requests
-  always_ff @(posedge clk)
+  // Check that grants answer this slice's requests, that a drain leaves
+  // the cell being read alone and that the drained output is not requested
+  // in the next phase
+  always_ff @(posedge clk) begin
     requested_q <= request;
+    drained_q   <= drain_pop;
+  end
 
   always @(posedge clk) begin
     if (!reset && !scan_en && synced_q) begin
       grant_of_request: assert (!phase_q[0] || (grant & ~requested_q) == 8'd0);
       slot_in_step: assert (!sched_slot_start || phase_q == 3'd7);
+      drain_not_read: assert (!(drain_valid && read_active_q && drain_pointer == read_pointer_q));
+      drain_not_granted: assert ((drain_pop & grant_pop) == 8'd0);
+      drained_not_requested: assert ((request & drained_q) == 8'd0);
     end
   end
 
diff --git a/rtl/spine/mxs_clock_control.sv b/rtl/spine/mxs_clock_control.sv
index 065f123..70fa7c7 100644
--- a/rtl/spine/mxs_clock_control.sv
+++ b/rtl/spine/mxs_clock_control.sv
@@ -7,6 +7,8 @@ module mxs_clock_control (
   input  logic       control_write,
   input  logic       control_clock_enable,
   input  logic [7:0] stat_ingress_busy,
+  input  logic [7:0] cfg_egress_enable,
+  input  logic [7:0][7:0] stat_voq_busy,
   input  logic       bridge_busy,
   output logic       cluster_clk,
   output logic       clock_enable,
@@ -30,6 +32,7 @@ module mxs_clock_control (
   logic       halt_q;
   logic [4:0] wait_count_q;
   logic       ingress_idle_q;
+  logic       drained_q;
   logic       gate_enable;
   logic       gated_edge_q;
 
@@ -53,6 +56,13 @@ module mxs_clock_control (
     ingress_idle_q <= ~|stat_ingress_busy;
   end
 
+  // Sample whether any slice still holds address cells for a disabled
+  // output. The gate stays open until they are drained, or the cells they
+  // hold would stay in the buffer while the plane is idle.
+  always_ff @(posedge clk) begin
+    drained_q <= ~|(stat_voq_busy & {8{~cfg_egress_enable}});
+  end
+
   // Run the stop sequence
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -75,7 +85,7 @@ module mxs_clock_control (
           halt_q <= 1'b1;
           wait_count_q <= DrainCycles;
         end
-      end else if (!bridge_busy) begin
+      end else if (!bridge_busy && drained_q) begin
         gate_open_q <= 1'b0;
       end
     end
diff --git a/rtl/spine/mxs_spine.sv b/rtl/spine/mxs_spine.sv
index f953d26..96eddf8 100644
--- a/rtl/spine/mxs_spine.sv
+++ b/rtl/spine/mxs_spine.sv
@@ -98,6 +98,8 @@ module mxs_spine (
     .control_write        (control_write),
     .control_clock_enable (control_clock_enable),
     .stat_ingress_busy    (stat_ingress_busy),
+    .cfg_egress_enable    (cfg_egress_enable),
+    .stat_voq_busy        (stat_voq_busy),
     .bridge_busy          (bridge_busy),
     .cluster_clk          (cluster_clk),
     .clock_enable         (clock_enable),
