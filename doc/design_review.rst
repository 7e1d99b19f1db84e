Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with concrete cases worked through it. A second reading added
cases S1 to S5. Each row gives the failing case, its severity, what was
changed (or why nothing was), and the test or run that covers it. Where a
row says a test is planned, it has not run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Corner-turn and accumulator pairs unrotated on the south edge need
       2,167 um of a 2,170 um core, 2,250 um with halos.
     - high
     - Corner-turn pair rotated as a facing pair (R90, MXR90); accumulators
       moved to the east edge about 330 um above the south edge.
     - Floorplan script places all eight macros legally; CI floorplan check
       (inside the core, halos, orientation).
   * - R2
     - All capture banks at R90 face east, so bank 1 faces the back of bank
       2; R270 reverses bit order and puts 0.1 pF on a 0.064 pF pin.
     - medium
     - Banks 0 and 2 at R90, banks 1 and 3 at MXR90, facing across a channel
       with bit 0 at the south on both sides.
     - CI floorplan check expects exactly these orientations; placed timing
       of the capture read in the placement run record.
   * - R3
     - One descramble and rotate path cannot feed interleaved forward and
       inverse sweeps; with stalls the slot takes 46,800 to 48,400 cycles.
     - high
     - Sweeps run one after another; decided symbols are held in capture
       words outside the slot; the search correlates over 512 chips.
     - Model cycle count per phase; ``FIGURE slot_cycles``,
       ``search_cycles`` and ``lanes`` of the workload run, held by the
       locked goal.
   * - R4
     - A toggle crossing gives two outcomes for one ring reset, can load a
       mix of bits, and a core reset loses the configuration.
     - high
     - Four-phase handshake with a held word that no reset clears; the
       outcome of each reset alone is stated in the specification.
     - Bench run ``core_reset`` and ``ring_reset``, each after an odd and
       an even number of writes and during a transfer; crossing unit test.
   * - R5
     - Status from core to ring loses updates (slot done then streaming
       cancels in a toggle scheme).
     - high
     - The core changes the held status word only after the last one was
       acknowledged; one-cycle events are sticky bits cleared by a ring
       write.
     - Bench run ``status`` (back-to-back events, every sticky bit);
       crossing unit test.
   * - R6
     - A configuration write during analysis reaches part of the slot, and
       a setting split over two registers is half applied.
     - medium
     - The engine copies the configuration into a shadow at arm and uses only
       that until ``res_last``.
     - Bench run ``config_during`` (the record matches the armed settings,
       the next slot uses the new ones).
   * - R7
     - The locked ``cells`` ceiling of 64,000 lets sign-off pass up to
       96,000 cells against about 32,000 planned.
     - medium
     - No change to the lock, which is deliberately twice the estimate. The
       project holds the planned size: per-unit count at first synthesis,
       ``LANES`` chosen to come nearest 32,000, placed count in the README.
     - Per-unit cell count in the synthesis run record; README targets
       table.
   * - R8
     - The IR-drop limit is given wholly to the block, though chip and block
       drops add.
     - medium
     - No change to the limit, which the requirements give this block. The
       3% is measured from the block's TopMetal1 pins; the chip's grid above
       them is the chip's budget.
     - Integration notes; sign-off ``ir`` fed at the TopMetal1 pins (first
       routed run).
   * - R9
     - Capture-read slack was stated from the macro's best clock-to-output;
       from the worst (6.92 ns derated) about 0.4 ns is left, not 1.5 ns.
     - medium
     - Figures corrected in the specification; the useful-skew reserve on
       the capture macros' clock pins stays.
     - Placed slow-corner timing of the capture read in the placement run
       record; signed-off timing later.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - An SF128 BPSK code whose symbol pairs agree half the time gives the
       same 508 power entries as two SF256 codes of half the power, so
       power alone cannot choose the spreading factor, the branch or the
       modulation.
     - high
     - Branch and modulation are now decided per branch from per-code
       magnitude statistics (sum of magnitudes and a count of inner-level
       symbols) taken in every symbol sweep. The spreading factor is still
       chosen from power with a balance rule between the two children, so
       the SF128 case above remains ambiguous. Open.
     - Case ``sfamb`` in the model and the bench shows the decision; listed
       in signoff/pending as ``sf_ambiguity``.
   * - S2
     - The error pass's residual must be stored until a third sweep, which
       needs 1,280 words where 640 are free.
     - high
     - The ideal signal is built per chip from the decided symbols, not
       through the transform, so the transform takes the residual in the
       same sweep and nothing is stored. This changes the plan's
       reconstruction, which is reviewed in row S6.
     - Model and bench cases; the error pass in the model's cycle count.
   * - S3
     - Pass 1 must store decided symbols before the active codes are known;
       a second forward sweep would take 40,250 cycles.
     - high
     - Pass 1 takes a second (symbol) forward sweep after selection. The
       budget holds because the error pass needs no third sweep (S2). The
       symbols are stored as 4-bit decisions, 16 per word, at most 168
       words.
     - Model cycle count per phase; workload ``FIGURE slot_cycles``.
   * - S4
     - The long code's start phase is undefined for 14 of 15 slots; a
       generator that starts at the frame start is 35,840 chips out.
     - high
     - The host writes both generator states for chip 0 of the slot
       (``SCR_X``, ``SCR_Y``); the generator reloads them for every search
       round and every sweep.
     - Case ``slot9`` in the bench.
   * - S5
     - A core reset of about 10 ns during the status acknowledge phase lets
       the core take the old acknowledge as the answer; the ring never loads
       the new word.
     - medium
     - The core's status acknowledge synchronizer resets to 1, and after
       reset the request stays low until it reads 0.
     - Crossing unit test with a one-cycle core reset in the acknowledge
       phase; bench run ``core_reset``.
   * - S6
     - (Change review of S2.) Building the ideal per chip must give the same
       chips as the inverse transform of the decided symbols, and must fit
       the capture port and the cycle budget.
     - medium
     - Each active code contributes its OVSF chip times its decided level
       and amplitude, which is the inverse transform restricted to the
       active codes. Symbol words are read in the free capture cycles ahead
       of need, at most one per 64 chips per code.
     - Model against the reconstruct unit test; bench records.
   * - S7
     - (Change review of the power grid.) Core Metal5 straps joined to the
       Metal1 rails along their length form a row of stacked vias every
       42 um; global routing of the first placement overflowed by 92,451
       tracks on Metal2 and Metal4.
     - high
     - The core grid keeps Metal1 rails and TopMetal1 straps; Metal5 straps
       stay only over the accumulators, whose Metal4 pins need them. Overflow
       fell to 11 tracks on the same placement.
     - Global-route run record; sign-off ``grid`` and ``ir`` on the routed
       block.
