#!/usr/bin/env python3
# Write-queue timing of the symbol sweep

import argparse
import re
import sys

ENTRIES = 8
SWEEP_CHIPS = 2560
FLUSH_CHIPS = 16
CHIP_LATENCY = 9
LAST_SYMBOL = {2: 639, 3: 319, 4: 159, 5: 79, 6: 39, 7: 19, 8: 9}

# Tables of the checks: the case, its table in slot order and its boundary parity
TABLES = [
    ("queuefull", [(2, 1), (2, 2), (2, 3), (3, 0), (3, 1), (3, 2), (3, 3), (3, 4)], 1),
    ("sf4queue", [(3, 0), (2, 1), (2, 2), (8, 0), (3, 1)], 1),
]


def bitrev(value, bits):
    result = 0
    for i in range(bits):
        if value >> i & 1:
            result |= 1 << (bits - 1 - i)
    return result


def code_now(level, seen):
    reversed_seen = bitrev(seen & 255, 8)
    if level <= 4:
        code = (reversed_seen >> 4) >> (4 - level)
    else:
        sub = level - 4
        code = ((reversed_seen & 15) << sub) | ((reversed_seen >> 4) >> (4 - sub))
    return code & ((1 << level) - 1)


class Fwht:
    """Valid flags of the four levels of one transform stage."""

    def __init__(self):
        self.count = [0] * 5
        self.primed = [0] * 5
        self.out = [0] * 5

    def step(self, in_valid, start):
        count = list(self.count)
        primed = list(self.primed)
        out = list(self.out)
        for level in range(1, 5):
            x_valid = in_valid if level == 1 else self.out[level - 1]
            position = 0 if start else self.count[level]
            second_half = position >> (level - 1) & 1
            emit = second_half or (self.primed[level] and not start)
            out[level] = int(bool(x_valid and emit))
            if x_valid:
                count[level] = (position + 1) % (1 << level)
            elif start:
                count[level] = 0
            if start:
                primed[level] = 0
            elif x_valid and second_half:
                primed[level] = 1
        self.count, self.primed, self.out = count, primed, out


class CornerTurn:
    """Valid flags of the corner turn, its windows and its flush."""

    def __init__(self):
        self.write_count = 0
        self.read_active = 0
        self.read_last = 0
        self.read_count = 0
        self.flush_active = 0
        self.flush_count = 0
        self.slot_valid = 0
        self.b_valid = 0

    def step(self, a4_valid, start):
        position = 0 if start else self.write_count
        write = a4_valid and position < SWEEP_CHIPS
        full = write and (position & 255) == 255
        read_done = self.read_active and self.read_count == 255
        flush_done = self.flush_active and self.flush_count == 15
        following = dict(self.__dict__)
        if write or start:
            following["write_count"] = position + int(bool(write))
        if start:
            following.update(read_active=0, read_count=0, flush_active=0, flush_count=0)
        else:
            if full:
                following.update(read_active=1, read_last=int(position >> 8 == 9), read_count=0)
            elif self.read_active:
                following.update(read_active=int(not read_done), read_count=(self.read_count + 1) & 255)
            if read_done and self.read_last:
                following["flush_active"] = 1
            elif flush_done:
                following["flush_active"] = 0
            if self.flush_active:
                following["flush_count"] = (self.flush_count + 1) & 15
        following["slot_valid"] = int(bool(self.read_active or self.flush_active))
        following["b_valid"] = self.slot_valid
        self.__dict__.update(following)


def port_cycle(cycle, odd):
    """Return the sequencer's phase, chip turn and free flag in a symbol sweep."""
    words = SWEEP_CHIPS // 2 + odd
    if cycle <= 2 * (words - 1):
        phase, turn = 1, int(cycle % 2 == 0)
    elif cycle <= 2 * words + FLUSH_CHIPS - 1:
        phase, turn = 2, int(cycle != 2 * words - 1)
    else:
        phase, turn = 3, int(cycle == 2 * words + FLUSH_CHIPS)
    return phase, turn, not (phase == 1 and turn)


def chip_cycles(odd):
    """Return the cycles in which stage A takes a chip, counted from sweep_start."""
    words = SWEEP_CHIPS // 2 + odd
    cycles = set()
    for word in range(words):
        if not (word == 0 and odd):
            cycles.add(2 * word + CHIP_LATENCY)
        if not (word == words - 1 and odd):
            cycles.add(2 * word + CHIP_LATENCY + 1)
    for flush in range(FLUSH_CHIPS):
        cycles.add(2 * words + flush + CHIP_LATENCY)
    return cycles


