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
