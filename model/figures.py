# Expected figures of the testbench

import argparse

from model.cell import ERROR_CASES, PORTS, case_stream, drop_counts, make_cell, read_cases
from model.cluster import SLOT_CYCLES, Cluster


def idle_latency(phase, bitmap=0x02, port=0):
    cluster = Cluster()

    # Offer one cell so that its last beat is taken in the given phase of slot 3
    start = 3 * SLOT_CYCLES + phase - 7
    cluster.offer(port, make_cell(bitmap, 1), due=start)
    assert cluster.drain(), "idle cell did not drain"
    last = cluster.last_taken[port][0]
    assert (last - cluster.origin) % SLOT_CYCLES == phase
    firsts = {cluster.downstream[o].cells[0][0] for o in range(PORTS) if bitmap >> o & 1}
    assert len(firsts) == 1, "multicast copies left in different cycles"
    return firsts.pop() - last


def permutation_cluster(credits, cells):
    cluster = Cluster(credits=credits)
    for port in range(PORTS):
        for k in range(cells):
            bitmap = 1 << ((port + k) % PORTS)
            cluster.offer(port, make_cell(bitmap, 1000 * port + k))
    return cluster


def throughput(credits=8, cells=96, window=(16, 80)):
    cluster = permutation_cluster(credits, cells)
    cluster.run((cells + 40) * SLOT_CYCLES)
    first, last = (slot * SLOT_CYCLES for slot in window)
    beats = [sum(first <= c < last for c in d.beat_cycles) for d in cluster.downstream]
    return 100.0 * min(beats) / (last - first)


def full_cells(spread):
    # No credits, so every accepted cell stays in the buffer
    cluster = Cluster(credits=0)
    for k in range(200):
        bitmap = 1 << (k % PORTS) if spread else 0x01
        cluster.offer(0, make_cell(bitmap, k))
    cluster.run(300 * SLOT_CYCLES)
    return cluster.counters()["cells_accepted"], cluster.slices[0].buffer_free()


def cluster_drops(cases):
    cluster = Cluster()
    cluster.offer_stream(0, case_stream(cases))
    assert cluster.drain(), "error cases did not drain"
    return cluster.counters(), len(cluster.downstream[1].cells)


def figures(cases):
    lines = []
    latencies = [idle_latency(phase) for phase in range(SLOT_CYCLES)]
    for phase, latency in enumerate(latencies):
        lines.append(f"idle_latency_phase_{phase}_cycles {latency}")
    lines.append(f"idle_latency_min_cycles {min(latencies)}")
    lines.append(f"idle_latency_cycles {max(latencies)}")
    lines.append(f"throughput_pct {throughput():.1f}")

    # Measure one credit over a multiple of four slots, since it serves every fourth slot
    lines.append(f"throughput_one_credit_pct {throughput(credits=1, cells=160, window=(40, 136)):.1f}")

    accepted, free = full_cells(False)
    lines.append(f"full_voq_cells {accepted}")
    lines.append(f"full_voq_buffer_free {free}")
    lines.append(f"full_buffer_cells {full_cells(True)[0]}")

    counts = drop_counts(case_stream(cases))
    lines.append(f"cells_accepted {counts['ok']}")
    lines.append(f"drops_crc {counts['crc']}")
    lines.append(f"drops_format {counts['format']}")
    return lines


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.figures")
    parser.add_argument("--cells", help="error cases, one cell a line: beats bitmap good|bad")
    arguments = parser.parse_args()
    cases = read_cases(arguments.cells) if arguments.cells else ERROR_CASES
    for line in figures(cases):
        print(line, flush=True)


if __name__ == "__main__":
    main()
