#!/usr/bin/env python3
# Front-end vectors
"""Write stimulus and expected values for the scrambler, descrambler, rotator
and search testbenches. Every expectation is computed here from the
arithmetic of the specification, independently of the RTL's structure: the
second scrambling sequence by jumping each m-sequence 16,777,232 chips ahead,
the rotator from the full cosine table, and the search by direct
correlation of every offset."""

import argparse
import math
import os
import random
import sys

JUMP = 16777232
COSTAB = [round(8191 * math.cos(2 * math.pi * u / 1024)) for u in range(1024)]
CHECKS = ["scrambler", "raw", "dsc", "rotator", "peak", "tie"]
SEARCH_LANES = [16, 17, 32, 40]


# GF(2) stepping of the two 25-bit m-sequences

def step_x(state):
    return (state >> 1) | ((((state >> 3) ^ state) & 1) << 24)


def step_y(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 24)


def step_matrix(step):
    return [step(1 << i) for i in range(25)]


def apply(matrix, state):
    result = 0
    for i in range(25):
        if (state >> i) & 1:
            result ^= matrix[i]
    return result


def compose(outer, inner):
    return [apply(outer, column) for column in inner]


def power(matrix, exponent):
    result = [1 << i for i in range(25)]
    while exponent:
        if exponent & 1:
            result = compose(matrix, result)
        matrix = compose(matrix, matrix)
        exponent >>= 1
    return result


JUMP_X = power(step_matrix(step_x), JUMP)
JUMP_Y = power(step_matrix(step_y), JUMP)


def code(x_state, y_state, count):
    """Code bits (a, b) of chips 0..count-1, bit 1 meaning -1."""
    result = []
    c2 = 0
    for n in range(count):
        z1 = (x_state ^ y_state) & 1
        z2 = (apply(JUMP_X, x_state) ^ apply(JUMP_Y, y_state)) & 1
        if n % 2 == 0:
            c2 = z2
        result.append((z1, z1 ^ (n & 1) ^ c2))
        x_state = step_x(x_state)
        y_state = step_y(y_state)
    return result


def sign(bit):
    return -1 if bit else 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return wrap(value, bits) == value


def descramble(r_i, r_q, a, b):
    """d = r * conj(C) for C = a + jb, exact in 18 bits."""
    d_i = r_i * sign(a) + r_q * sign(b)
    d_q = r_q * sign(a) - r_i * sign(b)
    assert fits(d_i, 18) and fits(d_q, 18)
    return d_i, d_q


def rotate(d_i, d_q, theta):
    """v = d * exp(-j theta) with the table index rounded to nearest."""
    u = ((theta + (1 << 21)) >> 22) & 1023
    cos = COSTAB[u]
    sin = COSTAB[(u - 256) % 1024]
    v_i = (d_i * cos + d_q * sin) >> 13
    v_q = (d_q * cos - d_i * sin) >> 13
    assert fits(v_i, 18) and fits(v_q, 18)
    return v_i, v_q


