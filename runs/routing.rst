.. ================================================================
..  routing.rst  First routed runs and their sign-off
.. ================================================================

=========================
First routed runs
=========================

1 Run K: first route to GDS
===========================

Run K took the run J placement (commit 6b1990d RTL) through the clock tree
of runs/clock_tree.rst, global and detailed routing, antenna repair, fill
and GDS with the flow of commit d165cfb, and then through the whole sign-off
run and the project's own checks.

1.1 Global route
----------------

With 0.65, 0.50, 0.15 and 0.15 of Metal2 to Metal5 held back, the global
router ended with 25 overflowing edges, all where the frame-bus channel meets
the north and south edges beside the SRAM rows:

.. code-block:: text

   Metal3          325153        185592           57.08%             1 /  0 /  5
   Metal5          542805        103535           19.07%             2 /  0 / 20
   [ERROR GRT-0116] Global routing finished with congestion.

Holding back 0.30 of Metal3 and 0.05 of Metal5 removed the overflow (27.5%
of the resources used, no edge over). After repair on global-route
parasitics the slow corner read a WNS of -1.061 ns (TNS -48.0 ns), led by
the zone unit's write of the zone word into the zone memory (33 levels from
product_shift_q to A_DIN), and hold was met at both corners.

1.2 Detailed route
------------------

Detailed routing took 1,217 s at 8 threads and ended with no violation.
Antenna checking found 27 nets over the ratio; two rounds of diodes and
reroutes left one, fb_in[61] on Metal4 at a hold buffer (ratio 282.77
against 200).

1.3 Sign-off of run K
---------------------

The whole sign-off run (every check, both modes, every corner) gave these
results. DRC ran the main rules and the extra rules.

========== ============================================================
Check      Result on run K
========== ============================================================
passed     lock, design, size, bench, structure, crossings, placement,
           coverage, corners, equiv, grid, exceptions, constrained, sdc,
           macros, gatesim, routing, mutants, lvs
antenna    fb_in[61] on Metal4, ratio 282.77 (at most 200)
parasitics 145 nets without parasitics, the frame bus's output nets
power, ir  error: "pin fb_out[30]:40 not found" in the SPEF
electrical 39 slew and 7 capacitance violations at the slow corner,
           worst 4.05 ns on a zone-unit net; clock gate output 389 fF
slack      setup -1.233 ns (43 endpoints), hold -1.128 ns (76),
           removal -0.547 ns (21), all at the slow corner
clocks     clock-pin slew 412 ps at typical on four P1 registers
rtl        hresetn declared a synchronous reset in design.json
drc        one M2.b marker in the main rules
========== ============================================================

The parasitics, power and ir faults had one cause. Synthesis named the frame
bus's stage-2 flops after the output ports they drive (fb_out[i]), so the
SPEF reader took the port net's node fb_out[30]:40 for a pin of the flop.
The final stage now gives the flops their RTL name.

The slack, electrical and clock faults came from two places. A clock gate
drove its tree buffer 136 um away, which gave a 2.25 ns slew at that buffer
and put the beat pipe's registers up to 2.5 ns late (hold -1.13 ns into
skid_q, removal -0.55 ns). Tree groups split for the fanout limit spanned up
to 300 um under one sg13g2_buf_8. The other slow edges are data nets that the
detailed router took round the zone memory: a zone-unit net with a
half-perimeter of 235 um carried 224 fF at the slow corner, and the global
route had not shown it. The flow's own final report read no parasitics in
this run (extract_parasitics without read_spef), so its slack figure of
+1.160 ns is void.

1.4 Own checks of run K
-----------------------

=================== =====================================================
Check               Result
=================== =====================================================
check-topmetal2     pass, no shape on any TopMetal2 datatype
outline             pass, cells 928,964 um2, antenna diodes 1,230 um2,
                    macros 390,111 um2, 54.5% of a 1908.96 x 1270.08 core
stage-table-routed  pass (no stage over 2.5 ns); lane 0 R1 at -0.074 ns
scan-shift-routed   pass, every chain shifts its pattern at 20 MHz
clock-report        fail, pix_out_data0[1] 0.300 ns from the mean
                    arrival at the slow corner, pclk skew 2.516 ns
fourstate           pass
=================== =====================================================

2 Run L: frozen RTL with the fixes of run K
===========================================

Run L took the RTL of commit 6226ce8 (the zone word registered before the
memory write) from synthesis to GDS with the flow of commit 31183d3. Its
clock stage placed each gate's tree buffer beside the gate and split 13
gated nets into 111 groups of at most 8 sinks within 120 um. A routed ECO
stage followed detailed routing: extraction, repair on the extracted
parasitics, reroute of the changed nets, antenna rounds and fill.

2.1 Flow figures
----------------

================== ============ ============ =======================================
Stage              Slow WNS ns  Slow TNS ns  Note
================== ============ ============ =======================================
5_detail_place     -1.012       -2.88        lane 1 G1 blue, placement estimate
6_clock_tree       -0.692       -3.89        hold met at both corners
7_global_route     -0.936       -54.48       no overflow; hold +0.016 ns fast
8_1_eco, before    -0.420       -3.21        nominal extraction
9_final            -0.459       -2.43        nominal extraction
================== ============ ============ =======================================

