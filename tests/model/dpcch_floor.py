#!/usr/bin/env python3
# DPCCH level and carrier offset sweep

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

from cda_model import Config, analyse, to_signed32
from uplink import CHIP_RATE, Case, Channel, generate, register_states

# The DPDCH takes code SF / 4 on I, as the first DPDCH of TS 25.213 section
# 4.3.1.2.1 does.

# Points of the table: signal to noise (dB), DPCCH share of the slot's power
# (dB), the largest carrier offset (turns a chip) and the slots a point. The
# edges of the range at 25 to 32 dB get more slots, since their rare slots
# set the bounds.
POINTS = [
    (25, -12, 0.0001, 64000), (25, -8, 0.001, 64000), (25, -6, 0.001, 16000), (25, -4, 0.001, 16000),
    (25, -2, 0.001, 16000),
    (30, -12, 0.0001, 64000), (30, -10, 0.0001, 16000), (30, -8, 0.001, 64000), (30, -6, 0.001, 16000),
    (30, -4, 0.001, 16000),
    (32, -12, 0.0001, 64000), (32, -8, 0.001, 16000),
    (35, -12, 0.0001, 16000), (35, -8, 0.001, 16000),
    (40, -12, 0.0001, 16000), (40, -8, 0.001, 16000),
]

# Bounds of a slot that counts as off without an extra branch: FREQ error
# (turns a chip), PHASE error (degrees) and EVM over the noise power
FREQ_OFF = 2e-6
PHASE_OFF = 2.0
EVM_OFF = (0.5, 2.0)

SPREADING_FACTORS = (4, 8, 16, 32)
THRESH = 0x0042
CHUNK = 25
MISSING_SHOWN = 4


def dpcch_gain(share_db):
    """Return the DPCCH gain beside a DPDCH of gain 1 for its share of the slot's power."""
    share = 10 ** (share_db / 10)
    return math.sqrt(share / (1 - share))


