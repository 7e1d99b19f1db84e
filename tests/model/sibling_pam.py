#!/usr/bin/env python3
# Sibling 4PAM codes at the spreading-factor test

import argparse
import json
import math
import os
import random
import sys
import time
from multiprocessing import Pool

os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from cda_model import Config, analyse
from uplink import CHIP_RATE, Case, Channel, generate, register_states

# Spreading factor of the two sibling codes and the slots a point
POINTS = [(8, 4000), (16, 16000), (32, 16000), (64, 16000), (128, 16000), (256, 16000)]

SNR_DB = 35
THRESH = 0x0100
DPCCH_GAIN = 0.4
# Gain that puts the inner 4PAM level at 0.5, since the generator's levels have unit mean power
SIBLING_GAIN = 0.5 * math.sqrt(5)
# The DPCCH lies near -12 dB of the slot's power, so the carrier stays within the interface's +-0.0001
OFFSET_LIMIT = 0.0001
CHUNK = 25
SHOWN = 3


def draw_slot(spreading_factor, index):
    """Return the case of slot `index` of a point, drawn from its own seed."""
    rng = random.Random(f"siblings {spreading_factor} {index}")
    parent = rng.randrange(1, spreading_factor // 2)
    pilot = rng.randrange(4)
    channels = [Channel("DPCCH", 256, 0, "Q", DPCCH_GAIN, pilot=pilot),
                Channel("E-DPDCH1", spreading_factor, 2 * parent, "I", SIBLING_GAIN, modulation="pam4"),
                Channel("E-DPDCH2", spreading_factor, 2 * parent + 1, "I", SIBLING_GAIN, modulation="pam4")]
    return Case(f"SF{spreading_factor} slot {index}", channels, slot=rng.randrange(15), boundary=rng.randrange(256),
                code_number=rng.randrange(1 << 24),
                frequency=rng.uniform(-OFFSET_LIMIT, OFFSET_LIMIT) * CHIP_RATE,
                phase=rng.uniform(-math.pi, math.pi), snr_db=SNR_DB, seed=rng.randrange(1 << 31), thresh=THRESH)


def analyse_slot(case):
    capture_i, capture_q, _, _ = generate(case)
    scr_x, scr_y = register_states(case.code_number, case.slot)
    config = Config(scr_x=scr_x, scr_y=scr_y, pilot=case.pilot, thresh=case.thresh, ctrl=0x01)
    return analyse(capture_i, capture_q, config)


def judge(case, result):
    """Return where the record put the two sibling codes."""
    sibling = case.channels[1]
    level = sibling.spreading_factor.bit_length() - 1
    parent = (level - 1, sibling.code // 2)
    outcome = {"boundary": result.boundary != case.boundary, "parent": False, "siblings": False,
               "deeper": False, "elsewhere": False, "overflow": bool(result.overflow), "dpcch": False}

    # Sort each active branch by its place against the parent's subtree
    for code in result.codes:
        key = (code.level, code.k)
        if key == (8, 0) and code.mod[1]:
            outcome["dpcch"] = True
        if not code.mod[0]:
            continue
        inside = code.level >= parent[0] and code.k >> (code.level - parent[0]) == parent[1]
        if key == parent:
            outcome["parent"] = True
        elif inside and code.level > level:
            outcome["deeper"] = True
        elif not inside:
            outcome["elsewhere"] = True

    # Both siblings active on I, each on its own code
    active = {(code.level, code.k) for code in result.codes if code.mod[0]}
    outcome["siblings"] = {(level, sibling.code), (level, sibling.code + 1)} <= active
    outcome["codes"] = " ".join(f"SF{1 << code.level}:{code.k}:{code.mod[0]}{code.mod[1]}" for code in result.codes)
    return outcome


def run_chunk(job):
    spreading_factor, first, count = job
    outcomes = []
    for index in range(first, first + count):
        case = draw_slot(spreading_factor, index)
        outcome = judge(case, analyse_slot(case))
        outcome["index"] = index
        outcomes.append(outcome)
    return spreading_factor, outcomes


def show_slot(case):
    """Print the record of one slot."""
    result = analyse_slot(case)
    sibling = case.channels[1]
    print(f"{case.name}: siblings SF{sibling.spreading_factor} codes {sibling.code} and {sibling.code + 1}, "
          f"boundary {result.boundary} (signal {case.boundary}), overflow {result.overflow}")
    for code in result.codes:
        print(f"{case.name}: SF{1 << code.level} code {code.k}: I mod {code.mod[0]} amplitude {code.amp[0]}, "
              f"Q mod {code.mod[1]} amplitude {code.amp[1]}")


def summarize(spreading_factor, outcomes):
    """Print one point's counts and return its row."""
    count = len(outcomes)
    split = [o for o in outcomes if not o["parent"]]
    row = {"slots": count, "boundary": sum(o["boundary"] for o in outcomes),
           "parent": sum(o["parent"] for o in outcomes), "split": len(split),
           "siblings": sum(o["siblings"] for o in split), "deeper": sum(o["deeper"] for o in split),
           "elsewhere": sum(o["elsewhere"] for o in outcomes), "overflow": sum(o["overflow"] for o in outcomes),
           "no_dpcch": sum(not o["dpcch"] for o in outcomes)}
    print(f"SF{spreading_factor}: {count} slots, parent taken in {row['parent']}, split in {row['split']} "
          f"({100 * row['split'] / count:.2f}%, both siblings in {row['siblings']}, a code below them in "
          f"{row['deeper']}), a branch outside the parent's subtree in {row['elsewhere']}, overflow in "
          f"{row['overflow']}, DPCCH not found in {row['no_dpcch']}, wrong boundaries {row['boundary']}")
    for o in split[:SHOWN]:
        print(f"SF{spreading_factor}: slot {o['index']} reported as {o['codes']}")
    return row


def main():
    parser = argparse.ArgumentParser(description="Count the slots in which the test splits two sibling 4PAM codes")
    parser.add_argument("--slots", type=int, help="slots a point, in place of the table's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sf", type=int, action="append", choices=[point[0] for point in POINTS],
                        help="run only this spreading factor of the siblings")
    parser.add_argument("--show", type=int, metavar="SLOT", help="print the record of one slot of each point")
    parser.add_argument("--save", metavar="FILE", help="write each slot's outcome to FILE as JSON lines")
    arguments = parser.parse_args()
    points = [point for point in POINTS if not arguments.sf or point[0] in arguments.sf]

    # Print one slot
    if arguments.show is not None:
        for spreading_factor, _ in points:
            show_slot(draw_slot(spreading_factor, arguments.show))
        return 0

    # Share the points out in chunks
    counts = {sf: arguments.slots or slots for sf, slots in points}
    jobs = [(sf, first, min(CHUNK, counts[sf] - first))
            for first in range(0, max(counts.values()), CHUNK) for sf in counts if first < counts[sf]]
    totals = {sf: [] for sf in counts}
    start = time.time()
    done = 0
    with Pool(arguments.jobs) as pool:
        for sf, outcomes in pool.imap_unordered(run_chunk, jobs):
            totals[sf] += outcomes
            done += len(outcomes)
            if done % (200 * CHUNK) == 0:
                print(f"{done} of {sum(counts.values())} slots after {time.time() - start:.0f} s", flush=True)

    # Write each slot's outcome
    if arguments.save:
        with open(arguments.save, "w") as file:
            for sf in counts:
                for outcome in sorted(totals[sf], key=lambda o: o["index"]):
                    file.write(json.dumps({"spreading_factor": sf, **outcome}) + "\n")

    # Print each point and the table
    print()
    print(f"{sum(counts.values())} slots, {time.time() - start:.0f} s on {arguments.jobs} processes")
    rows = [(sf, summarize(sf, sorted(totals[sf], key=lambda o: o["index"]))) for sf in counts]
    print()
    print(f"{'SF':>4} {'slots':>6} {'parent':>7} {'split':>6} {'share':>7} {'both':>5} {'below':>6} "
          f"{'outside':>8} {'overflow':>9} {'no DPCCH':>9} {'boundary':>9}")
    for sf, row in rows:
        print(f"{sf:>4} {row['slots']:>6} {row['parent']:>7} {row['split']:>6} "
              f"{100 * row['split'] / row['slots']:>6.2f}% {row['siblings']:>5} {row['deeper']:>6} "
              f"{row['elsewhere']:>8} {row['overflow']:>9} {row['no_dpcch']:>9} {row['boundary']:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
