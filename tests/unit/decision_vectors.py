#!/usr/bin/env python3
# Vectors for the decision units
import argparse
import math
import os
import random
import sys

ATAN = [round(math.atan(2.0 ** -i) * 2 ** 32 / (2 * math.pi)) for i in range(20)]
MASK32 = (1 << 32) - 1


def angle(x, y):
    # Normalize one bit at a time
    while not (-(1 << 29) <= x < (1 << 29) and -(1 << 29) <= y < (1 << 29)):
        x >>= 1
        y >>= 1
    if x == 0 and y == 0:
        return 0
    while -(1 << 28) <= x < (1 << 28) and -(1 << 28) <= y < (1 << 28):
        x <<= 1
        y <<= 1
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 31

    # Rotate towards the x axis
    for i in range(20):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return z & MASK32


def evm(e_sum, e_ideal):
    if e_ideal == 0:
        return (1 << 24) - 1
    return min((1 << 24) - 1, (e_sum << 24) // e_ideal)


def bitrev(value, bits):
    result = 0
    for i in range(bits):
        if value >> i & 1:
            result |= 1 << (bits - 1 - i)
    return result


def addr(level, code):
    return (1 << level) - 4 + code


SIZES = {2: 40, 3: 20, 4: 10, 5: 5, 6: 3, 7: 2, 8: 1}
DEEP_LEVEL = 5


def tree_fill(leaves):
    power = [0] * 508
    for k in range(256):
        power[addr(8, k)] = leaves[k]
    for level in range(7, 1, -1):
        for k in range(1 << level):
            total = power[addr(level + 1, 2 * k)] + power[addr(level + 1, 2 * k + 1)]
            power[addr(level, k)] = total >> 1
    return power


def select(power, power_i, thresh):
    """One walk over the branch powers, I from power_i and Q from the rest."""
    total = sum(power[0:4])
    limit = thresh * total

    def branch(level, k, b):
        a = addr(level, k)
        return power_i[a] if b == 0 else power[a] - power_i[a]

    def passes(level, k, b):
        return branch(level, k, b) << (18 - level) >= limit

    def even(level, k, b):
        x = branch(level + 1, 2 * k, b)
        y = branch(level + 1, 2 * k + 1, b)
        return 8 * min(x, y) >= max(x, y)

    # Down to SF32 the children of both children must be even as well
    def balanced(level, k, b):
        deep = level > DEEP_LEVEL or (even(level + 1, 2 * k, b) and even(level + 1, 2 * k + 1, b))
        return even(level, k, b) and deep

    table = []
    overflow = False

    def add(level, k, mask):
        nonlocal overflow
        if len(table) == 8:
            overflow = True
            return
        base = 1408 + sum(SIZES[entry[0]] for entry in table)
        table.append((level, k, base, mask))

    opened = {2: [[True, True] for _ in range(4)]}
    for level in range(2, 8):
        opened[level + 1] = [[False, False] for _ in range(1 << (level + 1))]
        for k in range(1 << level):
            mask = 0
            for b in range(2):
                if opened[level][k][b] and passes(level, k, b):
                    if balanced(level, k, b):
                        mask |= 1 << b
                    else:
                        opened[level + 1][2 * k][b] = True
                        opened[level + 1][2 * k + 1][b] = True
            if mask:
                add(level, k, mask)
    for k in range(256):
        mask = sum(1 << b for b in range(2) if opened[8][k][b] and passes(8, k, b))
        if mask:
            add(8, k, mask)
    return table, overflow


def ideal_chip(table, words, n):
    """Ideal chip n from the entries (level, code, mod_i, mod_q, amp_i, amp_q)."""
    total = [0, 0]
    for slot, (level, code, mod_i, mod_q, amp_i, amp_q) in enumerate(table):
        symbol = n >> level
        word = words[slot][symbol >> 4]
        nibble = word >> (4 * (symbol & 15)) & 15
        ovsf = -1 if bin(code & bitrev(n % (1 << level), level)).count("1") % 2 else 1
        for branch, (mod, amp) in enumerate(((mod_i, amp_i), (mod_q, amp_q))):
            sign = nibble >> (2 * branch) & 1
            inner = nibble >> (2 * branch + 1) & 1
            if mod == 0:
                m = 0
            elif mod == 1 or inner:
                m = 1
            else:
                m = 3
            if sign:
                m = -m
            total[branch] += ovsf * m * amp
    return [max(-(1 << 20), min((1 << 20) - 1, value)) for value in total]


def clip(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def correlations(chips, ideals):
    s = [0, 0]
    d = [0, 0]
    previous = None
    for w in range(10):
        cw = [0, 0]
        for n in range(256 * w, 256 * w + 256):
            vi, vq = chips[n]
            ii, iq = ideals[n]
            cw[0] += vi * ii + vq * iq
            cw[1] += vq * ii - vi * iq
        cp = [cw[0] >> 16, cw[1] >> 16]
        s[0] += cp[0]
        s[1] += cp[1]
        if previous is not None:
            d[0] += cp[0] * previous[0] + cp[1] * previous[1]
            d[1] += cp[1] * previous[0] - cp[0] * previous[1]
        previous = cp
    return s, d


def tap_order(level, q):
    """Symbol index and code of the q-th output of a global level's tap."""
    if level <= 4:
        return q >> level, bitrev(q % (1 << level), level)
    sub = level - 4
    g, u = q >> 8, q % 256
    pa, v = u >> 4, u % 16
    return g * (1 << (4 - sub)) + (v >> sub), bitrev(pa, 4) * (1 << sub) + bitrev(v % (1 << sub), sub)


def forward_update(level, sums, counts, mask):
    symbols = 2560 >> level
    amax = max([a for a, on in zip(sums, mask) if on] + [0])
    result = []
    for a, cnt, on in zip(sums, counts, mask):
        if not on or 16 * a < amax:
            mod = 0
        elif 4 * cnt >= symbols:
            mod = 2
        else:
            mod = 1
        scaled = a * 6554
        if mod == 2:
            amp = min(65535, a // ((1 << level) * (cnt + 3 * (symbols - cnt))))
        else:
            amp = 0 if mod == 0 else min(65535, scaled >> 24)
        thr = scaled >> (24 - level) if mod == 2 else (3 * scaled) >> (26 - level)
        result.append((mod, amp, thr))
    return result


def ideal_energy(entries):
    total = 0
    for level, branches in entries:
        symbols = 2560 >> level
        for mod, amp, cnt in branches:
            if mod == 1:
                weight = symbols
            elif mod == 2:
                weight = cnt + 9 * (symbols - cnt)
            else:
                weight = 0
            total += amp * amp * (1 << level) * weight
    return total


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def steps_case(rng, lines):
    """Selection, two symbol sweeps, updates, estimate, inverse update and EVM."""
    # Table with one code at every level, 2 to 8
    # Each unbalanced node has its heavy child just above eight times the other
    leaves = [0] * 256
    f = 3000
    for k in range(128, 160):
        leaves[k] = 1643 * f + 468
    for k in range(160, 176):
        leaves[k] = 365 * f + 104
    for k in range(176, 184):
        leaves[k] = 81 * f + 23
    for k in range(184, 188):
        leaves[k] = 18 * f + 5
    for k in range(188, 190):
        leaves[k] = 4 * f + 1
    leaves[190] = f
    for k in range(192, 256):
        leaves[k] = f
    # Q carries the same shape at 1/16 of I, too weak to pass below SF64
    power = tree_fill([17 * leaf for leaf in leaves])
    power_i = tree_fill([16 * leaf for leaf in leaves])
    thresh = 1
    table, overflow = select(power, power_i, thresh)
    assert [entry[0] for entry in table] == [2, 3, 4, 5, 6, 7, 8] and not overflow
    assert [entry[3] for entry in table] == [3, 3, 3, 3, 3, 1, 1]
    masks = [[entry[3] & 1, entry[3] >> 1] for entry in table]
    table = [entry[:3] for entry in table]
    lines["steps_power"] = [hexword(p, 32) for p in power] + ["00000000"] * 4
    lines["steps_error"] = [hexword(p, 32) for p in power_i] + ["00000000"] * 4
    header = [hexword(thresh, 16) + hexword(len(table), 4)]

    # Per code amplitudes; code 5 has an off Q branch, and the Q branch of
    # code 6, off by its mask, is empty in about half its symbols
    shapes = []
    for slot, (level, code, base) in enumerate(table):
        amp_i = rng.randrange(200, 4000)
        amp_q = 0 if slot == 5 else rng.randrange(200, 4000)
        shapes.append((amp_i, amp_q))

    thresholds = [[0, 0] for _ in table]
    expected = []
    updates = []
    for sweep in range(2):
        values = {}
        for slot, (level, code, base) in enumerate(table):
            for symbol in range(2560 >> level):
                pair = []
                for branch in range(2):
                    amp = shapes[slot][branch] << level
                    if slot == 6 and branch == 1 and rng.random() < 0.5:
                        amp = 0
                    if amp == 0:
                        pair.append(rng.randrange(-3, 4))
                        continue
                    outer = slot % 2 == 0 and rng.random() < 0.5
                    magnitude = 3 * amp if outer else amp
                    magnitude += rng.randrange(-(amp >> 3), (amp >> 3) + 1)
                    pair.append(-magnitude if rng.random() < 0.5 else magnitude)
                values[(level, code, symbol)] = pair

        # Tap streams, flush values after the 2,560th
        stream = []
        for level in range(2, 9):
            width = 18 + level
            for q in range(2576):
                if q < 2560:
                    symbol, code = tap_order(level, q)
                    pair = values.get((level, code, symbol))
                else:
                    pair = None
                if pair is None:
                    limit = 1 << (width - 2)
                    pair = [rng.randrange(-limit, limit), rng.randrange(-limit, limit)]
                stream.append(hexword(pair[0], 26) + hexword(pair[1], 26))
        lines["steps_taps%d" % sweep] = stream

        # Decisions, sums, counts and words
        words = []
        sums_out = []
        for slot, (level, code, base) in enumerate(table):
            symbols = 2560 >> level
            sums = [0, 0]
            counts = [0, 0]
            word_values = [0] * ((symbols + 15) // 16)
            for symbol in range(symbols):
                nibble = 0
                for branch in range(2):
                    y = values[(level, code, symbol)][branch]
                    inner = abs(y) < thresholds[slot][branch]
                    sums[branch] += abs(y)
                    counts[branch] += inner
                    nibble |= (int(y < 0) | int(inner) << 1) << (2 * branch)
                word_values[symbol >> 4] |= nibble << (4 * (symbol & 15))
            for index, word in enumerate(word_values):
                words.append(hexword(base + index, 12) + hexword(word, 64))
            update = forward_update(level, sums, counts, masks[slot])
            thresholds[slot] = [update[0][2], update[1][2]]
            updates.append((level, masks[slot], sums, counts, update))
            sums_out.append((sums, counts, update))
        lines["steps_words%d" % sweep] = words
        rows = []
        for sums, counts, update in sums_out:
            for branch in range(2):
                mod, amp, thr = update[branch]
                rows.append(hexword(sums[branch], 32) + hexword(counts[branch], 12) +
                            hexword(mod, 4) + hexword(amp, 16) + hexword(thr, 28))
        lines["steps_update%d" % sweep] = rows
        expected.append(sums_out)

    # The second update must hold 4PAM branches whose threshold differs from the BPSK rule
    pam = [(level, sums[b]) for level, _mask, sums, _counts, update in updates[len(table):]
           for b in range(2) if update[b][0] == 2]
    assert any((a * 6554) >> (24 - level) != (3 * a * 6554) >> (26 - level) for level, a in pam)
    # and 4PAM branches whose amplitude differs from half the mean magnitude
    assert any(update[b][1] != min(65535, (sums[b] * 6554) >> 25)
               for _level, _mask, sums, _counts, update in updates[len(table):] for b in range(2) if update[b][0] == 2)
    # and an off branch with the inner count of 4PAM, which keeps three quarters of the mean
    assert any(update[b][0] == 0 and 4 * counts[b] >= 2560 >> level
               for level, _mask, _sums, counts, update in updates[len(table):] for b in range(2))

    # Estimate after the search, inverse update, EVM
    t = [rng.randrange(-(1 << 25), 1 << 25) for _ in range(4)]
    t0 = complex(t[0], t[1])
    re = t[2] * t[0] + t[3] * t[1]
    im = t[3] * t[0] - t[2] * t[1]
    freq = to_signed(angle(re, im), 32) >> 8
    phase = (angle(t[0] + t[2], t[1] + t[3]) - (1 << 30) - 256 * freq) & MASK32
    s_vec = [rng.randrange(-(1 << 39), 1 << 39) for _ in range(2)]
    d_vec = [rng.randrange(-(1 << 71), 1 << 71) for _ in range(2)]
    step = to_signed(angle(d_vec[0], d_vec[1]), 32) >> 8
    phase2 = (phase + angle(s_vec[0], s_vec[1]) - 1280 * step) & MASK32
    freq2 = (freq + step) & MASK32
    final = expected[1]
    energy = ideal_energy([(table[slot][0], [(final[slot][2][b][0], final[slot][2][b][1], final[slot][1][b])
                                             for b in range(2)]) for slot in range(len(table))])
    e_sum = rng.randrange(0, energy >> 6)
    del t0
    lines["steps_misc"] = header + [
        "".join(hexword(v, 26) for v in t),
        hexword(phase, 32) + hexword(freq & MASK32, 32),
        hexword(s_vec[0], 40) + hexword(s_vec[1], 40),
        hexword(d_vec[0], 72) + hexword(d_vec[1], 72),
        hexword(phase2, 32) + hexword(freq2, 32),
        hexword(e_sum, 56) + hexword(evm(e_sum, energy), 24),
    ]
    return table, energy, updates


def split_case(rng, lines):
    """Two passes of the spreading-factor test on one table, then a full store."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
    import cda_model as model

    def noise(top):
        return [rng.randrange(0, top) for _ in range(256)]

    def symbols_of(level, shape, amp):
        """Symbols of one branch: a code at the node, two children, one child or noise."""
        count = 2560 >> level
        amp <<= level // 2
        values = []
        for _ in range(count // 2):
            d0 = rng.choice([-1, 1])
            d1 = rng.choice([-1, 1])
            if shape == "single":
                pair = [d0 * amp, d1 * amp]
            elif shape == "siblings":
                pair = [d0 * amp + d1 * (amp // 2), d0 * amp - d1 * (amp // 2)]
            elif shape == "child1":
                pair = [d1 * amp, -d1 * amp]
            elif shape == "child0":
                pair = [d0 * amp, d0 * amp]
            else:
                pair = [0, 0]
            values += [v + rng.randrange(-(amp >> 6) - 1, (amp >> 6) + 2) for v in pair]
        return values

    def taps(shapes):
        stream = []
        for level in range(2, 9):
            width = 18 + level
            for q in range(2576):
                pair = None
                if q < 2560:
                    symbol, code = tap_order(level, q)
                    if (level, code) in shapes:
                        pair = [shapes[(level, code)][b][symbol] for b in range(2)]
                if pair is None:
                    limit = 1 << (width - 4)
                    pair = [rng.randrange(-limit, limit), rng.randrange(-limit, limit)]
                stream.append(hexword(pair[0], 26) + hexword(pair[1], 26))
        return stream

    def table_rows(codes, overflow):
        rows = ["%02x" % (len(codes) << 4 | int(overflow))]
        thr = []
        for slot in range(8):
            if slot < len(codes):
                c = codes[slot]
                rows.append(hexword(c.mask[0] | c.mask[1] << 1, 4) + hexword(int(c.tested), 4) +
                            hexword(c.level & 7, 4) + hexword(c.k, 8) + hexword(c.base, 12) +
                            hexword(c.mod[0], 4) + hexword(c.mod[1], 4) + hexword(c.amp[0], 16) +
                            hexword(c.amp[1], 16))
                thr.append(hexword(c.thr[0], 28) + hexword(c.thr[1], 28))
            else:
                rows.append("0" * 18)
                thr.append("0" * 14)
        return rows + thr

    def sum_rows(codes):
        rows = []
        for slot in range(8):
            if slot < len(codes):
                c = codes[slot]
                rows.append("".join(hexword(v, 32) for v in (
                    c.a_sum[0], c.a_sum[1], c.child_sum[0][0], c.child_sum[0][1],
                    c.child_sum[1][0], c.child_sum[1][1])))
            else:
                rows.append("0" * 48)
        return rows

    def sweep(codes, plan, name):
        shapes = {}
        for c in codes:
            branch = plan.get((c.level, c.k), ("single", "single"))
            shapes[(c.level, c.k)] = [symbols_of(c.level, branch[b], 3000 >> b) for b in range(2)]
        lines["split_taps" + name] = taps(shapes)
        model.symbol_sweep(codes, {level: {k: shapes[(level, k)] for (lv, k) in shapes if lv == level}
                                   for level in range(2, 9)})
        lines["split_sums" + name] = sum_rows(codes)
        model.update_modulation(codes)

    # Table A, six entries on one or both branches
    leaves_i = noise(4)
    leaves_q = noise(4)
    for k in range(0, 16):
        leaves_i[k] = 40000
        leaves_q[k] = 30000
    for k in range(64, 72):
        leaves_i[k] = 60000
    for k in range(128, 132):
        leaves_i[k] = 120000
    for k in (192, 193):
        leaves_i[k] = 150000
        leaves_q[k] = 140000
    leaves_i[100] = 40000
    leaves_q[160] = 250000
    power = tree_fill([i + q for i, q in zip(leaves_i, leaves_q)])
    power_i = tree_fill(leaves_i)
    chosen, overflow = model.select_codes(power, power_i, 0x42)
    codes, store_next = model.build_table(chosen)
    assert [(c.level, c.k) for c in codes] == [(4, 0), (5, 8), (6, 32), (7, 96), (8, 100), (8, 160)]

    # Pass 1: SF16/0 splits I and keeps Q, SF32/8 finds no room, SF64/32 moves to one child
    sweep(codes, {(4, 0): ("siblings", "single"), (5, 8): ("siblings", "none"),
                  (6, 32): ("child1", "none")}, "0")
    store_next, overflow = model.split_codes(codes, store_next)
    assert overflow and len(codes) == 8
    lines["split_table0"] = table_rows(codes, overflow)

    # Pass 2: only the new entries are tested
    sweep(codes, {(7, 65): ("siblings", "none"), (5, 0): ("child0", "none"), (5, 1): ("single", "none")}, "1")
    store_next, overflow = model.split_codes(codes, store_next)
    lines["split_table1"] = table_rows(codes, overflow)
    table_a = [(c.level, c.k, tuple(c.mask)) for c in codes]

    # Table B, SF8/2 with sibling codes on both branches, whose child would pass word 2047
    leaves_i = noise(4)
    leaves_q = noise(4)
    for k in range(64, 96):
        leaves_i[k] = 50000
        leaves_q[k] = 40000
    power_b = tree_fill([i + q for i, q in zip(leaves_i, leaves_q)])
    power_bi = tree_fill(leaves_i)
    chosen, _ = model.select_codes(power_b, power_bi, 0x42)
    codes, _ = model.build_table(chosen)
    assert [(c.level, c.k) for c in codes] == [(3, 2)]
    sweep(codes, {(3, 2): ("siblings", "siblings")}, "2")
    _, overflow = model.split_codes(codes, 2040)
    assert overflow
    lines["split_table2"] = table_rows(codes, overflow)

    lines["split_power"] = [hexword(v, 32) for v in power + [0] * 4 + power_b + [0] * 4]
    lines["split_error"] = [hexword(v, 32) for v in power_i + [0] * 4 + power_bi + [0] * 4]
    return table_a


def model_check(cordic, selections, steps, rebuilt):
    """Compare this reference with the functions of the project's model."""
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
    import cda_model as model

    for x, y in cordic:
        assert model.angle(x, y) == angle(x, y), ("angle", x, y)
    for power, power_i, thresh, table, overflow in selections:
        chosen, model_overflow = model.select_codes(power, power_i, thresh)
        codes, _ = model.build_table(chosen)
        assert [(c.level, c.k, c.base, c.mask[0] | c.mask[1] << 1) for c in codes] == table, "selection"
        assert model_overflow == overflow, "selection overflow"
    for level, mask, sums, counts, update in steps:
        code = model.Code(level, 0, 0, mask)
        code.a_sum = list(sums)
        code.cnt = list(counts)
        model.update_modulation([code])
        assert [(code.mod[b], code.amp[b], code.thr[b]) for b in range(2)] == update, "update"
    table, words, chips, ideals, s, d = rebuilt
    codes = []
    for slot, (level, k, mod_i, mod_q, amp_i, amp_q) in enumerate(table):
        code = model.Code(level, k, 0)
        code.mod = [mod_i, mod_q]
        code.amp = [amp_i, amp_q]
        code.decisions = [words[slot][n >> 4] >> (4 * (n & 15)) & 15 for n in range(2560 >> level)]
        codes.append(code)
    ideal_i, ideal_q = model.ideal_chips(codes)
    assert [[a, b] for a, b in zip(ideal_i, ideal_q)] == ideals, "ideal"
    model_s, model_d = model.window_correlations([c[0] for c in chips], [c[1] for c in chips], ideal_i, ideal_q)
    assert list(model_s) == s and list(model_d) == d, "correlations"
    print("model: %d angles, %d selections, %d updates, ideal and correlations agree" % (
        len(cordic), len(selections), len(steps)))


def hexword(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cordic_cases(rng):
    cases = [
        (0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1),
        (1000, 1000), (-1000, 1000), (-1000, -1000), (1000, -1000),
        (-(1 << 29), 0), ((1 << 29) - 1, -(1 << 29)), (-(1 << 29), -(1 << 29)),
        (-(1 << 71), -(1 << 71)), ((1 << 71) - 1, (1 << 71) - 1),
        (-(1 << 71), (1 << 71) - 1), ((1 << 71) - 1, 0), (0, -(1 << 71)),
        (-5, 3), (7, -2), (-(1 << 40) + 12345, 987654321),
    ]
    for _ in range(60):
        bits = rng.choice([8, 20, 30, 31, 40, 53, 60, 71])
        x = rng.randrange(-(1 << bits), 1 << bits)
        y = rng.randrange(-(1 << bits), 1 << bits)
        cases.append((x, y))
    for _ in range(20):
        x = rng.randrange(-(1 << 71), -(1 << 60))
        cases.append((x, rng.randrange(-(1 << 50), 1 << 50)))
    return cases


def divider_cases(rng):
    """Return (E_SUM, E_IDEAL) pairs. A quotient is computed for E_IDEAL below
    2^51 only, and any larger E_IDEAL must saturate."""
    top51 = (1 << 51) - 1
    top56 = (1 << 56) - 1
    cases = [
        (0, 0), (1, 0), (top56, 0), (0, 1), (0, top51),
        (1, 1), (1, 2), (top56, top51), (1, top51), (top56, top56), (top51 - 1, top51),
        (12345, 12345), (12345, 12346), (12345, 12344), (top56, 1), (1000, 1 << 40),
        (1 << 50, top51), ((1 << 50) + 1, 1 << 50), (top56, 1 << 55), (1 << 51, top51),
    ]
    for _ in range(50):
        e_ideal = rng.randrange(1, 1 << rng.choice([20, 40, 51]))
        e_sum = rng.randrange(0, max(2, e_ideal >> rng.choice([0, 4, 8, 16, 20])))
        cases.append((e_sum, e_ideal))
    for _ in range(10):
        e_ideal = rng.randrange(1 << 51, top56 + 1)
        cases.append((rng.randrange(e_ideal, top56 + 1), e_ideal))
    return cases


def selection_cases(rng):
    """Return (name, I leaves, Q leaves, THRESH)."""
    cases = []

    def noise(top):
        return [rng.randrange(0, top) for _ in range(256)]

    # Twelve isolated SF256 codes, three per SF4 node: eight are kept
    leaves = [rng.randrange(0, 4) for _ in range(256)]
    for quarter in range(4):
        leaves[64 * quarter + 5] = 500000 + rng.randrange(0, 1000)
        leaves[64 * quarter + 40] = 50000 + rng.randrange(0, 1000)
        leaves[64 * quarter + 59] = 5000 + rng.randrange(0, 100)
    cases.append(("overflow", leaves, list(leaves), 0x0042))

    # SF4 code 1 is unbalanced, its SF8 children are kept; SF4 code 2 is balanced
    leaves = [rng.randrange(0, 4) for _ in range(256)]
    for k in range(64, 96):
        leaves[k] = 90000 + rng.randrange(0, 200)
    for k in range(96, 128):
        leaves[k] = 9000 + rng.randrange(0, 200)
    for k in range(128, 192):
        leaves[k] = 50000 + rng.randrange(0, 200)
    leaves[0] = 700000
    cases.append(("unbalanced", leaves, noise(4), 0x0042))

    # Only SF256 codes pass
    leaves = [rng.randrange(0, 8) for _ in range(256)]
    leaves[0] = 1000000
    leaves[2] = 100000
    leaves[100] = 1000000
    leaves[200] = 500000
    leaves[201] = 20000
    other = list(leaves)
    other[100] = 3
    other[150] = 800000
    cases.append(("sf256only", leaves, other, 0x0042))

    # Mixed tree with an SF16, SF32, SF64 and SF128 code
    leaves = [rng.randrange(0, 16) for _ in range(256)]
    for k in range(16, 32):
        leaves[k] = 30000 + rng.randrange(0, 1000)
    for k in range(64, 72):
        leaves[k] = 60000 + rng.randrange(0, 1000)
    for k in range(160, 164):
        leaves[k] = 80000 + rng.randrange(0, 1000)
    for k in range(250, 252):
        leaves[k] = 90000 + rng.randrange(0, 1000)
    leaves[0] = 8000000
    other = noise(16)
    for k in range(160, 192):
        other[k] = 40000 + rng.randrange(0, 1000)
    other[0] = 2000000
    cases.append(("mixed", leaves, other, 0x0042))

    # Zero threshold keeps the four SF4 codes
    leaves = [1000 + rng.randrange(0, 50) for _ in range(256)]
    cases.append(("zerothresh", leaves, [1000 + rng.randrange(0, 50) for _ in range(256)], 0x0000))

    # SF64 code 16 and SF256 code 1 on I, SF256 code 0 on Q: the summed
    # power would see a balanced SF128 code 0
    leaves_i = noise(4)
    leaves_q = noise(4)
    for k in range(64, 68):
        leaves_i[k] = 200000 + rng.randrange(0, 1000)
    leaves_i[1] = 60000
    leaves_q[0] = 50000
    cases.append(("branches", leaves_i, leaves_q, 0x0042))

    # SF16 code 4 on I over two equal SF256 codes 64 and 65 on Q
    leaves_i = noise(4)
    leaves_q = noise(4)
    for k in range(64, 80):
        leaves_i[k] = 30000 + rng.randrange(0, 500)
    leaves_q[64] = 90000
    leaves_q[65] = 88000
    cases.append(("siblings", leaves_i, leaves_q, 0x0042))

    # SF4 code 0: SF256 codes 0 and 33 on I in different SF8 subtrees, Q flat.
    # SF4 code 2: I flat, SF256 codes 128, 160 and 176 on Q, whose first SF16
    # pair is uneven and second even.
    leaves_i = noise(4)
    leaves_q = noise(4)
    leaves_i[0] = 300000
    leaves_i[33] = 300000
    for k in range(0, 64):
        leaves_q[k] = 5000 + rng.randrange(0, 100)
    for k in range(128, 192):
        leaves_i[k] = 5000 + rng.randrange(0, 100)
    for k in (128, 160, 176):
        leaves_q[k] = 300000
    cases.append(("deepsf4", leaves_i, leaves_q, 0x0042))

    # SF8 code 2 on I (codes 64 and 88), SF16 code 12 on Q (codes 192, 196
    # and 200, first SF64 pair even and second uneven)
    leaves_i = noise(4)
    leaves_q = noise(4)
    leaves_i[64] = 250000
    leaves_i[88] = 240000
    for k in (192, 196, 200):
        leaves_q[k] = 200000
    cases.append(("deepsf16", leaves_i, leaves_q, 0x0042))

    # SF32 code 4 on I (codes 32 and 36) is split; SF64 code 36 on Q (codes
    # 144 and 146) is kept, since SF64 checks children only; SF32 code 30 on Q
    # is flat and kept
    leaves_i = noise(4)
    leaves_q = noise(4)
    leaves_i[32] = 150000
    leaves_i[36] = 140000
    leaves_q[144] = 120000
    leaves_q[146] = 130000
    for k in range(240, 248):
        leaves_q[k] = 50000 + rng.randrange(0, 500)
    cases.append(("deepsf32", leaves_i, leaves_q, 0x0042))
    return cases


def reconstruct_case(rng):
    # Slots: BPSK SF4, 4PAM SF16 on I and BPSK on Q, off/BPSK SF64, 4PAM SF256
    table = [
        (2, 1, 1, 1, 3000, 2500),
        (4, 9, 2, 1, 1200, 900),
        (6, 5, 0, 1, 0, 700),
        (8, 0, 2, 2, 400, 350),
    ]
    words = []
    for level, _code, _mi, _mq, _ai, _aq in table:
        symbols = 2560 >> level
        count = (symbols + 15) // 16
        slot_words = []
        for w in range(count):
            word = 0
            for nib in range(16):
                if 16 * w + nib < symbols:
                    word |= rng.randrange(0, 16) << (4 * nib)
            slot_words.append(word)
        words.append(slot_words)
    chips = []
    for n in range(2560):
        chips.append((rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 17), 1 << 17)))
    ideals = [ideal_chip(table, words, n) for n in range(2560)]

    # Make the measured chips follow the ideal for a meaningful correlation
    for n in range(2560):
        noise_i = rng.randrange(-3000, 3000)
        noise_q = rng.randrange(-3000, 3000)
        if n % 97 == 5:
            chips[n] = (clip(chips[n][0], 18), clip(chips[n][1], 18))
        else:
            chips[n] = (clip(ideals[n][0] + noise_i, 18), clip(ideals[n][1] + noise_q, 18))
    residuals = [(clip(c[0] - i[0], 18), clip(c[1] - i[1], 18)) for c, i in zip(chips, ideals)]
    s, d = correlations(chips, ideals)
    return table, words, chips, ideals, residuals, s, d


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/decision")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--break", dest="broken", default="",
                        choices=["", "cordic", "divider", "select", "reconstruct", "steps", "split"])
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Angles
    lines = []
    cordic = cordic_cases(rng)
    for x, y in cordic:
        lines.append(hexword(x, 72) + hexword(y, 72) + hexword(angle(x, y), 32))
    if args.broken == "cordic":
        lines[7] = lines[7][:-8] + hexword(int(lines[7][-8:], 16) + 1, 32)
    write(os.path.join(args.out, "cordic.hex"), lines)
    print("vectors: %d angles" % len(lines))

    # EVM quotients
    lines = []
    for e_sum, e_ideal in divider_cases(rng):
        lines.append(hexword(e_sum, 56) + hexword(e_ideal, 64) + hexword(evm(e_sum, e_ideal), 24))
    if args.broken == "divider":
        lines[2] = lines[2][:-6] + "fffffe"
    write(os.path.join(args.out, "divider.hex"), lines)
    print("vectors: %d quotients" % len(lines))

    # Selection tables
    power_lines = []
    expect_lines = []
    selections = []
    error_lines = []
    for name, leaves_i, leaves_q, thresh in selection_cases(rng):
        power = tree_fill([i + q for i, q in zip(leaves_i, leaves_q)])
        power_i = tree_fill(leaves_i)
        table, overflow = select(power, power_i, thresh)
        selections.append((power, power_i, thresh, table, overflow))
        power_lines += [hexword(p, 32) for p in power]
        power_lines += ["00000000"] * 4
        error_lines += [hexword(p, 32) for p in power_i]
        error_lines += ["00000000"] * 4
        expect_lines.append("0" + hexword(thresh, 16) + hexword(len(table), 4) + hexword(int(overflow), 4))
        for slot in range(8):
            if slot < len(table):
                level, code, base, mask = table[slot]
                expect_lines.append(hexword(mask, 4) + hexword(level & 7, 4) + hexword(code, 8) +
                                    hexword(base, 12))
            else:
                expect_lines.append("0000000")
        print("selection %-10s thresh %04x: %d codes%s %s" % (
            name, thresh, len(table), ", overflow" if overflow else "",
            " ".join("SF%d/%d@%d:%s" % (1 << lv, k, b, "-IQ3"[m]) for lv, k, b, m in table)))
    if args.broken == "select":
        expect_lines[1] = expect_lines[1][:-3] + hexword(int(expect_lines[1][-3:], 16) + 1, 12)
    write(os.path.join(args.out, "select_power.hex"), power_lines)
    write(os.path.join(args.out, "select_error.hex"), error_lines)
    write(os.path.join(args.out, "select_expect.hex"), expect_lines)

    # Reconstruction
    table, words, chips, ideals, residuals, s, d = reconstruct_case(rng)
    table_lines = []
    for level, code, mod_i, mod_q, amp_i, amp_q in table:
        table_lines.append(hexword(level & 7, 4) + hexword(code, 8) + hexword(mod_i, 4) +
                           hexword(mod_q, 4) + hexword(amp_i, 16) + hexword(amp_q, 16))
    write(os.path.join(args.out, "rec_table.hex"), table_lines)
    word_lines = []
    for slot_words in words:
        word_lines += [hexword(w, 64) for w in slot_words]
        word_lines += ["0" * 16] * (40 - len(slot_words))
    write(os.path.join(args.out, "rec_words.hex"), word_lines)
    chip_lines = []
    for (vi, vq), (ii, iq), (ei, eq) in zip(chips, ideals, residuals):
        chip_lines.append(hexword(vi, 20) + hexword(vq, 20) + hexword(ii, 24) + hexword(iq, 24) +
                          hexword(ei, 20) + hexword(eq, 20))
    if args.broken == "reconstruct":
        chip_lines[1000] = chip_lines[1000][:-5] + hexword(int(chip_lines[1000][-5:], 16) ^ 1, 20)
    write(os.path.join(args.out, "rec_chips.hex"), chip_lines)
    d_written = d[0] + 1 if args.broken == "reconstruct" else d[0]
    write(os.path.join(args.out, "rec_corr.hex"),
          [hexword(s[0], 40), hexword(s[1], 40), hexword(d_written, 72), hexword(d[1], 72)])
    # Decision steps
    lines = {}
    steps_table, energy, updates = steps_case(rng, lines)
    if args.broken == "steps":
        row = lines["steps_update1"][3]
        lines["steps_update1"][3] = row[:-7] + hexword(int(row[-7:], 16) + 1, 28)
    split_table = split_case(rng, lines)
    if args.broken == "split":
        row = lines["split_table0"][1]
        lines["split_table0"][1] = row[:-1] + hexword(int(row[-1], 16) ^ 1, 4)
    for name, rows in lines.items():
        write(os.path.join(args.out, name + ".hex"), rows)
    print("split: table after two tests %s" % " ".join(
        "SF%d/%d:%s" % (1 << lv, k, "-IQ3"[m[0] | m[1] << 1]) for lv, k, m in split_table))
    print("steps: %d codes %s, %d and %d symbol words, E_IDEAL %d" % (
        len(steps_table), " ".join("SF%d/%d@%d" % (1 << lv, k, b) for lv, k, b in steps_table),
        len(lines["steps_words0"]), len(lines["steps_words1"]), energy))
    print("reconstruct: %d chips, S = (%d, %d), D = (%d, %d)" % (len(chips), s[0], s[1], d[0], d[1]))
    model_check(cordic, selections, updates, (table, words, chips, ideals, list(s), list(d)))


if __name__ == "__main__":
    main()
