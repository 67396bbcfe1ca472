.. ================================================================
..  synthesis_size.rst  First synthesis and the degamma point count
.. ================================================================

==============================================
Run record: first synthesis and DEGAMMA_POINTS
==============================================

1 Runs
======

The full-size RTL (two lanes, 96 zones, six regamma SRAMs and the zone
memory) was synthesized with the flow's own Yosys script (flow/lib/synth.tcl:
read_slang, generic synthesis with Booth multipliers and a Kogge-Stone adder
map, ABC with the area script at 7.27 ns, slow Liberty) once for each
accepted point count. The RTL is that of commit 2ec92d1. Logic cells exclude
buffers and ties, as the specification counts them.

The counts are given below, from two scratch builds of the synthesis stage
(reports/1_synth_cells.txt and 1_synth_stat.txt).

=================== ================ ================
Figure              33 points        17 points
=================== ================ ================
Logic cells         59,909           56,324
Buffers from ABC    61,409           57,563
Flops               4,341            4,117
Clock gates         96               96
Logic area          733,907 um2      695,877 um2
Buffer area         740,800 um2      739,800 um2
Macro area          390,111 um2      390,111 um2
=================== ================ ================

2 Decision
==========

Both counts lie well above the planned 34,000 cells, and 17 points come
nearer, so DEGAMMA_POINTS is 17 (the top's default and the flow's setting).
The cases and the model were regenerated for 17 points, and every bench run
passes with them.

The excess comes from the lane datapath. Each lane holds about 13 multipliers
(two in the reciprocal, three gain, three knee, three regamma and the degamma
interpolation), built as carry-save trees that meet the 7.27 ns stages, and a
lane alone maps to about 25,700 logic cells. Yosys's own Booth multipliers
gave about 20,450 cells a lane but missed the K1 and R1 stages by up to
1.6 ns before placement. No function was cut or padded to move the count.
The buffers are removed before placement and the design is buffered again by
repair, so they do not enter the area that sizes the core.

3 Not checked
=============

The counts at 33 points were taken once, on this RTL, and not repeated after
later RTL changes.
