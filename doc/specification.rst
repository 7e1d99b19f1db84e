Fieldwren-CDA specification
===========================

The ``cda`` block is one code-domain analysis engine of the handset tester's
measurement ASIC. It captures a 4,096-chip window of uplink I/Q samples from
the digital down-converter, finds the slot boundary with a bank of correlator
lanes, and measures code-domain power, code-domain error and EVM for every OVSF
code from SF4 to SF256. Results leave as a 64-bit valid/ready stream to the
host DMA block. Configuration and status travel on the ASIC's register ring,
on its own clock. The block is hardened once, as one flat level, and placed
twice on the ASIC, once per RF port.

The ports, registers, result record and capture map that you see from outside
are in the interface document. This document fixes the arithmetic, the slot
schedule, the units and their interfaces, the clocks, and the floorplan. The
reference model in ``model/`` implements this document bit for bit, and the
testbench compares the RTL against it.

Clocks and domains
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - logic
   * - ``clk``
     - 122.88 MHz (8.138 ns), 32 times the 3.84 Mcps chip rate
     - everything except the ring node
   * - ``ring_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - ``cda_ring_node`` and the ring side of ``cda_config_sync``

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``). Each is
asserted asynchronously and released through ``cda_reset_sync`` in its own
domain. In scan test (``scan_mode`` = 1) the synchronizers are bypassed.

Release 3.0 is the 122.88 MHz speed grade. Releases up to 2.0 are the
115.2 MHz part (8.68 ns). Function, ports, pins, outline, macros and their
placement, modes and ``ring_clk`` are the same in both. The core period is
held in one place, the ``clk`` entry of ``design.json``. The constraints of
both modes, the bench and idle-ratio runs and the port-skew script read it
from there, so a change of that entry redoes synthesis and every stage, and
every bound below that is stated as one core period follows it.

