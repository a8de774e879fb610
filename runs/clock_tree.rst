Clock tree trials
=================

The clock targets are at most 0.6 ns of skew within clk and at most 3.5 ns of insertion delay at every
corner, with the aged slow corner binding. Three ways of building the tree were tried on the placed
trial netlist (run place-l3e with the scan chains stitched), each measured with the skew check
(``scripts/clock_skew.tcl``) over all 6,295 clk sinks, 6 of them SRAM clock pins. These trial figures use
wires estimated from placement, since the trees were not routed. Each tree step took about a minute.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - insertion, aged (ns)
     - skew, aged (ns)
     - insertion and skew, ff (ns)
   * - cts-1
     - stock tree builder, root gates at the centroid of their sinks, port driving the root
     - 7.45
     - not measured alone (2.0 to 7.45 over both corners)
     - not measured alone
   * - cts-2
     - a clkbuf_16 at each clock pin, clusters of 30 within 100 um, balanced levels, gates at their centroids
     - 6.23
     - 1.43
     - 2.25 and 0.52
   * - cts-3
     - as cts-2 with the gates side by side at the lanes' centroid in the west third of the channel, as the
       floorplan plans, and clusters of 16 within 60 um
     - 5.11
     - 0.78
     - not measured
   * - variants of cts-3
     - clusters of 30, 12 or 10; buffers every 300 um; two sink clustering levels
     - 5.15 to 6.72
     - 0.78 to 1.05
     -

cts-3 is the flow's tree. Two things limit it. First, the port is driven by the specification's
buf_2, so without a buffer at the pin the port net alone cost 1.6 ns and its 2.1 ns transition broke the
clock transition limit, which the pin buffers fixed. Second, the depth: a clkbuf_16 stage takes 0.24 ns
unloaded and 0.4 to 0.6 ns with the wire of a tree level at the aged corner, the root gate 0.5 to 0.76 ns,
and each gate's tree spans its unit's part of the 2.1 mm channel with four to five levels. The gates are
reached at 1.1 to 1.8 ns, against the plan's budget of 1.2 ns, and the trees below them take 3.2 to
3.4 ns, against 2.3 ns. Meeting 3.5 ns would need trees of about three levels under each gate, which the
tree builder does not make at this spread of sinks. The insertion and skew targets stay open.

Placing the gates in the west moves their enables away from the units that drive them. After the tree
the worst setup path was the carrier-loop gate's enable, launched 5.0 ns after the clock edge at the
registers and due 1.0 ns after it at the gate (-1.09 ns at the aged corner before routing).

Scripted trees for the registered enables
-----------------------------------------

With the gate enables registered one cycle ahead, each gate can stand at the centroid of its own sinks
(lanes at x = 561 um, back end at 1,494 um, carrier loops at 1,522 um under the history macros). The trees
below are built by ``flow/cts.tcl`` from location alone: sinks are halved along the longer side into
clusters, a buffer at each cluster's centroid drives it, and the buffers are clustered again level by level.
The ungated registers, the enable flops among them, hang below a buffer that stands in for a gate. The
trials ran on the placed database of the closure RTL (run-2, 6,305 clk sinks), with wires estimated from
placement, and were measured with ``scripts/clock_skew.tcl`` (``SKEW_PARASITICS=placement``).

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - insertion, aged (ns)
     - skew, aged (ns)
   * - cts-4
     - three levels below each gate, fanout 16 at every level, one net from the pin buffer to the gates
     - 4.28
     - 1.05
   * - cts-5
     - leaves of 16 within 60 um, branches of 12 with the diameter four times larger a level (four levels),
       and a chain of four repeaters from the pin buffer to each gate
     - 5.36
     - 1.51
   * - cts-6
     - as cts-5 with two repeaters a chain, and extra stages in front of the groups that arrive early
     - 4.90
     - 0.79

In cts-4 the pin buffer drove 0.44 pF of trunk (0.73 ns of transition), and each gate's top buffer drove
twelve branches across its unit (0.52 pF, 0.84 ns). A clkbuf_16 takes about 0.3 ns at the aged corner
even with a light load, and 0.7 to 1.0 ns with such nets, so the heavy nets cost more than another level
would. cts-5 kept every net under about 0.37 pF but paid for four trunk stages (1.3 ns to the gates).
cts-6 is the flow's tree: the trunk reaches the gates at 1.5 to 1.9 ns, the groups' mean arrivals lie
within 0.35 ns after balancing (one extra stage for the lanes and loops gates, three for the stand-in),
and the spread inside each group is 0.45 to 0.5 ns, from branches of unequal load. Setup after the tree
was -0.009 ns at the aged corner (final-1: -0.85 ns). The 3.5 ns insertion would need at most seven
stages from the pin at 0.4 ns each, while the lanes and back-end groups need four levels below their
gates to keep nets light; the insertion target stays open.

A placement region for the 522 pclk registers in the south row's widened gap was tried at global
placement. The placer diverged (GPL-0305, the region read -23% utilization), so the pclk registers are
placed freely and get their own cluster tree (three levels).

Transition of the upper tree nets
---------------------------------

The clock path limit of the constraints is 0.5 ns of transition at every corner. The clusters bound only
the count and the diameter of each net, and the level-two nets of the gated trees span up to 960 um with
ten or eleven loads. On the routed wires of a layout of commit a5a0cc7, whose flow made final-14, 65 clock
loads were over the limit at the aged corner and 48 at ss_100C_1v60, the worst at ``u_gate_back_u_cell_tree_level1_14/A`` (0.839 ns). The placement estimate
of the clock tree stage reads the same figure on the same kind of net (0.840 ns at
``u_gate_back_u_cell_tree_level1_23/A`` on the placement of final-15).

The stage now reads, after the trees are built, the worst transition at the loads of each tree net on the
placement estimate at the aged corner. A net over 0.40 ns is split along the longer side of its loads,
and the far half moves to a copy of its buffer at the same level, driven from the same net. A top buffer
hangs on a gate, the stand-in or a port buffer, which is not copied, so a split top buffer and its copy
get a new buffer above them. The rounds repeat until no tree net is over.

.. list-table::
   :header-rows: 1

   * - placement of final-15
     - tree nets over 0.40 ns
     - worst clock load (ns)
     - levels below the back gate
   * - clusters only
     - 11
     - 0.840
     - 4
   * - after three rounds (15 splits, 5 new top buffers)
     - 0
     - 0.379 (0.378 on the global routes)
     - 6

The back gate's tree is the deepest, since its top nets cross the back end's part of the channel. Its
group's mean arrival was 4.732 ns on the estimate after the split, with two extra stages for the lanes gate
and three each for the loops gate and the stand-in.
