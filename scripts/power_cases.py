"""Long cases for the power windows, written by the reference model outside the repository's own cases."""

import argparse
import inspect
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases  # noqa: E402
from nfa_model import Cluster, read_window, run_phase  # noqa: E402


def full_load(window, flows, packets, size):
    # every packet swaps, since there are more flows than tiles
    rng = random.Random(11)
    traffic = [(flow, gen_cases.random_bytes(rng, size)) for _ in range(packets) for flow in range(flows)]
    return gen_cases.workload_rules(window), [([], gen_cases.interleave(traffic, 8))]


def two_tiles(window, packets, size):
    # two flows and two open packets, so each flow stays resident in its own tile
    rng = random.Random(12)
    traffic = [(flow, gen_cases.random_bytes(rng, size)) for _ in range(packets) for flow in range(2)]
    return gen_cases.workload_rules(window), [([], gen_cases.interleave(traffic, 2))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--packet-bytes", type=int, default=64)
    parser.add_argument("--flows", type=int, default=64, help="flows of the full load")
    parser.add_argument("--packets", type=int, default=10, help="packets of each flow at full load")
    parser.add_argument("--two-tile-packets", type=int, default=64, help="packets of each of the two flows")
    args = parser.parse_args()

    window = read_window()
    cases = {
        "workload": full_load(window, args.flows, args.packets, args.packet_bytes),
        "two_tiles": two_tiles(window, args.two_tile_packets, args.packet_bytes),
        "idle": gen_cases.idle_case(window),
    }
    args.out.mkdir(parents=True, exist_ok=True)
    for name, (rules, phases) in cases.items():
        if name != "idle":
            phases = gen_cases.with_configuration(rules, phases)
        cluster = Cluster(window)
        for index, (requests, beats) in enumerate(phases):
            # from ECO 2 on the ring files carry the modelled bits of each read
            if "reads" in inspect.signature(gen_cases.ring_text).parameters:
                reads = []
                statuses, results = run_phase(cluster, requests, beats, reads)
                ring = gen_cases.ring_text(requests, statuses, reads)
            else:
                statuses, results = run_phase(cluster, requests, beats)
                ring = gen_cases.ring_text(requests, statuses)
            (args.out / f"{name}.{index}.ring.hex").write_text(ring)
            (args.out / f"{name}.{index}.beats.hex").write_text(gen_cases.beats_text(beats))
            (args.out / f"{name}.{index}.results.hex").write_text(gen_cases.results_text(results))
        print(f"power_cases: {name}, {cluster.packet_count} packets, {cluster.byte_count} bytes, "
              f"{cluster.result_count} results, {len(beats)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
