#!/usr/bin/env python3
# Test case generator

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cda_model
from cda_model import Config, analyse, cycle_summary, evm_percent, to_signed32
from uplink import CAPTURE_CHIPS, CHIP_RATE, Case, Channel, generate, register_states

MODULATION = {0: "off", 1: "BPSK", 2: "4PAM"}
MODULATION_NAME = {"bpsk": "BPSK", "pam4": "4PAM"}
BETA_C = 8 / 15


def dpcch(pilot, gain=BETA_C):
    return Channel("DPCCH", 256, 0, "Q", gain, pilot=pilot)


def sfamb_symbols():
    # Let pairs 0, 2, 4, 6 and 8 agree and the other five differ
    symbols = []
    for pair in range(10):
        first = 1.0 if pair % 3 else -1.0
        symbols += [first, first if pair % 2 == 0 else -first]
    return symbols


def split_edge_symbols():
    # 69 pairs agree and 11 differ, one in every seventh pair, so that no two
    # differing pairs share an SF64 symbol. A differing pair of magnitudes 1
    # and x adds 1 - x to C0 and 1 + x to A, and an agreeing pair adds 2 to
    # both, so at x = 149/165 (0.9030) C0 of clean symbols is 7/8 of A. With
    # the noise and carrier of case splitedge, x = 0.9065 leaves
    # 7 A - 8 C0 at 521 in the test of pass 1 before tuning.
    symbols = []
    for pair in range(80):
        first = 1.0 if (5 * pair) % 11 < 6 else -1.0
        second = -first * 0.9065 if pair % 7 == 3 else first
        symbols += [first, second]
    return symbols


