Table of runs
=============

``runs.csv`` has one row for each run that decided something, and a record
of the same name beside it where there is one. The columns are:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``stage_reached``
     - the last stage of the flow or of sign-off that the run reached
   * - ``wns_ns``, ``tns_ns``, ``hold_ns``
     - worst and total negative setup slack and worst hold slack at that
       stage, in ns, from sign-off where the stage is sign-off
   * - ``overflow``, ``drc``
     - global-route overflow and router DRC markers
   * - ``cell_area_um2``
     - standard-cell area, without the eight SRAM macros: the placed
       instances at a placement stage, and sign-off's cell area for a routed
       run
   * - ``utilization_pct``
     - the standard cells and the macros (1,043,410 um2) over the core area,
       at the stage reached
   * - ``cells``
     - cells after synthesis

Rows up to ``routed_8ac285d`` were converted from a single area column that
held the placed area with the macros for placement runs and
``routed_350feb0``, and the standard-cell area of sign-off for the other
routed runs. The utilization of the three runs before the first freeze is
taken over the core of their own floorplan, which synthesis sized then
(2,672 x 1,909, 2,642.40 x 1,890.00 and 2,550.72 x 1,821.96 um); the later
runs have the frozen core of 2,526.72 x 1,806.84 um.