Release 3.1 is the same grade, hardened for tape-out. Release 3.2 is the
layout of release 3.1 with a metal-only fix in the ring node ("Frame
alignment after a ring reset"). Its grade and everything else are those of
release 3.1.

Operation
---------

A slot is analysed in the following order. The sequencer drives every step.

#. **Arm.** A configuration word with ``ARM`` = 1 arrives from the ring. The
   core copies it into a shadow register that the engine uses until the last
   result beat of that slot.
#. **Capture.** The first sample with ``smp_valid`` and ``smp_trigger`` both
   high becomes chip 0. Chips 0 to 4,095 are written two per word into the
   capture memory.
#. **Search.** The correlator lanes test slot-boundary offsets 0 to 255 and
   report the best one, ``b``.
#. **Initial estimate.** Phase and frequency are derived from the pilot
   correlation of the best offset.
#. **Pass 1.** A forward sweep accumulates the power of every SF256 code, and
   of its I branch alone in the error memory, and tree sums fill SF4 to SF128
   in both memories. The active codes are selected by walking the tree on
   each branch's power. A second forward sweep measures the symbols of the
   active codes and stores their decisions, and the spreading-factor test
   splits any code whose symbol pairs show two child codes. An inverse sweep
   rebuilds the ideal signal, subtracts it from the measured chips and
   updates phase and frequency.
#. **Passes 2 to 4.** A forward sweep (symbols, modulation, amplitude) and an
   inverse sweep (phase and frequency), as in pass 1. The spreading-factor
   test also runs in passes 2 and 3, on the codes that the previous test
   added.
#. **Error pass.** A forward sweep accumulates power again and stores the
   final symbol decisions. A residual sweep rebuilds the ideal, subtracts it
   and sends the residual through the transform, which accumulates the
   code-domain error of every SF256 code. Tree sums fill both memories, and
   EVM is computed.
#. **Stream.** The result record of 520 beats leaves on ``res_*``.

A sweep always covers the 2,560 chips ``b`` to ``b`` + 2,559 of the capture.
Chip ``n`` of a sweep is capture chip ``b + n``.

Arithmetic
----------

All values are two's-complement integers. ``x >>> s`` is an arithmetic shift
right (rounding toward minus infinity). ``|x|`` is computed one bit wider than
``x``. No rounding or saturation happens unless it is stated.

Scrambling code
~~~~~~~~~~~~~~~

The uplink long scrambling code is built from two 25-bit m-sequences. The
state registers hold ``x(n) .. x(n+24)`` and ``y(n) .. y(n+24)`` with bit
``i`` = ``x(n+i)``. One step shifts each register down by one and writes the
new bit 24:

* ``x(n+25) = x(n+3) xor x(n)``
* ``y(n+25) = y(n+3) xor y(n+2) xor y(n+1) xor y(n)``

The host writes both states for chip 0 of the slot to be analysed
(``SCR_X``, ``SCR_Y``). The generator is reloaded with them at the start of
every search round and every sweep. Per chip:

* ``z1(n) = x(n) xor y(n)``
* ``z2(n) = parity(xstate and 0x40090) xor parity(ystate and 0x20050)``, which
  is ``x(n+16777232) xor y(n+16777232)``
* ``c1(n) = +1`` if ``z1(n) = 0``, else -1; ``c2(n)`` likewise from ``z2``
* ``C(n) = a + jb`` with ``a = c1(n)`` and
  ``b = c1(n) * (-1)^n * c2(2*floor(n/2))``

The generator latches ``c2`` on even chips and uses it for the following odd
chip. Chip parity counts from chip 0 of the sweep.

Descrambling a chip ``r = rI + j rQ`` (16-bit) gives the 18-bit chip
``d = r * conj(C) = (rI*a + rQ*b) + j(rQ*a - rI*b)``.

Search
~~~~~~

Round ``k`` tests the offsets ``o = k*LANES + j`` for lanes ``j = 0 ..
LANES-1``; offsets of 256 and above are ignored. The round reads capture chips
``k*LANES`` to ``k*LANES + 511 + LANES - 1`` in order, one per cycle. Lane
``j`` forms, for ``m = 0 .. 511``, the descrambled product
``q(m) = r(o+m) * conj(C(m))`` and two symbol sums
``S0 = sum q(0..255)``, ``S1 = sum q(256..511)`` (26 bits). The DPCCH pilot
signs are ``p0``, ``p1`` (``PILOT`` bit 0 and 1; a bit of 1 is -1). The lane
metric is ``M = |Re T| + |Im T|`` with ``T = p0*S0 + p1*S1``. The best offset
is the one with the largest ``M``; a tie keeps the lower offset. The search
reports ``b``, ``T0 = p0*S0`` and ``T1 = p1*S1`` of the best offset.

Rotator
~~~~~~~

The rotator removes the carrier phase ``theta(n) = PHASE + n*FREQ`` (32-bit
unsigned, a full turn is 2^32):

The table index is the phase rounded to 10 bits,
``u = (theta(n) + 2^21)[31:22]``. With
``COSTAB[u] = round(8191 * cos(2*pi*u/1024))`` (nearest, 14 bits signed),
``cos = COSTAB[u]`` and ``sin = COSTAB[(u - 256) mod 1024]``. The table is
symmetric, so the RTL may hold one quarter of it.

The output is 18 bits:

* ``vI = (dI*cos + dQ*sin) >>> 13``
* ``vQ = (dQ*cos - dI*sin) >>> 13``

Transform
~~~~~~~~~

A 256-chip window ``x[0..255]`` is transformed in eight radix-2 levels. Level
``l`` combines adjacent blocks of ``2^(l-1)`` chips:

* ``Y_l[b][2k]   = Y_(l-1)[2b][k] + Y_(l-1)[2b+1][k]``
* ``Y_l[b][2k+1] = Y_(l-1)[2b][k] - Y_(l-1)[2b+1][k]``

with ``Y_0[b][0] = x[b]``. ``Y_l[b][k]`` is the correlation of block ``b``
(``2^l`` chips) with the OVSF code ``C(2^l, k)``, so it is the ``b``-th symbol
of that code. Values grow one bit per level: 18 bits in, ``18 + l`` bits at
level ``l``, 26 bits at SF256.

Levels 1 to 4 run in stage A over 16 consecutive chips; levels 5 to 8 run in
stage B over the same output of 16 consecutive stage-A blocks. Both stages are
single-path delay-feedback pipelines and pass one value per cycle. At each
level the values leave in blocks of ``2^l`` in bit-reversed code order:

* **Stage A, level l (1 to 4).** The ``q``-th valid output of the sweep
  (``q`` from 0) is block ``q >> l`` (the symbol index within the slot) of
  code ``bitrev_l(q mod 2^l)``.
* **Corner turn.** Stage-A level-4 output ``q`` is written to bank
  ``(q >> 8) mod 2`` at address ``q mod 256``. Stage B reads a window in the
  order ``t = 0 .. 255`` from address ``16*(t mod 16) + (t >> 4)``.
* **Stage B, level l' (1 to 4), global level L = 4 + l'.** The ``q``-th valid
  output is in window ``g = q >> 8``. With ``u = q mod 256``, ``pa = u >> 4``
  and ``v = u mod 16``, it is symbol ``g * 2^(4-l') + (v >> l')`` of code
  ``bitrev_4(pa) * 2^l' + bitrev_l'(v mod 2^l')``.

Outputs beyond the 2,560th of a level are flush values and are ignored. Each
stage is flushed by 16 zero inputs after its last real input.

Code addresses
~~~~~~~~~~~~~~

Both accumulator memories keep one 32-bit word per code at address
``2^l - 4 + k`` for SF ``2^l``: SF4 at 0 to 3, SF8 at 4 to 11, SF16 at 12 to
27, SF32 at 28 to 59, SF64 at 60 to 123, SF128 at 124 to 251 and SF256 at 252
to 507.

Power and error
~~~~~~~~~~~~~~~

For each SF256 output ``Y`` of stage B the square sum is
``q(Y) = (YI >>> 4)^2 + (YQ >>> 4)^2`` (44 bits) and the contribution is
``p(Y) = q(Y) >> 16``. The power sweep writes ``p`` for window 0 and adds
``p`` in windows 1 to 9. The residual sweep does the same into the error
memory. The power sweep of pass 1 also writes the I-branch contribution
``pI(Y) = (YI >>> 4)^2 >> 16`` into the error memory in the same way, so
that pass 1 has the power of each branch (``PI`` in the error memory, and
``PQ = P - PI``). The power sweep of the error pass leaves the error memory
alone. ``P_SUM`` (40 bits) is the total of the contributions of the last
power sweep. ``E_SUM`` (56 bits) is the total of the square sums ``q`` of the
last residual sweep, which keeps the small residuals that ``p`` truncates.

Tree sums then fill the lower levels, SF128 first:
``P_l[k] = (P_(l+1)[2k] + P_(l+1)[2k+1]) >> 1``. After pass 1 and after the
error pass they run in both memories. The sum of two children is
always even (``|a+b|^2 + |a-b|^2 = 2|a|^2 + 2|b|^2``) before the truncations
of ``p``, and the shift is taken as it comes after them.

Active-code selection
~~~~~~~~~~~~~~~~~~~~~

After the tree sums of pass 1, ``P_TOT = P_2[0] + P_2[1] + P_2[2] + P_2[3]``.
Each branch ``B`` has its own power, ``PI_l[k]`` from the error memory and
``PQ_l[k] = P_l[k] - PI_l[k]``, which is never negative because every
truncation of ``pI`` and of the tree sums keeps ``PI`` at or below ``P``.
``PQ`` can exceed the Q branch's own sum by the truncations of ``pI``, at
most one unit a window at SF256, which matters only for a ``THRESH`` near
0.
A node passes on branch ``B`` when ``PB_l[k] * 2^(18-l) >= THRESH * P_TOT``.
Its children are even on ``B`` when
``8 * min(PB_(l+1)[2k], PB_(l+1)[2k+1]) >= max(...)``. A node at SF128 or
SF64 is balanced on ``B`` when its children are even. A node at SF4 to SF32
is balanced on ``B`` only when its children are even and the children of
each child are even too, so that two codes in different subtrees of one
node (for example a DPCCH on SF256 code 0 and an HS-DPCCH on SF256 code 33
of the same branch) do not stop the walk high in the tree. All these
compares are exact integer compares (the products reach 48 bits). One walk
visits the
nodes in this order for both branches, and the table takes at most eight
entries. An entry holds a code and a branch mask ``EN``::

    open[2][k][B] = true for k in 0..3 and both branches
    for l in 2..7:
        for k in 0..2^l-1:                      # in increasing k
            for B in I, Q:
                if open[l][k][B] and passes(l, k, B):
                    if balanced(l, k, B): EN[B] = 1
                    else: open[l+1][2k][B] = open[l+1][2k+1][B] = true
            if EN is not 0: add (l, k, EN)
        (children of nodes not opened are closed)
    for k in 0..255:
        EN[B] = open[8][k][B] and passes(8, k, B)
        if EN is not 0: add (8, k, EN)

A ninth and later entry sets the ``CODE_OVF`` event and is left out.
Children that its unbalanced branch opened stay open. A code's symbol store
starts at capture word ``1408 + (sum of the sizes of the codes before it)``;
a code at SF ``2^l`` takes ``ceil(160 / 2^l)`` words (40, 20, 10, 5, 3, 2,
1). The first word after the last code is the store pointer, which the
spreading-factor test moves on.

Power cannot tell a code from its two children. An SF128 code with random
BPSK data has the power of two SF256 codes of half its power each, and two
sibling codes within 9 dB look like a balanced parent. The walk therefore
stops at the highest balanced node, and the spreading-factor test decides
between that node and its children from the symbols. At SF64 and SF128 the
grandchildren are not checked, because a code there has only 10 or 20
symbols at the grandchildren's level, and their power then differs by more
than 9 dB in about 0.75% of slots for a lone SF64 code.
A lone BPSK code at SF32 has 20 symbols at the level of its grandchildren,
and their power can differ by more than 9 dB as well. The walk then opens
its children, and the code is reported as a set of codes below it, mostly
4PAM, with ``EVM`` near 40%. The model sweeps of ``runs/dpcch_floor.rst``
saw this in 14 of 188,172 slots with an SF32 code, at 25 to 35 dB, and in
none of the slots with a code at SF4 to SF16.

Spreading-factor test
~~~~~~~~~~~~~~~~~~~~~

The symbols ``y[s]`` of a code at level ``l`` and its children at level
``l+1`` are related exactly by the transform:
``Y_(l+1)[2k][b] = y[2b] + y[2b+1]`` and
``Y_(l+1)[2k+1][b] = y[2b] - y[2b+1]``. In each forward sweep the decision
unit sums, per branch, the magnitudes of both children from the code's own
symbol pairs, beside ``A``:

* ``C0[c][B] += |yB[2b] + yB[2b+1]|``, ``C1[c][B] += |yB[2b] - yB[2b+1]|``
  (28 bits each, once per pair ``b``)

With ``U = yB[2b]`` and ``V = yB[2b+1]``, ``|U+V| + |U-V| = 2 max(|U|, |V|)``,
so the ratio ``R = max(C0, C1) / A`` tells the cases apart:

.. list-table::
   :header-rows: 1

   * - content of the node on one branch
     - ``R`` without noise
   * - one BPSK code at the node, random data
     - 1/2, since each pair puts its whole sum into one child
   * - one 4PAM code at the node, random data
     - about 5/8
   * - noise only
     - about 0.71 (``1/sqrt(2)``)
   * - two BPSK child codes, any amplitudes
     - exactly 1, since the stronger child wins every pair
   * - two 4PAM child codes of equal power
     - about 0.8
   * - one child code and an empty sibling
     - exactly 1

In the terms of the normalized statistic ``T = (A / N) / sqrt(2^l)``, the
mean symbol magnitude over the root of the spreading factor, a child's
``T`` is ``sqrt(2) * R`` times the parent's. For a BPSK code ``T`` is
largest at its own level, by ``sqrt(2)`` over its parent and its children.

The test runs after the modulation update of passes 1, 2 and 3, before the
inverse sweep, on every entry that has not been tested yet, in table order.
The entries added by the test are tested in the next pass. An entry at SF256
is only marked as tested. For an entry at level ``l < 8``:

* ``split[B] = EN[B] and 8 * max(C0[B], C1[B]) >= 7 * A[B]``
* child ``j`` (code ``2k + j`` at level ``l+1``) takes branch ``B`` when
  ``split[B]`` and ``16 * Cj[B] >= max(C0[B], C1[B])``, the same 24 dB rule
  that turns a branch off
* the entry keeps ``EN and not split``

If the entry keeps no branch, its first child with a branch takes its table
slot and store words as a new entry, since a child needs no more words than
its parent.
Every other child with a branch is added at the end of the table, at the
store pointer. When the table would need a ninth entry or the store would
pass word 2047, ``CODE_OVF`` is set and the entry stays as it was. It is
marked as tested and is not tested again. A new entry starts with ``MOD``,
``AMP``, ``THR`` and its sums at 0, so the inverse sweep that follows leaves
it out and its first symbol sweep takes it as BPSK, and it is untested. A
split branch of a kept entry is set off at once. ``split`` follows ``EN``
only, so a branch that ``MOD`` has turned off can still be split. Two
entries can hold the same code on different branches; each is decided on
its own.

The threshold of 7/8 lies between the single-code cases (1/2 and 5/8, and
at most 0.71 with noise) and sibling BPSK codes (1). Its limits are:

* An SF128 BPSK code has 10 pairs a branch. When 9 or 10 of them agree (or
  disagree), which random data gives with probability 2.1%, ``R`` reaches
  9/10 and the code is split into two SF256 codes. At SF64 the probability
  is below 0.05%, and it is smaller still at lower spreading factors. Data
  that repeats a symbol throughout, as the DPCCH pilot field does for a
  whole slot only in test patterns, is the same signal as one child code
  and is reported as that child.
* Noise moves ``R`` of sibling BPSK codes from 1 towards 0.71. For equal
  siblings ``R`` falls to 7/8 at about 12 dB of signal to noise in a child
  symbol, and for siblings 9 dB apart at about 3 dB. A single code keeps
  ``R`` below 0.71 at any noise level.
* A code beside a sibling subtree that holds several codes gives ``R``
  between 0.8 and 1, because the stronger side changes from pair to pair.
  Such a node reaches the test only at SF64 or SF128, where the walk does
  not check grandchildren. The single codes of the model's cases give 0.50
  to 0.75 and the sibling nodes 1.00.
* Two sibling codes that both carry 4PAM give ``R`` near 0.8 and are mostly
  taken as their parent. With few pairs ``R`` can pass 7/8, and the test
  then splits them, in about 0.3% of slots at SF16, 4% at SF32, 14% at
  SF64, 30% at SF128 and 45% at SF256 (a model run at 35 dB,
  ``runs/sibling_pam.rst``). At SF64 and SF128 a sibling is then sometimes
  split again into its children. Four codes of equal power on the four
  grandchildren of a node on one branch give ``R`` about 2/3 and are taken
  as that node.
* The test descends one level a pass, so a code at most three levels below
  the walk's choice is found, and a code added by the test in pass 3 has
  only the symbol sweeps of pass 4 and the error pass.

The selection and the decisions have these limits as well:

* Noise alone passes at SF ``2^l`` on one branch when
  ``2^-l / (2 * SNR) >= THRESH / 65536``, with ``SNR`` the power ratio of the
  slot. With the reset value of ``THRESH`` (66), noise passes at SF4 below
  about 21 dB of SNR. Set ``THRESH`` above ``65536 / (8 * SNR)`` for the
  signal under test. An entry of noise is kept, because noise gives ``R``
  near 0.71, and it can be decided as 4PAM and take a table entry that a
  weak code needs.
* Codes at SF2, such as the E-DPDCH of the 2xSF2 + 2xSF4 configuration,
  lie outside the range SF4 to SF256. Such a code shows as its two SF4
  children, whose symbols are 0 for half the pairs, so its modulation, its
  amplitude and EVM are wrong.
* A BPSK code that is off for part of the slot, as an HS-DPCCH can be
  between its fields, counts its empty symbols as inner ones and is
  decided as 4PAM when a quarter or more of them are empty.

Budget. The per-branch power uses the 508 words of the error memory, which
pass 1 leaves free, and its write port during the power sweep, in the same
cycles as the power memory's. Both memories are summed in the same tree
walk, which reads and writes them together, so the step takes the cycles of
the single tree sum. The selection reads both memories at the same address.
``C0`` and ``C1`` are held per entry and branch beside ``A`` and ``CNT``,
because up to seven taps deliver an entry's symbol in one cycle, more than
a memory port can take. They need no memory words and no port cycles. The
test takes about 8 cycles an entry, at most about 200 cycles in a slot.
The selection reads two more pairs of children for each node down to SF32,
about 240 reads in all. The slot schedule below includes both.

Symbol decisions
~~~~~~~~~~~~~~~~

In every forward sweep after selection, each symbol ``y`` of an active code
``c`` (from the tap of its level) is decided per branch ``B`` in {I, Q}:

* ``sign = (yB < 0)``
* ``inner = (|yB| < THR[c][B])``, where ``THR`` comes from the previous
  forward sweep and is 0 before the first one, so that pass 1 is taken as
  BPSK
* ``A[c][B] += |yB|`` (28 bits), ``CNT[c][B] += inner`` (10 bits)

A rotated chip is at most 2^16 in magnitude, because ``|d| <= 2^16`` and the
table's vector is shorter than 8192, so a symbol at level ``l`` is at most
``2^(16+l)``. ``A``, ``C0`` and ``C1`` then stay at or below
``2560 * 2^16``, which 28 bits hold as unsigned values. These sums,
``CNT``, ``E_IDEAL`` and the divider's operands are unsigned, and every
compare and product on them is unsigned.

The 4-bit decision ``{Q inner, Q sign, I inner, I sign}`` (bit 0 is I sign)
of symbol ``s`` is stored in nibble ``s mod 16`` of word
``base_c + (s >> 4)``. A code's last word may be partial; its unused nibbles
are 0.

After the sweep, with ``N = 2560 >> l`` symbols per branch and ``AMAX`` the
larger ``A`` of the entry's enabled branches:

* modulation ``MOD``: off if ``EN[B]`` is 0 or ``16 * A < AMAX``; else 4PAM if
  ``4 * CNT >= N``; else BPSK (encoding 0 off, 1 BPSK, 2 4PAM)
* amplitude (16 bits, saturated at 65535): BPSK ``(A * 6554) >> 24``; 4PAM
  ``floor(A / D)`` with ``D = 7680 - (CNT << (l + 1))``; off 0. It is the
  chip amplitude of the code in rotator units (of the inner level for 4PAM).
  ``D = SF * (CNT + 3 * (N - CNT))`` is the sum of the symbol magnitudes in
  units of the inner chip amplitude, so the 4PAM amplitude is the inner
  level whatever the share of inner symbols. For a 4PAM branch ``D`` lies
  between 2560 and 6400.
* threshold for the next forward sweep, for every branch, off branches
  included: ``THR = (A * 6554) >> (24 - l)`` (the mean magnitude ``A / N``)
  when the branch is now 4PAM, otherwise ``THR = (3 * A * 6554) >> (26 - l)``
  (three quarters of the mean, which finds the inner symbols of a 4PAM
  branch that is still taken as BPSK). The mean magnitude of a 4PAM branch
  lies between the levels, and midway between them only when half of the
  symbols are inner.

When both sums of a code are 0 the rules give BPSK with amplitude 0. An off
branch still has its decisions stored but adds nothing to the ideal.

A residual carrier error can remain at any DPCCH level of the interface's
range, because the first estimate rests on two pilot symbols. ``FREQ`` can
be off by up to 2e-5 turns a chip and ``PHASE`` by up to 9 degrees, and
``EVM`` can read up to 8 times the value that the noise alone gives (about
``2^24 / SNR``, with ``SNR`` the power ratio). Part of a code, the DPCCH
included, can leak into its other branch, which can pass ``THRESH`` and is
then reported active, mostly as 4PAM, at up to 1/6 of the code's amplitude.
A further branch elsewhere in the tree can be reported active as well, at
up to 1/89 of the strongest code's amplitude. With the DPCCH at -12 dB this
happens in about one slot in 300 at 30 dB and one in 7 at 25 dB, and with
the DPCCH at -5 or -4 dB in about one slot in 64,000 at 30 dB. These
bounds come from model sweeps at 25 to 40 dB, with the DPCCH from -12 to
-2 dB of the slot's power inside the interface's range
(``runs/dpcch_floor.rst``), and hold for the slots that find every channel
on its own code (see "Active-code selection" for a lone SF32 code). Below
25 dB, and above -2 dB, no sweep was run.

Ideal signal and residual
~~~~~~~~~~~~~~~~~~~~~~~~~

For chip ``n`` each active code contributes, per branch,
``ovsf * m * AMP`` with ``ovsf = -1`` if
``parity(k and bitrev_l(n mod 2^l))`` is 1, else +1, and ``m`` from the
stored decision of symbol ``n >> l``: ``+-1`` for BPSK, ``+-1`` (inner) or
``+-3`` (outer) for 4PAM, 0 when the branch is off. The ideal chip is the sum
over all active codes (21 bits). The residual ``e = v - ideal`` is saturated
to 18 bits.

In every inverse and residual sweep, for each window ``w`` (chips
``256w .. 256w+255``):

* ``CW[w] = sum v * conj(ideal)`` (48 bits), ``CP[w] = CW[w] >>> 16``
* ``S = sum CP[w]`` over ``w = 0..9``
* ``D = sum CP[w] * conj(CP[w-1])`` over ``w = 1..9``

Phase and frequency
~~~~~~~~~~~~~~~~~~~

``angle(x, y)`` is a 20-iteration CORDIC with a 32-bit result (a full turn is
2^32):

#. Normalize: shift ``x`` and ``y`` (up to 72 bits) right together, one bit at
   a time, until both lie in ``[-2^29, 2^29)``.
#. If both are 0 the angle is 0. Otherwise shift both left, one bit at a
   time, while both lie in ``[-2^28, 2^28)``.
#. If ``x < 0``, negate both and start from ``z = 2^31``, else from
   ``z = 0``.
#. For ``i = 0 .. 19``: if ``y >= 0``, ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)``, ``z' = z + ATAN[i]``; otherwise the signs swap.
   ``ATAN[i] = round(atan(2^-i) * 2^32 / (2*pi))``.

After the search: ``FREQ = angle(T1 * conj(T0)) >>> 8`` and
``PHASE = angle(T0 + T1) - 2^30 - 256 * FREQ``. The DPCCH lies on the Q
branch, hence the quarter turn.

``angle`` returns an unsigned word; ``>>> 8`` takes it as signed. After each
inverse sweep of passes 1 to 4 (not after the residual sweep):
``DF = angle(D) >>> 8``,
``PHASE = PHASE + angle(S) - 1280 * DF`` and ``FREQ = FREQ + DF``. All
additions are modulo 2^32.

EVM
~~~

After the error pass, from the final decisions and counts:
``E_IDEAL = sum over codes and branches of AMP^2 * 2^l * W``, with
``W = N`` for BPSK, ``CNT + 9 * (N - CNT)`` for 4PAM and 0 when off. Each
term is below 2^47 (``AMP < 2^16`` and ``2^l * W <= 23,040``), so the sum of
at most 16 terms is below 2^51. It is summed in the signed 53-bit register
that the pilot products use after the search, and the divider works on its
51 low bits. By
Parseval's relation ``E_SUM`` is close to the residual energy of the slot in
rotator units. Then ``EVM = min(2^24 - 1, floor(E_SUM * 2^24 / E_IDEAL))``,
and ``2^24 - 1`` when ``E_IDEAL`` is 0. ``EVM / 2^24`` is the residual power
over the ideal power, so the EVM in percent is
``100 * sqrt(EVM / 2^24)``.

Slot schedule
-------------

.. list-table::
   :header-rows: 1

   * - phase
     - work
     - cycles at 32 lanes (model)
   * - search
     - 8 rounds of 543 chips, peak search
     - about 4,500
   * - pass 1
     - power sweep, tree sums of both memories, selection, symbol sweep,
       spreading-factor test, inverse sweep
     - about 9,900
   * - passes 2 to 4
     - symbol sweep and inverse sweep each, the spreading-factor test in
       passes 2 and 3
     - about 17,000
   * - error pass
     - power and symbol sweep, residual sweep, tree sums, EVM
     - about 6,400
   * - 4PAM amplitudes
     - one division for each 4PAM branch in the modulation updates of passes
       2 to 4 and the error pass
     - 18 each, at most 1,152
   * - total
     - from the last captured chip to the first result beat
     - about 37,900 and the divisions, at most 40,000

A forward sweep takes 2,560 cycles of chips, 16 of flush, and about 290 more
for the corner turn and stage B. A modulation update takes 10 cycles for
each branch of the table, in which the product ``A * 6554`` is formed. A
4PAM branch adds 18 cycles. Its division starts in the cycle after the
product, from the registered sum and divisor, and takes 26 cycles, during
which the product ends. The update of pass 1 has no
4PAM branch, because its sweep decides with ``THR`` = 0, and an entry that
the spreading-factor test adds or rewrites also starts its first sweep
with ``THR`` = 0. At most four updates of a slot therefore divide, each for
at most 16 branches, which adds at most 1,152 cycles.

The model in ``model/`` estimates the count of each phase, without the
4PAM divisions, and the workload run prints ``FIGURE slot_cycles``,
``FIGURE search_cycles`` and ``FIGURE lanes``. Only the search depends on
``LANES``. It takes ceil(256 / ``LANES``) rounds of 511 + ``LANES`` chips
and a few cycles each, so at another lane count the slot differs from its
count at 32 lanes by the difference in search cycles. The RTL's search
takes 8,622 cycles at 16 lanes, 4,438 at 32 and 3,939 at 40. The bench of
the release 3.3 sign-off (``runs/release_3_3.rst``, 16 lanes) and the same
runs at 32 lanes (``runs/slot_cycles.rst``) give these figures:

.. list-table::
   :header-rows: 1

   * - slot
     - cycles at 16 lanes
     - search cycles at 16 lanes
     - cycles at 32 lanes
   * - workload (``FIGURE slot_cycles``), five entries, one 4PAM branch
     - 42,191
     - 8,622
     - 38,007
   * - ``overflow`` (beat 3 of its record in the ``status`` run), eight
       entries, no 4PAM branch
     - 42,518
     - 8,622
     - 38,334

The workload's figure includes 72 cycles for the four divisions of its
4PAM branch. The longest slot measured at 32 lanes over 400 slots of eight
entries with all sixteen branches 4PAM, in which the spreading-factor test
split or refused to split an entry in passes 1 to 3, took 39,724 cycles,
within 40,000 (``runs/slot_cycles.rst``).

Capture access
~~~~~~~~~~~~~~

The sequencer issues at most one capture access per cycle. A chip word is read
every other cycle during a sweep. The free cycles carry symbol-store writes in
forward sweeps and symbol-store reads in inverse and residual sweeps. The
capture read takes exactly three cycles from the sequencer's address register
to the descrambler's input register:

#. The registered address reaches the macro pins.
#. The macro read, the wire and the bank-select mux end in the read register.
#. The read register reaches the descrambler's input register.

A symbol word of code ``c`` that starts at chip ``n0`` is read when the chip
reads pass chip ``n0 - 16*SF + 32`` (and, for word 0, before the first chip
read). The reconstruct unit holds it as the pending word and takes it over at
chip ``n0``.

Configuration and status crossings
----------------------------------

Configuration crosses from ``ring_clk`` to ``clk`` as a held word with a
four-phase request and acknowledge. A write to ``CTRL`` copies the
configuration registers into the held word and raises the request; a write
during a transfer waits until it ends. The core loads its configuration
register only on a synchronized rising request, then raises acknowledge. The
ring drops the request on a synchronized acknowledge, and the core drops
acknowledge when it sees the request low.

Status crosses back the same way. The core loads its held status word only
when the previous transfer has ended, that is, when its own request is low
and its synchronized acknowledge reads 0, and never in the 32 ``clk`` cycles
after it leaves a core reset ("Status hold after a core reset"). One-cycle
events (slot done, trigger while busy, code table overflow) are collected in
the core since the last transfer, sent with the next word, and ORed into the
ring's ``EVENTS`` register, which a ring write of 1 clears.

Single bits use two-stage synchronizers (``cda_sync``). Each held word is
stable from before its request rises until the other side can no longer be
loading it, which is after acknowledge is seen, or for the status word after
a core reset, when the hold ends. Its bits therefore need no synchronizer.
Each crossing is bounded by ``set_max_delay`` of one core period (8.138 ns)
with ``set_false_path -hold``.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - The engine returns to idle and the slot in progress is abandoned;
       ``res_valid`` is low and samples are ignored while reset is asserted.
       The core's configuration register is kept (it has no reset). A request
       that is high when reset ends is seen as a rising request and completes
       the ring's transfer. The core starts no status transfer for 32 ``clk``
       cycles after it leaves reset, and then sends one word. The ring keeps
       all its registers.
   * - ``ring_rst_n`` alone
     - The ring registers return to their defaults, ``EVENTS`` is cleared, and
       a configuration transfer in progress is abandoned without a load unless
       the core has already loaded it. A request that reached the core's
       synchronizer in the two core cycles before the ring reset may still
       load there, so the host writes ``CTRL`` again after a ring reset. The held configuration word is never
       cleared. Apart from such a late load, the core's configuration,
       shadow and slot in progress are unchanged. A status request that is high when reset ends is taken as a
       new status word. A frame that the reset cuts is dropped up to the
       first idle ``ring_clk`` edge (release 3.2, "Frame alignment after a
       ring reset").

No port accepts a transfer while the logic behind it is in reset: samples and
``res_ready`` are ignored and ``res_valid`` is low in core reset, ring input is
ignored and ``ring_out_valid`` is low in ring reset. From release 3.2 the
ring port also drops the rest of a frame that a ring reset cut
("Frame alignment after a ring reset").

Status hold after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the core's status request at once, but the ring's
request synchronizer may already have taken it. The ring then loads the
held status word and raises its acknowledge up to two ``ring_clk`` edges
later, and drops the acknowledge one edge after that. A word sent in that
time would change while the ring loads it, and the core would take the old
acknowledge as the answer to its new request and drop that request within a
few ``clk`` cycles, too soon for the ring to see it. The core therefore
starts no status transfer after a core reset until a five-bit counter that
``rst_n`` clears (``stat_hold_count_q``) has run for 32 ``clk`` cycles: it
neither loads the held word nor raises ``stat_req_q``. The normal idle test
(request low and synchronized acknowledge 0) then applies.

The table counts the old request's last trace from the fall of ``rst_n``
(time 0), with ``T`` = 8.138 ns for ``clk`` and 40 ns for ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - step
     - latest
   * - ``stat_req_q`` is cleared (raw reset to ``u_core_reset`` within
       ``T``, reset tree within ``T``)
     - 2T = 16.3 ns
   * - last ``ring_clk`` edge at which the ring's request synchronizer can
       take the request as 1 (path within ``T``)
     - 3T = 24.4 ns
   * - the ring loads the held word and raises ``stat_ack_q``, two edges
       later
     - 3T + 80 ns = 104.4 ns
   * - the ring drops ``stat_ack_q``, one edge later
     - 3T + 120 ns = 144.4 ns
   * - the core's acknowledge synchronizer reads 0 (path within ``T``, then
       two ``clk`` edges)
     - 6T + 120 ns = 168.8 ns

The core leaves reset on the second ``clk`` edge of ``u_core_reset`` after
``rst_n`` rises, so at ``T`` or later even for the shortest reset, and its
first status request after the reset rises 32 cycles after that, at
33T = 268.6 ns or later. That is 99.8 ns after the old acknowledge has left
the core's synchronizer and 164 ns after the ring's last load of the old
word, so the held word is stable under every load. A hold of 20 cycles
would just cover these clocks, and 32 cycles cover a ``ring_clk`` period of
up to 9T (73 ns). A longer reset only moves the end of the hold later. The
status acknowledge synchronizer resets to 0, as the other synchronizers do,
because the hold outlasts its two stages and its reset value is never read.

The other resets need no hold:

* Configuration under a core reset. The core loads a word on the second
  ``clk`` edge after its synchronizer takes the request, so at most 3T
  (24.4 ns) after the request falls, and the ring changes the held word no
  earlier than one ``ring_clk`` period after it drops the request. A reload
  after the reset can return an acknowledge that the ring takes for its
  next request, which it then drops after one ``ring_clk`` period, but the
  core loads every request within 4T (32.6 ns) of its rise, so that word is
  loaded all the same.
* Configuration under a ring reset. The core ends any load of a request
  that the reset cut, and its acknowledge is low at the ring's synchronizer,
  within 6T (48.8 ns) of ``ring_rst_n`` falling plus the delay of the
  three-level ring reset tree. The ring samples the acknowledge again only
  from the third ``ring_clk`` edge after ``ring_rst_n`` rises (80 ns or more
  after it fell) and changes the held word only for a ``CTRL`` write, whose
  request rises on the eighth edge or later.
* Status under a ring reset. The core answers an acknowledge that the reset
  cut short, and sends its next word, within 5T (40.7 ns) of the cut, which
  comes within ``T`` of ``ring_rst_n`` falling plus the tree delay. The
  ring's request synchronizer samples again only from the third
  ``ring_clk`` edge after ``ring_rst_n`` rises, so the ring loads only a
  word that is already stable.

Frame alignment after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.2 changes how the ring node finds its first frame after a ring
reset. Up to release 3.1 the byte counter restarts at the reset, and the
reset value of the registered valid (``in_valid_q`` = 0) stands for an idle
cycle, so the node takes the first byte after the release as a head. When
the reset cuts a frame, that byte is the cut frame's command or data byte.
With no gap before the next frame, such a byte of value 0x00 is read as a
head with done = 0 and hop count 0, and the node executes
the two bytes after it as the command and data of a frame of its own. That
can be a write to any register, ``CTRL`` included, which also starts a
configuration transfer (design review, row M4).

From release 3.2 the node takes a head only after it has seen
``ring_in_valid`` low on a ``ring_clk`` edge, and edges while the node is
held in reset count. A byte on an edge while the node is in reset belongs to
a frame that the reset cuts. The node drops that byte and every byte after
it up to the next idle edge, in reset or after the release. A dropped byte
is not executed and does not leave the node.

One flag register, ``frame_aligned_q``, holds the rule. It has no reset, and
its next value is ``!ring_in_valid || (frame_aligned_q && ring_rst_n)``,
where ``ring_rst_n`` is the node's synchronized ring reset, read as data.
The registered valid is ANDed with the flag (``in_valid = in_valid_q &&
frame_aligned_q``), and ``in_valid`` takes the place of ``in_valid_q`` in
every use. Each case of the next value has its reason:

.. list-table::
   :header-rows: 1

   * - node on the edge
     - ``ring_in_valid``
     - next ``frame_aligned_q``
     - reason
   * - in reset or out of reset
     - 0
     - 1
     - An idle edge ends any frame, so the next byte is a head.
   * - in reset
     - 1
     - 0
     - The node cannot count this frame's bytes, because its byte counter
       and ``in_valid_q`` are held.
   * - out of reset
     - 1
     - unchanged
     - An aligned node counts frames back to back with its byte counter, as
       before, and an unaligned one waits for an idle edge.

A byte enters ``in_valid_q`` on the edge that samples it, and the flag after
that edge has already seen it. For a byte the flag after its edge is the flag
before it AND the reset on that edge, so ``in_valid`` is high for the byte
exactly when the node was aligned before its edge and out of reset on it.
In normal operation the flag stays 1, and the node behaves as in release
3.1.

Release, edge by edge
^^^^^^^^^^^^^^^^^^^^^

The node leaves reset on the second or the third rising ``ring_clk`` edge
counted from the pin, because the raw reset reaches the two-stage
synchronizer within one core period of the pin (the interface's "Resets").
On that edge the node's flops still see the reset, and they take their first
byte on the edge after it. In the two tables below, edge 1 is the first
rising ``ring_clk`` edge after the pin rises. The ``ring_rst_n`` column is
the reset that the node sees on the edge (0 while held). The flag,
``in_valid_q`` and ``ring_out_valid`` are their values after the edge, and
the head column says whether the byte then in the input stage decodes as a
head (``in_valid`` high at position 0), which the node acts on at the next
edge. Where the two release edges give different values, a cell gives the
value for a release on the second edge first and then for the third.

The first table shows a host that sends its first frame on the fourth rising
edge from the pin, as the interface asks, with ``ring_in_valid`` low before
it.

.. list-table::
   :header-rows: 1

   * - edge
     - ``ring_rst_n`` at the node
     - ``ring_in_valid``
     - ``frame_aligned_q``
     - ``in_valid_q``
     - head in the input stage
     - ``ring_out_valid``
   * - pin low
     - 0
     - 0
     - 1
     - 0
     - no, in reset
     - 0
   * - 1
     - 0
     - 0
     - 1
     - 0
     - no, in reset
     - 0
   * - 2
     - 0
     - 0
     - 1
     - 0
     - no, in reset
     - 0
   * - 3
     - 1 / 0
     - 0
     - 1
     - 0
     - no
     - 0
   * - 4
     - 1
     - 1, head
     - 1
     - 1
     - yes
     - 0
   * - 5
     - 1
     - 1, command
     - 1
     - 1
     - no, position 1
     - 1, head
   * - 6
     - 1
     - 1, data
     - 1
     - 1
     - no, position 2
     - 1, command
   * - 7
     - 1
     - 0
     - 1
     - 0
     - no
     - 1, result

The idle edges while the pin is low and edges 1 and 2 lie inside the reset at
either release edge, and they set the flag before the frame arrives. The
frame is taken at either release edge and executed on edge 7, as in release
3.1, so the interface's first-frame edge does not move.

The second table shows a frame in flight at the release. Frame A is sent on
edges 2 to 4, so the release falls inside it at either release edge. Frame B
follows it with no gap on edges 5 to 7, edge 8 is idle, and frame C follows
on edges 9 to 11.

.. list-table::
   :header-rows: 1

   * - edge
     - ``ring_rst_n`` at the node
     - ``ring_in_valid``
     - ``frame_aligned_q``
     - ``in_valid_q``
     - head in the input stage
     - ``ring_out_valid``
   * - pin low
     - 0
     - 0
     - 1
     - 0
     - no, in reset
     - 0
   * - 1
     - 0
     - 0
     - 1
     - 0
     - no, in reset
     - 0
   * - 2
     - 0
     - 1, A head
     - 0
     - 0
     - no, in reset
     - 0
   * - 3
     - 1 / 0
     - 1, A command
     - 0
     - 1 / 0
     - no, flag 0
     - 0
   * - 4
     - 1
     - 1, A data
     - 0
     - 1
     - no, flag 0
     - 0
   * - 5 to 7
     - 1
     - 1, B
     - 0
     - 1
     - no, flag 0
     - 0
   * - 8
     - 1
     - 0
     - 1
     - 0
     - no
     - 0
   * - 9
     - 1
     - 1, C head
     - 1
     - 1
     - yes
     - 0
   * - 10
     - 1
     - 1, C command
     - 1
     - 1
     - no, position 1
     - 1, C head

A's head arrives in reset and clears the flag, which the idle edges before it
had set. A's command and data and all of B are dropped, with
``ring_out_valid`` low, and neither is executed. C, after the idle edge 8,
is taken and executed. Release 3.1 would take A's command (release on the
second edge) or A's data (third) as a head, and the two bytes after it as
its command and data.

Why this form
^^^^^^^^^^^^^

The flag has no reset, because idle edges while the node is held in reset
must count. A flag cleared by the reset would first see ``ring_in_valid`` on
the edge after the release. With the release on the third edge that is the
fourth, which carries the head of the interface's first frame, so that frame
would be refused (design review, row N2).

The flag reads the ``ring_in_valid`` port and not the registered valid.
``in_valid_q`` is held at 0 in reset, so a flag read from it would count
every edge in reset as idle, the edge that carries the cut frame's head
included, and the fault would stay.

A dropped byte keeps ``ring_out_valid`` low. The two instances on the die
share one ring, each with its own ``ring_rst_n`` (the integration notes' "Two
instances on one die"). A node that passed the cut frame on unchanged would
hand it, with its hop count not counted down, to the next node. That node
has seen its idle edges, since the reset node's ``ring_out_valid`` was low
during the reset, so it would take the frame as its own and execute it
(design review, row N1).

The AND sits on the registered valid ahead of all its uses: the head decode,
the byte counter's next state, ``ring_out_valid`` and the load enable of
``ring_out_data``. Synthesis merged the head decode into the byte counter's
next state. In the 3.1 netlist one OR3 gate of ``!in_valid_q`` and the two
position bits serves both, so no net carries the head decode alone, and
ANDing the registered valid is the one cut that the netlist allows with spare
cells. It also gives a dropped byte the port behaviour of an idle cycle,
with ``ring_out_valid`` low and ``ring_out_data`` holding. The byte counter
stays at position 0 while bytes are dropped, so the first byte after the
idle edge is a head.

The flag is undefined at power-up until the first ``ring_clk`` edge of a ring
reset, which sets or clears it as the table of cases says. ``ring_clk`` must
therefore run through a ring reset, as the interface states.

In scan test ``scan_mode`` hands the pin straight to the node, and
``ring_rst_n`` is held released (integration notes, "Scan"). In capture the
flag therefore takes the next value of the table's out-of-reset rows. Its
flop is a scan flop of the ``ring_clk`` chain, which patterns load and
unload like any other.

Units
-----

Every unit is one module in one file under ``rtl/``, clocked by ``clk`` and
reset by the synchronized ``rst_n`` unless stated. ``LANES`` is the only
parameter of the top.

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``cda``
     - top: ports, reset synchronizers, branch clock gates, unit instances
   * - ``cda_sample_in``
     - input registers, arm and trigger, packing two chips per word, capture
       writes
   * - ``cda_capture``
     - four ``cda_sram_512x64``, bank decode, bank-select mux, read register
   * - ``cda_scrambler``
     - code generator, code delay line for the search lanes
   * - ``cda_search``
     - ``LANES`` lanes, chip fan-out tree, peak search
   * - ``cda_descrambler``
     - input register, chip selection from the word, descrambling
   * - ``cda_rotator``
     - NCO, quarter-wave table, complex multiply in two stages
   * - ``cda_fwht``
     - 16-point single-path delay-feedback stage, parameter ``WIDTH``; used as
       stage A and stage B
   * - ``cda_corner_turn``
     - two ``cda_sram_256x48``, ping-pong, stage-B flush
   * - ``cda_accumulator``
     - two ``cda_sram_512x32``, squarers, read-modify-write, tree sums, read
       port
   * - ``cda_decision``
     - selection, symbol decisions and store, modulation, amplitude, phase and
       frequency, EVM
   * - ``cda_cordic``, ``cda_divider``
     - iterative CORDIC and divider used by ``cda_decision``
   * - ``cda_reconstruct``
     - symbol words (packed there for ``cda_decision`` too), ideal signal,
       residual, window correlations
   * - ``cda_sequencer``
     - engine state, schedule, capture accesses, clock-gate enables, status
   * - ``cda_result_out``
     - record assembly, skid buffer, ``res_*``
   * - ``cda_ring_node``
     - ring frames and registers, on ``ring_clk``
   * - ``cda_config_sync``
     - configuration and status handshakes
   * - ``cda_sram_512x64``, ``cda_sram_256x48``, ``cda_sram_512x32``
     - macro wrappers (``A_DLY`` and ``B_DLY`` tied to 1, BIST off)
   * - ``cda_clock_gate``, ``cda_sync``, ``cda_reset_sync``
     - cell wrappers

Unit interfaces
~~~~~~~~~~~~~~~

Signals between units, by producer. Widths are in brackets; a stream is
``*_valid`` with its data. Every output is registered unless stated.

``cda_sequencer`` (with ``cda_decision`` as the second controller):

* ``cap_req``, ``cap_we``, ``cap_addr[10:0]``, ``cap_wdata[63:0]``: one
  capture access; the address is the sequencer's register.
* ``cap_tag[5:0]``: with each read, ``{kind[1:0], slot[2:0], first}`` where
  kind 1 is a chip word, 2 a symbol word for table slot ``slot``, 3 a flush
  chip (no read). ``first`` marks the first chip word of a sweep.
* ``sweep_start`` (pulse), ``sweep_kind[2:0]``: 1 search round, 2 power sweep,
  3 symbol sweep, 4 power and symbol sweep, 5 inverse sweep, 6 residual sweep.
* ``round_base[7:0]`` with search rounds, ``boundary[7:0]`` for sweeps,
  ``first_odd`` (the first chip of the sweep is the upper half of its word).
* ``tree_start``; ``select_start``; ``split_start`` (spreading-factor test);
  ``update_start[1:0]`` (1 search estimate, 2 after a forward sweep, 3 after
  an inverse sweep); ``evm_start``; ``stream_start``.
* ``gate_en[5:0]``: clock-gate enables (search, analysis path, accumulators,
  decision and reconstruct, result, capture write).

``cda_capture``: ``rd_data[63:0]`` (read register) and ``rd_tag[5:0]``, both
two cycles after the access.

``cda_descrambler``: ``raw_valid``, ``raw_i[15:0]``, ``raw_q[15:0]``,
``raw_idx[11:0]``, ``raw_flush`` (chips in order, one per cycle at most) and,
one cycle later, ``dsc_valid``, ``dsc_i[17:0]``, ``dsc_q[17:0]``,
``dsc_idx[11:0]``, ``dsc_flush``. It drives ``code_step`` to the scrambler for
every chip that is not a flush.

``cda_scrambler``: ``code_a``, ``code_b`` (bit 1 means -1) for the chip that
``raw_*`` shows, and ``code_line[2*LANES-1:0]``, where bits ``2j+1:2j`` are
the code of chip ``raw_idx - j``. Reloaded from ``SCR_X`` and ``SCR_Y`` on
``sweep_start``.

``cda_search``: ``round_done`` (pulse), ``best_offset[7:0]``,
``best_t0_i``, ``best_t0_q``, ``best_t1_i``, ``best_t1_q`` (26 bits each).

``cda_rotator``: ``rot_valid``, ``rot_i[17:0]``, ``rot_q[17:0]``,
``rot_idx[11:0]``, ``rot_flush``; ``PHASE`` and ``FREQ`` come from
``cda_decision`` and are held during a sweep.

``cda_reconstruct``: ``fa_valid``, ``fa_i[17:0]``, ``fa_q[17:0]`` to stage A
(``v`` in forward sweeps, the residual in residual sweeps, nothing in inverse
sweeps, zeros for flush), ``rec_done``, ``corr_s_i``, ``corr_s_q`` (40 bits),
``corr_d_i``, ``corr_d_q`` (72 bits); ``pack_word[511:0]``, the word
register of every table slot (bits ``64e+63:64e``), from which
``cda_decision`` takes a finished symbol word into its write queue.

``cda_fwht``: per level ``l`` = 1 to 4, ``lv_valid[l]`` and ``lv_i``,
``lv_q`` (``WIDTH + l`` bits).

``cda_corner_turn``: ``b_valid``, ``b_i[21:0]``, ``b_q[21:0]`` to stage B,
including its 16 flush values.

``cda_accumulator``: ``acc_done`` (the 2,560th SF256 output has been written,
or the tree sums have ended), ``p_sum[39:0]``, ``e_sum[55:0]``; read port
``acc_rd_req``, ``acc_rd_addr[8:0]`` in, ``acc_rd_power[31:0]``,
``acc_rd_error[31:0]`` out two cycles later. Its ``tree_both`` input selects
the error memory for the tree sums as well. The top ties it high, because
every tree walk of a slot runs on both memories.

``cda_decision``: reads ``acc_rd_power`` and ``acc_rd_error`` of the same
address in the selection; ``PHASE[31:0]``, ``FREQ[31:0]``; the active table
(``act_count[3:0]``, and per slot ``level[2:0]``, ``code[7:0]``,
``base[10:0]``, ``mod_i[1:0]``, ``mod_q[1:0]``, ``amp_i[15:0]``,
``amp_q[15:0]``); symbol-store writes ``sym_wr_req``, ``sym_wr_addr[10:0]``,
``sym_wr_data[63:0]``, taken by ``sym_wr_ack`` from the sequencer;
``dec_done``; ``evm[23:0]``, ``code_ovf``; ``pack_valid[7:0]`` and
``pack_nibble[31:0]`` (not registered): in the second step of every symbol of
table slot ``e``, padding symbols included, ``pack_valid[e]`` is high and
bits ``4e+3:4e`` of ``pack_nibble`` carry the symbol's 4-bit decision (0 for
padding), which ``cda_reconstruct`` shifts into the top of that slot's word
register.

The paths from the decision unit's taps into the reconstruct unit's entry
words and ideal output are among the longest at 122.88 MHz. They are met
without moving the entry registers and without a register on the boundary
(section "Decision unit timing"), so the hand-off keeps its cycle and
neither unit's schedule changes.

The reconstruct unit's word registers serve both units, because they are
needed in different sweeps. In symbol sweeps (kinds 3 and 4) they hold the
symbol words while these are packed, and they do not rotate. A symbol of
table slot ``e`` takes two steps. In the first its tap value is valid, and
in the second ``pack_valid[e]`` shifts its nibble into the word register. A
word is ready in the cycle after the second step of its 16th symbol. The
queue takes ``pack_word`` at the same edge at which the register shifts, so
a finished word must be pushed to the write queue no later than the second
step of the next symbol of its slot. A push in that step still takes the
whole word. An assertion checks this rule, and another that no symbol
arrives in the second step of the previous one or while a short last word
is padded.

The margin follows from the taps. Each tap gives one output per cycle from
its first output of the sweep to its 2,560th, in the order of section
"Transform". The first outputs come 15, 20 and 29 cycles after
``sweep_start`` at stage-A levels 2 to 4 and 289, 292, 297 and 306 cycles
after it at stage-B levels 1 to 4, at an even slot boundary. At an odd
boundary every output comes one cycle later, and those near the end of the
sweep two cycles later, because the last chip word then holds one chip. The
gap only lengthens the margins below. The codes of a stage-A level take
turns, so a code at SF ``2^l`` has its next symbol ``2^l`` cycles after the
previous one. A stage-B
level gives the symbols of a code that fall into one 256-chip window within
16 cycles, ``2^l'`` cycles apart, and the first symbol of the next window
``240 + 2^l'`` cycles after the last one. A word becomes ready two cycles
after the first step of its last symbol, so it may wait as follows, counted
in cycles from its ready cycle, which is cycle 0.

.. list-table::
   :header-rows: 1

   * - code
     - first step of the next symbol
     - last cycle for the push
   * - SF4
     - 2
     - 3
   * - SF8
     - 6
     - 7
   * - SF16
     - 14
     - 15
   * - SF32
     - 240
     - 241
   * - SF64
     - 242
     - 243
   * - SF128
     - 246
     - 247

The last word of a code has no later symbol in the sweep, and SF256 codes
have only that one. The sweep ends when every word has been written.

The queue holds five words and takes at most one a cycle, lowest table slot
first. Its head is written in the next free capture cycle. A symbol sweep
reads a chip word every other cycle and no symbol word, so while the queue
holds a word the port takes one in every two cycles. The words of one code
are ready at least 64 cycles apart, so the words that are queued or waiting
at one time belong to different slots, eight at most. With five places the
queue never refuses a word, while four would: in case ``queuefull``, eight
words of three SF4 and five SF8 codes finish within seven cycles of each
128-chip block. As no word is refused, a word waits at most one cycle for
each lower slot, which is seven cycles and within the margin of SF8 and
above. The SF4 codes hold slots 0 to 3, because the selection adds them
first and a split neither moves an entry nor makes an SF4 code, so an SF4
word waits three cycles at most. ``make check-queue`` checks these steps
for every code and every pattern of words.

The inverse or residual sweep that follows takes every word over from the
pending word at its first chip, and no symbol word is read from the capture
in a symbol sweep. Assertions check both rules.

Every unit that holds gated register groups also takes ``scan_en`` from the
top, for the test pins of its gates.

``cda_result_out``: ``res_valid``, ``res_data[63:0]``, ``res_last``;
``stream_done``.

Capture read timing
-------------------

The capture read is the tightest path of the block, and its three-cycle
latency (section "Capture access") leaves no room for another stage. The
512x64 macro's clock-to-output at the slow corner is 6.42 to 6.59 ns over
its load and slew range, and up to 6.92 ns with the 5% derate. Of the
8.138 ns period, 0.26 ns is uncertainty and about 0.37 ns is the setup of
the scan flop with a slow data slew (0.3654 ns in the 2.0 layout read at
8.138 ns), which leaves about 0.6 to 0.9 ns for the wire and the two levels
of 2:1 mux. The read register stands in one channel, so the data of the far
bank crosses at least 512 um (from bank 0's pins to the placeable edge of
the second channel, or from bank 3's to that of the first), of which the hop
between the channels is about 442 um between their placeable edges.

The mux as release 2.0 built it does not fit. In the 2.0 layout read at
8.138 ns the mux and the hop took 1.04 ns: a one-drive repair buffer
(0.21 ns), a one-drive AND-OR (``sg13g2_a22oi_1``) on 48 fF (0.61 ns) and a
``sg13g2_nand2_1`` (0.22 ns). Thirteen capture read endpoints missed, the
worst by 0.184 ns. Two changes in the flow close it, and the RTL is
unchanged.

**Mux drivers.** At detailed placement, every cell between the capture
macros' outputs and the read register that drives more than 150 um of wire
gets a ``sg13g2_buf_4`` beside it, or is swapped for its two-drive twin
where the kit has one. The kit has no stronger ``a22oi``, so the AND-OR
gates get the buffer. These cells are held through repair. In the first
layout with them the mux and the hop took 0.53 ns.

**Early macro branches.** The read macros are clocked ahead of the
registers that take their read data. The clock tree stage does this in
three steps:

#. Before the register tree is built, the clock pins of the four capture
   macros (``A_CLK``) and of both ports of the two accumulator macros
   (``A_CLK`` and ``B_CLK``) are taken off their gated net. Both ports of an
   accumulator macro move together, so that its read and write edges keep
   one relation.
#. After the tree is built, each group gets a ``sg13g2_buf_8`` at each
   cluster of clock pins within 150 um, and a trunk buffer between the
   clusters.
#. The trunk is connected to a net of the same gated tree that is reached
   from the output of ``u_capture_gate`` or ``u_accum_gate`` through
   buffers and inverters alone, never through a register-group gate, that
   carries the clock upright, behind an even number of inverters, and that
   has a load free under the fanout limit of 8. Every candidate net is timed
   in place, and the one that puts the macros' mean clock arrival nearest
   0.40 ns ahead of the mean arrival of their read registers is kept. The
   amount is taken on the slow corner's late arrivals. The stage fails
   unless it lies within 0.25 to 0.50 ns, and every later stage reports it
   at both corners. At the fast corner the same branch gives less, about
   0.15 to 0.2 ns, since every cell is faster.

The branch stays inside its gated tree, so the macros are gated with their
branch and the idle gating is as before. The accumulator read (-0.070 ns
at 8.138 ns in the 2.0 layout) takes the same treatment.

The amount is derived from the capture read. At the worst clock-to-output,
6.92 ns, the read through the 2.0 mux (1.04 ns) needs up to about 0.45 ns
of help to fit the 7.51 ns left after uncertainty and setup, and the
0.13 ns spread seen between 2.0 layouts of one netlist comes on top. The
branch aims at 0.40 ns and accepts 0.25 to 0.50 ns, within the 0.5 ns that
the floorplan kept in reserve for it. An early macro clock makes the hold of
the macro's inputs easier and asks its setup to come sooner. With the
0.51 ns that the mux drivers save, even the low end covers both.

Other paths pay for the amount:

.. list-table::
   :header-rows: 1

   * - path
     - effect
     - figures
   * - setup into the macros
     - loses the amount
     - least slack at 8.138 ns in the 2.0 layout: 2.61 ns at capture
       ``A_DIN``, 1.61 ns at accumulator ``A_ADDR``, more than 3 ns at
       every other macro input
   * - hold from the macro outputs to the read registers, fast corner
     - loses the fast corner's amount
     - 2.165 ns on the accumulator read in release 2.0 at the fast corner,
       with every macro output more than 2 ns; the 3.0 figures of both reads
       are in the release record

Hold into the macros gains the amount.

In shift mode at 25 MHz the macros are on no chain and the branch is part of
the same tree. The read registers shift from their chain neighbours, not
from the macros, so the branch does not enter the shift paths. The amounts
and slacks of the released layout are in the release record of 3.0.

Decision unit timing
--------------------

The decision unit needed no RTL change for 122.88 MHz. In the 2.0 layout
read at 8.138 ns, 19 endpoints inside the unit missed, and 3 endpoints from
the unit into the reconstruct unit had less than 0.2 ns. Each of these paths
had a one-drive gate or repair buffer on a wire of 80 to 220 fF. They met
8.68 ns, so repair had left them alone. They were closed by repair at the
new period, with the flow timing every wire at sign-off's corner
capacitance (1.12 times nominal at the slow corner, 0.88 at the fast), both
in the placement estimates and in the extraction of the routed stages.

The decision unit is the largest unit (31,264 cells, 512,329 um2 of the
1.40 mm2 of synthesized cell area, 36%). It fills the centre of the die from
the south channel to the north edge, around the reconstruct unit. Its long
paths start at table-entry registers (``ent_level`` and the taps) that fan
out across the whole unit, so a region bound would not shorten them, and
none is used.

Clock gating and idle power
---------------------------

``cda_clock_gate`` (``sg13g2_slgcp_1``) sits at the first level of the
``clk`` tree, one per large branch: capture write, search lanes, analysis path
(descrambler, rotator, transform and corner turn), accumulators, decision and
reconstruction, and result stream. The sequencer raises an enable one cycle
before the branch needs its clock. While the engine is armed and waiting for a
trigger only the input registers, the trigger logic, the sequencer, the
configuration crossing and the ring domain are clocked. The standard-cell
power in that state must be at most 15% of the full-load figure. The early
branches of the capture and accumulator macros (section "Capture read
timing") are tapped inside their gated branches, so they are gated with
them.

Besides the branch gates, each register group that loads under one
condition has a gate of its own, 167 + ``LANES`` in all (183 at the shipped
16 lanes), most of them behind a branch gate. The kit has no flip-flop with an enable,
so a register that holds its value otherwise needs a multiplexer in front of
every bit, and a gate over a group of 16 bits or more costs less than those
multiplexers. The gate's enable is the condition under which the group was
written, and the group loads its next value on every gated edge, so each
register holds and loads exactly as it would behind a multiplexer. The rules
for these gates are:

* An enable comes from registers through a few gates (a compare, a table
  select), never from SRAM read data or a long datapath, because the gate's
  clock arrives earlier than that of its registers.
* The test pin of every gate is ``scan_en``. Every gate is open while the
  chains shift, so every register shifts, and in capture each gate follows
  its enable, so the enable logic is tested like any other logic.
* No enable comes from an input port through logic. The sample input
  registers, the result stream's issue registers and output word, and the
  sequencer's configuration copy keep their multiplexers, because their
  conditions follow ``smp_*`` or ``res_ready``, and a gate is clocked ahead of
  the port registers that the port budgets are measured from.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - main groups
   * - ``cda_decision``, ``cda_cordic``, ``cda_divider``
     - 103
     - per entry: sums, counts, held symbols; per entry and branch:
       threshold, amplitude, modulation; write queue; multiplier and
       estimates; CORDIC and divider operands
   * - ``cda_reconstruct``
     - 23
     - per entry: word and pending word; window sums, correlations,
       multiplier
   * - ``cda_search``
     - 17
     - per lane: half sums; best offset and sums
   * - ``cda_sequencer``
     - 15
     - sweep settings, per-slot symbol addresses,
       capture write data, cycle counters
   * - ``cda_accumulator``
     - 10
     - pipeline stages, read and hold registers, write data
   * - ``cda_fwht`` (two instances), ``cda_corner_turn``
     - 9
     - one per level's delay line; stage-B input
   * - ``cda_result_out``, ``cda_sample_in``
     - 6
     - record buffer entries; even chip and capture word

Scan
----

Eight chains: seven on ``clk`` and one on ``ring_clk``, so no chain changes
clock. Flops are swapped for ``sg13g2_sdfrbpq`` after the floorplan and
stitched by location after the first global placement. ``scan_mode`` bypasses
the reset synchronizers and gates ``scan_out``. ``scan_en`` selects the scan
input of every flop and opens every clock gate through its test pin.

A gate's latch takes its enable or ``scan_en`` while its clock is low, so
once ``scan_en`` has fallen, each group loads or holds on the capture edge
as its enable says. Shift mode times ``scan_en`` as an input on the shift
clock, within the 18 ns scan port window, to every scan pin and every gate's
test pin, setup and hold, together with the capture paths at 25 MHz.
Functional mode holds ``scan_en`` at 0, so the gates follow their enables
exactly as they do in capture. The rules for patterns are in the
integration notes.

Release 1.1's layout had the gates' test pins on ``scan_mode``, which held
every gate open in capture. Release 1.2 moved them to ``scan_en`` by a
metal-only change of that layout, carried as a patch of the frozen RTL.
Release 2.0 has the change in ``rtl/`` itself, so every gate's test pin is on
``scan_en`` from synthesis on, and the units take ``scan_en`` where they took
``scan_mode``. The reset synchronizers keep ``scan_mode``.

Spare flip-flops (see "Spare cells") are plain flops outside every chain. The
scan swap, the stitching and the chain checks leave out each instance whose
name starts with ``spare_``.

Control handshakes
~~~~~~~~~~~~~~~~~~

Every ``*_start`` from the sequencer is a one-cycle pulse, and every
``*_done`` answer is a one-cycle pulse.

* **Sweeps.** ``sweep_start`` comes with ``sweep_kind``, ``boundary``,
  ``round_base`` and ``first_odd``, which hold until the next ``sweep_start``.
  Units clear their per-sweep counters on it. The scrambler reloads its state
  and the rotator sets ``theta`` to ``PHASE`` for chip 0.
* **Capture tags.** ``cap_tag`` travels with every access, and with flush
  chips, which make no access. ``cda_capture`` delays it by two cycles to
  ``rd_tag``. For a chip word (kind 1) the tag bits are
  ``{1, lo_valid, hi_valid, 0, first}``: ``lo_valid`` and ``hi_valid`` say
  which of the two chips belong to the sweep. For a symbol word (kind 2) the
  tag bits are ``{2, slot[2:0], 0}``. A flush chip (kind 3) has no data.
* **Chip order.** ``cda_descrambler`` loads a chip word from ``rd_data`` into
  its input register and emits its valid chips, low half first, in the next
  two cycles. ``raw_idx`` counts the chips of the sweep from 0. A flush tag
  gives one ``raw_flush`` chip of value 0. Flush chips never step the
  scrambler or the NCO, and only forward and residual sweeps end with 16 of
  them.
* **Sweep end.** The sequencer waits, after its last access or flush, for
  ``acc_done`` (sweeps through the transform: kinds 2, 3, 4 and 6),
  ``sym_done`` (kinds 3 and 4, when every symbol word has been written) and
  ``rec_done`` (kinds 5 and 6). ``acc_done`` also answers ``tree_start``.
* **Symbol writes.** ``cda_decision`` holds ``sym_wr_req`` with the address
  and data until ``sym_wr_ack``, which the sequencer gives in the cycle it
  issues the write.
* **Decision steps.** ``update_start`` (1 after the search, 2 after a forward
  sweep, 3 after an inverse sweep), ``select_start``, ``split_start`` and
  ``evm_start`` are each answered by ``dec_done``. ``split_start`` follows
  the modulation update of passes 1 to 3, and the inverse sweep starts after
  its answer, so that the sequencer reads the table as the test left it.
* **Accumulator reads.** Selection and the result stream share the one read
  port; the sequencer never runs them together.
* **Record.** ``stream_start`` starts the record; ``stream_done`` follows the
  beat with ``res_last``.

Unit timing
~~~~~~~~~~~

These figures were measured in the unit testbenches and the top-level
simulation at 32 lanes.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
   * - capture access to ``rd_data`` and ``rd_tag``
     - 2
   * - ``rd_tag`` of a chip word to its low and high chip on ``raw_*``
     - 1 and 2
   * - ``raw_*`` to ``dsc_*``, ``dsc_*`` to ``rot_*``
     - 1, 3
   * - level-``l`` output ``q`` of a stage after input ``q + 2^l - 1``
     - ``l``
   * - last value of a window to the first stage-B input
     - 3
   * - last chip of a search round on ``raw_*`` to ``round_done``
     - 6
   * - ``tree_start`` to ``acc_done``
     - about 510
   * - accumulator read request to data
     - exactly 2
   * - ``select_start`` to ``dec_done``
     - about 533
   * - ``split_start`` to ``dec_done``
     - 2, plus 6 for each entry tested and 1 for each entry passed over

Stage A's first input comes with ``sweep_start`` or later, and
``sweep_start`` clears the position counters but not the delay lines. Each
level gives ``2^l - 1`` fewer outputs than inputs, so after the 16 flush
inputs the 2,560th output of every level is out. The corner turn stores I in
bits 23:0 and Q in bits 47:24. Stage B never waits: a window is complete at
most 256 cycles after the previous one, and its read ends before stage A's
first write of the window after next into the same bank, which an assertion
checks.

An SF256 code address comes round only once every 256 outputs, while a word
is written five cycles after its read, so the sweeps need no forwarding. The
tree sums do not wait between levels either: the closest case (SF8 node 7) is
written four cycles before it is read, which an assertion checks.
``p_sum`` and ``e_sum`` are final at ``acc_done``.

A search round may start only after the previous ``round_done``, and the
rounds run in increasing ``round_base``, which the tie rule relies on. Word 0
of every active code is read in consecutive cycles before the first chip read
of an inverse or residual sweep; later words are read in free cycles, lowest
table slot first. The search-cycle count runs from the first search read to
the last ``round_done``, and the analysis-cycle count from the write of chip
4,095 to ``stream_start``.

Reset and test enable trees
---------------------------

Four nets reach most of the block: the core reset from ``u_core_reset``, the
ring reset from ``u_ring_reset``, ``scan_en`` and ``scan_mode``. Each gets a
buffer tree designed from the global placement, before the clock tree is
built, in its own flow stage (``flow/trees.tcl``). Timing repair would
otherwise buffer them wherever a path fails, which in releases 1.1 and 1.2
left up to 24 buffer levels between the core reset synchronizer and its
flops, and about 13.8 ns of buffers on ``scan_en`` at the slow corner.

The stage finds each net by query: the reset trees start at the output of
the ``scan_mode`` multiplexer behind each synchronizer's second stage, and
the test enable trees at their ports. It takes out every buffer and inverter
that synthesis and placement left on the net, so that only the true loads
remain, and then builds the tree level by level from the loads toward the
root:

1. The loads are split by location into the fewest groups of at most seven
   (five for the core reset). Each cut halves the number of groups along the
   longer side of the group's box, so the groups are compact and all but one
   are full. A leaf group of a reset tree or of ``scan_mode`` whose box is
   more than 200 um in half perimeter is halved again, so that a load left
   over from the cuts does not stretch one leaf across the core. A level-2
   group of the core reset whose box overlaps a memory is halved again too,
   because its net, kept to Metal4 and Metal5, would have to go round the
   macro.
2. Each group gets a buffer at the centre of its loads.
3. The buffers of one level are the loads of the next, grouped the same way,
   until no more than a group remains. These are driven by a root buffer, placed at
   the port pin for a port's tree and beside the synchronizer for a reset
   tree.

Every load therefore sits behind the same number of buffers. Groups of seven
or fewer leave at least one load free on every buffer under the kit's fanout limit of eight, so
that a later metal-only change can hang a spare flop's reset or a moved pin
on any leaf. The trees are buffers only, never flops, so a reset reaches
every flop in the cycle in which its synchronizer releases it.

.. list-table::
   :header-rows: 1

   * - tree
     - loads
     - buffers by level, leaf first
     - levels
   * - core reset
     - 2,075 flop reset pins
     - 460, 104, 21, 5, root
     - 5
   * - ring reset
     - 127 flop reset pins
     - 19, 3, root
     - 3
   * - ``scan_en``
     - 14,401 scan enables and 189 gate test pins
     - 2,085, 298, 43, 7, root
     - 5
   * - ``scan_mode``
     - 2 synchronizer multiplexers, 8 ``scan_out`` gates
     - 8, 2, root
     - 3

The figures are those of the release 3.3 build (``runs/release_3_3.rst``).
The other 12,195 flops (all but these and the four synchronizer flops) have
no reset in the RTL, and their reset pins are held high. Six levels is the
bound for any tree.

A buffer is first chosen as the smallest whose drive resistance times the
estimated load (pins plus wire at 0.173 fF/um) is at most 0.3 ns, and is
then stepped up where the placement estimate gives more than 0.5 ns of slew
at a leaf or 0.35 ns above it. The nets ahead of reset pins need more than
slew: a long reset net, high in operation, that a switching neighbour pulls
down by a large part of the supply can reset flops. The reset levels above
the leaves, the raw resets' roots and repeaters, and the whole
``scan_mode`` tree, which selects the raw reset at both synchronizers, are
built of ``sg13g2_buf_16``. How far a neighbour can move a net depends on
the share of its capacitance that lies beside switching wires and on how
hard and how far away its driver holds it, so the wires are shaped as well:

* The core reset has groups of five and so five levels, since its level-2
  nets and one stretched leaf were the nets that the router's coupling
  estimate flagged in release 3.0 (``runs/coupling_reading_3_0.rst``).
  Shorter nets on every level carry less coupled charge.
* The reset levels above the leaves, the raw resets, the roots and every
  ``scan_mode`` net are routed at twice the usual width and four times the
  usual spacing, and kept on Metal4 and Metal5, away from the short wires
  of the local logic on Metal2 and Metal3, which switch every cycle. Their
  neighbours there are fewer and mostly other long nets. The spacing
  lowers the coupled share on routed wires. The width lowers the wire's
  resistance, and it is the only one of the two that the estimate on
  global routes follows. The reset leaves are routed at twice the usual
  spacing.
* The ``scan_en`` levels from 3 up and its root net are routed at three
  times the usual spacing. A pulse on them in functional mode, while a
  clock gate's latch is open, passes a clock edge through a gate that
  should be closed. The root net runs 3.8 mm from the corner pin and has
  little slew to spare, so it takes no wider rule. The leaves and level 2
  keep the usual spacing.

The router's estimate covers only nets ahead of set or reset pins and nets
into macros, so it screens the reset trees and ``scan_mode`` but not
``scan_en`` or the clock nets. The clock tree is routed with the usual
width and spacing (no non-default rule). No noise analysis is part of the
block's sign-off. The upper reset buffers, and the two top levels of
``scan_en``, are held
against the area recovery of later repair. The other tree buffers may be
resized by repair, but no repair step buffers or splits a tree net. After
routing, any tree buffer whose loads see more than 0.8 ns of slew on the
extracted wires is stepped up once more.

Two placements are set with the trees. The clock tree builder puts each clock
gate at the centre of its registers, and a gate's test pin is a load of the
``scan_en`` tree, so each gate is moved there before the leaves are grouped.
Each reset synchronizer, with its ``scan_mode`` multiplexer, is moved to the
centre of its loads, so that the root net is short. The raw reset from the
north pin is then the long wire. In operation it is bounded only by
``set_max_delay`` of one core period (8.138 ns) to the synchronizer, and in
shift mode it is an input within the 18 ns scan window. A pulse coupled onto
that wire resets the synchronizer at once, and with a ``sg13g2_buf_16`` at
the pin alone the router's coupling estimate put the raw core reset's root
at 0.66 to 0.68 of the supply. Each raw reset therefore gets a short tree of
its own: a ``sg13g2_buf_16`` at the pin, ``sg13g2_buf_16`` repeaters at
most 250 um apart along the wire, and one buffer beside the synchronizer,
which drives its two flops and its multiplexer. Its nets take the rule of
the upper reset levels on Metal4 and Metal5. The raw core reset, about
757 um long, and the raw ring reset, about 989 um, get three repeaters
each and have five buffer levels (release 3.3 build).

In functional mode the reset trees are timed for recovery and removal at
the period of their own clock (``clk`` or ``ring_clk``), and the test enables are held by case analysis. In shift mode
``scan_en`` is timed from its port within the 18 ns scan window, and
``scan_mode`` is held at 1. The project's tree report (``make tree-report``)
gives, for each tree at both corners, its levels, buffers, loads, free leaf
slots, worst slew and the earliest and latest arrival at its loads, and fails
on unequal depth, a buffer without a free load, a cell other than a buffer,
an inverted load or a slew above 1.5 ns.

Spare cells
-----------

Releases 2.0 and 3.0 are full mask sets, so they carry base-layer spare
cells that a later functional fix can wire up by a metal-only change. The
cells are placed in fixed clusters at the floorplan, before global placement
(``flow/spares.tcl``).

A cluster is twelve cells abutted on one row, 36 um long:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use in a fix
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any small function, since each is complete on its own
   * - ``sg13g2_inv_1``
     - 2
     - inversion, or an inverting buffer
   * - ``sg13g2_mux2_1``
     - 1
     - a changed select
   * - ``sg13g2_buf_1``
     - 1
     - a repeater or a delay on a hold path
   * - ``sg13g2_dfrbpq_1``
     - 1
     - one bit of state
   * - ``sg13g2_tielo``
     - 3
     - the low level of every spare input

Every spare input is tied low through a tie cell of its own cluster, and
every output is open. The flop's clock, data and reset are tied low as well,
so it adds no load to the clock tree, and it is a plain flop, outside every
scan chain. Its 17 inputs are shared over three tie cells (6, 5 and 6 loads),
since one tie cell would break the fanout limit of 8. The gates and tie
cells are marked so that repair never removes, moves or resizes them. The
flop is not, because a marked flop stops the clock tree builder, and no
repair step changes it.

The clusters stand on a regular grid over the core. Distance is counted
along x plus y, as an ECO wire runs, and the farthest point of a grid cell is
half a pitch from its centre on each axis, so the two half pitches must add
to at most 200 um. The smallest grid that meets this is 13 x 9 cells at a
pitch of 194.36 x 200.76 um. Each grid cell gets one cluster at the free
place nearest its centre, clear of the macros, their 20 um halos, the
placement blockages, the macro channels and a 50 um band under each north
pin. 29 grid cells lie over macros and get none. The four macro channels
(the two capture channels, the corner turn's and the accumulators') are
90 um wide and 640 to 830 um long, halos included, with macros on both
sides, so they get three clusters each on their centre line, at most 300 um
apart. A cluster fits in the 50 um between a channel's two halos, and every
channel flop lies within 150 um along and 45 um across of one.

In all there are 100 clusters and 1,200 cells in 13,608 um2 (0.30% of the
core). In release 2.0 they were 1.37% of the 87,677 synthesized cells, and
utilization at the floorplan, counted as cells and macros over the core area
as everywhere in this document, was 53.96% with them, against 53.67%
without. The synthesized count, as sign-off counts it, leaves the spares
out. Release 2.0's count is 1,210 cells above
that of release 1.1, because synthesis of the RTL with the test pins on ``scan_en`` takes other
choices across the units, not because the change itself adds logic. The
worst flop lies 197.2 um from its nearest cluster on the routed layout of
release 2.0, so
the displacement of clusters from their grid-cell centres is covered by
measure, not by the derivation above. The spare check
(``make spare-check``) holds every spare input on a tie net of its own
cluster, every output open, no spare on a chain or a clock net, every spare
fixed, the mix of each cluster, and every flop of the block within 200 um of
a cluster.

Floorplan
---------

The data flow runs west to east: samples enter on the west edge, the
capture row and the search lanes fill the south-west, the transform and the
corner turn sit in the middle of the south edge, and the accumulators, the
decision logic and the result stream sit in the east, with the result pins
on the east edge above the accumulators. The ring, scan, clock and reset pins
are on the north edge.

The pins were placed by side and group order for release 1.1, and releases
2.0 and 3.0 keep each of them exactly where it was, with its layer and
shape, so that the chip's floorplan and the block's abstract stay as they
are. The
floorplan places them from a table (``flow/pins.txt``) written from the final
DEF of release 1.2 by ``scripts/pin_table.py``. The die outline, the core and
the macro placement are those of release 1.1 as well.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um, as drawn)
     - placed as
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 784.48 x 191.34
     - rotated, 191.34 wide and 784.48 tall
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - 596.48 x 118.78
     - rotated, 118.78 wide and 596.48 tall
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 2
     - 685.49 x 219.77
     - unrotated

The macros take 1.04 mm2. At about 25 um2 a cell, 32,000 cells take about
0.80 mm2, so a starting utilization of 54% asks for a core of about
3.4 mm2, or about 2,170 x 1,550 um at 1.4:1. The first synthesis sets the
exact outline.

The RTL was first frozen at commit ``299fb74``. Its synthesis at 16 lanes
(1.42 mm2 of cells and 1.04 mm2 of macros) at 54% utilization and 1.4:1 gave
the core and die below, and the flow keeps them from then on (``CORE_SIZE``
in ``flow/config.mk``); the locked limits hold the die area to it.

The RTL is frozen again at commit ``8ac285d``. The one change since
``299fb74`` is the spreading-factor decision of design review S1: the walk
on each branch's power with grandchildren checked down to SF32, the
symbol-pair test and the 4PAM threshold at the mean, which the cases
``hsupa``, ``siblings``, ``pam4sib`` and ``hsdpcch`` failed without. A
register on the selection's accumulator reads came with it, because the
first routing of the change missed setup on the memories' read data. Any
later RTL change needs a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1

   * - outline
     - width
     - height
     - area
   * - die
     - 2,546.88 um
     - 1,829.52 um
     - 4.660 mm2
   * - core
     - 2,526.72 um
     - 1,806.84 um
     - 4.565 mm2

The cells take 1.42 mm2 against the 0.80 mm2 planned above, because the
block holds 90,263 logic cells rather than about 32,000. The requirements'
estimate of about 32,000 cells is missed, and the planned size is corrected
to about 96,000 synthesized cells at 16 lanes, with a ceiling of twice that
in the locked limits. The synthesis of ``299fb74`` (95,304 cells) splits as
follows.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - what sets the count
   * - decision
     - 25,689
     - eight table entries, each with its own tap selection, two branches of
       magnitude sums, counts, thresholds and symbol packing, plus the
       selection walk, the serial multiplier and the estimates
   * - reconstruct
     - 19,479
     - the ideal chip from eight codes and two branches each cycle, the
       residual and the 48-bit complex window correlations
   * - search
     - 13,117
     - 16 lanes of two complex 26-bit symbol sums and the metric, about 820
       cells a lane
   * - transform stages A and B
     - 9,962
     - two 16-point delay-feedback stages up to 26 bits wide
   * - rotator
     - 6,934
     - NCO, table and the complex multiply in two stages
   * - accumulator
     - 5,715
     - two squarers, read-modify-write and tree sums on two memories
   * - CORDIC and divider
     - 4,626
     - 72-bit normalization, 20 iterations, 24-bit quotient
   * - sequencer
     - 3,050
     - schedule, capture accesses, clock-gate enables, status
   * - other units and the top
     - 6,732
     - result stream, ring and configuration, capture, input, scrambler,
       descrambler, corner turn, synchronizers

The 13,291 flip-flops take 0.65 mm2 of the 1.42 mm2 of cells; the
decision (3,939), search (2,383) and reconstruct (1,861) units hold 61% of
them.

The spreading-factor decision brings the synthesis of ``8ac285d`` to
112,210 cells (15,368 flip-flops), 17% over the corrected plan and within
the ceiling. The decision unit grows from 25,689 to 42,891 cells. By trial
syntheses of the change, the child sums of eight entries and two branches
(held symbols, pair adders and two 29-bit sums each) take about 10,000 of
these, the walk on two branches about 1,400 and the split step about 750.
The other 5,000 or so were not attributed; a later account
(``runs/area_account.rst``) puts them in the child sums' enables, clears and
split reads, and in a walk and split step larger than first estimated. At
32 lanes the search held 29,653 cells in the first synthesis of the RTL
(``runs/placement_lanes32.rst``), about 16,500 more than at 16 lanes.

The spreading-factor change took the floorplan of the frozen core from 54%
to 59.2%. The freeze of ``8ac285d`` was lifted to take the standard cells
back to 54% with the results unchanged, and the RTL is frozen again at
commit ``04cb784``. Its synthesis gives 86,467 standard cells of
1.398 mm2 (14,319 flip-flops), 53.5% at the floorplan, against 112,210
cells of 1.659 mm2 at ``8ac285d``. 54% needs at most 1,421,895 um2 of
standard cells on this core. The cut comes from these changes, in the order
they were made (``runs/area_recovery.rst``):

* 182 register-group clock gates in place of hold multiplexers (section
  "Clock gating and idle power"), about 190,000 um2.
* The decision unit's child sums updated as the odd symbol arrives, with one
  held value less, the split test reading the table directly, and the sums,
  the pilot products and the divider held at the widths that their bounds
  need, about 25,000 um2.
* Synthesis at high effort, about 21,000 um2.
* The reconstruct unit's word registers shared with the symbol packing of the
  decision unit, about 19,000 um2.
* Registers that always equal another register or a constant removed, about
  11,000 um2.

Macro placement
~~~~~~~~~~~~~~~

Every signal pin of these macros lies on one long edge, so each macro is
turned to face the logic that uses it.

* **Capture.** The four banks form one row in the south-west corner as two
  facing pairs: bank 0 (R90, pins east), a channel, bank 1 (MXR90, pins
  west), then bank 2 (R90), a second channel and bank 3 (MXR90). MXR90 keeps
  bit 0 at the south on both sides of a channel, so bit ``k`` of all four
  banks lies on one horizontal line. The row is about 4 x 191 um of macros
  plus two channels of 90 um and the 20 um between banks 1 and 2, about
  965 x 785 um. The first mux level sits in each
  channel, the second with the read register in one of them; the hop
  between the channels (about 400 um) runs on Metal5 over banks 1 and 2.
* **Corner turn.** The two 256x48 macros face each other (R90 and MXR90) on
  the south edge 100 um east of the capture row, about 328 x 597 um with
  their 90 um channel. The channel
  opens to the north, where stage A (north-west) and stage B (north-east)
  meet it.
* **Accumulators.** The two 512x32 macros face each other across a
  horizontal channel of 90 um (R0 above, MX below) on the east edge, about
  686 x 530 um, starting about 330 um above the south edge. The squarers and
  the accumulation pipeline sit at the channel's west mouth.

Every macro has a halo of 20 um, and facing pins share a channel of 90 um
(``MACRO_HALO`` and ``MACRO_CHANNEL`` in ``flow/config.mk``). Along the south
edge the macros take 965 + 328 um of the 2,527 um core, which leaves about
1,130 um for the 100 um gap, halos, stage A and stage B.

Power grid
~~~~~~~~~~

The standard cells are fed by Metal1 rails, joined by stacked vias to
vertical TopMetal1 straps (5 um wide at a 37.72 um pitch). Each SRAM's Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are crossed by straps: Metal5
on the unrotated accumulators (a macro grid joined to TopMetal1), and the
core's TopMetal1 straps on the rotated capture and corner-turn macros, whose
Metal4 pins then run horizontally. The core has no Metal5 straps of its own:
joined to the rails along their length they blocked the vertical routing
tracks (see the design review, row S7). The block's supply pins are
TopMetal1 straps, joined by the chip from TopMetal2. Signals use Metal1 to
Metal5 only. The static IR drop limit is 3% per rail, measured from the
block's TopMetal1 pins.