SCHEDULE_CYCLES = 3400
_schedules = {}


def schedule(odd):
    """Return the transform's valid flags and the taps in every cycle of a symbol sweep."""
    if odd in _schedules:
        return _schedules[odd]
    cycles = SCHEDULE_CYCLES
    chips = chip_cycles(odd)
    stage_a, turn, stage_b = Fwht(), CornerTurn(), Fwht()
    seen = [0] * 7
    tap_valid = [0] * 7
    tap_code = [0] * 7
    symbols_on = 0
    rows = []
    for cycle in range(cycles):
        start = cycle == 0
        fa_valid = int(cycle in chips)
        rows.append(dict(fa=fa_valid, a="".join(str(v) for v in stage_a.out[1:5]), bv=turn.b_valid,
                         b="".join(str(v) for v in stage_b.out[1:5]), tap_valid=list(tap_valid),
                         tap_code=list(tap_code)))
        taps_in = [stage_a.out[2], stage_a.out[3], stage_a.out[4],
                   stage_b.out[1], stage_b.out[2], stage_b.out[3], stage_b.out[4]]

        # Count the outputs of each level and name their codes
        for tap in range(7):
            code = code_now(tap + 2, seen[tap])
            valid = int(bool(symbols_on and taps_in[tap] and seen[tap] < SWEEP_CHIPS))
            if start:
                seen[tap] = 0
            elif symbols_on and taps_in[tap] and seen[tap] != 4095:
                seen[tap] += 1
            tap_valid[tap] = valid
            tap_code[tap] = code

        # Step the two stages and the corner turn
        a4_valid = stage_a.out[4]
        b_valid = turn.b_valid
        stage_a.step(fa_valid, start)
        turn.step(a4_valid, start)
        stage_b.step(b_valid, start)
        if start:
            symbols_on = 1
    _schedules[odd] = rows
    return rows


class Sweep:
    """One symbol sweep of the decision unit: entries, grant, queue and store port."""

    def __init__(self, table, odd, depth, record=False):
        self.table = table
        self.odd = odd
        self.depth = depth
        self.record = record
        self.rows = []
        self.violations = []
        self.pushes = []

    def run(self, cycles):
        taps = schedule(self.odd)
        entries = [dict(second=0, padding=0, symbol=0, ready=0, finished=0) for _ in self.table]
        symbols_on = 0
        queue = []
        ack = 0
        sym_sent = 1
        sym_done = 0
        for cycle in range(cycles):
            start = cycle == 0
            phase, chip_turn, free = port_cycle(cycle, self.odd)
            tap_valid = taps[cycle]["tap_valid"]
            tap_code = taps[cycle]["tap_code"]

            # Steps of every entry
            hits = []
            steps = []
            lasts = []
            for entry, (level, code) in zip(entries, self.table):
                hit = int(bool(tap_valid[level - 2] and tap_code[level - 2] == code))
                hits.append(hit)
                steps.append(int(bool(hit or (entry["padding"] and not entry["second"] and not entry["ready"]))))
                lasts.append(entry["symbol"] == LAST_SYMBOL[level])

            # Grant the lowest waiting entry, push when the queue has room or pops
            ready = [entry["ready"] for entry in entries]
            pop = int(bool(ack and queue))
            push = int(any(ready) and (len(queue) != self.depth or pop))
            granted = ready.index(1) if any(ready) else None
            write_take = int(bool(queue and not ack and free))

            # Check both rules of the unit's assertions
            for index, entry in enumerate(entries):
                if hits[index] and (entry["second"] or entry["padding"]):
                    self.violations.append((cycle, index, "symbol in a second step or in padding"))
                if entry["second"] and entry["ready"] and not (push and granted == index):
                    self.violations.append((cycle, index, "word still waiting in the second step of the next symbol"))

            if self.record:
                row = dict(taps[cycle])
                row.update(t=cycle, tv=sum(v << i for i, v in enumerate(tap_valid)), tc=list(tap_code),
                           hit=sum(v << i for i, v in enumerate(hits)),
                           sec=sum(entry["second"] << i for i, entry in enumerate(entries)),
                           pad=sum(entry["padding"] << i for i, entry in enumerate(entries)),
                           wr=sum(v << i for i, v in enumerate(ready)), push=push,
                           g=(1 << granted) if granted is not None else 0, qc=len(queue), ack=ack,
                           ct=chip_turn, ph=phase, done=sym_done)
                self.rows.append(row)
            if push:
                self.pushes.append((cycle, granted))

            # Load the entries
            done_next = 0
            if start:
                sent_next = 0
            elif (symbols_on and not sym_sent and all(entry["finished"] for entry in entries)
                  and not any(ready) and not queue):
                done_next = 1
                sent_next = 1
            else:
                sent_next = sym_sent
            for index, (level, code) in enumerate(self.table):
                entry = entries[index]
                if start:
                    entries[index] = dict(second=0, padding=0, symbol=0, ready=0, finished=0)
                    continue
                following = dict(entry)
                following["second"] = steps[index]
                if push and granted == index:
                    following["ready"] = 0
                if entry["second"]:
                    following["symbol"] = entry["symbol"] + 1
                    if entry["symbol"] & 15 == 15:
                        following.update(ready=1, padding=0, finished=int(bool(entry["padding"] or lasts[index])))
                    elif lasts[index] and not entry["padding"]:
                        following["padding"] = 1
                entries[index] = following

            # Load the queue and the port
            if push:
                queue.append(granted)
            if pop:
                queue.pop(0)
            ack = write_take
            sym_done, sym_sent = done_next, sent_next
            if start:
                symbols_on = 1
        return self


