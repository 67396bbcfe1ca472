.. ================================================================
..  clock_tree.rst  Clock tree trials on the run J placement
.. ================================================================

=========================
Clock tree trials
=========================

1 Cause
=======

The first clock tree, built with buffers 100 um apart from sg13g2_buf_4 and
sg13g2_buf_8 and the kit's default clock wire estimate, put the pclk register
arrivals between 2.4 and 3.2 ns at the slow corner. The gated branches (96
clock gates of 16 to 50 sinks each) came out up to 0.8 ns later than the 384
ungated registers, and the placed WNS fell to -4.6 ns before any repair.

2 Trials
========

Each trial built both trees on the run J placement (commit 6b1990d) with
sg13g2_buf_16 at the root, clusters of 8 sinks and a cluster diameter of
60 um unless stated, and measured every pclk register clock pin at the slow
corner on parasitics estimated from placement. The SRAM clock pins were left
off the tree in these trials. Trials with the SRAMs on the root net, or with
a buffer inserted at the pclk pin before the tree was built, are left out of
the table: the builder then traced the tree from the pin net and the spread
grew to 2.6 ns.

The trials below differ in buffer spacing, buffer list and clock wire
estimate.

===== ======= ============== ============= ========= ========= ========
Trial Spacing Buffers        Wire estimate Min ns    Max ns    Spread
===== ======= ============== ============= ========= ========= ========
H     100 um  buf_4, buf_8   kit default   2.611     3.103     0.491
G     200 um  buf_8, buf_16  Metal4        1.827     2.238     0.411
K     200 um  (diameter 40)  Metal4        1.827     2.252     0.425
I     300 um  buf_8, buf_16  Metal4        1.594     2.010     0.416
M     300 um  (diameter 80)  Metal4        1.594     2.337     0.743
L     400 um  buf_8, buf_16  Metal4        1.742     2.092     0.350
===== ======= ============== ============= ========= ========= ========

Level balancing (-balance_levels) changed nothing at 200 um, and a list of
sg13g2_buf_16 alone gave the same tree as trial I. hclk stayed between 0.99
and 1.08 ns in every trial with the Metal4 estimate.

3 Fix
=====

Trial L's settings went into the clock stage (flow/nefta_pcu/clock.tcl). The
builder left a single buffer on 13 gated nets of 16 and 32 sinks, over the
kit's fanout limit of 8, so the stage splits those sinks into groups of 8 by
location behind 30 added sg13g2_buf_8. The seven SRAM clock pins then join
nets of the ungated tree that arrive 0.44 to 0.51 ns before the mean register
arrival (1.927 ns):

.. code-block:: text

   SRAM clock u_lane0.u_regamma_b.u_sram.g_256x32.u_macro  on delaynet_0_pclk   arrival 1.467 ns
   SRAM clock u_lane1.u_regamma_r.u_sram.g_256x32.u_macro  on delaynet_11_pclk  arrival 1.418 ns
   SRAM clock u_zone.u_memory.g_256x64.u_macro             on clknet_leaf_15_pclk arrival 1.490 ns

After the tree and the hold and setup repair, the placed design read a slow
WNS of -0.179 ns (TNS -0.185 ns, one reciprocal stage) and met hold at both
corners (slow +0.138 ns, fast +0.050 ns).

4 Skew trim after the tree (not used)
=====================================

The skew budget of 300 ps between pclk registers (specification, section
10) was missed by run N's tree (0.608 ns at the slow corner, make
clock-report). Its late registers were the zone unit's accumulators, which
hang two buffer levels below their clock gate (2.29 ns), and its early ones
split groups and free leaves (1.66 ns).

A trim step was tried on the clock-tree database of the first upright-memory
trial (placement estimates, slow corner). In each of four passes every pclk
gate and free leaf buffer whose registers missed the mean arrival by over
80 ps moved its clock input to the net of the free tree, within 300 um,
whose arrival brought them nearest to the mean; early ones with no such net
got sg13g2_buf_8 stages in front. The spread grew instead of shrinking:

.. code-block:: text

   skew trim: 3859 registers, 1.727 to 2.185 ns, mean 1.889 ns
   skew trim: 3859 registers, 1.608 to 2.825 ns, mean 2.059 ns
   skew trim: 3859 registers, 1.779 to 2.786 ns, mean 2.016 ns
   skew trim: 3794 registers, 1.783 to 2.467 ns, mean 2.008 ns

A moved branch adds its load and wire to every other sink of the net it
joins, which the per-move estimate left out. In the last pass 65 registers
no longer had a pclk arrival at all; that was not traced further. An
earlier version of the step, which did not keep to the pclk tree, moved
hclk gates onto pclk nets. The step was not put into the flow. With the level balancing of section 2 and run O's
tree (runs/routing.rst), this is the third attempt at the skew budget; the
miss stays in signoff/pending with its figure.
