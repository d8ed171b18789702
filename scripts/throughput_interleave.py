#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path


def random_interleave(gen_cases, packets, open_limit, rng):
    queue = list(packets)
    slots = [None] * open_limit
    open_flows = set()
    beats = []
    while queue or any(slots):
        for slot in range(open_limit):
            if slots[slot] is None:
                waiting = set()
                for position, (flow, data) in enumerate(queue):
                    if flow not in open_flows and flow not in waiting:
                        slots[slot] = gen_cases.packet_beats(flow, data)
                        open_flows.add(flow)
                        del queue[position]
                        break
                    waiting.add(flow)

        # next beat from any open packet
        slot = rng.choice([slot for slot in range(open_limit) if slots[slot]])
        beat = slots[slot].pop(0)
        beats.append(beat)
        if beat[3]:
            open_flows.discard(beat[0])
            slots[slot] = None
    return beats


def main():
    parser = argparse.ArgumentParser(description="Write the throughput case with each beat from a random open packet.")
    parser.add_argument("--model", type=Path, required=True, help="folder of gen_cases.py and nfa_model.py")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    sys.path.insert(0, str(arguments.model.resolve()))
    import gen_cases
    from nfa_model import Cluster, read_window, run_phase

    # packets of the rated case, which must give back its own beats when taken in turn
    window = read_window()
    rng = random.Random(2)
    packets = [(flow, gen_cases.random_bytes(rng, 256)) for _ in range(2) for flow in range(64)]
    rules, rated_phases = gen_cases.throughput_case(window)
    if gen_cases.interleave(packets, 8) != rated_phases[0][1]:
        print("throughput_interleave: packets differ from the rated throughput case")
        return 1

    beats = random_interleave(gen_cases, packets, 8, random.Random(arguments.seed))
    phases = gen_cases.with_configuration(rules, [([], beats)])
    cluster = Cluster(window)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for index, (requests, phase_beats) in enumerate(phases):
        reads = []
        statuses, results = run_phase(cluster, requests, phase_beats, reads)
        (arguments.out / f"throughput.{index}.ring.hex").write_text(gen_cases.ring_text(requests, statuses, reads))
        (arguments.out / f"throughput.{index}.beats.hex").write_text(gen_cases.beats_text(phase_beats))
        (arguments.out / f"throughput.{index}.results.hex").write_text(gen_cases.results_text(results))
    print(f"throughput_interleave: seed {arguments.seed}, {len(beats)} beats, {cluster.byte_count} bytes, "
          f"{cluster.result_count} results")
    return 0


if __name__ == "__main__":
    sys.exit(main())
