Coupling reading of release 3.0
===============================

The router's repair carries a coupling estimate that names nets which
switching neighbours could pull far enough to flip what they drive. On the
release 3.0 layout it still flags nets of the core reset tree, which every
asynchronous reset pin of the core hangs from. Sign-off has no noise
analysis, so this estimate is the only screen of these nets. This reading
takes every stage of the 3.0 build as saved and lists every net that the
estimate flags, not only the worst one that the router names. Nothing in the
layout was changed.

What the estimate is
--------------------

The estimate is printed by the repair of electrical limits and by timing
repair, each time its result differs from the last one printed in the
session. It gives a count of flagged nets and names only the worst, with the
share of the supply by which that net may move. The router's own messages,
as the 3.0 build printed them, are in ``tools/coupling_messages.rst``.

The router's help says little of it. It describes the estimate only as the
cures of nets that neighbours throw, and says that nets ahead of resets,
inputs of blocks and wires over hardened blocks are covered without the
router's sign-off aim, which the flow does not set. Nets whose cure goes by
timing windows or by clocks out of step need that aim, so they are not read
here. The help states no model of the aggressors and no model of the
victim's driver, and it gives no threshold. The following is what the runs
show instead.

* The figure does not follow the spacing rule of the victim at placement.
  With 20 times the spacing or with the net held against change,
  ``tree_core_reset_2_1_net`` still read 0.62 at detailed placement in a
  fresh session, so the placement estimate takes no account of the tree's
  spacing rule.
* The figure rises from placement (0.62 and 0.63) to global routes (0.68),
  so the global-route estimate sees more of the wire's neighbours.
* The victim's driver counts. The three upper nets flagged at placement are
  all driven by ``sg13g2_buf_16``, and the leaf flagged on routed wires has
  a ``sg13g2_buf_4``.
* The smallest figure flagged in any run is 0.62, and the largest not
  flagged is unknown, so the threshold lies at or below 0.62 of the supply.
  The messages name a net only from the threshold up, so no run shows it
  more closely.
* The printed count can be larger than the nets found. On the global routes
  it counts three and on the routed layout two, and in both clearing the one
  net named leaves none.

Which nets it covers
--------------------

The estimate reads only nets ahead of set or reset pins and nets into
blocks. The table gives the trees as the estimate sees them.

.. list-table::
   :header-rows: 1

   * - nets
     - read by the estimate
     - spacing rule
   * - core and ring reset trees, roots and raw resets
     - yes
     - ``tree_spacing``, twice the normal spacing
   * - ``scan_mode`` tree, which reaches reset pins through the
       synchronizers' bypass multiplexer
     - yes
     - ``tree_spacing``
   * - ``scan_en`` tree, into scan-enable pins and the clock gates' test
       pins
     - no
     - normal
   * - clock tree nets of ``clk`` and ``ring_clk``
     - no
     - normal, since the tree is built with no non-default rule
   * - inputs of the SRAMs
     - yes, as nets into blocks
     - normal

The tree step creates ``tree_spacing`` with twice each layer's spacing and
gives it to every net of the reset and ``scan_mode`` trees, leaves included.
The clock tree gets no non-default rule, because the repair behind the tree
could stop on ruled clock nets. No estimate of the router covers
``scan_en`` or the clock nets, so this reading says nothing of them.

How it was run
--------------

The coupling reading (``make coupling-reading``) loads a saved stage database and times it
as that stage did: the placement estimate at detailed placement and after
timing repair, the global-route estimate at global route, and the extraction
of the routed layout for the electrical repair on extracted wires and for
the final layout. Wire capacitance takes sign-off's factors (1.12 at the
slow corner, 0.88 at the fast one) as the flow does. Inside a trial that is
taken back, it runs the stage's repair with the stage's margins, reads the
estimate, then marks the named net as a clock net so that the estimate drops
it and names the next. It stops when no net is flagged. For each net it
gives the tree and level from the net's name, the driver, the fanout and the
wire length. Where wires exist it gives the longest straight piece with its
layer, and the aggressors with their coupling and their parallel run along
that piece. Where only global routes exist it gives the longest guide with
the nets whose guides share it.