Detailed routing ended with 2 violations after 64 rounds and 33 antenna
nets, and two antenna rounds left none. The ECO's first detailed route
stopped on reused wires into off-grid SRAM and port pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(556.8, 0.84) end=(555.84, 49.98), layer Metal5 on net fb_out[15]
   ECO route stopped (DRT-1010); all signal wires are routed again

The full reroute from the global routes ended with no violation; three
frame-bus input nets kept antenna ratios over the limit.

2.2 Sign-off of run L
---------------------

Twenty-four checks passed, DRC (main rules, 0 markers), LVS, routing,
equivalence, gate simulation, power (31.25 mW) and mutants among them.

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -0.70527 ns, u_lane1.linear[2]/Q to u_lane1.compensated_b[12]/D; 71 of 9032 endpoints miss
   FAIL  electrical   slew/func/slow_1p08V_125C: 56 pins over; worst _144963_/C 4.48 ns (at most 2.507)
   FAIL  clocks       slew/func/typ_1p20V_25C: 469.61 ps (at most 150), u_zone.step_q[3]/CLK; 7 of 4316 pins over
   FAIL  antenna      3 nets: fb_in[10], fb_in[69], fb_in[78], ratio up to 253.01
   ERROR ir           drop/VDD: power.sources: ['TopMetal1', 1913.88, 61.34] lies on no wire of VDD
   PASS  ir           drop/VSS: 0.069 % (at most 3)

Hold, removal and the parasitics, power and clock-gate faults of run K are
gone. The worst slow nets now run from cells above the zone memory to cells
below it: an o21ai_1 at (1480, 711) drives one load at (1479, 551), 160 um
of half-perimeter, and the route goes round the macro's west end because
the macro blocks Metal1 to Metal4 over 784 um of the middle band. The ECO's
repair buffered 15 such nets by their Steiner length and left the rest. The
VDD feed points had been generated from run K's floorplan, whose core was
10 um wider.

2.3 Own checks of run L
-----------------------

=================== =====================================================
Check               Result
=================== =====================================================
check-topmetal2     pass
outline             pass; 53% outline core 1934.40 x 1292.76 um, die
                    1954.40 x 1312.76 um (2,565,658 um2)
stage-table-routed  pass (no stage over 2.5 ns); lane 1 G1 at -0.459 ns
                    and K1 at -0.118 ns on nominal extraction
scan-shift-routed   fail: all eight chains shifted their pattern, then the
                    comparison with the stitch report stopped on chain 0's
                    first flop, renamed from fb_out[10] to
                    u_frame_bus.stage2_q[10]; with the script of commit
                    10143e6 and the 144 renames listed by hand in the form
                    the final stage now writes: pass, chains of 551 to 552
                    and 457 flops
clock-report        fail: 7 pclk port registers over 300 ps from the mean
                    at the slow corner, farthest u_zone.zone_read_q[6] at
                    0.382 ns; pclk skew 0.622 ns; SRAM lead 0.06 to 0.52 ns
fourstate           pass
=================== =====================================================

2.4 Follow-up
-------------

Commit 10143e6 puts an sg13g2_buf_8 beside the driver of every net whose
slew at the slow corner exceeds 1.6 ns after the ECO's repair, generates the
VDD and VSS feed points from the frozen floorplan and checks them in make
signoff, and applies the renames in the scan shift comparison.

3 Run M: ECO with buffers on slow nets (failed)
===============================================

Run M repeated run L's ECO stage with the buffers of commit 10143e6 and with
repair allowed to resize across cell footprints. The repair found 19 slew
and 3 capacitance violations, and the new step buffered 31 slow nets.
Legalization then moved cells up to 110.8 um, and the incremental global
route spent 37 minutes in maze routing on one thread before it stopped:

.. code-block:: text

   ECO nets to route again: 3730
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The ECO keeps the cells' footprints again from the next commit, with the
slow-net buffers kept.

4 Run N: ECO with slow-net buffers
==================================

Run N repeated the ECO stage of run L with the footprints kept and an
sg13g2_buf_8 beside the driver of each of 31 nets still slower than 1.6 ns
after repair (commit 3dee491). The incremental global route passed, the
router again refused the reused off-grid wires and routed every signal net
again, and two antenna rounds left no antenna violation. It then went
through `make signoff`, with `--record`.

========================== ================== ==================
Figure                     Run L              Run N
========================== ================== ==================
Setup, slow corner         -0.705 ns (71)     -0.739 ns (87)
Hold, fast corner          +0.041 ns          +0.036 ns
Slew pins over, slow       56, worst 4.48 ns  31, worst 3.16 ns
Capacitance pins over      6, worst 385 fF    6, worst 492 fF
Clock-pin slew, typical    469.6 ps           492.3 ps
Antenna nets over          3                  0
IR drop VDD / VSS          - / 0.069%         0.064% / 0.069%
DRC markers, main rules    0                  0
Own clock report, port     0.382 ns           0.384 ns
registers from the mean
========================== ================== ==================

The sign-off verdict was FAIL only because the antenna and ir rows of run L
were still pending while nothing failed under them; they were removed, and
the rest of the misses stand in signoff/pending with run N's figures. Every
own check passed but the clock report:

.. code-block:: text

   own check check-ir-sources: pass
   own check scan-shift-routed: pass
   own check clock-report: FAIL, log in build/signoff/own/clock-report.log
   FAIL func slow pclk: 7 port registers over 0.300 ns from the mean arrival, farthest u_zone.zone_read_q[6]/CLK at 0.384 ns

