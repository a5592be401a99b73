# Reference model self-checks

import random
import sys
import traceback
import zlib

from model import figures
from model.cell import ERROR_CASES, PORTS, case_stream, classify, drop_counts, make_cell, split_beats
from model.cluster import CELLS_PER_INPUT, SLOT_CYCLES, Cluster

IDLE_LATENCY = [14, 13, 20, 19, 18, 17, 16, 15]
LATENCY_LIMIT = 25


def offer_random(cluster, rng, cells, start=0, tag=0):
    offered = {}
    for port in range(PORTS):
        due = start
        for k in range(cells):
            bitmap = rng.randrange(1, 256)
            cell = make_cell(bitmap, tag * 100000 + port * 1000 + k)
            offered[cell] = (port, k, bitmap)
            due += rng.choice([0, 0, 0, 3, 11])
            cluster.offer(port, cell, due=due)
    return offered


def check_delivery(cluster, offered, initial_credits):
    for o, receiver in enumerate(cluster.downstream):
        seen = [offered[data] for _, data in receiver.cells if data in offered]
        assert len(seen) == len(set(seen)), f"output {o} took a cell twice"
        expected = {key for key in offered.values() if key[2] >> o & 1}
        assert set(seen) == expected, f"output {o} missed {len(expected - set(seen))} cells"
        for port in range(PORTS):
            order = [k for p, k, _ in seen if p == port]
            assert order == sorted(order), f"input {port} to output {o} out of order"
    for s in cluster.slices:
        assert s.buffer_free() == CELLS_PER_INPUT, "buffer cells leaked"
        assert not s.fanout and s.voq_busy() == 0 and sum(s.reserved) == 0
    assert cluster.credit == [initial_credits] * PORTS, f"credits {cluster.credit}"
    assert cluster.in_flight == [0] * PORTS


def test_crc():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    cell = make_cell(0x02, 7)
    assert classify([data for data, _ in split_beats(cell)]) == "ok"
    bad = make_cell(0x02, 7, crc_ok=False)
    assert classify([data for data, _ in split_beats(bad)]) == "crc"


def test_idle_latency():
    latencies = [figures.idle_latency(phase) for phase in range(SLOT_CYCLES)]
    assert latencies == IDLE_LATENCY, f"latencies {latencies}"
    assert min(latencies) == 13 and max(latencies) == 20 <= LATENCY_LIMIT


def test_broadcast_latency():
    for phase in (1, 2, 7):
        assert figures.idle_latency(phase, bitmap=0xFF, port=5) == IDLE_LATENCY[phase]


