Reading of the 3.1 ring node before the ECO
===========================================

This record is the reading of the routed release 3.1 netlist and database
(``build/route/final.v`` and ``final.odb`` of a build of ``7b6b92e``, final
DEF SHA-256 ``9de79fed...``) that the frame alignment ECO of release 3.2
started from. It was taken before any edit, by a query of the database in
the router's shell and a script over the netlist. ``eco/edit.tcl`` makes the
same queries and prints them into ``build/eco/route/edit.rpt``.

Head decode and output valid
----------------------------

The registered valid ``u_ring_node.in_valid_q`` (``sg13g2_sdfrbpq_1`` at
2,070.7, 1,812.4 um, 17 um under the north edge) has four loads:

.. list-table::
   :header-rows: 1

   * - load
     - cell
     - what it makes
   * - ``u_ring_node._0572_/A``
     - ``sg13g2_inv_1``
     - ``!in_valid_q`` (``_0017_``), which feeds ``_0623_``, an OR3 of
       ``in_pos_q[1]``, ``!in_valid_q`` and ``in_pos_q[0]``, that is the
       inverted head decode. That one gate feeds both the byte counter
       (``_0729_`` into ``in_pos_q[0]``) and the frame register
       (``_0732_`` into ``frame_mine_q``), and ``_0017_`` also reaches
       ``in_pos_q[1]`` through ``_0728_``
   * - ``fanout25043/A``
     - ``sg13g2_buf_1``
     - a repair buffer whose net (``net24413``) feeds the head's hop
       count and done decode into the output data (``_0607_``, ``_0608_``,
       ``_0613_``, ``_0801_``) and the data register's load enable
   * - ``u_ring_node.ring_out_valid$_DFF_PP0_/D``
     - ``sg13g2_sdfrbpq_1``
     - the output valid, directly
   * - ``u_ring_node.in_data_q[7]$_DFFE_PP_/SCD``
     - ``sg13g2_sdfrbpq_1``
     - the ring chain's scan input, no function

Synthesis merged the head decode into the byte counter's next state, so no
net carries the head alone. An AND on the head decode and another on the
output valid would need the OR3 split into two gates. ANDing the registered
valid before all three functional loads needs one cut and leaves the scan
input where it is. The patched RTL (``eco/rtl.patch``) is written in that
form.

``ring_in_valid`` enters through the port buffer ``input20824``
(``sg13g2_buf_1``), whose net ``net20824`` has five loads, all in the ring
node. The flag's next value reads this net, not the registered valid.

Spare clusters near the input stage
-----------------------------------

No cluster lies in the 50 um band under the north pins, so the nearest
clusters are a row of the grid further south. Distances are Manhattan, from
the cluster flop's clock pin to the input stage's output pin:

.. list-table::
   :header-rows: 1

   * - cluster
     - place (um)
     - to the input stage (um)
   * - ``spare_10_08``
     - 2,062.6, 1,718.2
     - 102.4
   * - ``spare_11_08``
     - 2,257.0, 1,718.2
     - 280.5
   * - ``spare_09_08``
     - 1,868.2, 1,718.2
     - 296.8
   * - ``spare_10_07``
     - 2,062.6, 1,517.5
     - 303.1

Each of the four holds every cell that the flag needs, with its inputs on
tie nets and its outputs open.

Clock and reset leaves
----------------------

The ``ring_clk`` tree has 46 nets and 38 leaves. Every leaf drives five or
six sinks, so each has two or three pins to spare under the fanout limit of
eight, and none is full (review row N5 found 83 full leaves of ``clk`` in
3.0; ``ring_clk`` has none). The ring reset tree below the node's
synchronizer has 23 nets and 18 leaves of seven loads, each with its one
free load.

Leaves within 60 um of ``spare_10_08`` (distance from the cluster flop's
clock pin to the nearest pin of the net):

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - free
     - distance (um)
   * - ``clknet_leaf_12_ring_clk``
     - 6
     - 2
     - 8.2
   * - ``clknet_leaf_8_ring_clk``
     - 6
     - 2
     - 10.4
   * - ``clknet_leaf_19_ring_clk``
     - 5
     - 3
     - 12.0
   * - ``clknet_leaf_18_ring_clk``
     - 6
     - 2
     - 25.0
   * - ``clknet_leaf_10_ring_clk``
     - 6
     - 2
     - 31.1
   * - ``clknet_leaf_20_ring_clk``, ``_21_``, ``_11_``, ``_6_``
     - 6
     - 2
     - 41.8, 48.8, 49.8, 54.4
   * - ``tree_ring_reset_1_6_net``
     - 7
     - 1
     - 12.5
   * - ``tree_ring_reset_1_3_net``
     - 7
     - 1
     - 14.7
   * - ``tree_ring_reset_1_11_net``
     - 7
     - 1
     - 16.1
   * - ``tree_ring_reset_1_7_net``
     - 7
     - 1
     - 17.4
   * - ``tree_ring_reset_1_10_net``, ``_2_``, ``_9_``, ``_12_``, ``_1_``
     - 7
     - 1
     - 28.8, 33.1, 42.9, 47.3, 55.9

The next cluster, ``spare_11_08``, has its nearest ``ring_clk`` leaf 66 um
away and its nearest ring reset leaf 134 um away. The ECO therefore takes
``spare_10_08``, ``clknet_leaf_12_ring_clk`` and ``tree_ring_reset_1_6_net``
(score 123 um against 481 um for the next cluster), and one cluster holds
the whole cut.
