#!/usr/bin/env python3
"""Broken copies of the hand-off views, one for each check."""

import re
import sys
from pathlib import Path


def main():
    views, top, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)

    # Rename a pin of the abstract
    lef = (views / "cda.lef").read_text()
    bad = lef.replace("PIN res_last\n", "PIN res_lst\n").replace("END res_last\n", "END res_lst\n")
    if bad == lef:
        raise SystemExit("FAIL: views bad: no pin res_last in the abstract")
    (out / "cda.lef").write_text(bad)
    print("views bad: cda.lef with res_last renamed res_lst")

    # Name an internal register pin in the SDC
    sdc = (views / "cda_func_slow_1p08V_125C.sdc").read_text()
    (out / "cda_func.sdc").write_text(
        sdc + "set_input_delay -clock clk -max 1.0 [get_pins {u_search.metric[4]$_DFF_P_/CLK}]\n")
    print("views bad: cda_func.sdc with an input delay on a register's clock pin")

    # Instantiate a port that cda lacks
    verilog = top.read_text()
    bad = verilog.replace("    cda u_port_b (\n", "    cda u_port_b (\n        .scan_test(1'b0),\n")
    if bad == verilog:
        raise SystemExit(f"FAIL: views bad: no u_port_b in {top}")
    (out / "views_top.v").write_text(bad)
    print("views bad: views_top.v with a port scan_test on u_port_b")

    # Make the clock-to-output of res_valid 0.5 ns shorter
    # An output is listed at sign-off in full, so a model that is this much
    # optimistic there must fail.
    lib = (views / "cda_slow_1p08V_125C.lib").read_text()
    start = lib.index('pin("res_valid")')
    arc = lib.index("timing_type : rising_edge", start)
    end = lib.index("timing()", arc) if "timing()" in lib[arc:] else len(lib)
    block = lib[arc:end]
    shifted = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*?)(\)\s*;)',
                     lambda match: match.group(1) + re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) - 0.5:.6f}",
                                                           match.group(2)) + match.group(3), block)
    if shifted == block:
        raise SystemExit("FAIL: views bad: no clock-to-output table at res_valid")
    (out / "cda_slow_1p08V_125C.lib").write_text(lib[:arc] + shifted + lib[end:])
    print("views bad: cda_slow_1p08V_125C.lib with the clock-to-output of res_valid 0.5 ns shorter")

if __name__ == "__main__":
    main()