def test_workload():
    assert figures.throughput() >= 99.0
    cluster = figures.permutation_cluster(credits=8, cells=40)
    offered = {}
    for port, source in enumerate(cluster.sources):
        beats = list(source)
        for k in range(0, len(beats), 8):
            cell = b"".join(data for _, data, _ in beats[k:k + 8])
            offered[cell] = (port, k // 8, cell[0])
    assert cluster.drain()
    check_delivery(cluster, offered, 8)


def test_random_multicast():
    for seed, credits in enumerate([1, 2, 4, 8]):
        rng = random.Random(seed)
        cluster = Cluster(credits=credits, credit_delay=rng.choice([1, 5, 20]))
        offered = offer_random(cluster, rng, 60, tag=seed)
        assert cluster.drain(), "random traffic did not drain"
        check_delivery(cluster, offered, credits)
        counters = cluster.counters()
        assert counters["cells_accepted"] == len(offered)


def test_error_cases():
    counts = drop_counts(case_stream(ERROR_CASES))
    assert counts == {"ok": 2, "crc": 1, "format": 6}, f"counts {counts}"
    counters, delivered = figures.cluster_drops(ERROR_CASES)
    assert counters["cells_accepted"] == counts["ok"]
    assert counters["drops_crc"] == counts["crc"]
    assert counters["drops_format"] == counts["format"]
    assert delivered == 1


def test_full_buffer():
    # The cell that finds its VOQ full holds a buffer cell from its beat 0
    full = figures.full_cells(False)
    assert full == (64, CELLS_PER_INPUT - 65), f"one VOQ full: {full}"
    full = figures.full_cells(True)
    assert full == (CELLS_PER_INPUT, 0), f"buffer full: {full}"

    # Credits given late must drain every queued cell
    cluster = Cluster(credits=0)
    offered = {}
    for k in range(150):
        cell = make_cell(1 << (k % PORTS), k)
        offered[cell] = (0, k, cell[0])
        cluster.offer(0, cell)
    cluster.run(1200)
    assert cluster.counters()["cells_accepted"] == CELLS_PER_INPUT, "buffer not filled"
    for o in range(PORTS):
        cluster.pulse_credits(o, 3)
    assert cluster.drain()
    check_delivery(cluster, offered, 3)


def test_egress_disable():
    cluster = Cluster(credits=4)
    cluster.enable = 0xFF & ~(1 << 3)
    offered = offer_random(cluster, random.Random(11), 20, tag=11)
    cluster.run(2000)
    assert cluster.downstream[3].cells == []
    assert all(s.voq_busy() == 1 << 3 for s in cluster.slices), "only VOQ 3 stays busy"
    cluster.enable = 0xFF
    assert cluster.drain()
    check_delivery(cluster, offered, 4)


def test_core_reset():
    given_back = 0
    for reset_cycle in range(200, 216):
        rng = random.Random(reset_cycle)
        cluster = Cluster(credits=4, credit_delay=3)
        offer_random(cluster, rng, 40, tag=reset_cycle)
        cluster.run(reset_cycle)
        given_back += sum(cluster.in_flight)
        cluster.reset_core()
        assert cluster.drain()
        assert cluster.counters()["drops_format"] <= PORTS
        late = offer_random(cluster, rng, 10, start=cluster.cycle, tag=-reset_cycle)
        before = [len(d.cells) for d in cluster.downstream]
        assert cluster.drain()
        for receiver, count in zip(cluster.downstream, before):
            receiver.cells = receiver.cells[count:]
        check_delivery(cluster, late, 4)
    assert given_back > 0, "no reset hit a granted cell in flight"


def test_tie_and_age():
    # Equal timestamps go in the order of the output's rotating pointer
    cluster = Cluster(credits=4)
    for port in (7, 2, 5):
        cluster.offer(port, make_cell(0x01, port))
    assert cluster.drain()
    order = [data[1:] for _, data in cluster.downstream[0].cells]
    assert order == [make_cell(0x01, port)[1:] for port in (2, 5, 7)]

    # The older cell goes first whatever the pointer
    cluster = Cluster(credits=0)
    cluster.offer(6, make_cell(0x01, 6))
    cluster.offer(1, make_cell(0x01, 1), due=3 * SLOT_CYCLES)
    cluster.run(8 * SLOT_CYCLES)
    cluster.pulse_credits(0, 2)
    assert cluster.drain()
    order = [data for _, data in cluster.downstream[0].cells]
    assert order == [make_cell(0x01, 6), make_cell(0x01, 1)]


def test_one_credit():
    assert figures.throughput(credits=1, cells=160, window=(40, 136)) == 25.0
    assert figures.throughput(credits=4, cells=160, window=(40, 136)) == 100.0


TESTS = [test_crc, test_idle_latency, test_broadcast_latency, test_workload,
         test_random_multicast, test_error_cases, test_full_buffer,
         test_egress_disable, test_core_reset, test_tie_and_age, test_one_credit]


def main():
    failures = 0
    for test in TESTS:
        name = test.__name__[5:]
        print(f"selftest {name} ...", end=" ", flush=True)
        try:
            test()
            print("ok", flush=True)
        except Exception as error:
            failures += 1
            where = traceback.extract_tb(error.__traceback__)[-1]
            message = str(error) or where.line
            if not isinstance(error, AssertionError):
                message = f"{type(error).__name__} {message}"
            print(f"FAIL line {where.lineno}: {message}", flush=True)
    print(f"selftest {len(TESTS) - failures} of {len(TESTS)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
