DPCCH level and carrier offset
==============================

The interface asks for the DPCCH at -8 dB of the slot's power or more, or at
-12 dB or more while the carrier offset lies within +-0.0001 turns a chip,
and the specification's "Symbol decisions" bounds what a residual carrier
error does to the record inside that range. These runs measured both with
the reference model, whose record the bench holds the RTL to bit for bit.
The sweep of 2,500 slots a point set the range. The sweep of 16,000 to
64,000 slots a point, run at commit ``88452b6``, gives the bounds that the
specification states. A second draw of 64,000 slots a point at 30 dB
showed that the same bounds, and no tighter ones, hold at 30 dB.

Cause
-----

The first phase and frequency come from the two pilot symbols. At 0.001
turns a chip the carrier turns by 0.256 of a turn over one symbol, so each
symbol's coherent sum loses 0.9 dB and the sum of the two, a quarter turn
apart, loses 3.2 dB more, about 4 dB in all. With a weak DPCCH, or at a low
signal to noise ratio, the first estimate is therefore poor in some slots,
and the refinement of passes 1 to 4 keeps part of its error. The residual
drift shows in ``FREQ``, ``PHASE`` and ``EVM`` whether or not a branch
leaks, and it leaks part of a code into its other branch, the weak DPCCH's
own as well as a strong code's. A leaked branch can pass ``THRESH`` and the
off rule of "Symbol decisions", and once it is part of the ideal, the
refinement keeps the frequency error that put it there. The design does
what its arithmetic says, so only the documents change.

Single slot
-----------

.. code-block:: sh

   python3 tests/model/dpcch_floor.py --case

