Sibling 4PAM codes at the spreading-factor test
===============================================

The specification's "Spreading-factor test" lists the limits of the 7/8
threshold. Two sibling codes that both carry 4PAM give ``R`` near 0.8, and
the list took them as their parent in every slot. This run measured how
often the test splits them instead, with the reference model, whose record
the bench holds the RTL to bit for bit.

Cause
-----

``R`` is counted over the symbol pairs of the node. Two sibling codes at
SF ``2^l`` give their parent's test ``2560 >> l`` pairs a branch, only 10
at SF256 and 20 at SF128, so ``R`` of two 4PAM siblings spreads widely
around 0.8 and passes 7/8 in a large share of slots. The
test then splits the parent into the two codes that were sent, and each
gets its own entry. The record is then the signal as sent, so only the
specification's sentence was wrong.

Run
---

.. code-block:: sh

   taskset -c 11-14 python3 tests/model/sibling_pam.py --jobs 4 --save siblings.jsonl

Each slot holds the DPCCH on SF256 code 0 of Q at chip amplitude 0.4 and two
4PAM codes of equal amplitude (inner level 0.5) on sibling codes ``2j`` and
``2j + 1`` of I, with ``j`` drawn from 1 to ``SF / 2 - 1``, so that the
pair lies outside the subtree of code 0. The signal to noise ratio is
35 dB and ``THRESH`` 0x0100. Boundary, slot, scrambling code, pilot, phase,
data and noise are drawn at random from a seed of their own for each slot,
and the carrier offset uniformly within +-0.0001 turns a chip. The run
took 6,464 s on 4 processes, with the script of commit ``6734d7c`` on the
model of ``2b8121b``.

.. list-table::
   :header-rows: 1

   * - siblings
     - slots
     - parent reported
     - split
     - both siblings reported
     - a code below a sibling reported
   * - SF8
     - 4,000
     - 4,000
     - 0
     - 0
     - 0
   * - SF16
     - 16,000
     - 15,955
     - 45 (0.28%)
     - 45
     - 0
   * - SF32
     - 16,000
     - 15,410
     - 590 (3.69%)
     - 590
     - 0
   * - SF64
     - 16,000
     - 13,713
     - 2,287 (14.29%)
     - 2,253
     - 34
   * - SF128
     - 16,000
     - 11,126
     - 4,874 (30.46%)
     - 4,268
     - 605
   * - SF256
     - 16,000
     - 8,831
     - 7,169 (44.81%)
     - 7,166
     - 0

A split slot reports both siblings as 4PAM codes of their own, with
amplitudes near the inner level, and the DPCCH:

.. code-block:: text

   SF32 slot 33: siblings SF32 codes 4 and 5, boundary 14 (signal 14), overflow False
   SF32 slot 33: SF32 code 4: I mod 2 amplitude 3614, Q mod 0 amplitude 0
   SF32 slot 33: SF256 code 0: I mod 0 amplitude 0, Q mod 1 amplitude 2891
   SF32 slot 33: SF32 code 5: I mod 2 amplitude 3619, Q mod 0 amplitude 0

At SF64 and SF128 the test of the next pass sometimes splits a sibling
again into its children. At SF256 the siblings have no children. Any slot
prints its record with ``--sf SF --show SLOT``.

The DPCCH lies at -12.2 dB of the slot's power, just below the -12 dB of
the interface's range. In 4 slots (1 at SF128, 3 at SF256) the boundary
was wrong and the record held the four SF4 codes. They are counted in the
split column above, though none of them reports the parent or the
siblings, and change no share by more than 0.02%.

Documents
---------

The specification's item now says that two 4PAM siblings are mostly taken
as their parent and gives the share of split slots at SF16 to SF256,
rounded, from this run.

Not run: other signal to noise ratios, siblings of unequal amplitude, one
4PAM and one BPSK sibling, and ``THRESH`` other than 0x0100. The four codes
on the grandchildren of a node, which the same item lists, were not run.
The run was made in the model only.