CASES = [
    (Case("basic", [dpcch(0b10), Channel("DPDCH", 64, 16, "I", 1.0)],
          slot=0, boundary=37, code_number=0x00A5F3, frequency=60.0, phase=0.4, snr_db=40.0, seed=11,
          note="DPCCH and one DPDCH at SF64 in slot 0."),
     [(6, 16, 1, 0), (8, 0, 0, 1)]),
    (Case("multi", [dpcch(0b01), Channel("DPDCH1", 4, 1, "I", 1.0), Channel("DPDCH2", 16, 12, "Q", 0.8),
                    Channel("HS-DPCCH", 256, 128, "Q", 0.5)],
          slot=3, boundary=140, code_number=0x3C0FFE, frequency=-300.0, phase=-2.0, snr_db=25.0, seed=12,
          note="DPCCH, two DPDCH at SF4 and SF16 and an HS-DPCCH, with noise at 25 dB SNR."),
     [(2, 1, 1, 0), (4, 12, 0, 1), (8, 0, 0, 1), (8, 128, 0, 1)]),
    (Case("pam4", [dpcch(0b11), Channel("E-DPDCH", 4, 2, "I", 1.0, modulation="pam4"),
                   Channel("DPDCH", 64, 16, "I", 0.5)],
          slot=2, boundary=200, code_number=0x0B1E55, frequency=150.0, phase=1.0, snr_db=35.0, seed=13,
          note="An E-DPDCH with 4PAM on the I branch at SF4 beside a DPDCH and the DPCCH."),
     [(2, 2, 2, 0), (6, 16, 1, 0), (8, 0, 0, 1)]),
    (Case("edge_lo", [dpcch(0b00), Channel("DPDCH", 16, 4, "I", 1.0)],
          slot=1, boundary=0, code_number=0x000001, frequency=100.0, phase=0.0, snr_db=35.0, seed=14,
          note="Slot boundary at chip 0 of the capture."),
     [(4, 4, 1, 0), (8, 0, 0, 1)]),
    (Case("edge_hi", [dpcch(0b01), Channel("DPDCH", 32, 8, "I", 1.0)],
          slot=14, boundary=255, code_number=0xFFFFFF, frequency=-100.0, phase=3.0, snr_db=35.0, seed=15,
          note="Slot boundary at chip 255, in the last slot of a frame."),
     [(5, 8, 1, 0), (8, 0, 0, 1)]),
    (Case("slot9", [dpcch(0b10), Channel("DPDCH", 128, 32, "I", 1.0)],
          slot=9, boundary=100, code_number=0x5A5A5A, frequency=20.0, phase=-0.7, snr_db=35.0, seed=16,
          note="Slot 9, so the generator states are 23,040 chips into the frame."),
     [(7, 32, 1, 0), (8, 0, 0, 1)]),
    (Case("freq", [dpcch(0b01), Channel("DPDCH", 8, 2, "I", 1.0)],
          slot=4, boundary=60, code_number=0x123456, frequency=2000.0, phase=2.5, snr_db=30.0, seed=17,
          note="Carrier offset of 2 kHz and a phase of 2.5 rad."),
     [(3, 2, 1, 0), (8, 0, 0, 1)]),
    (Case("sfamb", [dpcch(0b00), Channel("DPDCH", 128, 64, "I", 1.0, symbols=sfamb_symbols())],
          slot=6, boundary=90, code_number=0x0F0F0F, frequency=0.0, phase=0.0, snr_db=40.0, seed=18,
          note="One BPSK code at SF128 whose symbol pairs agree in five of ten pairs. Power alone "
               "cannot tell it from SF256 codes 128 and 129 with alternate symbols left out."),
     [(7, 64, 1, 0), (8, 0, 0, 1)]),
    (Case("hsupa", [dpcch(0b10), Channel("E-DPCCH", 256, 1, "I", 0.8 * BETA_C),
                    Channel("DPDCH", 64, 16, "I", 1.0)],
          slot=10, boundary=66, code_number=0x1A2B3C, frequency=250.0, phase=0.6, snr_db=35.0, seed=23,
          note="DPCCH on SF256 code 0 (Q) and E-DPCCH on SF256 code 1 (I), 1.9 dB apart, the commonest "
               "pair of an HSUPA test signal. Taken on power alone they are one SF128 code 0 with both "
               "branches on."),
     [(6, 16, 1, 0), (8, 0, 0, 1), (8, 1, 1, 0)]),
    (Case("siblings", [dpcch(0b01), Channel("DPDCH", 16, 4, "I", 1.0),
                       Channel("HS-DPCCH1", 256, 64, "Q", 0.5), Channel("HS-DPCCH2", 256, 65, "Q", 0.5)],
          slot=13, boundary=150, code_number=0x0C0FFE, frequency=-120.0, phase=-2.4, snr_db=35.0, seed=24,
          note="Two BPSK codes of equal power on SF256 codes 64 and 65 of the Q branch, under the SF16 "
               "code of a DPDCH on the I branch. Their parent, SF128 code 32, has the same power as the "
               "pair. SF128 code 32 is split in pass 1, so that SF256 code 64 takes its table entry and "
               "SF256 code 65 is added at the end."),
     [(4, 4, 1, 0), (8, 64, 0, 1), (8, 0, 0, 1), (8, 65, 0, 1)]),
    (Case("pam4sib", [dpcch(0b11), Channel("E-DPDCH", 64, 16, "I", 1.0, modulation="pam4"),
                      Channel("DPDCH1", 256, 68, "I", 0.45), Channel("DPDCH2", 256, 69, "I", 0.4)],
          slot=8, boundary=210, code_number=0x3E5D7C, frequency=80.0, phase=2.0, snr_db=35.0, seed=25,
          note="An SF64 code with 4PAM on SF64 code 16 of the I branch, beside SF256 codes 68 and 69 of "
               "the same branch, which lie under its sibling SF64 code 17. The two SF64 subtrees are "
               "within 9 dB of each other, but SF64 code 17 is not balanced, so the walk goes on to "
               "SF128 code 34, which the test splits in pass 1."),
     [(6, 16, 2, 0), (8, 68, 1, 0), (8, 0, 0, 1), (8, 69, 1, 0)]),
    (Case("hsdpcch", [dpcch(0b00), Channel("E-DPCCH", 256, 1, "I", 0.7 * BETA_C),
                      Channel("HS-DPCCH", 256, 33, "Q", BETA_C), Channel("E-DPDCH", 4, 1, "I", 1.0)],
          slot=4, boundary=33, code_number=0x2C3D4E, frequency=-500.0, phase=-0.9, snr_db=30.0, seed=26,
          note="HSUPA without a DPDCH: the HS-DPCCH on SF256 code 33 of the Q branch at the power of the "
               "DPCCH, so that SF8 codes 0 and 1 are balanced on Q although neither holds a code at SF8. "
               "E-DPCCH and an SF4 E-DPDCH share the I branch."),
     [(2, 1, 1, 0), (8, 0, 0, 1), (8, 1, 1, 0), (8, 33, 0, 1)]),
    (Case("overflow", [dpcch(0b11), Channel("DPDCH0", 64, 8, "I", 0.14)]
          + [Channel(f"DPDCH{root}{suffix}", 64, 16 * root + offset, "I", gain)
             for root in (1, 2, 3) for suffix, offset, gain in (("a", 0, 1.0), ("b", 8, 0.3), ("c", 12, 0.09))],
          slot=11, boundary=222, code_number=0x00FACE, frequency=-40.0, phase=1.8, snr_db=40.0, seed=20,
          note="Eleven codes pass selection. Sibling subtrees differ in power by more than 8 to 1, so "
               "no parent is taken as balanced. The table keeps the first eight and sets the overflow flag."),
     [(6, 8, 1, 0), (6, 16, 1, 0), (6, 24, 1, 0), (6, 28, 1, 0), (6, 32, 1, 0), (6, 40, 1, 0), (6, 44, 1, 0),
      (6, 48, 1, 0), (6, 56, 1, 0), (6, 60, 1, 0), (8, 0, 0, 1)]),
    (Case("workload", [dpcch(0b10), Channel("DPDCH", 16, 4, "I", 1.0), Channel("HS-DPCCH", 256, 64, "Q", 0.6),
                       Channel("E-DPDCH1", 4, 2, "I", 1.2, modulation="pam4"),
                       Channel("E-DPDCH2", 4, 3, "Q", 1.0)],
          slot=5, boundary=180, code_number=0x2B7E15, frequency=700.0, phase=-1.0, snr_db=30.0, seed=19,
          note="A realistic mix for the sustained run. The HS-DPCCH lies below the SF16 code of the DPDCH, "
               "on the other branch, so each branch is walked down the tree on its own power."),
     [(2, 2, 2, 0), (2, 3, 0, 1), (4, 4, 1, 0), (8, 0, 0, 1), (8, 64, 0, 1)]),
    (Case("dense", [dpcch(0b01), Channel("DPDCH1", 4, 3, "I", 1.0), Channel("DPDCH2", 8, 1, "I", 0.15),
                    Channel("E-DPDCH1", 8, 2, "I", 1.0, modulation="pam4"), Channel("DPDCH3", 8, 4, "I", 1.0),
                    Channel("DPDCH4", 16, 1, "Q", 0.15), Channel("DPDCH5", 16, 6, "Q", 0.3),
                    Channel("DPDCH6", 16, 10, "Q", 0.3)],
          slot=7, boundary=120, code_number=0x0D5E11, frequency=0.0, phase=0.0, snr_db=None, seed=21,
          note="Eight codes fill the table in this order: SF4 code 3, SF8 codes 1, 2 and 4, SF16 codes 1, 6 "
               "and 10 and the DPCCH, so that entry 3 is an SF8 code, entry 5 has its Q branch on and the "
               "DPCCH symbols are stored at capture word 1538. SF16 codes 6 and 10 lie beside SF8 codes of "
               "about eleven times their power, and SF8 code 1 and SF16 code 1 beside the DPCCH at about a "
               "thirteenth, so that no parent is taken as balanced. Without noise or carrier the symbols of "
               "one code all have nearly the same magnitude, so a one-bit error in a tap value moves every "
               "symbol the same way."),
     [(2, 3, 1, 0), (3, 1, 1, 0), (3, 2, 2, 0), (3, 4, 1, 0), (4, 1, 0, 1), (4, 6, 0, 1), (4, 10, 0, 1),
      (8, 0, 0, 1)]),
    (Case("weak", [dpcch(0b10), Channel("DPDCH", 32, 20, "I", 1.0)],
          slot=12, boundary=75, code_number=0x2468AC, frequency=-80.0, phase=1.2, snr_db=None,
          level_dbfs=-50.0, seed=22,
          note="A handset near its lowest output power, at -50 dBFS, so that every sample lies within "
               "+-103 and the pilot sums of the first estimate are below 2^15. The carrier phase puts the "
               "pilot in the left half-plane, so the angle unit scales up a negative real part before it "
               "iterates. Without that scaling the first PHASE is off by about 50,000 and the final one "
               "moves with it."),
     [(5, 20, 1, 0), (8, 0, 0, 1)]),
    (Case("children", [dpcch(0b10), Channel("E-DPCCH", 256, 1, "I", 0.8 * BETA_C),
                       Channel("DPDCH", 64, 16, "I", 1.0), Channel("E-DPDCH", 4, 3, "Q", 1.0),
                       Channel("HS-DPCCH1", 256, 64, "Q", 0.5), Channel("HS-DPCCH2", 256, 66, "Q", 0.5)],
          slot=2, boundary=190, code_number=0x19C4E7, frequency=-220.0, phase=0.9, snr_db=35.0, seed=27,
          note="Two BPSK codes of equal power on SF256 codes 64 and 66 of the Q branch, under the SF64 "
               "code of a DPDCH on the I branch. They lie in different SF128 subtrees, so the walk takes "
               "SF64 code 16 with both branches on as entry 1 of four. The test of pass 1 keeps its I "
               "branch and splits its Q branch into SF128 codes 32 and 33, both added at the end as "
               "entries 4 and 5. Each of them holds one child code, so the test of pass 2 splits both "
               "again in place, into SF256 codes 64 and 66."),
     [(2, 3, 0, 1), (6, 16, 1, 0), (8, 0, 0, 1), (8, 1, 1, 0), (8, 64, 0, 1), (8, 66, 0, 1)]),
    (Case("pam4share", [dpcch(0b01, 0.3), Channel("E-DPDCH", 4, 1, "I", 0.5 * math.sqrt(5), modulation="pam4")],
          slot=3, boundary=45, code_number=0x2A4C6E, frequency=0.0, phase=0.0, snr_db=50.0, seed=31,
          thresh=0x0200,
          note="A 4PAM code at SF4 with an inner level of 0.5 beside the DPCCH at 0.3, at 50 dB SNR. Its "
               "data has 335 inner symbols of 640, 2.3% above one half, so an amplitude taken from the "
               "mean magnitude alone would be 2.3% low and the EVM would read that bias instead of the "
               "noise."),
     [(2, 1, 2, 0), (8, 0, 0, 1)]),
    (Case("pam4share8", [dpcch(0b10, 0.3), Channel("E-DPDCH", 8, 1, "Q", 0.5 * math.sqrt(5), modulation="pam4")],
          slot=11, boundary=171, code_number=0x35B7D9, frequency=0.0, phase=0.0, snr_db=50.0, seed=37,
          thresh=0x0200,
          note="As pam4share with the 4PAM code at SF8 code 1 on the Q branch, beside the DPCCH under "
               "its sibling. Its data has 172 inner symbols of 320, 3.8% above one half."),
     [(3, 1, 0, 2), (8, 0, 0, 1)]),
    (Case("sf4queue", [dpcch(0b11, 0.8), Channel("DPDCH1", 8, 0, "I", 0.4), Channel("DPDCH2", 8, 1, "I", 0.9),
                       Channel("DPDCH3", 4, 1, "I", 1.0), Channel("DPDCH4", 4, 2, "I", 0.8)],
          slot=6, boundary=99, code_number=0x13579B, frequency=0.0, phase=0.0, snr_db=35.0, seed=32,
          thresh=0x0100,
          note="BPSK codes on SF8 codes 0 and 1 and SF4 codes 1 and 2 of the I branch. SF8 codes 0 and 1 "
               "are within 9 dB, so the walk takes their parent SF4 code 0 as balanced, and the test of "
               "pass 1 splits it. SF8 code 0 takes its table slot in place and SF8 code 1 is added at the "
               "end, so the table holds SF8 code 0, SF4 code 1 and SF4 code 2 in slots 0 to 2. Every 128 "
               "chips the words of slots 0 and 2 finish in the same cycle and that of slot 1 one cycle "
               "later, so the word of slot 2 waits behind the words of two lower slots for the write queue. SF8 "
               "code 0 holds the DPCCH's code in its subtree, so its data moves the first phase estimate, "
               "and at this THRESH most seeds let the I codes pass on the Q branch through that phase "
               "error. This seed keeps the Q branch to the DPCCH."),
     [(3, 0, 1, 0), (2, 1, 1, 0), (2, 2, 1, 0), (8, 0, 0, 1), (3, 1, 1, 0)]),
    (Case("queuefull", [dpcch(0b01), Channel("DPDCH1", 4, 1, "I", 1.0), Channel("DPDCH2", 4, 2, "I", 1.0),
                        Channel("DPDCH3", 4, 3, "I", 1.0), Channel("DPDCH4", 8, 0, "I", 0.15),
                        Channel("DPDCH5", 8, 1, "I", 1.0), Channel("DPDCH6", 8, 2, "Q", 1.0),
                        Channel("DPDCH7", 8, 3, "Q", 0.3), Channel("DPDCH8", 8, 4, "Q", 1.0)],
          slot=3, boundary=33, code_number=0x0F3A5D, frequency=-150.0, phase=0.7, snr_db=35.0, seed=30,
          note="Eight codes fill the table in this order: SF4 codes 1, 2 and 3 and SF8 codes 0 and 1 of the I "
               "branch, then SF8 codes 2, 3 and 4 of the Q branch. The DPCCH does not fit, so the overflow "
               "flag is set. Sibling SF8 codes differ in power by more than 8 to 1, so no SF4 parent is "
               "taken as balanced. At this odd boundary the eight words of each 128-chip block finish "
               "within seven cycles, while the store port takes one word in two cycles. The last of them, "
               "the word of SF8 code 4 in entry 7, enters the queue of five places one cycle before the "
               "second step of its next symbol. A queue of four places would take it one cycle after "
               "that step."),
     [(2, 1, 1, 0), (2, 2, 1, 0), (2, 3, 1, 0), (3, 0, 1, 0), (3, 1, 1, 0), (3, 2, 0, 1), (3, 3, 0, 1), (3, 4, 0, 1),
      (8, 0, 0, 1)]),
    (Case("splitedge", [dpcch(0b11), Channel("DPDCH", 16, 5, "Q", 1.0, symbols=split_edge_symbols())],
          slot=8, boundary=140, code_number=0x2E7B19, frequency=-180.0, phase=0.5, snr_db=30.0, seed=33,
          note="One BPSK code on SF16 code 5 of the Q branch whose symbol pairs agree in 69 of 80 pairs. "
               "In the other 11 the second symbol has the opposite sign and 0.9065 of the first one's "
               "magnitude, so that R of the spreading-factor test lies just below 7/8. The capture is then "
               "tuned by single sample steps after the last sample that a search offset reads, so that "
               "the test of pass 1 finds 7 A[Q] greater than 8 C0[Q] by exactly 1. The test keeps the "
               "code; with C0[Q] one higher it would split it."),
     [(4, 5, 0, 1), (8, 0, 0, 1)]),
]

