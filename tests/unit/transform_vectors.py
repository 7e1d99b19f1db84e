#!/usr/bin/env python3
# Transform and accumulator vectors
"""Write the expected streams of both transform stages, the corner turn and
the accumulators for the unit testbench, computed by the level recursion of
the specification."""

import argparse
import os
import random
import sys

CHIPS = 2560
FLUSH = 16
CHIP_BITS = 18
CHECKS = ["a1", "a2", "a3", "a4", "ct", "b1", "b2", "b3", "b4",
          "power", "error", "psum", "esum"]


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def levels(chips):
    """Y[l][b][k] for l = 0..8 by the radix-2 recursion."""
    table = [[[chip] for chip in chips]]
    for _ in range(1, 9):
        lower = table[-1]
        upper = []
        for b in range(len(lower) // 2):
            left = lower[2 * b]
            right = lower[2 * b + 1]
            block = [0] * (2 * len(left))
            for k in range(len(left)):
                block[2 * k] = left[k] + right[k]
                block[2 * k + 1] = left[k] - right[k]
            upper.append(block)
        table.append(upper)
    return table


def square_sum(y_i, y_q):
    return (y_i >> 4) ** 2 + (y_q >> 4) ** 2


def power(y_i, y_q):
    return square_sum(y_i, y_q) >> 16


def make_chips(seed, extreme):
    rng = random.Random(seed)
    low = -(1 << (CHIP_BITS - 1))
    high = (1 << (CHIP_BITS - 1)) - 1
    chips = [(rng.randint(low, high), rng.randint(low, high)) for _ in range(CHIPS)]
    # Drive two windows to full scale, so that YI >>> 4 reaches -2^21 and q reaches 2^43
    if extreme:
        for n in range(3 * 256, 4 * 256):
            chips[n] = (low, high)
        for n in range(6 * 256, 7 * 256):
            chips[n] = (low, low)
    return chips


def expected(chips):
    table_i = levels([c[0] for c in chips])
    table_q = levels([c[1] for c in chips])
    streams = {}

    # Stage A, level l: block q >> l, code bitrev_l(q mod 2^l)
    for l in range(1, 5):
        rows = []
        for q in range(CHIPS):
            block = q >> l
            code = bitrev(q % (1 << l), l)
            rows.append((block, code, table_i[l][block][code], table_q[l][block][code]))
        streams["a%d" % l] = rows

    # Corner turn: window g, read t from address 16*(t mod 16) + (t >> 4)
    rows = []
    for n in range(CHIPS):
        g = n >> 8
        t = n & 255
        source = 256 * g + 16 * (t % 16) + (t >> 4)
        _, _, v_i, v_q = streams["a4"][source]
        rows.append((source >> 4, bitrev(source % 16, 4), v_i, v_q))
    for _ in range(FLUSH):
        rows.append((0, 0, 0, 0))
    streams["ct"] = rows

    # Stage B, level l': symbol g*2^(4-l') + (v >> l'), code bitrev_4(pa)*2^l' + bitrev_l'(v mod 2^l')
    for lb in range(1, 5):
        big = 4 + lb
        rows = []
        for q in range(CHIPS):
            g = q >> 8
            u = q % 256
            pa = u >> 4
            v = u % 16
            symbol = g * (1 << (4 - lb)) + (v >> lb)
            code = bitrev(pa, 4) * (1 << lb) + bitrev(v % (1 << lb), lb)
            rows.append((symbol, code, table_i[big][symbol][code], table_q[big][symbol][code]))
        streams["b%d" % lb] = rows

    # Accumulate SF256 power, then fill SF128 to SF4
    words = [0] * 508
    total = 0
    square_total = 0
    for g in range(CHIPS // 256):
        for k in range(256):
            p = power(table_i[8][g][k], table_q[8][g][k])
            words[252 + k] += p
            total += p
            square_total += square_sum(table_i[8][g][k], table_q[8][g][k])
    for l in range(7, 1, -1):
        for k in range(1 << l):
            child = (1 << (l + 1)) - 4 + 2 * k
            words[(1 << l) - 4 + k] = (words[child] + words[child + 1]) >> 1
    return streams, words, total, square_total


def compare_with_model(chips, words, total, square_total):
    """Return the number of differences from the reference model in model/."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
    import cda_model

    chips_i = [c[0] for c in chips]
    chips_q = [c[1] for c in chips]
    symbols = cda_model.transform_sweep(chips_i, chips_q)
    table_i = levels(chips_i)
    table_q = levels(chips_q)
    differences = 0
    for l in range(1, 9):
        for k in range(1 << l):
            ours = ([table_i[l][b][k] for b in range(CHIPS >> l)],
                    [table_q[l][b][k] for b in range(CHIPS >> l)])
            if ours != (list(symbols[l][k][0]), list(symbols[l][k][1])):
                differences += 1
    memory, model_total, model_square_total = cda_model.accumulate(symbols)
    cda_model.tree_sums(memory)
    differences += sum(1 for a, b in zip(memory, words) if a != b)
    differences += int(model_total != total)
    differences += int(model_square_total != square_total)
    return differences


def hex_row(block, code, v_i, v_q, width):
    mask = (1 << width) - 1
    word = (block << (8 + 2 * width)) | (code << (2 * width)) | ((v_i & mask) << width) | (v_q & mask)
    digits = (12 + 8 + 2 * width + 3) // 4
    return "%0*x" % (digits, word)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", choices=CHECKS,
                        help="flip one bit of this expectation, to see its check fail")
    parser.add_argument("--model", action="store_true",
                        help="also compare every level, word and total with the reference model")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    widths = {"a1": 19, "a2": 20, "a3": 21, "a4": 22, "ct": 22,
              "b1": 23, "b2": 24, "b3": 25, "b4": 26}
    totals = []
    for index, name in enumerate(["power", "error"]):
        chips = make_chips(args.seed * 2 + index, extreme=(index == 1))
        print("vectors: %s set, seed %d" % (name, args.seed * 2 + index), flush=True)
        streams, words, total, square_total = expected(chips)

        # Corrupt one expectation when asked
        if args.corrupt in streams and index == 0:
            block, code, v_i, v_q = streams[args.corrupt][1000]
            streams[args.corrupt][1000] = (block, code, v_i ^ 1, v_q)
        if args.corrupt == name:
            words[100] ^= 1
        if (args.corrupt, index) == ("psum", 0):
            total ^= 1
        if (args.corrupt, index) == ("esum", 1):
            square_total ^= 1

        if args.model:
            differences = compare_with_model(chips, words, total, square_total)
            print("vectors: %s set, %d differences from the reference model" % (name, differences), flush=True)
            if differences:
                print("FAIL transform_vectors: the level recursion disagrees with the reference model")
                return 1

        mask = (1 << CHIP_BITS) - 1
        write_lines(os.path.join(args.out, "chips_%s.hex" % name),
                    ["%09x" % (((c_i & mask) << CHIP_BITS) | (c_q & mask)) for c_i, c_q in chips])
        for check, width in widths.items():
            write_lines(os.path.join(args.out, "%s_%s.hex" % (check, name)),
                        [hex_row(*row, width) for row in streams[check]])
        write_lines(os.path.join(args.out, "words_%s.hex" % name), ["%08x" % w for w in words])
        # The power sweep checks P_SUM, the residual sweep E_SUM
        totals.append(total if index == 0 else square_total)
        print("vectors: %s set, p total %d, q total %d, SF4 words %s"
              % (name, total, square_total, words[0:4]), flush=True)

    write_lines(os.path.join(args.out, "totals.hex"), ["%014x" % t for t in totals])
    print("vectors: written to %s" % args.out, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