The buffers halved the slew violations but moved the worst setup path by
0.03 ns, within the spread of a full reroute. The remaining misses share
the cause found in run L: nets and clock leaves of the zone unit that cross
the middle band round the zone memory, and lane 1's G1 blue multiply
(-0.490 ns in the routed stage table on nominal extraction). Moving the zone
memory out of the band that the zone unit and both lanes cross, and placing
the floorplan on the frozen outline, are the next runs.

5 Run O: upright zone memory on the frozen outline
==================================================

Run O is the first run on the frozen outline, with the zone memory upright
at the east end of the middle band (runs/zone_memory.rst), the zone word on
the memory's middle bits, 20% slew and capacitance margins in every
electrical repair with repeaters on wires over 1500 um, and the frame bus's
stage-2 flops named at synthesis. Global route ended with no overflow and
-0.555 ns after repair; the detailed route had no violation and one antenna
net left, and on extracted parasitics it met setup before the ECO:

.. code-block:: text

   slow  setup WNS    0.009 ns  TNS      0.000 ns
   fast  setup WNS    2.366 ns  TNS      0.000 ns

5.1 ECO route
-------------

The ECO's repair then found 17 slew, 15 fanout and 2 capacitance violations
(with the 20% margins) and 3 setup endpoints, and put in 25 buffers and 26
hold buffers. The incremental global route of the 2,518 nets on and beside
the changed cells then ran for over 35 minutes in maze routing on one
thread, as it had in run M before GRT-0232, and was stopped. The ECO now
removes every signal wire and routes from a full global route, since the
router routed every signal net again in runs L and N anyway (DRT-1010).
The first such run inserted its antenna diodes only after the detailed
route: 124 nets were over, the diodes moved enough cells that the reroute
took 25 minutes, and 126 nets were still over afterwards. That run was
stopped, and the ECO now repairs antennas on the new global routes before
the detailed route, as the global-route stage does. That left 17 nets over
after the detailed route, and the antenna round that followed again took
over 35 minutes to converge, so it was stopped too: the ECO now ends after
its full route, with whatever antenna nets remain. Each change was run on a
copy of the detailed-route database (8_detail_route.odb) with the committed
ECO script at 8 threads, and the result was taken into the flow folder with
its stage stamp, so make reran nothing.

5.2 Sign-off
------------

The routed database went through the whole sign-off run and the own checks
(the targets of make signoff, run side by side by hand to fit the session).
The first sign-off run stopped power and ir on the SPEF, because synthesis
had named the output registers of pix_out_data0 and pix_out_data1 after
their ports:

.. code-block:: text

   error run: the parasitics do not fit the layout (pin pix_out_data1[28]:8 not found)

The final stage now gives such flops a _q suffix and lists the renames for
the routed scan shift; the stage and the GDS were made again, and every
check was run again on them. The figures of run O are listed below against
run N.

========================== ================== ==================
Figure                     Run N              Run O
========================== ================== ==================
Setup, slow corner         -0.739 ns (87)     -0.316 ns (34)
Setup, typical / fast      +1.325 / +2.271 ns +1.755 / +2.449 ns
Hold, fast corner          +0.036 ns          +0.033 ns
Slew pins over, slow       31, worst 3.16 ns  6, worst 0.978 ns
Capacitance pins over      6, worst 492 fF    1, 303.7 fF
Clock-pin slew, typical    492.3 ps           117.8 ps
pclk register skew, slow   0.608 ns           0.484 ns
Port registers from mean   0.384 ns           0.213 ns
Antenna nets over          0                  17
IR drop VDD / VSS          0.064% / 0.069%    0.066% / 0.067%
Power                      31.28 mW           30.09 mW
DRC markers, main rules    0                  0
Lane 1 G1 / K1, stage      -0.490 / -0.066 ns +0.155 / +0.366 ns
table
Lane 0 G1 / K1, stage      +0.341 / +0.334 ns -0.058 / +0.047 ns
table
========================== ================== ==================

Every own check passed but the clock report, which fails on the skew
budget:

.. code-block:: text

   FAIL func slow pclk: register skew 0.484 ns over the budget of 0.300 ns

The worst setup paths are the degamma table write from degamma_index, whose
fanout the ECO's repair split with sg13g2_buf_1 buffers that drive 195 fF
at 1.0 ns slew (-0.316 ns), lane 0's G1 red multiply (-0.277 ns) and lane
0's K1 blue (-0.126 ns). The slew misses are the write data of lane 1's red
and green regamma SRAMs, which one queue drives to all seven macros. The
antenna nets are those that the ECO's full reroute left (section 5.1).
Sizing up the fanout buffers, a buffer tree for the SRAM write data and an
antenna pass that does not move cells are the next ECO round; none of them
was run.

6 Run P: the routed ECO at the sign-off corners
===============================================

Run P is ``make signoff`` in a fresh clone of the repository, with the flow
of commit 7078b1a and the RTL of run O. Stages 1 to 8 (synthesis to the
detailed route) ran in that clone from commit a098689, whose inputs to those
stages are the same files as at commit 7078b1a, so their stage stamps held
when the clone was brought to commit 7078b1a and only the routed ECO and
the stages after it ran again. Stages 1 to 8 came out identical to run O's:
the timing reports of detailed placement, the clock tree and the global
route, the router's violation counts and the antenna report of the
detailed route are byte for byte the same.