# Give a 4PAM case its EVM limit in percent and ask for an inner share at
# least SHARE_OFFSET from one half
SHARE_CASES = {"pam4share": 0.45, "pam4share8": 0.45}
SHARE_OFFSET = 0.02

# Give the table that the walk must choose before the spreading-factor test
WALK_CASES = {"sf4queue": [(2, 0, 1, 0), (2, 1, 1, 0), (2, 2, 1, 0), (8, 0, 0, 1)]}

# Give the branch whose spreading-factor test must miss its bound, as
# (level, code, branch, margin), the margin being 7 A - 8 max(C0, C1) in
# the test of pass 1
SPLIT_EDGE_CASES = {"splitedge": (4, 5, 1, 1)}
SPLIT_EDGE_STEPS = 400
PART_NAMES = ("I", "Q")


class ModelProbe:
    """Record what the model's spreading-factor test sees, and optionally add
    an offset to one child sum (C0 or C1) of every code after each symbol sweep."""

    def __init__(self, child_offset=None):
        self.child_offset = child_offset
        self.estimates = []
        self.tests = []

    def __enter__(self):
        self.kept = (cda_model.rotated_chips, cda_model.split_codes, cda_model.symbol_sweep)
        rotated_chips, split_codes, symbol_sweep = self.kept

        def probe_rotated(capture_i, capture_q, boundary, x_state, y_state, phase, freq):
            self.estimates.append((boundary, phase, freq))
            return rotated_chips(capture_i, capture_q, boundary, x_state, y_state, phase, freq)

        def probe_split(codes, store_next):
            figures = {}
            for code in codes:
                if not code.tested:
                    figures[(code.level, code.k)] = (list(code.mask), list(code.a_sum),
                                                     [list(sums) for sums in code.child_sum])
            self.tests.append(figures)
            return split_codes(codes, store_next)

        def probe_sweep(codes, symbols):
            symbol_sweep(codes, symbols)
            if self.child_offset is not None:
                branch, child, offset = self.child_offset
                for code in codes:
                    code.child_sum[branch][child] += offset

        cda_model.rotated_chips = probe_rotated
        cda_model.split_codes = probe_split
        cda_model.symbol_sweep = probe_sweep
        return self

    def __exit__(self, *arguments):
        cda_model.rotated_chips, cda_model.split_codes, cda_model.symbol_sweep = self.kept
        return False


