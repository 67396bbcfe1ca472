.. ================================================================
..  placement.rst  Trial placement runs and the RTL fixes they drove
.. ================================================================

================================================
Run record: trial placement of the full design
================================================

1 Setup
=======

Every run takes the full RTL through the flow of this repository (make place):
Yosys synthesis with 17 degamma points, a floorplan derived from the
synthesized area at 53% utilization and 1.5:1 (core 1911.84 x 1273.86 um,
west strip 541.76 um, die 1932.00 x 1296.54 um), scan swap, global placement,
stitching of eight chains by placement, and detailed placement with port
buffering and timing repair at the slow and fast corners. Timing is read at
the slow corner with 5% derates, 220 ps of setup uncertainty, scan flops and
clock gates in, ideal clocks and parasitics estimated from placement. The
target of this stage is a worst setup slack of -0.36 ns (5% of the period).

2 Runs and causes
=================

The first placement (run A) missed by 3.27 ns on one path, from the hresetn
port into the pixel side's flush synchronizer::

    -3.272     1  hresetn     u_queue.u_fabric_running.stage[0]/D

The port carries the 10 ns AHB input budget, so no path from it can meet the
7.27 ns crossing bound. The synchronizer now samples an hclk register that
falls with hresetn at once. The next paths were strings of up to 32 rebuffer
cells that timing repair had laid on long wires; the flow now removes such
chains and repairs again.

Runs B to G moved the worst path between four deep stages, each 40 to 58
cells deep, with results swinging by about 0.7 ns from run to run. Each was
fixed in the RTL, with the function unchanged and every bench run passing:

========================= ======== ===================================================
Path                      Worst    Fix
========================= ======== ===================================================
zone operand (read_q to   -1.17 ns the range r = h + peak gets its own register, and
operand_q)                         each shift's rounding runs in parallel
lane 1 regamma I1 to T1   -1.64 ns I1 keeps the interpolation in carry-save form, T1
                                   does the final add and the saturation
lane 1 R1                 -0.73 ns floor and normalization ahead of the P0 register
lane 1 D2 (degamma)       -0.46 ns the weight S - f is registered in D1
lane 0 P0 backlight       -0.60 ns the seed lookup goes back into R1, from the
                                   registered mantissa, so only the normalization
                                   sits behind the 3.6 ns backlight budget
========================= ======== ===================================================

The table of all runs is in the run table (runs/README.rst).

3 Cloned registers
==================

To measure the clones, run H's RTL was placed once more with one gain
register and one zone parameter set per lane feeding all three colours
(a variant of rtl/nefta_lane.sv built in a scratch folder under build/ and not committed).
The stage table script (scripts/stage_table.tcl) gives, at the slow corner:

=============================== ====== ======== ====== ========
Register (lane 0)               Before          After
------------------------------- --------------- ---------------
..                              fanout slack ns fanout slack ns
=============================== ====== ======== ====== ========
gain, red clone                 50     -1.028   17     0.054
gain, green clone               -      -        19     0.178
gain, blue clone                -      -        17     0.145
knee, red set                   8      0.107    4      0.418
slope, red set                  49     0.334    19     1.603
=============================== ====== ======== ====== ========

In lane 1 the single gain register had a fanout of 48 and 0.054 ns of slack,
and each clone 18 or 19 and 0.057 to 0.096 ns. Before cloning, lane 0's G1
stage missed by 1.03 ns and the whole design by 1.07 ns (TNS -12.3 ns); with
the clones, G1 has 0.054 ns of slack in both lanes. Fanout counts sinks
through repair buffers.

4 Stage table
=============

The last run (J, RTL 6b1990d) met the target with a worst setup slack of
+0.052 ns and no negative slack at either corner (fast corner +2.365 ns). Its
stage table from make stage-table (runs/stage_table_placed.txt) is::

    database build/flow/5_detail_place.odb, corner slow, parasitics estimated from placement
    
    lane     stage    pins   slack ns  verdict
    u_lane0  R1        100      0.057  ok
    u_lane0  R2        256      0.135  ok
    u_lane0  G1        576      0.064  ok
    u_lane0  K1        828      0.052  ok
    u_lane0  K2        249      0.246  ok
    u_lane1  R1        100      0.084  ok
    u_lane1  R2        192      0.074  ok
    u_lane1  G1        576      0.053  ok
    u_lane1  K1        828      0.054  ok
    u_lane1  K2        249      0.152  ok
    
    cloned register                     bits  fanout   slack ns
    u_lane0.u_reciprocal.gain_r_q         16      17      0.155
    u_lane0.u_reciprocal.gain_g_q         16      18      0.197
    u_lane0.u_reciprocal.gain_b_q         16      18      0.078
    u_lane0.u_reciprocal.*gain_zone_q     16      26      0.082
    u_lane0.u_gain_r.knee_q               14       5      0.527
    u_lane0.u_gain_g.knee_q               14       4      0.464
    u_lane0.u_gain_b.knee_q               14       4      0.302
    u_lane0.u_gain_r.slope_q              16      19      1.879
    u_lane0.u_gain_g.slope_q              16      20      1.863
    u_lane0.u_gain_b.slope_q              16      17      1.818
    u_lane1.u_reciprocal.gain_r_q         16      18       0.15
    u_lane1.u_reciprocal.gain_g_q         16      18      0.391
    u_lane1.u_reciprocal.gain_b_q         16      19      0.182
    u_lane1.u_gain_r.knee_q               14       4      0.309
    u_lane1.u_gain_g.knee_q               14       4      0.273
    u_lane1.u_gain_b.knee_q               14       4       0.41
    u_lane1.u_gain_r.slope_q              16      24      1.644
    u_lane1.u_gain_g.slope_q              16      18      1.697
    u_lane1.u_gain_b.slope_q              16      19      1.873

Every reciprocal, gain and knee stage of both lanes lies between +0.05 and
+0.25 ns of slack, inside the 2.5 ns ceiling. The script was seen to fail on
a bad input: with the pixel period doubled (make stage-table-fault) every
stage keeps over 5.6 ns and it exits 1.

5 Not checked
=============

No clock tree, hold repair, routing or extraction was run for these figures,
so hold slack, routing overflow, DRC and the routed stage table do not exist
yet. The slack ceiling of 2.5 ns is a rule on the routed design; it is
reported here on placed timing only.