def hex_of(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Scrambler: two loads, 400 chips each

def scrambler_vectors(rng, corrupt):
    lines = []
    for segment in range(2):
        x_state = rng.getrandbits(25) | 1
        y_state = rng.getrandbits(25)
        codes = code(x_state, y_state, 400)
        if corrupt and segment == 0:
            codes[123] = (codes[123][0], codes[123][1] ^ 1)
        lines += [hex_of(x_state, 32), hex_of(y_state, 32)]
        lines += ["%d" % (a | (b << 1)) for a, b in codes]
    return lines


# Descrambler: per-cycle capture read stimulus and the chip streams

def chip_word(chips, word):
    low = chips[2 * word]
    high = chips[2 * word + 1]
    value = 0
    for shift, part in ((0, low[0]), (16, low[1]), (32, high[0]), (48, high[1])):
        value |= (part & 0xFFFF) << shift
    return value


def random_chip(rng):
    # Put one chip in 64 at full negative scale, where d reaches +65536
    if rng.random() < 1 / 64:
        return (-32768, -32768)
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def front_vectors(rng, corrupt):
    chips = [random_chip(rng) for _ in range(4096)]
    cycles = []
    raw = []
    dsc = []
    products = []

    def idle(count):
        for _ in range(count):
            cycles.append((0, 0, 0, 0, rng.getrandbits(64)))

    sweeps = [(131, 600, True), (0, 300, False), (254, 777, True)]
    for first, count, flush in sweeps:
        x_state = rng.getrandbits(25) | 1
        y_state = rng.getrandbits(25)
        codes = code(x_state, y_state, count + 16)
        cycles.append((1, x_state, y_state, 0, rng.getrandbits(64)))
        idle(rng.randint(0, 3))
        last = first + count - 1
        index = 0
        for word in range(first >> 1, (last >> 1) + 1):
            low_valid = 2 * word >= first
            high_valid = 2 * word + 1 <= last
            tag = (1 << 4) | (low_valid << 3) | (high_valid << 2) | (word == first >> 1)
            cycles.append((0, 0, 0, tag, chip_word(chips, word)))
            # Fill the free cycle with a symbol word, nothing or a pause
            choice = rng.random()
            if choice < 0.3:
                cycles.append((0, 0, 0, (2 << 4) | (rng.randint(0, 7) << 1), rng.getrandbits(64)))
            else:
                idle(1 if choice < 0.9 else 1 + rng.randint(1, 4))
            for chip in range(2 * word, 2 * word + 2):
                if first <= chip <= last:
                    r_i, r_q = chips[chip]
                    a, b = codes[index]
                    raw.append((0, index, r_i, r_q))
                    dsc.append((0, index) + descramble(r_i, r_q, a, b))
                    products.append((r_i, r_q, a, b))
                    index += 1
        if flush:
            for _ in range(16):
                cycles.append((0, 0, 0, 3 << 4, rng.getrandbits(64)))
                raw.append((1, index, 0, 0))
                dsc.append((1, index, 0, 0))
                index += 1
        idle(4)

    if corrupt == "raw":
        raw[200] = (raw[200][0], raw[200][1], raw[200][2] ^ 1, raw[200][3])
    if corrupt == "dsc":
        dsc[300] = (dsc[300][0], dsc[300][1], dsc[300][2], dsc[300][3] ^ 4)
    stimulus = ["%d%s%s%s%s" % (s, hex_of(x, 28), hex_of(y, 28), hex_of(t, 8), hex_of(d, 64))
                for s, x, y, t, d in cycles]
    raw_lines = ["%d%s%s%s" % (f, hex_of(i, 12), hex_of(ri, 16), hex_of(rq, 16))
                 for f, i, ri, rq in raw]
    dsc_lines = ["%d%s%s%s" % (f, hex_of(i, 12), hex_of(di, 20), hex_of(dq, 20))
                 for f, i, di, dq in dsc]
    return stimulus, raw_lines, dsc_lines, products


# Rotator: every table index just below and at its rounding step, and a
# random phase, frequency and flushes between them

CORNERS = [(-65536, -65536), (65536, 65536), (-65536, 65536), (65536, -65536),
           (0, 0), (1, -1), (-1, 1), (4095, -4096)]


def rotator_vectors(rng, corrupt):
    lines = []
    segments = [(0x001FFFFF, 1 << 22, 1024, False),
                (rng.getrandbits(32), rng.getrandbits(32), 1500, True),
                (0x00200000, 1 << 22, 1024, False)]
    for segment, (phase, freq, count, flushes) in enumerate(segments):
        lines += [hex_of(phase, 32), hex_of(freq, 32), hex_of(count, 32)]
        theta = phase
        for n in range(count):
            flush = flushes and rng.random() < 0.05
            if flush:
                d_i = d_q = 0
            elif n % 3 == 0:
                d_i, d_q = CORNERS[(n // 3) % len(CORNERS)]
            else:
                d_i, d_q = rng.randint(-65536, 65536), rng.randint(-65536, 65536)
            v_i, v_q = rotate(d_i, d_q, theta)
            if not flush:
                theta = (theta + freq) & 0xFFFFFFFF
            if corrupt and segment == 0 and n == 700:
                v_q += 1
            lines.append("%d%s%s%s%s" % (flush, hex_of(d_i, 20), hex_of(d_q, 20),
                                             hex_of(v_i, 20), hex_of(v_q, 20)))
    return lines


# Search: capture image, configuration and the best offset after each round

def search_sums(chips, codes, offset):
    sums = []
    for half in range(2):
        s_i = s_q = 0
        for m in range(256 * half, 256 * half + 256):
            r_i, r_q = chips[offset + m]
            a, b = codes[m]
            s_i += r_i * sign(a) + r_q * sign(b)
            s_q += r_q * sign(a) - r_i * sign(b)
        sums.append((s_i, s_q))
    return sums


def search_case(name, rng, lanes, corrupt):
    x_state = rng.getrandbits(25) | 1
    y_state = rng.getrandbits(25)
    pilot = rng.getrandbits(2) if name == "peak" else 2
    codes = code(x_state, y_state, 512)
    p = [sign(pilot & 1), sign(pilot >> 1)]

    if name == "peak":
        # Noise, a coded pilot at offset 77, and a stronger one at 260, which
        # lies outside the search range and must be ignored
        chips = [(rng.randint(-2000, 2000), rng.randint(-2000, 2000)) for _ in range(4096)]
        for offset, amplitude in ((77, 3000), (260, 6000)):
            for m in range(512):
                a, b = codes[m]
                r_i, r_q = chips[offset + m]
                scale = amplitude * p[m >> 8]
                chips[offset + m] = (r_i + scale * sign(a), r_q + scale * sign(b))
        # Full-scale chips reach s = -65536, whose negation needs 18 bits
        for c in rng.sample(range(800), 40):
            chips[c] = (-32768, -32768)
    else:
        # One chip at 611: every offset from 100 up sees it with the same
        # metric, and offsets below 100 see nothing
        chips = [(0, 0)] * 4096
        chips[611] = (1234, -4321)

    sums = [search_sums(chips, codes, o) for o in range(256)]
    rounds = (256 + lanes - 1) // lanes
    expect = []
    best = None
    for k in range(rounds):
        for o in range(k * lanes, min(256, (k + 1) * lanes)):
            (s0_i, s0_q), (s1_i, s1_q) = sums[o]
            t0 = (p[0] * s0_i, p[0] * s0_q)
            t1 = (p[1] * s1_i, p[1] * s1_q)
            metric = abs(t0[0] + t1[0]) + abs(t0[1] + t1[1])
            if best is None or metric > best[0]:
                best = (metric, o, t0, t1)
        expect.append(best)
    if corrupt:
        metric, o, t0, t1 = expect[-1]
        expect[-1] = (metric, o + 1, t0, t1)

    words = [chip_word(chips, w) for w in range(2048)]
    lines = [hex_of(x_state, 32), hex_of(y_state, 32), hex_of(pilot, 32), hex_of(rounds, 32)]
    for metric, o, t0, t1 in expect:
        lines += [hex_of(o, 32), hex_of(t0[0], 32), hex_of(t0[1], 32),
                  hex_of(t1[0], 32), hex_of(t1[1], 32)]
    return [hex_of(w, 64) for w in words], lines, expect, (chips, x_state, y_state, pilot)


def model_check(cases, products):
    """Compare the search, code, descrambler and rotator with the reference model."""
    sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
    import cda_model
    failures = 0
    for name, (chips, x_state, y_state, pilot), expect in cases:
        capture_i = [c[0] for c in chips]
        capture_q = [c[1] for c in chips]
        offset, metric, t0, t1 = cda_model.search(capture_i, capture_q, x_state, y_state, pilot)
        ours = expect[-1]
        agree = (offset, metric, tuple(t0), tuple(t1)) == (ours[1], ours[0], ours[2], ours[3])
        print("front_vectors: model search %s: offset %d, %s" % (name, offset, "agrees" if agree else "DIFFERS"))
        failures += not agree
    a_list, b_list = cda_model.scrambling_code(0x1ACE5, 0x0F00D, 600)
    ours = code(0x1ACE5, 0x0F00D, 600)
    agree = all((sign(a), sign(b)) == (ma, mb) for (a, b), ma, mb in zip(ours, a_list, b_list))
    print("front_vectors: model scrambling code, 600 chips: %s" % ("agrees" if agree else "DIFFERS"))
    failures += not agree
    agree = all(cda_model.descramble(r_i, r_q, sign(a), sign(b)) == descramble(r_i, r_q, a, b)
                for r_i, r_q, a, b in products)
    full_scale = sum(1 for r_i, r_q, _, _ in products if r_i == r_q == -32768)
    print("front_vectors: model descrambler, %d chips (%d at full negative scale): %s"
          % (len(products), full_scale, "agrees" if agree else "DIFFERS"))
    failures += not agree
    thetas = [((u << 22) + edge) & 0xFFFFFFFF for u in range(1024) for edge in (0, (1 << 21) - 1, 1 << 21)]
    agree = all(cda_model.rotate(d_i, d_q, theta) == rotate(d_i, d_q, theta)
                for theta in thetas for d_i, d_q in CORNERS[:4] + [(-12345, 777)])
    print("front_vectors: model rotator, 1,024 table indices and their rounding steps: %s"
          % ("agrees" if agree else "DIFFERS"))
    failures += not agree
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/front/vec")
    parser.add_argument("--corrupt", choices=CHECKS, help="write one wrong expectation")
    parser.add_argument("--model", action="store_true", help="also compare with the reference model")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    print("front_vectors: scrambling code")
    write(os.path.join(args.out, "scrambler.hex"), scrambler_vectors(rng, args.corrupt == "scrambler"))

    print("front_vectors: capture reads and chip streams")
    stimulus, raw, dsc, products = front_vectors(rng, args.corrupt)
    write(os.path.join(args.out, "front_stimulus.hex"), stimulus)
    write(os.path.join(args.out, "front_raw.hex"), raw)
    write(os.path.join(args.out, "front_dsc.hex"), dsc)

    print("front_vectors: rotator")
    write(os.path.join(args.out, "rotator.hex"), rotator_vectors(rng, args.corrupt == "rotator"))

    model_cases = []
    for name in ("peak", "tie"):
        for lanes in SEARCH_LANES:
            case_rng = random.Random(args.seed * 1000 + (name == "tie"))
            words, lines, expect, inputs = search_case(name, case_rng, lanes, args.corrupt == name)
            write(os.path.join(args.out, "search_%s_%d_image.hex" % (name, lanes)), words)
            write(os.path.join(args.out, "search_%s_%d_expect.hex" % (name, lanes)), lines)
            metric, offset = expect[-1][0], expect[-1][1]
            print("front_vectors: search %s, %d lanes: best offset %d, metric %d" % (name, lanes, offset, metric))
        model_cases.append((name, inputs, expect))

    if args.model:
        return 1 if model_check(model_cases, products) else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