def split_margin(a_sum, child_sum):
    return 7 * a_sum - 8 * max(child_sum)


def branch_figures(values):
    """Return A and the child sums C0 and C1 of one branch's symbol values."""
    a_sum = sum(abs(value) for value in values)
    child_sum = [sum(abs(values[s - 1] + values[s]) for s in range(1, len(values), 2)),
                 sum(abs(values[s - 1] - values[s]) for s in range(1, len(values), 2))]
    return a_sum, child_sum


def tune_split_edge(case, capture_i, capture_q, config):
    """Step single samples until the branch's test of pass 1 misses its bound by the margin.

    Only samples after the last one that any search offset reads are
    stepped, so the boundary and the first estimate, which set the symbols
    of pass 1, stay as they are. Returns lines and problems; the capture
    lists are changed in place."""
    level, k, branch, margin = SPLIT_EDGE_CASES[case.name]
    with ModelProbe() as probe:
        result = analyse(capture_i, capture_q, config, lanes=32)
    boundary, phase, freq = probe.estimates[0]
    if (level, k) not in probe.tests[0]:
        return [], [f"SF{1 << level} code {k} is not tested in pass 1"]
    mask, a_sums, child_sums = probe.tests[0][(level, k)]
    if not mask[branch]:
        return [], [f"SF{1 << level} code {k} has branch {'IQ'[branch]} off in pass 1"]

    # Rotate the slot's chips as pass 1 does and form the branch's symbols
    a_list, b_list = cda_model.scrambling_code(config.scr_x, config.scr_y, cda_model.CHIPS)
    size = 1 << level
    signs = [-1 if cda_model.parity(k & cda_model.bitrev(j, level)) else 1 for j in range(size)]

    def rotated(n):
        d_i, d_q = cda_model.descramble(capture_i[boundary + n], capture_q[boundary + n], a_list[n], b_list[n])
        return cda_model.rotate(d_i, d_q, (phase + n * freq) & cda_model.MASK32)[branch]

    chips = [rotated(n) for n in range(cda_model.CHIPS)]
    values = [sum(signs[j] * chips[s * size + j] for j in range(size)) for s in range(cda_model.CHIPS // size)]
    a_sum, child_sum = branch_figures(values)
    if a_sum != a_sums[branch] or child_sum != child_sums[branch]:
        return [], ["the symbols formed for tuning differ from the model's pass 1"]
    start_margin = split_margin(a_sum, child_sum)

    # Step the sample that brings the margin nearest its goal, each sample once
    first = cda_model.SEARCH_OFFSETS + 2 * 256 - 1 - boundary
    used = set()
    steps = []
    current = start_margin
    while current != margin and len(steps) < SPLIT_EDGE_STEPS:
        best = None
        for n in range(first, cda_model.CHIPS):
            if n in used:
                continue
            s = n // size
            pair = s ^ 1
            for part in (0, 1):
                for delta in (1, -1):
                    if part == 0:
                        capture_i[boundary + n] += delta
                    else:
                        capture_q[boundary + n] += delta
                    change = signs[n % size] * (rotated(n) - chips[n])
                    if part == 0:
                        capture_i[boundary + n] -= delta
                    else:
                        capture_q[boundary + n] -= delta
                    if change == 0:
                        continue
                    new_value = values[s] + change
                    even, odd = (values[pair], new_value) if s % 2 else (new_value, values[pair])
                    old_even, old_odd = (values[pair], values[s]) if s % 2 else (values[s], values[pair])
                    new_a = a_sum + abs(new_value) - abs(values[s])
                    new_child = [child_sum[0] + abs(even + odd) - abs(old_even + old_odd),
                                 child_sum[1] + abs(even - odd) - abs(old_even - old_odd)]
                    distance = abs(split_margin(new_a, new_child) - margin)
                    if best is None or distance < best[0]:
                        best = (distance, n, part, delta, new_value, new_a, new_child)
        if best is None or best[0] >= abs(current - margin):
            break
        _, n, part, delta, new_value, a_sum, child_sum = best
        if part == 0:
            capture_i[boundary + n] += delta
        else:
            capture_q[boundary + n] += delta
        chips[n] = rotated(n)
        values[n // size] = new_value
        used.add(n)
        steps.append((n, part, delta))
        current = split_margin(a_sum, child_sum)

    lines = [f"Tuning: SF{1 << level} code {k} {'IQ'[branch]} in pass 1 had 7 A - 8 max(C0, C1) = "
             f"{start_margin}; {len(steps)} single sample steps at slot chips "
             f"{', '.join(f'{n} ({PART_NAMES[part]} {delta:+d})' for n, part, delta in steps)} "
             f"bring it to {current}"]
    problems = [] if current == margin else [f"tuning ended at margin {current}, goal {margin}"]
    return lines, problems


def check_split_edge(case, capture_i, capture_q, config, result):
    """Return lines and problems on the test's margin and on the same slot with C0 or C1 one higher."""
    level, k, branch, margin = SPLIT_EDGE_CASES[case.name]
    with ModelProbe() as probe:
        analyse(capture_i, capture_q, config, lanes=32)
    if (level, k) not in probe.tests[0]:
        return [], [f"SF{1 << level} code {k} is not tested in pass 1"]
    mask, a_sums, child_sums = probe.tests[0][(level, k)]
    found = split_margin(a_sums[branch], child_sums[branch])
    lines = [f"Pass 1 test of SF{1 << level} code {k} {'IQ'[branch]}: A {a_sums[branch]}, "
             f"C0 {child_sums[branch][0]}, C1 {child_sums[branch][1]}, 7 A - 8 max(C0, C1) = {found}"]
    problems = [] if found == margin else [f"margin {found} in pass 1, expected {margin}"]

    # The same slot with the larger of C0 and C1 one higher must give another record
    larger = 0 if child_sums[branch][0] >= child_sums[branch][1] else 1
    with ModelProbe(child_offset=(branch, larger, 1)):
        raised = analyse(capture_i, capture_q, config, lanes=32)
    codes = ", ".join(f"SF{1 << c.level}/{c.k} {MODULATION[c.mod[0]]}/{MODULATION[c.mod[1]]}" for c in raised.codes)
    lines.append(f"With C{larger}[{'IQ'[branch]}] of every entry one higher after each symbol sweep: {codes}")
    if raised.record == result.record:
        problems.append(f"C{larger}[{'IQ'[branch]}] one higher gives the same record")
    return lines, problems


def case_config(case):
    scr_x, scr_y = register_states(case.code_number, case.slot)
    return Config(scr_x=scr_x, scr_y=scr_y, pilot=case.pilot, thresh=case.thresh, ctrl=0x01)


def check(case, expected, result):
    """Return a list of problems with the model's result."""
    problems = []
    if result.boundary != case.boundary:
        problems.append(f"boundary {result.boundary}, expected {case.boundary}")
    found = [(code.level, code.k, code.mod[0], code.mod[1]) for code in result.codes]
    if found != expected[:cda_model.MAX_CODES]:
        problems.append(f"codes {found}, expected {expected[:cda_model.MAX_CODES]}")
    overflow = len(expected) > cda_model.MAX_CODES
    if result.overflow != overflow:
        problems.append(f"overflow flag {int(result.overflow)}, expected {int(overflow)}")
    expected_freq = case.frequency / CHIP_RATE * 2 ** 32
    if abs(to_signed32(result.freq) - expected_freq) > 2 ** 32 * 1e-6:
        problems.append(f"FREQ {to_signed32(result.freq)}, expected about {expected_freq:.0f}")
    expected_phase = case.phase / (2 * math.pi) * 2 ** 32
    if abs(to_signed32(result.phase - round(expected_phase))) > 2 ** 32 / 360:
        problems.append("PHASE off by more than one degree")
    if not overflow and case.snr_db is not None and case.snr_db >= 30 and evm_percent(result.evm) > 2 * 100 * 10 ** (-case.snr_db / 20):
        problems.append(f"EVM {evm_percent(result.evm):.2f}% for {case.snr_db} dB SNR")
    return problems


def mean_amplitude(a, cnt, level):
    """Return half the mean symbol magnitude, the inner level only when half of the symbols are inner."""
    return min(65535, (a * 6554) >> 25)


def check_share(case, capture_i, capture_q, config, result):
    """Return lines and problems on the inner share and the EVM of a 4PAM case."""
    lines = []
    problems = []
    limit = SHARE_CASES[case.name]
    branches = [(code, branch) for code in result.codes for branch in range(2) if code.mod[branch] == 2]
    if not branches:
        problems.append("no 4PAM branch")
    for code, branch in branches:
        share = code.cnt[branch] / code.count
        lines.append(f"SF{1 << code.level} code {code.k} {'IQ'[branch]}: {code.cnt[branch]} of {code.count} "
                     f"symbols inner, share {share:.4f}, amplitude {code.amp[branch]}")
        if abs(share - 0.5) < SHARE_OFFSET:
            problems.append(f"inner share {share:.4f} within {SHARE_OFFSET} of one half")

    # Run the model again with the amplitude from the mean magnitude, for comparison
    kept = cda_model.pam4_amplitude
    cda_model.pam4_amplitude = mean_amplitude
    try:
        mean_evm = analyse(capture_i, capture_q, config, lanes=32).evm
    finally:
        cda_model.pam4_amplitude = kept
    lines.append(f"EVM {evm_percent(result.evm):.2f}% (limit {limit:.2f}%), "
                 f"{evm_percent(mean_evm):.2f}% with the amplitude from the mean magnitude")
    if evm_percent(result.evm) >= limit:
        problems.append(f"EVM {evm_percent(result.evm):.2f}%, limit {limit:.2f}%")
    return lines, problems


def check_walk(case, result):
    """Return lines and problems on the table that the walk chose."""
    walk = [(level, k, mask[0], mask[1]) for level, k, mask in result.selected]
    final = [(code.level, code.k, code.mask[0], code.mask[1]) for code in result.codes]
    lines = [f"Walk table (SF/code, I and Q enabled): {describe_table(walk)}",
             f"Final table: {describe_table(final)}"]
    problems = []
    if walk != WALK_CASES[case.name]:
        problems.append(f"walk table {walk}, expected {WALK_CASES[case.name]}")
    return lines, problems


def describe_table(table):
    return ", ".join(f"{slot}: SF{1 << level}/{k} {i}{q}" for slot, (level, k, i, q) in enumerate(table))


def summary(case, expected, result, scale, clipped, problems, extra):
    lines = [f"Case {case.name}", "", case.note, ""]
    lines.append(f"Scrambling code {case.code_number:#08x}, slot {case.slot}, boundary {case.boundary}, "
                 f"carrier {case.frequency:+.0f} Hz and {case.phase:+.2f} rad, "
                 f"SNR {'none' if case.snr_db is None else f'{case.snr_db:.0f} dB'}, "
                 f"level {case.level_dbfs:.0f} dBFS, {clipped} samples clipped.")
    lines += ["", f"{'channel':<10} {'SF':>4} {'code':>5} {'branch':>6} {'mod':>5} {'chip amplitude':>15}"]
    for channel in case.channels:
        level_scale = 1 / math.sqrt(5) if channel.modulation == "pam4" else 1.0
        amplitude = 2 * channel.gain * level_scale * scale * 8191 / 8192
        lines.append(f"{channel.name:<10} {channel.spreading_factor:>4} {channel.code:>5} {channel.branch:>6} "
                     f"{MODULATION_NAME[channel.modulation]:>5} {amplitude:>15.0f}")
    lines += ["", "Chip amplitudes are in rotator units (twice the sample scale) and, for 4PAM, of the inner level.", ""]
    lines.append(f"Expected codes: {', '.join(f'SF{1 << l} code {k} ({MODULATION[i]}/{MODULATION[q]})' for l, k, i, q in expected)}")
    if len(expected) > cda_model.MAX_CODES:
        lines.append(f"Only the first {cda_model.MAX_CODES} fit the table, so the overflow flag is expected.")
    lines += ["", "Model result (LANES 32):", ""]
    lines.append(f"  boundary {result.boundary}, PHASE {result.phase:#010x} "
                 f"({to_signed32(result.phase) / 2 ** 32 * 2 * math.pi:+.3f} rad), FREQ {result.freq:#010x} "
                 f"({to_signed32(result.freq) / 2 ** 32 * CHIP_RATE:+.1f} Hz)")
    lines.append(f"  EVM {result.evm} ({evm_percent(result.evm):.2f}%), P_SUM {result.p_sum}, E_SUM {result.e_sum}, "
                 f"overflow {int(result.overflow)}")
    for code in result.codes:
        lines.append(f"  SF{1 << code.level} code {code.k}: I {MODULATION[code.mod[0]]} {code.amp[0]}, "
                     f"Q {MODULATION[code.mod[1]]} {code.amp[1]}")
    if extra:
        lines += [""] + [f"  {line}" for line in extra]
    lines += ["", "Cycle model (estimate, not a measurement):", ""]
    for lanes in (16, 32, 40):
        figures = cycle_summary(lanes)
        lines.append(f"  LANES {lanes}: search {figures['search_cycles']:,}, slot {figures['slot_cycles']:,}")
    lines += ["", "Check: " + ("PASS" if not problems else "FAIL: " + "; ".join(problems))]
    return "\n".join(lines) + "\n"


def write_case(case, expected, directory):
    capture_i, capture_q, scale, clipped = generate(case)
    config = case_config(case)

    # Tune a case at the bound of the spreading-factor test
    extra = []
    tune_problems = []
    if case.name in SPLIT_EDGE_CASES:
        extra, tune_problems = tune_split_edge(case, capture_i, capture_q, config)
    result = analyse(capture_i, capture_q, config, lanes=32)
    problems = check(case, expected, result) + tune_problems

    # Check the inner share, the walk and the test's bound where the case asks for it
    if case.name in SHARE_CASES:
        lines, share_problems = check_share(case, capture_i, capture_q, config, result)
        extra += lines
        problems += share_problems
    if case.name in WALK_CASES:
        lines, walk_problems = check_walk(case, result)
        extra += lines
        problems += walk_problems
    if case.name in SPLIT_EDGE_CASES:
        lines, edge_problems = check_split_edge(case, capture_i, capture_q, config, result)
        extra += lines
        problems += edge_problems
    for line in extra:
        print(f"{case.name}: {line}")
    write_files(case.name, directory, capture_i, capture_q, config, result,
                summary(case, expected, result, scale, clipped, problems, extra))
    return result, problems


def write_files(name, directory, capture_i, capture_q, config, result, text):
    # Write samples, configuration and the expected record
    with open(os.path.join(directory, name + ".smp.hex"), "w") as handle:
        for sample_i, sample_q in zip(capture_i, capture_q):
            handle.write(f"{((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF):08x}\n")
    with open(os.path.join(directory, name + ".cfg.hex"), "w") as handle:
        for address, data in config.writes():
            handle.write(f"{address:02x}{data:02x}\n")
    with open(os.path.join(directory, name + ".exp.hex"), "w") as handle:
        for beat in result.record:
            handle.write(f"{beat:016x}\n")
    with open(os.path.join(directory, name + ".txt"), "w") as handle:
        handle.write(text)


class TieCase:
    """A capture that is zero but for one chip, so that many search offsets tie."""

    def __init__(self, name, chip, value, boundary, slot, code_number, pilot, note):
        self.name = name
        self.chip = chip
        self.value = value
        self.boundary = boundary
        self.slot = slot
        self.code_number = code_number
        self.pilot = pilot
        self.thresh = 0x0042
        self.note = note

    def capture(self):
        capture_i = [0] * CAPTURE_CHIPS
        capture_q = [0] * CAPTURE_CHIPS
        capture_i[self.chip] = self.value
        return capture_i, capture_q


TIE_CASES = [
    TieCase("tie", chip=548, value=20000, boundary=37, slot=8, code_number=0x1E7A3B, pilot=0b10,
            note="Every offset from 37 to 255 holds the one nonzero chip in its second pilot symbol, so "
                 "all of them have the same metric and the lowest must win. Offsets 0 to 36 see no chip. "
                 "A small error in the first-half sum of any lane either breaks the tie or leaves the "
                 "winner with a nonzero first-half sum, which moves the initial frequency."),
]


def search_metrics(capture_i, capture_q, config):
    """Return the search metric of every offset, as the model's search forms it."""
    a_list, b_list = cda_model.scrambling_code(config.scr_x, config.scr_y, 512)
    p0 = -1 if config.pilot & 1 else 1
    p1 = -1 if config.pilot & 2 else 1
    metrics = []
    for offset in range(cda_model.SEARCH_OFFSETS):
        sums = []
        for half in range(2):
            s_i = 0
            s_q = 0
            for m in range(256 * half, 256 * half + 256):
                d_i, d_q = cda_model.descramble(capture_i[offset + m], capture_q[offset + m], a_list[m], b_list[m])
                s_i += d_i
                s_q += d_q
            sums.append((s_i, s_q))
        metrics.append(abs(p0 * sums[0][0] + p1 * sums[1][0]) + abs(p0 * sums[0][1] + p1 * sums[1][1]))
    return metrics


def write_tie_case(case, directory):
    capture_i, capture_q = case.capture()
    scr_x, scr_y = register_states(case.code_number, case.slot)
    config = Config(scr_x=scr_x, scr_y=scr_y, pilot=case.pilot, thresh=case.thresh, ctrl=0x01)
    result = analyse(capture_i, capture_q, config, lanes=32)

    # Check that the tie is exact and that the lowest offset of it won
    metrics = search_metrics(capture_i, capture_q, config)
    best = max(metrics)
    tied = [offset for offset, metric in enumerate(metrics) if metric == best]
    problems = []
    if tied != list(range(case.boundary, cda_model.SEARCH_OFFSETS)):
        problems.append(f"offsets {tied[0]} to {tied[-1]} ({len(tied)}) share the best metric, "
                        f"expected {case.boundary} to {cda_model.SEARCH_OFFSETS - 1}")
    if result.boundary != case.boundary:
        problems.append(f"boundary {result.boundary}, expected {case.boundary}")

    lines = [f"Case {case.name}", "", case.note, ""]
    lines.append(f"Scrambling code {case.code_number:#08x}, slot {case.slot}, chip {case.chip} of the capture "
                 f"is {case.value} on I and every other sample is 0.")
    lines += ["", f"Search: {len(tied)} offsets ({tied[0]} to {tied[-1]}) share the metric {best}.", ""]
    lines += ["Model result (LANES 32):", ""]
    lines.append(f"  boundary {result.boundary}, PHASE {result.phase:#010x}, FREQ {result.freq:#010x}")
    lines.append(f"  EVM {result.evm}, P_SUM {result.p_sum}, E_SUM {result.e_sum}, overflow {int(result.overflow)}")
    for code in result.codes:
        lines.append(f"  SF{1 << code.level} code {code.k}: I {MODULATION[code.mod[0]]} {code.amp[0]}, "
                     f"Q {MODULATION[code.mod[1]]} {code.amp[1]}")
    lines += ["", "Check: " + ("PASS" if not problems else "FAIL: " + "; ".join(problems))]
    write_files(case.name, directory, capture_i, capture_q, config, result, "\n".join(lines) + "\n")
    return result, problems


README_HEAD = """Test cases
==========

The files in this folder are generated by ``model/gen_cases.py`` from the
signal generator and the reference model in ``model/``. Do not edit them by
hand. To regenerate them, run ``python3 model/gen_cases.py`` from the top of
the repository. The generator is seeded, so the files come out the same on
every run. The capture of ``tie`` is built directly, as one nonzero chip.
Two files here are written by hand and not by the generator:
``withdrawn_shape.sv`` instantiates the withdrawn 2048x64 macro, which
synthesis must refuse, and ``views_top.v`` places two instances of ``cda``
for the check of the hand-off views.

Each case ``NAME`` has four files.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.smp.hex``
     - 4,096 lines, one chip each, as 8 hex digits ``{Q[15:0], I[15:0]}``.
       Line 0 is the sample that carries the trigger.
   * - ``NAME.cfg.hex``
     - one ring register write per line, as 4 hex digits
       ``{address[7:0], data[7:0]}``, in the order ``SCR_X``, ``SCR_Y``,
       ``PILOT``, ``THRESH`` and ``CTRL`` last with ``ARM`` = 1
   * - ``NAME.exp.hex``
     - the expected 520-beat record, 16 hex digits per beat
   * - ``NAME.txt``
     - channels, slot, boundary, carrier, expected codes, the model's result
       and the cycle-model figures

The expected record is written for ``LANES`` = 32 and a slot count of 1, as
for the first record after a core reset. Beat 3 (cycle counts) is written as
0 and must be masked. When you run the bench with another lane count or
several slots without a reset, patch bits 31:24 (``LANES``) and 47:32 (slot
count) of beat 0. No other bit of the record depends on ``LANES``.

Results
-------

EVM is shown in percent. Active codes are listed as SF/code with the
modulation of the I and the Q branch.

.. list-table::
   :header-rows: 1

   * - case
     - boundary
     - active codes
     - EVM
     - check
"""


def write_readme(directory, rows):
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(README_HEAD)
        for name, boundary, codes, evm, status in rows:
            handle.write(f"   * - ``{name}``\n     - {boundary}\n     - {codes}\n     - {evm}\n     - {status}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failures = 0
    rows = []
    for case, expected in CASES:
        if arguments.names and case.name not in arguments.names:
            continue
        print(f"{case.name}: generating and running the model", flush=True)
        result, problems = write_case(case, expected, arguments.out)
        codes = ", ".join(f"SF{1 << c.level}/{c.k} {MODULATION[c.mod[0]]}/{MODULATION[c.mod[1]]}" for c in result.codes)
        print(f"{case.name}: boundary {result.boundary}, EVM {evm_percent(result.evm):.2f}%, codes {codes}")
        for problem in problems:
            print(f"{case.name}: CHECK {problem}")
        failures += bool(problems)
        rows.append((case.name, result.boundary, codes, f"{evm_percent(result.evm):.2f}", "pass" if not problems else "fail"))
    for case in TIE_CASES:
        if arguments.names and case.name not in arguments.names:
            continue
        print(f"{case.name}: building the capture and running the model", flush=True)
        result, problems = write_tie_case(case, arguments.out)
        codes = ", ".join(f"SF{1 << c.level}/{c.k} {MODULATION[c.mod[0]]}/{MODULATION[c.mod[1]]}" for c in result.codes)
        print(f"{case.name}: boundary {result.boundary}, codes {codes}")
        for problem in problems:
            print(f"{case.name}: CHECK {problem}")
        failures += bool(problems)
        rows.append((case.name, result.boundary, codes, f"{evm_percent(result.evm):.2f}", "pass" if not problems else "fail"))

    # Describe the set when all cases were written
    if not arguments.names:
        write_readme(arguments.out, rows)
    print(f"{'PASS' if failures == 0 else 'FAIL'}: {failures} case(s) with problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