6.1 Cause: the flow read other parasitics than the sign-off
-----------------------------------------------------------

Run O's final stage read -0.058 ns at the slow corner where the sign-off
read -0.316 ns, on the same database. The degamma path shows the gap:

.. code-block:: text

   flow     7    0.175    0.902    0.750    2.833 v fanout22770/X (sg13g2_buf_1)   0.153 slack (MET)
   sign-off 7    0.195    1.003    0.823    2.967 v fanout22770/X (sg13g2_buf_1)  -0.316 slack (VIOLATED)

Two differences account for it. The sign-off extracts with the kit's rules
and the technology LEF's cut resistances (20 ohm a Via1 to Via4 cut) and
writes its slow SPEF with ``*C_UNIT 1.12 PF`` and its fast SPEF with
``*C_UNIT 0.88 PF`` (maximum and minimum RC). The flow extracted in a
session in which the platform's RC script had set 2 ohm a cut (its
set_layer_rc -via writes the cut layers of the database), and read one
nominal SPEF at both corners. With the LEF's cut resistances and the
scaled copy, a timing session on run O's final database read the same
path at -0.316 ns (arrival 8.477 ns, required 8.161 ns, as in the sign-off
report), and the flow's two-corner reading became -0.316 ns with a TNS of
-4.122 ns (sign-off: -4.1 ns).

The routed ECO, the final stage, the clock report, the routed stage table
and the SPEF views now use these parasitics (flow/lib/parasitics.tcl).
Read this way, run O's detailed route (and run P's, the same) misses by
-0.177 ns (TNS -1.575 ns) before the ECO, where run O's ECO had read
+0.009 ns.

6.2 Sizing on extracted parasitics
----------------------------------

The resizer, run on a block with a SPEF, warns that it has no estimate for
the nets it changes and times them by wire load models:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

A resized or new cell's nets then count no wire. In the first attempt of
run P's ECO (commit db26307), on its first full reroute, its setup repair took the slow corner
from -0.233 ns to -0.420 ns as it read it (TNS -2.672 to -7.962 ns), with
22 buffers and 15 resized cells. replace_cell keeps a net's extracted
parasitics when its driver changes size, so the ECO now sizes cells one at
a time by it and keeps a move only when the timer reads a gain
(flow/lib/eco_sizing.tcl): drivers of slew and capacitance violations go up
one size a round, each cell of a path below the 0.05 ns margin is tried one
and two sizes up and down, and each clock leaf buffer at a failing path's
capture or launch register is tried one size down or up. A round that
worsens the worst or total slack, hold at the fast corner or the count of
electrical violations is undone. On run O's final database this took the
slow corner from -0.316 ns to -0.176 ns and the electrical violations from
7 to 0, without a new wire.

6.3 Routing the sized cells
---------------------------

The first version of the new ECO sized the block on its first full
reroute and then routed only the nets of the sized and new cells, as the
antenna rounds of the detailed-route stage do (463 violations in their
first iteration, under a minute). With 124 nets' wires removed, the
detailed route routed every net again over the old wires instead:

.. code-block:: text

   ECO round 2 nets to route again: 124
   [INFO DRT-0199]   Number of violations = 33435.
   ...
   [INFO DRT-0199]   Number of violations = 6.     (twentieth iteration)

Extracting in a session of its own (commit db26307) and locking every cell
once for all rounds rather than in each round (commits aae164f and
1fbf158) did not change that, and its cause was not found; with the fill
locked as well, legalization found no room for 24 sized cells (DPL-0036).
These attempts ran in run P's folder and were stopped. The ECO of commit
7078b1a therefore routes the sized block again from a full global route,
as round 1 does, with only the sized and new cells free to move, and runs
no antenna round after it.

6.4 The ECO of run P
--------------------

The stage ran for 1,857 s at 8 threads. Its log gave:

.. code-block:: text

   8_1_eco_before       slow  setup WNS   -0.177 ns  TNS     -1.575 ns
   round 1 repair       RSZ-0038 Inserted 44 buffers in 51 nets; RSZ-0032 Inserted 27 hold buffers
   round 1 antennas     GRT-0012 Found 150 antenna violations ... Found 0 antenna violations (96 diodes)
   round 1 route        DRT-0199 Number of violations = 0
   8_1_eco_round2       slow  setup WNS   -0.233 ns  TNS     -2.672 ns
   round 2 sizing       ECO electrical round 1: 20 pins over, 20 drivers to size up
                        ECO sizing round 2: 9 cells resized, WNS -0.112 TNS -0.469
                        four clock leaf buffers sg13g2_buf_16 -> sg13g2_buf_8, TNS -0.430
                        ECO round 2 cells changed: 57
   round 2 antennas     GRT-0015 Inserted 42 diodes ... Found 0 antenna violations
   round 2 route        DRT-0199 Number of violations = 0
                        ANT-0002 Found 46 net violations.
   9_final              slow  setup WNS   -0.092 ns  TNS     -0.470 ns

The final stage's reading now equals the sign-off's (-0.092 ns, TNS
-0.47 ns). The final full reroute moved the slack from the -0.112 ns that
the sizing read to -0.092 ns, left two SRAM pins over their slew limit
that the sizing had brought under it, routed the beat-pipe head's clock
leaf longer (167.3 ps at typical, 117.8 ps in run O) and left 46 antenna
nets after its antenna repair on the global routes.