The reading was made with this command, with outputs in a scratch folder
outside the build:

.. code-block:: text

   make coupling-reading COUPLING_BUILD=<3.0 build> COUPLING_OUT=<scratch>

Flagged nets
------------

Placement stages have no wires, so their lengths are half-perimeters of the
net's pins. Every flagged net belongs to the core reset tree, and no ring
reset, ``scan_mode`` or SRAM input net is flagged at any stage.

.. list-table::
   :header-rows: 1

   * - stage
     - net
     - level
     - driver, fanout
     - length (um)
     - share of supply
   * - detailed placement
     - ``tree_core_reset_2_1_net``
     - 2
     - ``sg13g2_buf_16``, 7
     - 974
     - 0.62
   * - detailed placement
     - ``tree_core_reset_root_net``
     - root
     - ``sg13g2_buf_16``, 7
     - 1,721
     - 0.62
   * - detailed placement
     - ``tree_core_reset_3_0_net``
     - 3
     - ``sg13g2_buf_16``, 6
     - 1,624
     - 0.62
   * - timing repair
     - ``tree_core_reset_2_1_net``
     - 2
     - ``sg13g2_buf_16``, 7
     - 976
     - 0.63
   * - timing repair
     - ``tree_core_reset_root_net``
     - root
     - ``sg13g2_buf_16``, 7
     - 1,721
     - 0.62
   * - timing repair
     - ``tree_core_reset_3_0_net``
     - 3
     - ``sg13g2_buf_16``, 6
     - 1,624
     - 0.62
   * - global route
     - ``tree_core_reset_2_1_net``
     - 2
     - ``sg13g2_buf_16``, 7
     - 976
     - 0.68
   * - electrical repair on extracted wires
     - ``tree_core_reset_1_152_net``
     - 1 (leaf)
     - ``sg13g2_buf_4``, 7
     - 1,333 routed
     - 0.65
   * - final layout
     - ``tree_core_reset_1_152_net``
     - 1 (leaf)
     - ``sg13g2_buf_4``, 7
     - 1,333 routed
     - 0.65

On the global routes only ``tree_core_reset_2_1_net`` is flagged, although
the count printed is three. The root and ``tree_core_reset_3_0_net``, which
the placement estimate flagged at 0.62, are not flagged once the estimate
follows the global routes. The longest guide of ``tree_core_reset_2_1_net``
is 230 um on Metal3. The nets whose Metal3 guides share its gcells for the
longest run are ``net11926`` (122 um), ``net8342`` (108 um) and
``tree_scan_en_3_23_net`` (101 um), a level-3 net of the ``scan_en`` tree.
Guides give the gcells that a wire will pass, not its track, so these are
the neighbours that the global-route estimate can see, not measured spacings.

The leaf ``tree_core_reset_1_152_net`` is 1,333 um of routed wire for seven
loads, so its loads lie far apart, and its ``sg13g2_buf_4`` is the weakest
driver of any flagged net. Its longest straight piece is 101 um on Metal5.
Its three largest couplings are to ``net7310`` (2.07 fF), ``_01707_``
(2.02 fF) and ``net5434`` (2.01 fF). Only ``_01707_`` runs beside the
longest piece, for 32 um within 2 um. The other two couple elsewhere along
the wire, so no single piece carries the coupling.

What was not read
-----------------

The figures are the router's estimate, not a noise analysis. The estimate's
threshold and its model of aggressors and driver could not be read from the
router. Nets found after the first at a stage are read with the earlier ones
out of the estimate, so the order in which they are cleared decides which
net is named next. Aggressors on global routes are taken from shared gcells,
and on routed wires only along the longest straight piece of the victim.
The ``scan_en`` tree and the clock nets are covered by no estimate.