The slot holds the DPCCH (SF256 code 0 on Q, gain 4/15, -11.8 dB of the
slot's power) and one BPSK DPDCH (SF16 code 4 on I, gain 15/15), at 30 dB
of signal to noise, with the carrier at -0.0005 turns a chip, ``THRESH``
0x0042, the slot's ``SCR_X``, ``SCR_Y`` and ``PILOT``, and ``CTRL`` = 1.
The other settings (scrambling code 0xD069FC, slot 10, boundary 91, phase
-0.45 rad, pilot 0b10, generator seed 166) were picked from random draws as
a slot that shows the fault.

.. code-block:: text

   single slot: boundary 91 (signal 91), FREQ -2123104 (-4.9432e-04 turns a chip, signal -5.0000e-04), PHASE +2.02 degrees off, EVM 24791 (1.48 times the noise power)
   single slot: SF16 code 4: I mod 1 amplitude 11199, Q mod 2 amplitude 452
   single slot: SF256 code 0: I mod 2 amplitude 127, Q mod 1 amplitude 2982

The boundary is right. The DPDCH's Q branch is reported as 4PAM at 1/25 of
its I amplitude, and the DPCCH's I branch as 4PAM at 1/23 of its Q
amplitude. ``FREQ`` is 5.7e-6 turns a chip off the signal's, ``PHASE`` 2.0
degrees, and ``EVM`` reads 1.5 times the noise power.

Sweep of 16,000 to 64,000 slots a point
---------------------------------------

.. code-block:: sh

   python3 tests/model/dpcch_floor.py --jobs 15 --save limit.jsonl

Each slot holds the DPCCH and one BPSK DPDCH at SF4, SF8, SF16 or SF32 on
I, with code SF / 4 as TS 25.213 allocates it to a lone DPDCH (section
4.3.1.2.1). Boundary, slot, scrambling code, pilot, phase, data and noise
are drawn at random from a seed of their own for each slot, and the carrier
offset uniformly within the point's range. ``THRESH`` is 0x0042. The five
points at the edges of the range from 25 to 32 dB took 64,000 slots each
and the others 16,000, 496,000 slots in all, in 8,299 s on 15 processes.
A first run of the same slots at commit ``d180949`` gave the same figures
but counted the slots of a lone SF32 code (below) with the others, so its
largest ``EVM`` came from them.

Every boundary was right. A slot that reports a channel on other codes than
its own counts as missing. In every other slot, a leak is an active branch
on a channel's path in the tree (its code, a parent or a child) on the
branch that the channel does not use, and its amplitude is taken against
the channel's own. Any other active branch, or an overflow, counts as
other, against the DPDCH's amplitude. A slot with neither counts as off
when ``FREQ`` is more than 2e-6 turns a chip off, ``PHASE`` more than 2
degrees, or ``EVM`` outside half to twice the noise power. The largest
errors are taken over all slots of the point but the missing ones.

.. list-table::
   :header-rows: 1

   * - signal to noise
     - DPCCH, offset within (turns a chip)
     - slots
     - missing
     - leaked
     - other
     - off
     - ``FREQ`` error (turns a chip)
     - ``PHASE`` error (degrees)
     - leaked amplitude
     - other amplitude
     - ``EVM`` over the noise power
   * - 25 dB
     - -12 dB, +-0.0001
     - 64,000
     - 0
     - 7,966
     - 2,702
     - 918
     - 1.9e-5
     - 8.7
     - 1/6.2
     - 1/137
     - 0.83 to 2.83
   * - 25 dB
     - -8 dB, +-0.001
     - 64,000
     - 2
     - 5,925
     - 3,693
     - 95
     - 1.4e-5
     - 7.0
     - 1/8.1
     - 1/132
     - 0.82 to 2.78
   * - 25 dB
     - -6 dB, +-0.001
     - 16,000
     - 0
     - 1,137
     - 961
     - 9
     - 1.1e-5
     - 5.1
     - 1/10.1
     - 1/126
     - 0.83 to 2.71
   * - 25 dB
     - -4 dB, +-0.001
     - 16,000
     - 0
     - 923
     - 893
     - 0
     - 6.0e-6
     - 4.3
     - 1/13.1
     - 1/111
     - 0.76 to 1.73
   * - 25 dB
     - -2 dB, +-0.001
     - 16,000
     - 0
     - 436
     - 430
     - 0
     - 1.1e-6
     - 4.0
     - 1/13.7
     - 1/89
     - 0.83 to 1.08
   * - 30 dB
     - -12 dB, +-0.0001
     - 64,000
     - 3
     - 137
     - 0
     - 71
     - 1.2e-5
     - 3.6
     - 1/15.6
     - none
     - 0.93 to 6.57
   * - 30 dB
     - -10 dB, +-0.0001
     - 16,000
     - 0
     - 14
     - 0
     - 1
     - 7.1e-6
     - 2.2
     - 1/22.7
     - none
     - 0.91 to 4.77
   * - 30 dB
     - -8 dB, +-0.001
     - 64,000
     - 1
     - 50
     - 0
     - 1
     - 6.0e-6
     - 3.9
     - 1/14.1
     - none
     - 0.92 to 5.30
   * - 30 dB
     - -6 dB, +-0.001
     - 16,000
     - 0
     - 1
     - 0
     - 0
     - 5.6e-7
     - 0.3
     - 1/1118
     - none
     - 0.93 to 1.09
   * - 30 dB
     - -4 dB, +-0.001
     - 16,000
     - 0
     - 0
     - 0
     - 0
     - 5.9e-7
     - 0.3
     - none
     - none
     - 0.92 to 1.08
   * - 32 dB
     - -12 dB, +-0.0001
     - 64,000
     - 1
     - 20
     - 0
     - 7
     - 4.9e-6
     - 1.5
     - 1/28.6
     - none
     - 0.92 to 7.85
   * - 32 dB
     - -8 dB, +-0.001
     - 16,000
     - 0
     - 1
     - 0
     - 0
     - 7.9e-7
     - 0.3
     - 1/485
     - none
     - 0.93 to 1.09
   * - 35 dB
     - -12 dB, +-0.0001
     - 16,000
     - 1
     - 1
     - 0
     - 0
     - 7.1e-7
     - 0.3
     - 1/512
     - none
     - 0.93 to 1.10
   * - 35 dB
     - -8 dB, +-0.001
     - 16,000
     - 0
     - 0
     - 0
     - 0
     - 4.2e-7
     - 0.3
     - none
     - none
     - 0.93 to 1.09
   * - 40 dB
     - -12 dB, +-0.0001
     - 16,000
     - 0
     - 0
     - 0
     - 0
     - 4.6e-7
     - 0.3
     - none
     - none
     - 0.95 to 1.21
   * - 40 dB
     - -8 dB, +-0.001
     - 16,000
     - 0
     - 0
     - 0
     - 0
     - 4.4e-7
     - 0.3
     - none
     - none
     - 0.95 to 1.18

The largest figures over the run are ``FREQ`` 1.9e-5 turns a chip off,
``PHASE`` 8.7 degrees, a leaked branch at 1/6.2 of its code's amplitude and
another branch at 1/89, all at 25 dB, and ``EVM`` at 7.85 times the noise
power at 32 dB. At 30 dB and above they are 1.2e-5, 3.9 degrees and 1/14.1
in this run. With the DPCCH at -12 dB, 208 of 63,997 slots at 30 dB (1 in
308) and 8,884 of 64,000 at 25 dB (1 in 7) are leaked, other or off. At
30 dB this run saw no fault at -4 dB, and at 25 dB the faults remain at
-2 dB. The second draw below found larger errors at 30 dB and a leaked
slot at -5 and -4 dB.
22,768 of 23,331 leaked branches are decided 4PAM. The leaked branch of the
run's largest ratio is the DPCCH's own I branch, BPSK at 1/6.2 of its Q
amplitude:

.. code-block:: text

   25 dB, DPCCH -12 dB, +-0.0001, slot 41822: boundary 183 (signal 183), FREQ 343530 (+7.9984e-05 turns a chip, signal +6.9953e-05), PHASE +4.40 degrees off, EVM 85567 (1.61 times the noise power)
   25 dB, DPCCH -12 dB, +-0.0001, slot 41822: SF8 code 2: I mod 1 amplitude 11089, Q mod 2 amplitude 877
   25 dB, DPCCH -12 dB, +-0.0001, slot 41822: SF256 code 0: I mod 1 amplitude 465, Q mod 1 amplitude 2874

The slot of the largest ``EVM`` has no leaked branch:

.. code-block:: text

   32 dB, DPCCH -12 dB, +-0.0001, slot 40542: boundary 201 (signal 201), FREQ 88524 (+2.0611e-05 turns a chip, signal +1.6131e-05), PHASE +1.45 degrees off, EVM 83143 (7.85 times the noise power)
   32 dB, DPCCH -12 dB, +-0.0001, slot 40542: SF4 code 1: I mod 1 amplitude 11235, Q mod 0 amplitude 0
   32 dB, DPCCH -12 dB, +-0.0001, slot 40542: SF256 code 0: I mod 0 amplitude 0, Q mod 1 amplitude 2927

Any slot of the run prints its record with ``--point SNR,DPCCH,OFFSET
--show SLOT``.

Second draw at 30 dB
--------------------

.. code-block:: sh

   taskset -c 0-10 python3 tests/model/dpcch_floor.py --draw 2 --slots 64000 --jobs 11 \
       --point 30,-12,0.0001 --point 30,-8,0.001 --point 30,-5,0.001 --point 30,-4,0.001

The figures that the sweep above gave for 30 dB came from the tails of one
draw. This run draws the same kind of slot from other seeds, 64,000 a
point, and adds the DPCCH at -5 dB. It ran with
the script of commit ``6734d7c`` on the model of ``2b8121b`` and took
7,125 s on 11 processes. The slots are judged as above.

.. list-table::
   :header-rows: 1

   * - DPCCH, offset within (turns a chip)
     - missing
     - leaked
     - other
     - off
     - ``FREQ`` error (turns a chip)
     - ``PHASE`` error (degrees)
     - leaked amplitude
     - ``EVM`` over the noise power
   * - -12 dB, +-0.0001
     - 0
     - 150
     - 0
     - 78
     - 1.1e-5
     - 4.0
     - 1/14.2
     - 0.92 to 6.50
   * - -8 dB, +-0.001
     - 2
     - 45
     - 0
     - 1
     - 1.0e-5
     - 5.3
     - 1/10.4
     - 0.91 to 6.49
   * - -5 dB, +-0.001
     - 1
     - 1
     - 0
     - 0
     - 6.0e-7
     - 0.4
     - 1/802
     - 0.92 to 1.09
   * - -4 dB, +-0.001
     - 3
     - 1
     - 0
     - 0
     - 6.5e-7
     - 0.3
     - 1/694
     - 0.92 to 1.10

Every boundary was right, and every missing slot is a lone SF32 code
(below). At -8 dB a leaked branch reaches 1/10.4 and ``PHASE`` 5.3
degrees, both in one slot, past the 1/14 and 4 degrees that the first run
gave for 30 dB:

.. code-block:: text

   30 dB, DPCCH -8 dB, +-0.001, slot 38115: boundary 137 (signal 137), FREQ 4259715 (+9.9179e-04 turns a chip, signal +9.9203e-04), PHASE -5.29 degrees off, EVM 17262 (1.03 times the noise power)
   30 dB, DPCCH -8 dB, +-0.001, slot 38115: SF32 code 8: I mod 1 amplitude 10630, Q mod 1 amplitude 1008
   30 dB, DPCCH -8 dB, +-0.001, slot 38115: SF256 code 0: I mod 1 amplitude 444, Q mod 1 amplitude 4604

At -5 and -4 dB one slot each holds a 4PAM branch on Q below the DPDCH's
code, while ``FREQ`` and ``PHASE`` are right:

.. code-block:: text

   30 dB, DPCCH -4 dB, +-0.001, slot 60695: boundary 194 (signal 194), FREQ -1398603 (-3.2564e-04 turns a chip, signal -3.2588e-04), PHASE -0.12 degrees off, EVM 16805 (1.00 times the noise power)
   30 dB, DPCCH -4 dB, +-0.001, slot 60695: SF32 code 8: I mod 1 amplitude 9021, Q mod 0 amplitude 0
   30 dB, DPCCH -4 dB, +-0.001, slot 60695: SF64 code 17: I mod 0 amplitude 0, Q mod 2 amplitude 13
   30 dB, DPCCH -4 dB, +-0.001, slot 60695: SF256 code 0: I mod 0 amplitude 0, Q mod 1 amplitude 7346

The model's trace of both slots shows the cause. The first estimate is off
by 7.8e-6 turns a chip at -4 dB and 5.4e-6 at -5 dB, so the power sweep of
pass 1 sees part of the DPDCH on Q, and the selection takes SF64 code 17
(at -4 dB) or SF128 code 35 (at -5 dB) on Q alone. Passes 1 to 4 then
correct ``FREQ`` and ``PHASE``, but the table keeps the entry. Its branch
stays active, because the off rule compares it only with the branches of
its own entry. At -12 dB 228 slots are leaked or off (1 in 281), against
1 in 308 in the first run.

Lone SF32 code
--------------

8 slots of the first run and 6 of the second draw are missing, each a
DPDCH at SF32 (code 8) that is reported as a set of codes below it, mostly
4PAM, with ``FREQ`` and ``PHASE`` right:

.. code-block:: text

   35 dB, DPCCH -12 dB, +-0.0001: slot 6645, DPDCH at SF32, reported as SF64:17:20 SF256:64:20 SF128:33:20 SF256:0:01 SF256:65:20, EVM 556.36 times the noise power, FREQ 9.2e-09 and PHASE 0.0 degrees off

Each code is written as spreading factor, code number and the ``MOD`` of
its I and Q branches. ``EVM`` reads 44.7 to 556 times the noise power in
the first run's slots, 36% to 42%, and 75 to 160 times in the second
draw's. The slots with an SF32 DPDCH number 123,990 in the first run and
64,182 in the second draw, so the rate is about 1 in 13,400 such slots, at
every signal to noise ratio from 25 to 35 dB and with the carrier right. The likely cause is the walk's
compare of grandchildren at SF32. A lone SF32 code has 20 symbols at
SF128, and when their power differs by more than 9 dB the walk opens the
code's children. The run did not trace the walk of these slots, so the
cause is inferred from the codes reported. The specification's
"Active-code selection" states the fault with the run's count.

Sweep of 2,500 slots a point
----------------------------

This sweep, made with the script of commit ``9c72d1b``, set the interface's
range from its wrong boundaries. Its leak figures, and the ``FREQ`` error
of 1.2e-5 turns a chip that it found, fell short of the tails that the
larger sweep above found, and it measured neither ``PHASE`` nor ``EVM``.

.. code-block:: sh

   taskset -c 0-3 python3 tests/model/dpcch_floor.py --slots 2500 --jobs 4

Each slot holds the DPCCH and one BPSK DPDCH at SF4, SF8, SF16 or SF32 on
I, with code SF / 4 as TS 25.213 allocates it to a lone DPDCH (section
4.3.1.2.1). Boundary, slot, scrambling code, pilot, phase, data and noise
are drawn at random from a seed of their own for each slot, and the carrier
offset uniformly within the point's range. ``THRESH`` is 0x0042. The run
took 2,242 s on four cores for 2,500 slots a point. It was the second run of
the sweep, which added the count of leaked branches, and every other figure
came out as in the first.

A slot with a right boundary counts as leaked when any code on the DPDCH's
path in the tree (its code, a parent or a child) is reported active on Q,
or any code on the DPCCH's path on I. Every other active branch, a channel
missing from the table or an overflow counts as other. The amplitude ratio
is that of the leaked branch to the channel's own branch.

.. list-table::
   :header-rows: 1

   * - signal to noise
     - DPCCH
     - offset range (turns a chip)
     - wrong boundaries
     - slots leaked
     - leaked branches (4PAM)
     - other
     - amplitude ratio
     - largest ``FREQ`` error, leaked slots
     - largest ``FREQ`` error, other slots
   * - 30 dB
     - -12 dB
     - +-0.001
     - 5
     - 9
     - 14 (13)
     - 0
     - 0.033 to 0.067
     - 1.0e-5
     - 4.5e-6
   * - 30 dB
     - -9 dB
     - +-0.001
     - 0
     - 5
     - 9 (9)
     - 0
     - 0.029 to 0.041
     - 7.9e-6
     - 5.1e-7
   * - 30 dB
     - -8 dB
     - +-0.001
     - 0
     - 2
     - 4 (4)
     - 0
     - 0.031 to 0.035
     - 4.7e-6
     - 5.0e-7
   * - 30 dB
     - -6 dB
     - +-0.001
     - 0
     - 0
     - 0
     - 0
     -
     -
     - 5.1e-7
   * - 30 dB
     - -12 dB
     - +-0.0001
     - 0
     - 4
     - 8 (8)
     - 0
     - 0.037 to 0.047
     - 1.2e-5
     - 9.8e-6
   * - 30 dB
     - -9 dB
     - +-0.0001
     - 0
     - 2
     - 4 (4)
     - 0
     - 0.029 to 0.034
     - 4.8e-6
     - 5.3e-7
   * - 30 dB
     - -6 dB
     - +-0.0001
     - 0
     - 0
     - 0
     - 0
     -
     -
     - 5.4e-7
   * - 40 dB
     - -12 dB
     - +-0.001
     - 0
     - 0
     - 0
     - 0
     -
     -
     - 2.7e-7
   * - 40 dB
     - -9 dB
     - +-0.001
     - 0
     - 0
     - 0
     - 0
     -
     -
     - 3.0e-7
   * - 40 dB
     - -6 dB
     - +-0.001
     - 0
     - 0
     - 0
     - 0
     -
     -
     - 2.0e-7
   * - 25 dB
     - -8 dB
     - +-0.001
     - 0
     - 212
     - 280 (267)
     - 144
     - 0.006 to 0.097
     - 7.4e-6
     - 9.3e-6
   * - 25 dB
     - -6 dB
     - +-0.001
     - 0
     - 180
     - 206 (199)
     - 153
     - 0.006 to 0.083
     - 8.7e-6
     - 1.3e-6

Wrong boundaries occur only at -12 dB with the carrier range of +-0.001.
At -8 dB and above, and at -12 dB within +-0.0001, no slot had a wrong
boundary, at 25 dB either. Leaked branches occur with the DPCCH below
-6 dB at 30 dB, and at -8 and -6 dB at 25 dB. 504 of the 525 leaked
branches are decided 4PAM. The amplitude of a 4PAM branch is its inner
level, about half its mean symbol magnitude, so a leak that just passes the
off rule (1/16 of the code's magnitude) reads about 1/30 of the code's
amplitude. The ratios were 1/35 to 1/15 at 30 dB, and 1/170 to 1/10 at
25 dB, where noise adds to the leak and a leaked branch can hold an entry
of its own. ``FREQ`` is off by up to 1.2e-5 turns a chip in a leaked slot. At 25 dB most slots counted
as other also hold a noise branch on a neighbour of the DPDCH's code, for
example its SF8 sibling on Q.

Against the figures of an earlier sweep of the same kind with 6,000 slots
a point, whose script is not in the repository, this run agrees in
kind at every point but these:

.. list-table::
   :header-rows: 1

   * - point
     - earlier, 6,000 slots a point
     - this run, 2,500 slots a point
   * - 30 dB, -9 dB, +-0.001
     - 1 wrong boundary in 12,000 slots, 5 slots leaked
     - no wrong boundary, 5 slots leaked, more than twice the earlier rate
   * - 40 dB, -12 dB, +-0.001
     - 3 wrong boundaries
     - none (about 1.2 expected at the earlier rate)
   * - 25 dB, -8 and -6 dB
     - 450 and 325 slots leaked
     - 212 and 180 (8.5% and 7.2% of the slots, against 7.5% and 5.4%),
       since this run also counts leaks onto a parent or child of the
       channel's code
   * - largest ``FREQ`` error of a leaked slot
     - stated as up to 1e-5 turns a chip
     - 1.2e-5 at 30 dB, -12 dB, +-0.0001

Documents
---------

The interface keeps its range, since no slot of any sweep had a wrong
boundary inside it, and points to the specification for the other figures.
The specification's "Symbol decisions" states the bounds of the larger
sweep (2e-5 turns a chip, 9 degrees, ``EVM`` up to 8 times the noise's
share, a leak at up to 1/6 of the code's amplitude, another branch at up
to 1/89) for every DPCCH level of the range and every signal to noise ratio
of the sweeps, with the rates at -12 dB and at -5 and -4 dB. The second
draw stays inside these bounds. Its "Active-code selection" states the
lone SF32 code with the count of both runs.

Not run: the second draw at other signal to noise ratios than 30 dB,
signal to noise ratios below 25 dB or between the points, the
DPCCH above -2 dB, several DPDCHs or HS-DPCCH and E-DCH channels, and
``THRESH`` other than its reset value. The sweeps ran in the model only.