6.5 Sign-off
------------

``make signoff`` of run P gave:

.. code-block:: text

   own check clock-report: FAIL, log in build/signoff/own/clock-report.log
   SIGNOFF FAIL nefta_pcu (not signed off): 25 passed; failed: clocks, electrical, record; open: antenna, slack; not applicable: frozen, rebuilt, levels, faults

The other six own checks passed. The electrical check failed on the pending
capacitance row, under which nothing failed any more, and the record on
runs/signoff.csv, which held run O's figures. The figures of run P are
listed below against run O.

========================== ================== ==================
Figure                     Run O              Run P
========================== ================== ==================
Setup, slow corner         -0.316 ns (34)     -0.092 ns (8)
Setup TNS, slow corner     -4.12 ns           -0.47 ns
Setup, typical / fast      +1.755 / +2.449 ns +1.738 / +2.414 ns
Hold, fast corner          +0.033 ns          +0.044 ns
Slew pins over, slow       6, worst 0.978 ns  2, worst 0.814 ns
Slew pins over, typical    4, worst 0.575 ns  0
Capacitance pins over      1, 303.7 fF        0
Clock-pin slew, typical    117.8 ps           167.3 ps (2 pins)
pclk register skew, slow   0.484 ns           0.522 ns
Port registers from mean   0.213 ns           0.266 ns
Antenna nets over          17                 46
IR drop VDD / VSS          0.066% / 0.067%    0.065% / 0.066%
Power                      30.09 mW           30.09 mW
DRC markers, main rules    0                  0
Lane 0 G1 / K1, stage      -0.058 / +0.047 ns -0.090 / -0.092 ns
table
Lane 1 G1 / K1, stage      +0.155 / +0.366 ns +0.007 / +0.211 ns
table
========================== ================== ==================

Run O's stage table was read on the nominal extraction and run P's on the
slow corner's (capacitance times 1.12), so the stage rows are not alike;
the sign-off rows are. Run P is the better database on setup and the
electrical limits, and the worse on antennas and on the clock-pin slew;
release 1.0 is run P, the one database made by one ``make signoff``.
With run P's figures recorded and its rows in signoff/pending, the sign-off
command on the same database ends SIGNOFF OPEN: 26 checks pass, and
antenna, slack, clocks and electrical are open (runs/release.rst).

7 Run Q: the ECO in two stages, sized in place
==============================================

Run Q is ``make signoff`` in a fresh clone of the repository with the flow
of commit 03a214b and the RTL of run O. Its stages 1 to 8 ran in that clone
from commit 2d3a16e, whose inputs to those stages are the same files, and
came out as run O's and run P's (the reports of the clock tree, the global
route and the detailed route, and the router's violation counts, are the
same byte for byte). Only the routed ECO and the stages after it differ.

7.1 Cause: a global route in the session reroutes every net
-----------------------------------------------------------

The detailed route after a change routed only what changed in the
detailed-route stage (its antenna rounds), and every net in the ECO
(section 6.3). The ECO's session runs a full global route before its
detailed route; the detailed-route stage's session runs none. A test on
run P's ECO database in a session of its own, with no global route,
placed 56 antenna diodes with every other cell held and routed again:

.. code-block:: text

   [INFO ANT-0002] Found 46 net violations.
   [INFO GRT-0015] Inserted 56 diodes.
   [INFO DRT-0199]   Number of violations = 634.      (first iteration, one minute)
   [INFO DRT-0199]   Number of violations = 0.
   antennas after: 0

The same antenna round inside the ECO's session, after its full route,
began with 34,432 violations and took 7.5 minutes for its first iteration
alone. The ECO is therefore split: stage 8_1_eco keeps the repair and the
full reroute of round 1, and a new stage 8_2_eco (flow/lib/route_eco_size.tcl)
loads its database in a session without a global route, runs antenna
rounds and sizing rounds there, and routes each change incrementally.

7.2 Sizing in place
-------------------

A resized cell needs new wires at its pins, and the router can reach a pin
only inside its net's guides. Five tests on the ECO database decided how
the second stage sizes cells:

========================================== ============================== ============
Sizing                                     Detailed route                 Slow setup
========================================== ============================== ============
legalized by detailed_placement            stuck at 367 to 371            -
                                           violations, 23 pins not
                                           reached ("pin not visited")
in place, pins overlapping their guides,   stuck at 228 to 232 Metal1     -
old wires kept                             violations (old pin vias
                                           against new pins), 5 pins not
                                           reached
in place, each pin inside one Metal1       205, then 0 violations         -0.129 ns
guide, wires of the changed nets removed
in place, each pin's corners and centre    47, then 0 violations          -0.090 ns
inside the guides, wires removed
in place, half of each pin in its guides   32, then 0 violations          -0.076 ns
(or as much as routed), wires removed
========================================== ============================== ============

