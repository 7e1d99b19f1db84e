Integration notes
=================

The ``cda`` block is hardened once and placed twice on the measurement ASIC,
once per RF port. This page is what you need to place, connect, time and
power it at the chip level. The ports and registers are in the interface
document.

Hand-off views
--------------

The hand-off consists of these views:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``cda.gds``
     - routed block with the SRAM layouts merged
   * - abstract
     - ``cda.lef``
     - outline, pins, obstructions on Metal1 to Metal5 and TopMetal1
   * - timing model
     - ``cda_slow_1p08V_125C.lib``, ``cda_typ_1p20V_25C.lib``,
       ``cda_fast_1p32V_m40C.lib``
     - each written in a session with one corner loaded, from the functional
       SDC without ``set_driving_cell``
   * - netlist
     - ``cda.v``
     - routed netlist with scan, fill cells left out
   * - parasitics
     - ``cda.spef``
     - one extraction of the routed block with the flow's nominal rules
   * - constraints
     - ``cda_func.sdc``, ``cda_shift.sdc``
     - the block's constraints by mode, as the timer read them, without
       ``set_driving_cell``

``make views`` builds them all in ``build/views/`` from the routed block
(``make signoff`` builds them before the sign-off run); none is committed.
Limits of these views:

* The extraction rules hold one nominal model, so the three timing models
  differ by their cells and memories only, not by their wires. Their slow and
  fast wire delays are estimates.
* The timing models leave out exceptions given with ``-through`` or ``-to``
  (the crossings' false and maximum-delay paths), so they may be tighter
  than the block.
* The SDC's port budgets name a register's clock pin as the reference of
  each input and output delay (the mean register arrival of the clock at the
  time of writing). With the abstract alone, replace that reference by the
  clock port and add the block's insertion delay.

Placing the block
-----------------

* Samples come from the down-converter on the west edge, results go to the
  host DMA block from the east edge, and the ring, scan, clock and reset pins
  are on the north edge. Place the block so that these edges face their
  neighbours.
* The block routes signals on Metal1 to Metal5. Its power grid uses Metal5
  and TopMetal1. TopMetal2 is left to the chip.
* The block carries filler cells but no metal or active fill, and its
  layout was not checked for density. The chip's fill and density check
  cover it.
* The two instances need no strap between them: the ring addresses nodes by
  hop count, so the instance nearer the ring controller is hop 0.

Power
-----

The block's supply pins are its TopMetal1 straps. Join them from the chip's
TopMetal2 grid with vias along each strap. The static IR-drop limit of 3% per
rail is the block's own share and is measured from its TopMetal1 pins. The
drop of the chip's grid above those pins is not part of it and must be
budgeted by the chip, because the two drops add at the cells.

Clocks and resets
-----------------

``clk`` (115.2 MHz) and ``ring_clk`` (25 MHz) are asynchronous. Both resets
are asserted asynchronously and released through synchronizers inside the
block, so they need no timing relation to their clocks. Either reset may be
used alone; the interface document states what each does. The block's clock
gates sit at the first level of its ``clk`` tree, so the insertion delay
seen at ``clk`` includes one gate.

In scan test, ``scan_mode`` and ``scan_en`` are 1, every clock port runs at
25 MHz, and the eight chains (seven on ``clk``, one on ``ring_clk``) run from
``scan_in[i]`` to ``scan_out[i]``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget inside the block
   * - ``smp_*``
     - arrive at most 3.5 ns after ``clk``
   * - ``res_*`` (``res_ready`` in, the rest out)
     - 4.3 ns in and out
   * - ``ring_*``
     - 18 ns in and out against ``ring_clk``
   * - every port in scan shift
     - 18 ns against the 25 MHz shift clock

Budgets count from the mean clock arrival at the block's registers, with a
``sg13g2_buf_4`` driver and a 20 fF load at every port.

Capture map
-----------

The capture memory was laid out on a single 2048x64 macro, which the memory
release withdraws. It is now four 512x64 macros (``RM_IHPSG13_1P_512x64_c2_bm_bist``)
with a bank-select mux, and the read latency is unchanged at three cycles.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - word of chip ``c``
     - ``w = c >> 1`` (two chips per word)
   * - bank
     - ``w[10:9]``, banks 0 to 3
   * - row in the bank
     - ``w[8:0]``
   * - chip ``2w``
     - bits 15:0 I, bits 31:16 Q
   * - chip ``2w + 1``
     - bits 47:32 I, bits 63:48 Q
   * - analysed slot
     - words 0 to 1,407 at most
   * - symbol store
     - words 1,408 to 2,047 (bank 2 rows 384 to 511, all of bank 3)

No instance of ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` exists in any netlist:
the technology set-up removes it from the memory list at build time, so an
instance would fail synthesis.