SWEEP_CYCLES = 3000


def code_words(level, code, odd):
    """Return (ready, last safe) of every word of one code; last safe is None for the last word."""
    sweep = Sweep([(level, code)], odd, depth=ENTRIES, record=True).run(SWEEP_CYCLES)
    words = []
    hits = []
    for row in sweep.rows:
        if row["hit"]:
            hits.append(row["t"])
        if row["wr"] and row["push"]:
            words.append([row["t"], None])
        elif row["sec"] and words and words[-1][1] is None and row["t"] > words[-1][0]:
            words[-1][1] = row["t"]
    return [tuple(word) for word in words], hits, sweep.violations


def read_depth(path):
    match = re.search(r"localparam int DEPTH = (\d+);", open(path).read())
    if not match:
        raise SystemExit(f"FAIL: no write-queue depth in {path}")
    return int(match.group(1))


def busy_periods(depth, odd, last_cycle):
    """Search every busy period of the queue from an empty start, at most eight words.

    Returns the largest queue count, the longest busy period and, if the queue can
    refuse a word, an example: the start cycle and the words arriving in each cycle."""
    horizon = 48
    memo = {}
    worst = dict(count=0, length=0, refusal=None)

    def explore(start, free):
        # Search depth first over (cycle, queue count, waiting, ack, words used)
        stack = [(0, 0, 0, 0, 0, ())]
        visited = set()
        result = dict(count=0, length=0, refusal=None)
        while stack:
            offset, count, waiting, ack, used, arrivals = stack.pop()
            key = (offset, count, waiting, ack, used)
            if key in visited:
                continue
            visited.add(key)
            if offset >= horizon:
                result["refusal"] = result["refusal"] or (start, arrivals, None)
                continue
            first = 1 if offset == 0 else 0
            for arriving in range(first, ENTRIES - used + 1):
                now_waiting = waiting + arriving
                pop = int(bool(ack and count))
                push = int(now_waiting > 0 and (count != depth or pop))
                if now_waiting > 0 and not push and result["refusal"] is None:
                    result["refusal"] = (start, arrivals + (arriving,), count)
                write_take = int(bool(count and not ack and free[offset]))
                next_count = count - pop + push
                next_waiting = now_waiting - push
                result["count"] = max(result["count"], next_count)
                if next_count == 0 and next_waiting == 0:
                    result["length"] = max(result["length"], offset + 1)
                    continue
                stack.append((offset + 1, next_count, next_waiting, write_take, used + arriving,
                              arrivals + (arriving,)))
        return result

    for start in range(last_cycle + 1):
        free = tuple(port_cycle(cycle, odd)[2] for cycle in range(start, start + horizon))
        if free not in memo:
            memo[free] = explore(start, free)
        found = memo[free]
        worst["count"] = max(worst["count"], found["count"])
        worst["length"] = max(worst["length"], found["length"])
        if found["refusal"] and worst["refusal"] is None:
            worst["refusal"] = (start,) + found["refusal"][1:]
    return worst, len(memo)