def draw_slot(point, index, draw=1):
    """Return the case of slot `index` of a point, drawn from its own seed."""
    snr_db, share_db, offset_limit, _ = point
    seed = f"{snr_db} {share_db} {offset_limit} {index}"
    if draw > 1:
        seed = f"draw {draw} {seed}"
    rng = random.Random(seed)
    spreading_factor = rng.choice(SPREADING_FACTORS)
    pilot = rng.randrange(4)
    channels = [Channel("DPCCH", 256, 0, "Q", dpcch_gain(share_db), pilot=pilot),
                Channel("DPDCH", spreading_factor, spreading_factor // 4, "I", 1.0)]
    return Case(f"slot{index}", channels, slot=rng.randrange(15), boundary=rng.randrange(256),
                code_number=rng.randrange(1 << 24), frequency=rng.uniform(-offset_limit, offset_limit) * CHIP_RATE,
                phase=rng.uniform(-math.pi, math.pi), snr_db=snr_db, seed=rng.randrange(1 << 31), thresh=THRESH)


def related(first, second):
    """Return whether two codes (level, k) lie on one path of the OVSF tree."""
    level = min(first[0], second[0])
    return first[1] >> (first[0] - level) == second[1] >> (second[0] - level)


def judge(case, result):
    """Return what the record of one slot got wrong."""
    dpdch = case.channels[1]
    dpdch_code = (dpdch.spreading_factor.bit_length() - 1, dpdch.code)
    freq_error = to_signed32(result.freq) / 2 ** 32 - case.frequency / CHIP_RATE
    phase_error = to_signed32(result.phase - round(case.phase / (2 * math.pi) * 2 ** 32)) / 2 ** 32 * 360
    evm_ratio = result.evm / 2 ** 24 * 10 ** (case.snr_db / 10)
    outcome = {"boundary": result.boundary != case.boundary, "missing": False, "leak": False, "other": False,
               "off": False, "freq_error": freq_error, "phase_error": phase_error, "evm_ratio": evm_ratio,
               "spreading_factor": dpdch.spreading_factor, "ratios": [], "leak_mod": [], "other_ratios": []}
    if outcome["boundary"]:
        return outcome

    # Take each channel's amplitude from its own code and branch
    entries = [((code.level, code.k), code) for code in result.codes]
    dpdch_amplitude = max([code.amp[0] for key, code in entries if key == dpdch_code and code.mod[0]], default=0)
    dpcch_amplitude = max([code.amp[1] for key, code in entries if key == (8, 0) and code.mod[1]], default=0)

    # Keep apart a slot that reports a channel on other codes than its own
    if not dpdch_amplitude or not dpcch_amplitude:
        outcome["missing"] = True
        outcome["codes"] = " ".join(f"SF{1 << key[0]}:{key[1]}:{code.mod[0]}{code.mod[1]}" for key, code in entries)
        return outcome

    # Find a branch active where no channel is
    for key, code in entries:
        for branch in range(2):
            if not code.mod[branch] or (key, branch) in ((dpdch_code, 0), ((8, 0), 1)):
                continue
            if branch == 1 and related(key, dpdch_code):
                outcome["ratios"].append(code.amp[1] / dpdch_amplitude)
            elif branch == 0 and related(key, (8, 0)):
                outcome["ratios"].append(code.amp[0] / dpcch_amplitude)
            else:
                outcome["other"] = True
                outcome["other_ratios"].append(code.amp[branch] / dpdch_amplitude)
                continue
            outcome["leak"] = True
            outcome["leak_mod"].append(code.mod[branch])
    if result.overflow:
        outcome["other"] = True

    # Flag a slot without an extra branch whose figures are off
    outcome["off"] = not outcome["leak"] and not outcome["other"] and (
        abs(freq_error) > FREQ_OFF or abs(phase_error) > PHASE_OFF
        or not EVM_OFF[0] <= evm_ratio <= EVM_OFF[1])
    return outcome


def analyse_slot(case):
    capture_i, capture_q, _, _ = generate(case)
    scr_x, scr_y = register_states(case.code_number, case.slot)
    config = Config(scr_x=scr_x, scr_y=scr_y, pilot=case.pilot, thresh=case.thresh, ctrl=0x01)
    return analyse(capture_i, capture_q, config)


def run_chunk(job):
    point, first, count, draw = job
    outcomes = []
    for index in range(first, first + count):
        case = draw_slot(point, index, draw)
        outcome = judge(case, analyse_slot(case))
        outcome["index"] = index
        outcomes.append(outcome)
    return point, outcomes


def describe(point):
    snr_db, share_db, offset_limit, _ = point
    return f"{snr_db} dB, DPCCH {share_db} dB, +-{offset_limit}"


def show_slot(case):
    """Print the record of one slot beside its signal."""
    result = analyse_slot(case)
    outcome = judge(case, result)
    print(f"{case.name}: boundary {result.boundary} (signal {case.boundary}), FREQ {to_signed32(result.freq)} "
          f"({to_signed32(result.freq) / 2 ** 32:+.4e} turns a chip, signal {case.frequency / CHIP_RATE:+.4e}), "
          f"PHASE {outcome['phase_error']:+.2f} degrees off, EVM {result.evm} "
          f"({outcome['evm_ratio']:.2f} times the noise power)")
    for code in result.codes:
        print(f"{case.name}: SF{1 << code.level} code {code.k}: I mod {code.mod[0]} amplitude {code.amp[0]}, "
              f"Q mod {code.mod[1]} amplitude {code.amp[1]}")


def single_slot():
    """Return the single slot of the DPCCH at -11.8 dB with the carrier at -0.0005 turns a chip."""
    return Case("single slot", [Channel("DPCCH", 256, 0, "Q", 4 / 15, pilot=0b10), Channel("DPDCH", 16, 4, "I", 1.0)],
                slot=10, boundary=91, code_number=0xD069FC, frequency=-0.0005 * CHIP_RATE, phase=-0.45,
                snr_db=30.0, seed=166, thresh=THRESH)


def parse_point(text):
    """Return the table's point, or a point outside it that takes its slots from --slots."""
    snr_db, share_db, offset_limit = text.split(",")
    key = (int(snr_db), int(share_db), float(offset_limit))
    for point in POINTS:
        if point[:3] == key:
            return point
    return key + (None,)


def largest(outcomes, key):
    """Return the largest magnitude of a figure and the slot that gave it."""
    outcome = max(outcomes, key=lambda o: abs(o[key]))
    return abs(outcome[key]), outcome["index"]


def summarize(point, outcomes):
    """Print one point's figures and the slots that gave the largest errors."""
    right = [o for o in outcomes if not o["boundary"]]
    missing = [o for o in right if o["missing"]]
    found = [o for o in right if not o["missing"]]
    leaks = [o for o in found if o["leak"]]
    others = [o for o in found if o["other"]]
    off = [o for o in found if o["off"]]
    faults = sum(o["leak"] or o["other"] or o["off"] for o in found)
    ratios = [(ratio, o["index"]) for o in leaks for ratio in o["ratios"]]
    other_ratios = [(ratio, o["index"]) for o in others for ratio in o["other_ratios"]]
    branches = [mod for o in leaks for mod in o["leak_mod"]]
    freq, freq_slot = largest(found, "freq_error")
    phase, phase_slot = largest(found, "phase_error")
    evm_high = max(found, key=lambda o: o["evm_ratio"])
    evm_low = min(found, key=lambda o: o["evm_ratio"])
    print(f"{describe(point)}: {len(outcomes)} slots, {len(outcomes) - len(right)} wrong boundaries, "
          f"{len(missing)} with a channel missing from its code; of the rest "
          f"{len(leaks)} with a leaked branch ({len(branches)} branches, {sum(m == 2 for m in branches)} 4PAM), "
          f"{len(others)} with another branch or an overflow, {len(off)} off without an extra branch, "
          f"{faults} in all" + (f" (1 in {len(found) / faults:.0f})" if faults else ""))
    print(f"{describe(point)}: largest FREQ error {freq:.1e} (slot {freq_slot}), "
          f"PHASE error {phase:.1f} degrees (slot {phase_slot}), "
          f"EVM {evm_low['evm_ratio']:.2f} (slot {evm_low['index']}) to {evm_high['evm_ratio']:.2f} "
          f"(slot {evm_high['index']}) times the noise power")
    if ratios:
        ratio, slot = max(ratios)
        print(f"{describe(point)}: largest leaked branch 1/{1 / ratio:.1f} of its code's amplitude (slot {slot})")
    if other_ratios:
        ratio, slot = max(other_ratios)
        print(f"{describe(point)}: largest other branch 1/{1 / ratio:.1f} of the DPDCH's amplitude (slot {slot})")
    for o in missing[:MISSING_SHOWN]:
        print(f"{describe(point)}: slot {o['index']}, DPDCH at SF{o['spreading_factor']}, reported as {o['codes']}, "
              f"EVM {o['evm_ratio']:.2f} times the noise power, FREQ {abs(o['freq_error']):.1e} and "
              f"PHASE {abs(o['phase_error']):.1f} degrees off")
    if missing:
        spreads = ", ".join(f"SF{sf} {sum(o['spreading_factor'] == sf for o in missing)}" for sf in SPREADING_FACTORS)
        print(f"{describe(point)}: channel missing in {len(missing)} slots ({spreads}), EVM "
              f"{min(o['evm_ratio'] for o in missing):.2f} to {max(o['evm_ratio'] for o in missing):.2f} "
              f"times the noise power")
    return {"slots": len(outcomes), "boundary": len(outcomes) - len(right), "missing": len(missing),
            "leak": len(leaks), "other": len(others), "off": len(off), "freq": freq, "phase": phase,
            "evm": (evm_low["evm_ratio"], evm_high["evm_ratio"]),
            "ratio": max(ratios)[0] if ratios else 0, "other_ratio": max(other_ratios)[0] if other_ratios else 0}


def main():
    parser = argparse.ArgumentParser(description="Measure the record's errors over random slots of each point")
    parser.add_argument("--slots", type=int, help="slots a point, in place of the table's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--point", type=parse_point, action="append",
                        help="run only this point, given as SNR,DPCCH,OFFSET (for example 30,-12,0.0001)")
    parser.add_argument("--case", action="store_true", help="run the single slot only")
    parser.add_argument("--show", type=int, metavar="SLOT", help="print the record of one slot of the point")
    parser.add_argument("--save", metavar="FILE", help="write each slot's figures to FILE as JSON lines")
    parser.add_argument("--draw", type=int, default=1,
                        help="draw the slots from the seeds of this draw (1 is the table's first run)")
    arguments = parser.parse_args()
    points = arguments.point or POINTS

    # Run the single slot or one slot of a point
    if arguments.case:
        show_slot(single_slot())
        return 0
    if arguments.show is not None:
        for point in points:
            case = draw_slot(point, arguments.show, arguments.draw)
            case.name = f"{describe(point)}, slot {arguments.show}"
            show_slot(case)
        return 0

    # Share the points out in chunks
    counts = {point: arguments.slots or point[3] for point in points}
    if not all(counts.values()):
        parser.error("a point outside the table needs --slots")
    jobs = [(point, first, min(CHUNK, counts[point] - first), arguments.draw)
            for first in range(0, max(counts.values()), CHUNK) for point in points if first < counts[point]]
    totals = {point: [] for point in points}
    start = time.time()
    done = 0
    with Pool(arguments.jobs) as pool:
        for point, outcomes in pool.imap_unordered(run_chunk, jobs):
            totals[point] += outcomes
            done += len(outcomes)
            if done % (200 * CHUNK) == 0:
                print(f"{done} of {sum(counts.values())} slots after {time.time() - start:.0f} s", flush=True)

    # Write each slot's figures
    if arguments.save:
        with open(arguments.save, "w") as file:
            for point in points:
                for outcome in sorted(totals[point], key=lambda o: o["index"]):
                    file.write(json.dumps({"point": point[:3], **outcome}) + "\n")

    # Print each point and the table
    print()
    print(f"{sum(counts.values())} slots, {time.time() - start:.0f} s on {arguments.jobs} processes")
    rows = [(point, summarize(point, sorted(totals[point], key=lambda o: o["index"]))) for point in points]
    print()
    print(f"{'SNR':>4} {'DPCCH':>6} {'offset':>7} {'slots':>6} {'boundary':>9} {'missing':>8} {'leak':>5} "
          f"{'other':>6} {'off':>5} {'FREQ':>8} {'PHASE':>6} {'leak':>7} {'other':>7} {'EVM':>11}")
    for (snr_db, share_db, offset_limit, _), row in rows:
        leak = f"1/{1 / row['ratio']:.1f}" if row["ratio"] else "-"
        other = f"1/{1 / row['other_ratio']:.1f}" if row["other_ratio"] else "-"
        print(f"{snr_db:>4} {share_db:>6} {offset_limit:>7} {row['slots']:>6} {row['boundary']:>9} "
              f"{row['missing']:>8} {row['leak']:>5} {row['other']:>6} {row['off']:>5} {row['freq']:>8.1e} "
              f"{row['phase']:>6.1f} {leak:>7} {other:>7} {row['evm'][0]:>5.2f}-{row['evm'][1]:<5.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
