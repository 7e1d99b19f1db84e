#!/usr/bin/env python3
"""Port slack of the timing models against the sign-off's.

A model keeps the late launch latency in its clock-to-output and setup arcs,
and its SDC takes the early or late arrival of the reference register, so it
cannot remove the pessimism of the clock path that the launch and the
reference share, which sign-off removes on the flat block. A model's port
slack may therefore lie below sign-off's by up to the early-to-late spread of
that clock's reference register at the corner. Outputs may lie below that
by twice MARGIN more, since the launching register's own clock path is not
the reference's; no port may lie above sign-off by more than MARGIN (table
interpolation and a reference register that differs from sign-off's).

Sign-off lists an input only where it starts an endpoint's worst path, so
an input's model slack, the worst over all its endpoints, can lie lower for
an endpoint that sign-off lists under another startpoint. Inputs are
therefore held only to the upper bound, and a lower model slack is counted
and printed.
"""

import csv
import sys
from pathlib import Path

PREFIXES = ("smp_", "res_", "ring_in_", "ring_out_")


def signoff_slack(path):
    """Worst sign-off slack of each port: {(port, side): ns}.

    Outputs are endpoints of their own (output setup, output hold). Inputs
    are read as the startpoint of an endpoint's worst path, so an input
    whose paths are nowhere an endpoint's worst is not listed.
    """
    found = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0] != "slack" or len(row) < 7:
                continue
            side, kind, slack, end, start = row[1], row[2], float(row[4]), row[5], row[6]
            if kind in ("output setup", "output hold"):
                port = end
            elif kind in ("setup", "hold") and "/" not in start:
                port = start
            else:
                continue
            if port.startswith(PREFIXES):
                key = (port, side)
                found[key] = min(slack, found.get(key, slack))
    return found


def model_slack(path):
    found = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            port, setup, hold = row
            found[(port, "max")] = float(setup)
            found[(port, "min")] = float(hold)
    return found


def spreads(path):
    """Early-to-late spread of each clock's reference register in func mode."""
    found = {}
    for line in open(path):
        words = line.split()
        if words[:2] == ["func", "arrival"]:
            found[words[2]] = float(words[4]) - float(words[3])
    return found


def main():
    signoff_dir, model_dir, arrivals_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    margin = float(sys.argv[4])
    corners = sys.argv[5:]
    faults = 0
    compared = 0
    for corner in corners:
        tsv = signoff_dir / "timing" / "func" / corner / "sta.tsv"
        model_tsv = model_dir / f"model_{corner}.tsv"
        if not tsv.is_file() or not model_tsv.is_file():
            print(f"FAIL: views slack: {tsv if not tsv.is_file() else model_tsv} is missing")
            faults += 1
            continue
        arrivals = arrivals_dir / f"arrivals_{corner.split('_')[0]}.txt"
        spread = spreads(arrivals) if arrivals.is_file() else {}
        if set(spread) != {"clk", "ring_clk"}:
            print(f"FAIL: views slack: no reference arrivals of clk and ring_clk in {arrivals}")
            faults += 1
            continue
        print(f"views slack: {corner}: model may lie up to {spread['clk']:.3f} ns (clk) and "
              f"{spread['ring_clk']:.3f} ns (ring_clk) below sign-off, plus {margin} ns either way")
        signoff, model = signoff_slack(tsv), model_slack(model_tsv)
        if not signoff:
            print(f"FAIL: views slack: no port slack in {tsv}")
            faults += 1
            continue
        worst = {}
        lower = 0
        for key, reference in sorted(signoff.items()):
            if key not in model:
                print(f"FAIL: views slack: {corner}: the model gives no slack at {key[0]} ({key[1]})")
                faults += 1
                continue
            difference = model[key] - reference
            compared += 1
            group = (key[0].split("[")[0], "setup" if key[1] == "max" else "hold")
            if group not in worst or abs(difference) > abs(worst[group][1]):
                worst[group] = (key[0], difference, reference, model[key])
            output = key[0].startswith(("res_", "ring_out_")) and key[0] != "res_ready"
            low = -(spread["ring_clk" if key[0].startswith("ring_") else "clk"] + (3 if output else 1) * margin)
            if not output and difference < low:
                lower += 1
                print(f"views slack: {corner} {key[0]} {group[1]}: model {model[key]:.3f} ns, "
                      f"sign-off {reference:.3f} ns at the endpoints it lists, {difference:+.3f} ns (input, lower)")
            elif not low <= difference <= margin:
                print(f"FAIL: views slack: {corner} {key[0]} {group[1]}: model {model[key]:.3f} ns, "
                      f"sign-off {reference:.3f} ns, {difference:+.3f} ns")
                faults += 1
        for (port, side), (name, difference, reference, value) in sorted(worst.items()):
            print(f"views slack: {corner} {side:5s} {port:15s} worst {name}: "
                  f"sign-off {reference:7.3f}, model {value:7.3f}, {difference:+.3f} ns")
        if lower:
            print(f"views slack: {corner}: {lower} input figures lower than sign-off lists, not faults")
        untimed = sorted({port for port, side in model} - {port for port, side in signoff})
        if untimed:
            print(f"views slack: {corner}: {len(untimed)} ports with no sign-off port figure, not compared")
    if faults or not compared:
        print(f"FAIL: views slack: {faults} port slacks of the models lie outside their bounds")
        sys.exit(1)
    print(f"PASS: views slack: {compared} port slacks of the models within the clock spread and {margin} ns of sign-off")


if __name__ == "__main__":
    main()