The slow-setup figures are the second stage's extracted reading after the
route. The first three tests ran on a first stage without the repair on
placement estimates (section 7.3), the fourth on the first stage as it
now is, and the last on the database that the fourth one left. The
stage now keeps a resized cell in the free space beside it (fill removed),
in its row or two rows either side within 8 um, and only where each signal
pin keeps half its area inside the Metal1 guides of its net or as much as
it had there (flow/lib/eco_sizing.tcl). The clock-leaf moves of run P (a
leaf buffer one size down at a failing path's capture register) need the
small buffer's pins where the large one had them, which no free space
gave, so none was made in place; run R (section 8) makes them with new
guides.

7.3 Repair buffers sized with no wire
-------------------------------------

After the first full reroute, 20 SRAM data pins missed their slew limit at
the slow corner (up to 1.00 ns against 0.595 ns). Their drivers were
sg13g2_buf_1 repair buffers (names wire*) in the row under each SRAM, each
driving the SRAM pin and the next buffer of the chain 130 to 390 um away:
the round-1 repair times the nets it creates with no wire (EST-0027) and
so chose the smallest buffer. Sized in place, at most 8 of the 20 found room to grow. The
first stage now repairs once more on placement estimates after its timing
repair, which gives the new nets their wires: 33 more buffers and one
resized cell, and after the full reroute no pin over any limit at the slow
corner.

7.4 The ECO of run Q
--------------------

Stage 8_1_eco ran for 845 s and stage 8_2_eco for 973 s at 8 threads.
Their logs gave:

.. code-block:: text

   8_1_eco_before       slow  setup WNS   -0.177 ns  TNS     -1.575 ns
   round 1 repair       RSZ-0038 Inserted 44 buffers in 51 nets; RSZ-0032 Inserted 27 hold buffers
   repair on estimates  RSZ-0039 Resized 1 instances; RSZ-0038 Inserted 33 buffers in 37 nets
   round 1 antennas     GRT-0012 Found 140 antenna violations ... Found 0 antenna violations (93 diodes)
   round 1 route        DRT-0199 Number of violations = 0; ANT-0002 Found 21 net violations
   8_2_eco antennas     GRT-0015 Inserted 30 diodes; DRT-0199 313, 13, 4, 0; ANT-0002 Found 0 net violations
   8_2_eco.round1       slow  setup WNS   -0.141 ns  TNS     -0.498 ns; no slew or capacitance pin over
   round 1 sizing       ECO sizing round 3: 3 cells resized, WNS -0.081 TNS -0.251
                        ECO 8_2_eco.round1 cells resized: 35, nets to route again: 103
   round 1 route        DRT-0199 114, 8, 4, 0; ANT-0002 Found 0 net violations
   8_2_eco.round2       slow  setup WNS   -0.074 ns  TNS     -0.286 ns; no move gains, stage ends
   9_final              slow  setup WNS   -0.074 ns  TNS     -0.286 ns

Each route of the second stage began with 114 to 313 violations and took
two to three minutes. No clock leaf was resized: no free space let a
smaller leaf buffer keep its pins in its nets' guides.

7.5 Sign-off
------------

``make signoff`` of run Q gave:

.. code-block:: text

   own check clock-report: FAIL, log in build/signoff/own/clock-report.log
   SIGNOFF FAIL nefta_pcu (not signed off): 26 passed; failed: antenna, clocks, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults

The other six own checks passed. The antenna and clock checks failed only
on their pending rows, under which nothing failed any more (run P's rows
for antennas and the clock-pin slew), and the electrical check on its
pending slew row in the same way and on one new pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane1.u_regamma_r.u_sram.g_256x32.u_macro/A_DOUT[9] 64.08 fF (at most 64)

The SRAM drives that net, whose one load, the capture flop
u_lane1.u_regamma_r.entry_q[9], lies about 240 um from the pin (at 555.4,
136.1 um; the pin at 786.7, 129.9 um), so the wire is most of the load.
The second ECO stage read no capacitance pin over its limit on its last
extraction, and a timing session on the final database reads the pin at
its limit (slack -0.00 at the slow corner). The
figures of run Q are listed below against run P.

========================== ================== ==================
Figure                     Run P              Run Q
========================== ================== ==================
Setup, slow corner         -0.092 ns (8)      -0.074 ns (7)
Setup TNS, slow corner     -0.47 ns           -0.29 ns
Setup, typical / fast      +1.738 / +2.414 ns +1.744 / +2.429 ns
Hold, fast corner          +0.044 ns          +0.038 ns
Slew pins over, slow       2, worst 0.814 ns  0 (worst 0.573 ns)
Capacitance pins over      0                  1, 64.08 fF
Clock-pin slew, typical    167.3 ps (2 pins)  135.2 ps (none over)
pclk register skew, slow   0.522 ns           0.520 ns
Port registers from mean   0.266 ns           0.227 ns
Antenna nets over          46                 0
IR drop VDD / VSS          0.065% / 0.066%    0.066% / 0.066%
Power                      30.09 mW           30.16 mW
Placed cells               71,016             70,994
DRC markers, main rules    0                  0
Lane 0 G1 / K1, stage      -0.090 / -0.092 ns -0.055 / -0.074 ns
table
Lane 1 G1 / K1, stage      +0.007 / +0.211 ns +0.057 / +0.217 ns
table
========================== ================== ==================

Run Q is the better database on every figure but the capacitance pin and
0.006 ns of fast hold, and release 1.0 is run Q (runs/release.rst).

8 Run R: clock leaves sized in place with new guides
====================================================

Run Q's second ECO stage made no clock-leaf move: a smaller leaf buffer
has its pins where the large one had none of its nets' guides. A test on
run Q's final database let the five leaf buffers that the timer chose
(sg13g2_buf_16 to sg13g2_buf_4, each at the capture registers of failing
paths) leave their guides, and gave each moved pin a Metal1 guide over its
gcell and Metal2 and Metal3 guides over the box that joins that gcell to
the net's nearest Metal1 guide (5 to 10 um away):

.. code-block:: text

   ECO clock leaf clkbuf_4_7__f_u_lane0.u_knee_b.clk_stage sg13g2_buf_16 -> sg13g2_buf_4: WNS -0.055 TNS -0.256
   ...
   EXP cells changed: 5 nets: 10 pins patched: 6
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   slow  setup WNS   -0.031 ns  TNS     -0.059 ns      (extracted after the route)

The second stage now does this for clock leaves, within 12 um of a guide
(flow/lib/eco_sizing.tcl, commit 8246100). Run R is ``make signoff`` in
the clone of run Q at that commit: stages 1 to 8_1_eco were up to date,
and 8_2_eco (1,223 s), the final stage and the checks ran again. Its
second stage gave:

.. code-block:: text

   8_2_eco.round1       slow  setup WNS   -0.141 ns  TNS     -0.498 ns
   round 1 sizing       ECO sizing round 3: 3 cells resized, WNS -0.081 TNS -0.251
                        five leaves sg13g2_buf_16 -> sg13g2_buf_4, WNS -0.038 TNS -0.057
                        ECO 8_2_eco.round1 pins given guides: 6; nets to route again: 110
   round 1 route        DRT-0199 107, 7, 4, 0; ANT-0002 Found 0 net violations
   8_2_eco.round2       slow  setup WNS   -0.035 ns  TNS     -0.066 ns
   round 2 sizing       clkbuf_4_7__f_u_lane0.u_knee_b.clk_stage sg13g2_buf_4 -> sg13g2_buf_1: WNS -0.026
                        clkbuf_4_6__f_u_lane0.u_knee_b.clk_stage sg13g2_buf_16 -> sg13g2_buf_4: WNS -0.006 TNS -0.006
   round 2 route        DRT-0199 3, 0; ANT-0002 Found 0 net violations
   8_2_eco.round3       slow  setup WNS   -0.006 ns  TNS     -0.006 ns; no move gains, stage ends

``make signoff`` of run R, with run Q's pending rows, gave:

.. code-block:: text

   own check clock-report: FAIL, log in build/signoff/own/clock-report.log
   SIGNOFF OPEN nefta_pcu (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

   fail setup/func/slow_1p08V_125C: -0.006295 ns (at least 0), u_lane0.compensated_b[1]/Q to u_lane0.u_knee_b.sum_q[18]/D; 1 of 9032 endpoints miss, by 0.006295 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lane1.u_regamma_r.u_sram.g_256x32.u_macro/A_DOUT[9] 64.08 fF (at most 64)

========================== ================== ==================
Figure                     Run Q              Run R
========================== ================== ==================
Setup, slow corner         -0.074 ns (7)      -0.006 ns (1)
Setup TNS, slow corner     -0.29 ns           -0.006 ns
Setup, typical / fast      +1.744 / +2.429 ns +1.744 / +2.429 ns
Hold, fast / typ / slow    +0.038 / +0.072 /  +0.038 / +0.072 /
                           +0.106 ns          +0.106 ns
Clock-pin slew, typical    135.2 ps           135.2 ps
pclk register skew, slow   0.520 ns           0.520 ns
Capacitance pins over      1, 64.08 fF        1, 64.08 fF
Antenna nets over          0                  0
Power                      30.16 mW           30.14 mW
Lane 0 G1 / K1, stage      -0.055 / -0.074 ns +0.001 / -0.006 ns
table
========================== ================== ==================

The clock-leaf moves delayed the capture edges of lane 0's knee and gain
registers without moving the earliest or latest register arrival, so the
skew of the clock report stayed 0.520 ns. Run R is not release 1.0: the
kit's extra DRC rules have not been run on its GDS (they take two hours),
and its views were not written. Its last setup miss, 6 ps on one endpoint,
and the SRAM output pin remain.

9 Run S: SRAM output buffers and setup moves judged singly
==========================================================

Run R left two misses. The capture register of A_DOUT[9] of lane 1's red
regamma SRAM lay 237 um from the pin, and 61.5 fF of wire put the pin at
64.08 fF against its 64 fF limit. Placement had drawn 42 read registers
more than 150 um away from their SRAM outputs, toward the logic that they
feed: 21 on lane 1's red SRAM, 5 on lane 0's green, 2 on lane 0's red and
14 on the zone memory. On run R's final database the read paths of the
regamma SRAMs had 1.53 to 1.63 ns of setup slack at the slow corner, and
the paths from the read registers 1.76 to 2.72 ns.

The last setup miss (-0.006 ns, lane 0's K1 blue) was left by the second
ECO stage's setup sizing, which judged each round as a whole: its last four
rounds were undone because one move in each, while gaining its own
endpoint, lowered another, and five such moves took the worst slack from
-0.006 ns to -0.046 ns:

.. code-block:: text

   ECO sizing start: WNS -0.006 TNS -0.006 hold WNS 0.036 electrical 0
   ECO sizing round 1: 5 cells resized, WNS -0.046 TNS -0.048 hold WNS 0.036 electrical 0
   ECO sizing round 1 undone

Three changes went into the ECO (commit c627db1):

- In the first ECO stage, every SRAM output whose farthest load lies more
  than 150 um away gets an sg13g2_buf_4 just outside the macro's halo in
  front of the pin, ahead of the full reroute (42 outputs);
- setup sizing undoes a move on its own when it lowers the worst slack or
  the total negative slack, breaks hold or adds an electrical violation,
  and goes on with the next cell;
- the clock buffer above a launch register's leaf is tried one and two
  sizes up. In run S it made no move.

Run S is ``make signoff`` in a clone with a copy of run R's build: stages
1 to 8 were up to date, and 8_1_eco (900 s), 8_2_eco (1,834 s), the final
stage and the checks ran again. The figures of its ECO follow.

.. code-block:: text

   8_1_eco, before repair   slow  setup WNS   -0.177 ns  TNS     -1.575 ns
                            ECO buffers on SRAM outputs: 42
                            ECO round 1 cells changed: 145
                            DRT-0199 13770, 3261, 2835, 58, 6, 2, 0
   8_2_eco.round1           slow  setup WNS   -0.140 ns  TNS     -0.857 ns
   round 1 sizing           four rounds, 3 to 5 moves undone singly each, WNS -0.080 TNS -0.448
                            eight leaves sg13g2_buf_16 -> sg13g2_buf_4, WNS -0.049 TNS -0.122
   8_2_eco.round2           slow  setup WNS   -0.050 ns  TNS     -0.211 ns
   round 2 sizing           five leaves of u_lane0.u_knee_b sg13g2_buf_4 -> sg13g2_buf_1, WNS 0.005 TNS 0.000
   8_2_eco.round3           slow  setup WNS    0.005 ns  TNS      0.000 ns; no move gains, stage ends

With run R's pending rows, ``make signoff`` of run S ended as follows:

.. code-block:: text

   own check clock-report: FAIL, log in build/signoff/own/clock-report.log
   FAIL  electrical   19 of 20 items passed, 115 s
           fail pending/capacitance/*: nothing fails under the pending row nefta_pcu:electrical:capacitance/*: remove the row
   FAIL  slack        36 of 37 items passed, 122 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row nefta_pcu:slack:setup/func/slow_1p08V_125C: remove the row
   SIGNOFF FAIL nefta_pcu (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Every check passed on the design, and only the two stale rows failed. They
were removed from signoff/pending.

The table compares run S with run R.

========================== ================== ==================
Figure                     Run R              Run S
========================== ================== ==================
Setup, slow corner         -0.006 ns (1)      +0.005 ns
Setup, typical / fast      +1.744 / +2.429 ns +1.757 / +2.450 ns
Hold, fast / typ / slow    +0.038 / +0.072 /  +0.029 / +0.055 /
                           +0.106 ns          +0.079 ns
Shift setup, slow          +4.834 ns          +4.727 ns
Clock-pin slew, typical    135.2 ps           119.2 ps
Worst SRAM output load     64.08 fF           34.32 fF
pclk register skew, slow   0.520 ns           0.524 ns
Port registers, pclk       0.227 ns           0.221 ns
Antenna nets over          0                  0
Static IR drop, VDD / VSS  0.066 / 0.066%     0.068 / 0.069%
Power                      30.14 mW           30.14 mW
Lane 0 G1 / K1, stage      +0.001 / -0.006 ns +0.012 / +0.009 ns
table
========================== ================== ==================

Setup at the slow corner is met by 5 ps, on lane 1's G1 green
(gain_g_q[7] to compensated_g[16]). The leaves sized down to sg13g2_buf_1
delay the capture edges of lane 0's knee registers, and the clock report's
skew moved from 0.520 to 0.524 ns, still over the 300 ps budget. The
buffered SRAM outputs add one cell to their read paths. Hold at the fast
corner fell from +0.038 ns (lane 0's red SRAM data input A_DIN[26] in run
R) to +0.029 ns (frame bus input fb_in[23] to its first stage); the cause
of that change was not traced.

10 Run T: run S from a fresh clone
==================================

Run T is ``make signoff`` in a fresh clone at commit 1b62131, whose flow
is that of commit c627db1 (run S) and whose signoff/pending holds only the
clock report's row. Every stage ran there, at 8 threads:

.. code-block:: text

   stage 1_synth: done in 84 s
   stage 4_1_global_place: done in 392 s
   stage 5_detail_place: done in 153 s
   stage 6_clock_tree: done in 268 s
   stage 7_global_route: done in 1085 s
   stage 8_detail_route: done in 1275 s
   stage 8_1_eco: done in 856 s
   stage 8_2_eco: done in 1818 s
   stage 9_final: done in 60 s

The databases of stages 1_synth to 6_clock_tree and 8_detail_route to
9_final are byte for byte those of run S (the global-route database
differs in its file but leads to the same detailed route). The two GDS
files differ only in their date records: scripts/gds_digest.py, which
zeroes those dates before hashing, gives 0d3ac169cfb20df6 for both and
69900f254d0b066e for run Q's GDS, and stops on a GDS cut off after 1,000
bytes. ``make signoff`` of run T ended:

.. code-block:: text

   own check clock-report: FAIL, log in build/signoff/own/clock-report.log
   PASS  electrical   19 of 19 items passed, 123 s
   PASS  slack        36 of 36 items passed, 125 s
   SIGNOFF PASS nefta_pcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

and make exited without error, since the clock report's miss stands in
signoff/pending. Its figures are those of run S in section 9. Run T is
release 1.1 (runs/release.rst).
