Early sign-off and floorplan check at 32 lanes
=============================================

These runs took the placed design at 32 lanes through ``make early`` and
``make floorplan-check`` for the first time. Both failed, and in both cases
the fault was in the set-up around the design.

Early sign-off
--------------

The first run stopped before any timing check, because the DEF parser of
sign-off refused the vias of the power grid::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the technology LEF of the flow platform, whose via rules are
named ``viagen56`` and ``viagen67`` and whose TopMetal1 pitch is 2.28 um. The
flow reads the PDK's own LEF, which names them ``viaTop1Array`` and
``viaTop2Array`` and has the 3.28 um pitch that the grid was drawn for. The
``[platform]`` table of ``signoff/cda.toml`` now gives sign-off the PDK's
technology and cell LEF.

The second run failed the ``sdc`` check in both modes::

   fail derate/func: -early -cell_delay -clock, -late -cell_delay -clock, ... derated 0% on the whole design (at least 5%)
   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns

The 5% derate was set by the stage scripts and not by the constraints, so
both SDC files now set it and the stage scripts no longer do. In functional
mode the scan inputs had the shift budget as input delay, which the limits
do not cover. A false path from ``scan_in`` was tried first, but it left the
scan pin of the first flop of each chain as an unconstrained endpoint
(``check_setup`` reported 8). The functional constraints therefore hold
``scan_in`` at 0 by case analysis, with the reason written above it, and the
shift constraints time it.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fixes
   * - lock
     - pass
     - pass
   * - placement (taps)
     - error (DEF not read)
     - not applicable, the kit needs no taps
   * - sdc
     - error, then 20 of 23
     - 23 of 23
   * - constrained
     - error, then 19 of 19
     - 19 of 19
   * - exceptions
     - error, then 3 of 3
     - 3 of 3

The run ends in ``SIGNOFF PARTIAL`` with exit status 0 in about 2.5 minutes.

Floorplan check
---------------

On the placed design the check reported five chains that did not end on
their ``scan_out`` pin through the AND gate with ``scan_mode``::

   FAIL: chain 0 does not end on scan_out[0] through an AND with scan_mode

The chains were wired correctly. Repair had put a buffer between the last
flop of those five chains and its AND gate, and the check, which follows
buffers, compared the pin name first. A buffer's input is named ``A``, like
the AND gate's, so the search stopped at the buffer. The check now follows
buffers and inverters before it compares the pin name.

The same run found 527 cells with their centre inside a macro halo. These
were repair buffers of the timing-driven global placement, which is not yet
legal. The placed check, the early run and the equivalence check now read
the design after detailed placement, which CI builds as well.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input (scratch copies under
``build/``, never committed):

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - unconstrained endpoint
     - output delays of ``res_*`` taken out of the SDC
     - ``Warning: There are 66 unconstrained endpoints.``, floorplan stops
   * - constraint that matches nothing
     - ``*cfg_req_q*`` misspelled in one ``set_max_delay``
     - log check fails on ``STA-0349`` and ``STA-0471``
   * - illegal macro
     - accumulators moved 50 um east
     - ``macro u_accumulator.u_error.u_macro lies outside the core``
   * - unconnected supply
     - ``VDDARRAY!`` left out of the global connections
     - ``8 supply pins unconnected``
   * - floorplan check
     - placed DEF with capture bank 1 at R90
     - ``u_capture.g_bank\[1\].u_bank.u_macro is R90, not MXR90``
   * - floorplan check
     - placed DEF with the AND gate of chain 3 cut off
     - ``chain 3 does not end on scan_out[3] through an AND with scan_mode``
   * - equivalence
     - placed netlist with one ``sg13g2_nand2_1`` turned into
       ``sg13g2_nor2_1``
     - ``FAIL: equivalence check ended with status 2``
   * - withdrawn shape
     - memory list that still holds the 2048x64 macro
     - ``FAIL: synthesis accepted RM_IHPSG13_1P_2048x64_c2_bm_bist``
   * - capture latency
     - capture unit with one more register after the mux
     - ``FAIL: capture_latency, 506 errors``
   * - tool check
     - ``PATH`` without ``/usr/local/bin``
     - ``FAIL: openroad is not installed``
