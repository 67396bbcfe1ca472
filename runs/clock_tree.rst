.. ================================================================
..  clock_tree.rst  Clock tree trials and their settings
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

5 The tree of release 1.1
=========================

The tree of run T (release 1.1) was read register by register with ``make
clock-depth`` (scripts/clock_tree_depth.tcl) on its final database and
slow-corner SPEF. Depth counts the cells between the pclk port and a
register's clock pin. The summary is kept in runs/clock_depth_T.txt, and
its main rows are these:

.. code-block:: text

                               count      min     mean      max   spread
   all registers                3859    1.373    1.656    1.897    0.524
   ungated                       386    1.521    1.661    1.725    0.204
   gated                        3473    1.373    1.656    1.897    0.524
   depth 6 gated                   2    1.373    1.374    1.375    0.002
   depth 7 gated                 362    1.405    1.499    1.553    0.148
   depth 8 gated                1776    1.483    1.607    1.753    0.270
   depth 9 gated                1204    1.603    1.758    1.897    0.294
   depth 10 gated                129    1.779    1.822    1.881    0.102
   depth 11 ungated              379    1.627    1.663    1.725    0.098

The ungated registers hang at depth 10 and 11 and spread over 0.204 ns. The
gated ones hang at depth 6 to 10, because the tree builder gave each of the
85 pclk gates a subtree of its own and padded the gates' inputs with delay
buffers against the insertion delay it estimated for each subtree. The
stage then split gated nets behind 112 sg13g2_buf_8 after the builder had
balanced them. The gates' registers spread over up to 1,616 um (the zone
unit's position gate, 28 registers).

The early end of the 0.524 ns is the degamma points (238 registers behind one
gate, depth 6 and 7, from 1.373 ns) and the output buffer of the beat
pipeline at the east edge (skid and head registers, depth 7, 1.405 to
1.435 ns). The late end is lane 1's red regamma capture registers (depth 9,
1.888 to 1.897 ns), lane 1's degamma select registers (up to 1.860 ns) and
the zone unit's advance and operand registers (depth 9, about 1.80 ns). At
the clock-tree stage, on placement estimates, the same tree read 0.584 ns
of skew, 1.906 ns mean and 2.149 ns latest arrival, and 341 ps of worst
register clock-pin slew at the slow corner.

6 Clock gate clones (fourth attempt)
====================================

6.1 Trials
----------

Each pclk gate was cloned by the location of its registers so that no
gated branch hangs below a subtree of its own. The trials below built the
tree on run T's placement (V7 on run U's, whose SRAM read registers are
fixed beside their pins), ran no
repair, and were read with scripts/clock_tree_depth.tcl on placement
estimates at the slow corner. Area counts the clock gates and clones, the
tree buffers, the builder's dummy loads and the pads. Run T's tree stage,
with repair, is given for reference.

===== ======================================== ======= ========= ========= ======== =========
Trial Clones and tree                          Clones  Skew ns   Mean/last Slew ps  Area um2
                                                                 ns
===== ======================================== ======= ========= ========= ======== =========
T     run T, one subtree for each gate         0       0.584     1.906 /   341      57,979
                                                                 2.149
V1    4 registers within 40 um, registers on   1449    0.525     1.975 /   214      268,364
      the clones while the tree is built                         2.167
V2    as V1, registers held off                1449    0.531     1.686 /   214      79,289
                                                                 1.820
V3    4 within 60 um, held off, buf_8 tree     1090    0.549     1.750 /   190      57,573
                                                                 1.884
V4    8 within 80 um, buf_8 under each clone,  765     0.330     1.836 /   171      64,088
      common delay at the ungated root                           1.993
V5    V4 with pads on early leaves             765     0.209     1.841 /   117      67,612
                                                                 1.980
V6    V5 with an sg13g2_buf_4 under each clone 765     0.217     1.842 /   117      59,882
                                                                 1.979
V7    V6 on run U's placement                  772     0.207     1.846 /   117      60,173
                                                                 1.980
===== ======================================== ======= ========= ========= ======== =========

With its registers on a clone (V1), the tree builder puts two or three
sg13g2_buf_16 under every clone that keeps two registers or more (3,977
tree buffers in all). With the registers held off (V2 and V3), it sees a clone's clock pin
as a sink of no delay, so the ungated registers came 0.2 to 0.3 ns early, and the
clone's own delay followed its load (0.14 to 0.23 ns for one to four
registers). A clone driving its registers directly is also too weak: four
registers within 60 um took its slew to 190 ps at the slow corner, and one
clone for every three registers would not fit the frozen outline, which
leaves about 6,900 um2 of cell area before the die figure passes its limit
of 2,567,000 um2. A buffer under each clone (V4) makes every clone's load
one buffer input; the ungated subtree then gets a common delay at its root
and, from V5 on, each early leaf gets sg13g2_buf_2 pads one pass at a time.
sg13g2_buf_4 under the clones (V6) saves 7,700 um2 for 8 ps of skew.

6.2 Run U
---------

Trial V7's settings went into the clock stage of commit ea419d0, and run U
built them from a clean checkout (runs/routing.rst, section 11). Its
clock-tree stage, with the hold and setup repair done, read from make
clock-report's script on placement estimates:

.. code-block:: text

   clock gates cloned: 85 pclk gates, 772 clones added
   leaves root 2         clones  857 1.596 to 1.844 ns (median 1.773), ungated  57 1.445 to 1.763 ns
   leaves pass 3         clones  857 1.723 to 1.844 ns (median 1.774), ungated  57 1.724 to 1.822 ns
   leaf balancing: 2 root delay buffers, 172 pads
   arrival min / mean / max ns           1.773 / 1.846 / 1.980
   skew ns                               0.207
   SRAM lead on register mean ns         0.366 to 0.435
   port register farthest from mean ns   0.134

