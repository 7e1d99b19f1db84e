#!/usr/bin/env python3
# Reference model self-checks

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import cda_model
from uplink import Case, Channel, LONG_CODE_SHIFT, generate, long_code_sequences, ovsf, register_states

CORDIC_TOLERANCE = 2048
CORDIC_MIN_MAGNITUDE = 1 << 23


def check_scrambling():
    """Compare the generator with the x and y sequences stepped directly."""
    problems = []

    # Step the first bits one at a time
    initial = [(0x5A5A5A >> i) & 1 for i in range(24)] + [1]
    x_stepped = list(initial)
    y_stepped = [1] * 25
    for n in range(4000):
        x_stepped.append(x_stepped[n] ^ x_stepped[n + 3])
        y_stepped.append(y_stepped[n] ^ y_stepped[n + 1] ^ y_stepped[n + 2] ^ y_stepped[n + 3])
    x_bits, y_bits = long_code_sequences(0x5A5A5A)
    if list(x_bits[:4025]) != x_stepped or list(y_bits[:4025]) != y_stepped:
        problems.append("block stepping differs from single steps")

    # Compare z1 and the mask taps with x(n+16777232) xor y(n+16777232)
    for number in (0, 0x5A5A5A, 0xFFFFFF):
        x_bits, y_bits = long_code_sequences(number)
        for slot in (0, 9, 14):
            x_state, y_state = register_states(number, slot)
            start = 2560 * slot
            for n in range(2560):
                z1 = (x_state ^ y_state) & 1
                z2 = cda_model.parity(x_state & 0x40090) ^ cda_model.parity(y_state & 0x20050)
                far = start + n + LONG_CODE_SHIFT
                if z1 != x_bits[start + n] ^ y_bits[start + n] or z2 != x_bits[far] ^ y_bits[far]:
                    problems.append(f"code {number:#x} slot {slot} chip {n}")
                    break
                x_state = cda_model.step_x(x_state)
                y_state = cda_model.step_y(y_state)
    return problems


def check_transform():
    """Compare every tap with a direct OVSF correlation of a random window."""
    rng = random.Random(7)
    chips = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(256)]
    levels = cda_model.transform_window(chips)
    problems = []
    for level in range(1, 9):
        size = 1 << level
        for k in range(size):
            code = ovsf(size, k)
            for block in range(256 // size):
                direct = sum(chip * sign for chip, sign in zip(chips[block * size:(block + 1) * size], code))
                if levels[level][block][k] != direct:
                    problems.append(f"SF{size} code {k} block {block}")
    return problems


def check_cordic():
    """Compare angle() with atan2 for magnitudes from 2^23 to 2^71."""
    rng = random.Random(3)
    problems = []
    worst = 0
    vectors = [(1 << 29, 0), (0, 1 << 29), (-(1 << 29), 0), (0, -(1 << 29)), (-(1 << 40), -1)]
    for _ in range(3000):
        magnitude = 2 ** rng.uniform(math.log2(CORDIC_MIN_MAGNITUDE) + 0.5, 71)
        turn = rng.uniform(0, 2 * math.pi)
        vectors.append((int(magnitude * math.cos(turn)), int(magnitude * math.sin(turn))))
    for x, y in vectors:
        reference = math.atan2(y, x) / (2 * math.pi) * 2 ** 32
        error = (cda_model.angle(x, y) - reference + 2 ** 31) % 2 ** 32 - 2 ** 31
        worst = max(worst, abs(error))
        if abs(error) > CORDIC_TOLERANCE:
            problems.append(f"angle({x}, {y}) off by {error:.0f}")
    print(f"  worst CORDIC error {worst:.0f} of {CORDIC_TOLERANCE} allowed")
    return problems


def check_clean_case():
    """Run a noise-free slot through the model and check what it finds."""
    case = Case("clean", [Channel("DPCCH", 256, 0, "Q", 8 / 15, pilot=0b01),
                          Channel("DPDCH", 32, 8, "I", 1.0),
                          Channel("E-DPDCH", 4, 2, "Q", 0.7, modulation="pam4")],
                slot=7, boundary=123, code_number=0x0C0DA5, frequency=250.0, phase=-1.5, seed=5)
    capture_i, capture_q, scale, _ = generate(case)
    x_state, y_state = register_states(case.code_number, case.slot)
    config = cda_model.Config(scr_x=x_state, scr_y=y_state, pilot=0b01)
    result = cda_model.analyse(capture_i, capture_q, config)
    problems = []
    if result.boundary != case.boundary:
        problems.append(f"boundary {result.boundary}, expected {case.boundary}")
    found = [(code.level, code.k, code.mod[0], code.mod[1]) for code in result.codes]
    expected = [(2, 2, 0, 2), (5, 8, 1, 0), (8, 0, 0, 1)]
    if found != expected:
        problems.append(f"codes {found}, expected {expected}")
    # Allow the 16-bit quantisation of the samples, about 0.6% EVM here
    if result.evm > (1 << 24) // 10000:
        problems.append(f"EVM {result.evm} on a clean signal, above 1%")
    freq_error = cda_model.to_signed32(result.freq) - case.frequency / 3.84e6 * 2 ** 32
    if abs(freq_error) > 200:
        problems.append(f"FREQ off by {freq_error:.0f}")
    phase_error = cda_model.to_signed32(result.phase - round(case.phase / (2 * math.pi) * 2 ** 32))
    if abs(phase_error) > 2 ** 32 // 1000:
        problems.append(f"PHASE off by {phase_error}")
    amplitude = 2 * scale * 8191 / 8192
    if abs(result.codes[1].amp[0] - amplitude) > 0.002 * amplitude:
        problems.append(f"DPDCH amplitude {result.codes[1].amp[0]}, expected about {amplitude:.0f}")
    if len(result.record) != cda_model.RECORD_BEATS or result.record[0] >> 48 != 0xC0DA:
        problems.append("record malformed")
    print(f"  boundary {result.boundary}, codes {found}, EVM {result.evm}, "
          f"FREQ error {freq_error:.0f}, PHASE error {phase_error}")
    return problems


CHECKS = [
    ("scrambling code against stepped sequences", check_scrambling),
    ("transform against OVSF correlation", check_transform),
    ("CORDIC against atan2", check_cordic),
    ("clean case end to end", check_clean_case),
]


def main():
    passed = 0
    failed = 0
    for name, function in CHECKS:
        print(f"check: {name}", flush=True)
        problems = function()
        for problem in problems[:10]:
            print(f"  {problem}")
        if problems:
            print(f"  FAIL ({len(problems)} problems)")
            failed += 1
        else:
            print("  ok")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    print("PASS" if failed == 0 else "FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