def check(arguments):
    depth = read_depth(arguments.rtl)
    rule = arguments.rule
    print(f"write_queue: queue of {depth} places from {arguments.rtl}, "
          f"rule: a waiting word leaves by the {'second' if rule == 'packing' else 'first'} step of the next symbol")
    failures = []

    # Derive every word of every code at both boundary parities
    window = {}
    spacing = {}
    latest = 0
    for odd in (0, 1):
        for level in range(2, 9):
            for code in range(1 << level):
                words, hits, violations = code_words(level, code, odd)
                if violations:
                    failures.append(f"SF{1 << level} code {code}: {violations[0][2]} in cycle {violations[0][0]}")
                if len(hits) != LAST_SYMBOL[level] + 1:
                    failures.append(f"SF{1 << level} code {code}: {len(hits)} symbols")
                if len(words) != (LAST_SYMBOL[level] + 16) // 16:
                    failures.append(f"SF{1 << level} code {code}: {len(words)} words")
                if any(later - earlier < 2 for earlier, later in zip(hits, hits[1:])):
                    failures.append(f"SF{1 << level} code {code}: two symbols in adjacent cycles")
                for (ready, last), (following, _) in zip(words, words[1:]):
                    spacing[level] = min(spacing.get(level, 1 << 20), following - ready)
                for ready, last in words:
                    latest = max(latest, ready)
                    if last is not None:
                        if rule == "first":
                            last -= 2
                        window[level] = min(window.get(level, 1 << 20), last - ready + 1)
        print(f"write_queue: {'odd' if odd else 'even'} boundary, words of all 508 codes derived")
    print("write_queue: cycles a word may wait from its ready cycle, smallest over all codes and both parities")
    for level in range(2, 9):
        shown = f"{window[level]} cycles" if level in window else "no later symbol in the sweep"
        print(f"write_queue:   SF{1 << level:<4} window {shown}, words of one code at least "
              f"{spacing.get(level, 0)} cycles apart" if level in spacing else
              f"write_queue:   SF{1 << level:<4} window {shown}, one word per sweep")
    least_spacing = min(spacing.values())

    # Search every busy period of the queue and its store port
    last_cycle = latest
    longest = 0
    for odd in (0, 1):
        worst, patterns = busy_periods(depth, odd, last_cycle)
        longest = max(longest, worst["length"])
        print(f"write_queue: {'odd' if odd else 'even'} boundary, {patterns} port patterns, at most "
              f"{worst['count']} words queued, busy periods of at most {worst['length']} cycles")
        if worst["refusal"]:
            start, arrivals, count = worst["refusal"]
            if count is None:
                failures.append(f"the queue stays busy {len(arrivals)} cycles from cycle {start}")
            else:
                failures.append(f"the queue refuses a word: with {', '.join(str(a) for a in arrivals)} words "
                                f"ready in the cycles from {start} on, the queue holds {count} words and "
                                f"no pop in cycle {start + len(arrivals) - 1}")
    if longest >= least_spacing:
        failures.append(f"a busy period of {longest} cycles can hold two words of one code "
                        f"({least_spacing} cycles apart)")

    # Bound each wait by the entries below it
    for level in window:
        slots_below = 3 if level == 2 else ENTRIES - 1
        if window[level] < slots_below + 1:
            failures.append(f"SF{1 << level}: a word behind {slots_below} lower entries waits "
                            f"{slots_below} cycles, its window is {window[level]}")
    print("write_queue: an SF4 word waits behind 3 lower entries at most, any other word behind 7")

    # Run the tables of the cases through the whole sweep
    for name, table, odd in TABLES:
        sweep = Sweep(table, odd, depth).run(SWEEP_CYCLES)
        if rule == "first":
            sweep.violations += first_step_waits(table, odd, depth)
        late = sorted(set((cycle, index) for cycle, index, _ in sweep.violations))
        if late:
            cycle, index = late[0]
            failures.append(f"case {name}: entry {index} (SF{1 << table[index][0]} code {table[index][1]}) "
                            f"breaks the rule in cycle {cycle}, {len(late)} times in the sweep")
        print(f"write_queue: case {name}, {len(sweep.pushes)} words pushed, {len(late)} late")

    for failure in failures:
        print(f"write_queue: FAIL {failure}")
    if failures:
        print(f"FAIL: {len(failures)} check(s) failed")
        return 1
    print(f"PASS: with the SF4 codes in entries 0 to 3, no word of any table waits past the second step "
          f"of its next symbol (queue of {depth} places)")
    return 0