That is within the trial limits of 250 ps of skew and 2.0 ns of insertion
delay, with 117 ps of worst register clock-pin slew at the slow corner.
The SRAM clock pins join the tree after the leaf balancing, and the stub to
a far net can delay that net's other sinks by tens of picoseconds.

Routed, run U read 0.221 ns of register skew at the slow corner (1.473 to
1.694 ns, mean 1.558 ns), 141 ps of worst register clock-pin slew there
(runs/clock_depth_U.txt) and 89.8 ps at the typical corner, and every own
check passed. Its sign-off
run missed setup by 0.048 ns at the slow corner and hold by 0.006 ns at the
fast corner (runs/routing.rst, section 11). Its second ECO stage, changed
and run again by hand (run V, section 12 there), closed both and kept the
skew at 0.221 ns. The depth counts still differ: a gated register sits at
depth 8 (clone and leaf buffer included), an ungated one at 9 to 11 behind the root
delay and its pads, and the arrivals are balanced instead of the levels.
The latest registers (1.69 ns) are the frame bus's first stage, ungated,
at the north end of the channel; the earliest (1.47 ns) are gated ones of
lane 1's blue knee stage and of the zone unit. The block takes 3.6 mW
more in the sustained workload (33.75 against 30.14 mW), 2.1 mW of it in
the clones and 1.1 mW in the tree.

6.3 Release 1.2 (run W)
-----------------------

Run W, a clean ``make signoff`` of the cloned-gate flow at commit 57902e8,
where it became the default (runs/routing.rst, section 13), built run U's
tree byte for byte and ended with run V's second ECO stage. Its clock
report at the slow corner read 0.221 ns of pclk register skew (1.473 to
1.694 ns, mean 1.558 ns), the SRAM clock pins 0.323 to 0.448 ns ahead of
the register mean and the farthest port register 0.136 ns from it; at the
fast corner 0.087 ns of skew (mean 0.652 ns). Register clock-pin slew was
141 ps worst at the slow corner and 90.3 ps at the typical corner, which
the sign-off checks. Its tree by depth (runs/clock_depth_W.txt):

.. code-block:: text

                               count      min     mean      max   spread
   all registers                3859    1.473    1.558    1.694    0.221
   depth 8 gated                3440    1.473    1.557    1.637    0.164
   depth 9 ungated                97    1.484    1.498    1.551    0.067
   depth 9 gated                  33    1.585    1.623    1.654    0.069
   depth 10 ungated              268    1.539    1.587    1.694    0.155
   depth 11 ungated               21    1.658    1.673    1.690    0.032

Against release 1.1 (section 5) the gated registers went from depths 6 to
10 to depths 8 and 9, and their spread from 0.294 ns at depth 9 to 0.164
ns at depth 8; 33 gated registers under 19 clones sit one level deeper, at
depth 9 (run U had the same count), which was not traced. The ungated
registers still sit one to three levels deeper than the gated ones, behind
the root delay and the pads, and the latest (1.69 ns) are again the frame
bus's first stage at the north end of the channel. Run W is release 1.2,
and the clock report's row left signoff/pending with it.

6.4 Release 1.3 (runs X and Y)
------------------------------

Run X laid out the repaired RTL of commit cba8a07 with release 1.2's
flow. Its tree stage cloned the pclk gates into 780 clones and balanced
the leaves with 159 pads, and after the first ECO stage the register
spread was 0.366 ns at the slow corner (runs/routing.rst, section 14).
The leaf balancing had measured each pad and leaf buffer at its unlegalized
place, and the legalizer then moved one frame-bus pad 110 um into the
channel edge and pulled one clone and its leaf buffer apart. From commit
a7c4592 the clock stage legalizes the clones, leaf buffers and pads before
it measures them, moves a leaf buffer next to its clone where they landed
over 20 um apart, and places a pad that moved over 20 um at the driver of
its input net instead. On the same placement that stage read 0.184 ns
instead of 0.258 ns on placement estimates, with 7 leaf buffers moved and
2 pads placed at their drivers.

Run Y, the ``make signoff`` of that flow, read 0.234 ns of pclk register
skew at the slow corner (1.422 to 1.655 ns, mean 1.545 ns), the SRAM clock
pins 0.310 to 0.461 ns ahead of the register mean and the farthest port
register 0.111 ns from it; at the fast corner 0.097 ns of skew (mean 0.645
ns). Register clock-pin slew was 106.2 ps worst at the typical corner,
which the sign-off checks, and 154 ps at the slow corner on pix_out_valid's
register, whose clock comes from a buffer about 930 um away that the leaf
balancing put in front of a net that also feeds tree buffers (0.296 ns on
placement estimates in the tree stages of runs X and Y, so it is not due
to the legalization change). Its tree by depth (runs/clock_depth_Y.txt):

.. code-block:: text

                               count      min     mean      max   spread
   all registers                3859    1.422    1.545    1.655    0.234
   depth 8 ungated                 2    1.422    1.439    1.457    0.035
   depth 8 gated                3467    1.457    1.542    1.623    0.167
   depth 9 ungated                68    1.488    1.510    1.538    0.050
   depth 9 gated                   6    1.539    1.575    1.594    0.055
   depth 10 ungated              316    1.525    1.583    1.655    0.130

The earliest registers (1.42 ns) are the two ungated ones at depth 8, and
the latest (1.66 ns) are again the frame bus's first stage at the north end
of the channel. Six gated registers sit at depth 9, against 33 in run W.