def first_step_waits(table, odd, depth):
    """Return the cycles in which a symbol arrives while its entry's word waits."""
    sweep = Sweep(table, odd, depth, record=True).run(SWEEP_CYCLES)
    waits = []
    for row in sweep.rows:
        for index in range(len(table)):
            if row["hit"] >> index & 1 and row["wr"] >> index & 1:
                waits.append((row["t"], index, "word still waiting in the first step of the next symbol"))
    return waits


def parse_trace(path):
    sweeps = []
    current = None
    for line in open(path, errors="replace"):
        if line.startswith("QUEUE_SWEEP "):
            fields = dict(item.split("=") for item in line.split()[1:])
            count = int(fields["count"])
            levels = int(fields["level"], 16)
            codes = int(fields["code"], 16)
            table = []
            for index in range(count):
                level = levels >> (3 * index) & 7
                table.append((8 if level == 0 else level, codes >> (8 * index) & 255))
            current = dict(table=table, odd=int(fields["odd"]), rows=[])
            sweeps.append(current)
        elif line.startswith("QUEUE_CYCLE ") and current is not None:
            parts = line.split()
            row = dict(t=int(parts[1]))
            for item in parts[2:]:
                key, value = item.split("=")
                row[key] = value
            current["rows"].append(row)
    return sweeps


def trace(arguments):
    depth = read_depth(arguments.rtl)
    total = 0
    failed = 0
    tables = set()
    for path in arguments.logs:
        for sweep in parse_trace(path):
            rows = sweep["rows"]
            model = Sweep(sweep["table"], sweep["odd"], depth, record=True).run(len(rows))
            differences = 0
            for seen, expected in zip(rows, model.rows):
                valid = int(seen["tv"], 16)
                got = dict(fa=int(seen["fa"]), a=seen["a"], bv=int(seen["bv"]), b=seen["b"], tv=valid,
                           hit=int(seen["hit"], 16), sec=int(seen["sec"], 16), pad=int(seen["pad"], 16),
                           wr=int(seen["wr"], 16), push=int(seen["push"]), g=int(seen["g"], 16),
                           qc=int(seen["qc"]), ack=int(seen["ack"]), ct=int(seen["ct"]), ph=int(seen["ph"]),
                           done=int(seen["done"]))
                want = {key: expected[key] for key in got}
                codes = [int(value, 16) for value in seen["tc"].split(",")]
                for tap in range(7):
                    if valid >> tap & 1:
                        got[f"tc{tap}"] = codes[tap]
                        want[f"tc{tap}"] = expected["tc"][tap]
                if got != want:
                    differences += 1
                    if differences <= 3:
                        keys = [key for key in got if got[key] != want[key]]
                        print(f"write_queue: {path}: table {sweep['table']}, cycle {seen['t']}: "
                              + ", ".join(f"{key} RTL {got[key]} model {want[key]}" for key in keys))
            total += 1
            failed += differences > 0
            tables.add((tuple(sweep["table"]), sweep["odd"]))
            print(f"write_queue: {path.split('/')[-1]}: table {sweep['table']}, "
                  f"{'odd' if sweep['odd'] else 'even'} boundary, {len(rows)} cycles, {differences} differ")
    if total == 0:
        print("FAIL: no symbol sweep in the traces")
        return 1
    if failed:
        print(f"FAIL: {failed} of {total} symbol sweeps differ from the model")
        return 1
    print(f"PASS: {total} symbol sweeps of {len(tables)} tables equal to the model in every cycle")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Check the write queue of the decision unit")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="check every table against the rule")
    checking.add_argument("--rtl", default="rtl/cda_decision.sv")
    checking.add_argument("--rule", choices=("packing", "first"), default="packing")
    tracing = commands.add_parser("trace", help="compare the model with the RTL's traces")
    tracing.add_argument("--rtl", default="rtl/cda_decision.sv")
    tracing.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    return check(arguments) if arguments.command == "check" else trace(arguments)


if __name__ == "__main__":
    sys.exit(main())
