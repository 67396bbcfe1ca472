.. ================================================================
..  release_notes.rst  Nefta-PCU release notes
.. ================================================================

=========================
Nefta-PCU release notes
=========================

1 Release 1.3
=============

Release 1.3 of nefta_pcu is the routed block of run Y: the RTL of commit
cba8a07, which repairs two defects of release 1.2, and the clock stage of
commit a7c4592, built by ``make signoff`` in a fresh clone at commit
a7c4592 and written out by ``make views``. The sign-off command passes on
it in the plain, the record and the release run (SIGNOFF PASS), every own
check passes, and signoff/pending is empty.
Release 1.2 (run W) is replaced; its notes follow in section 6.

The release holds the items listed below.

==================== ===========================================================
Item                 Content
==================== ===========================================================
Specification        doc/specification.rst, doc/interface.rst
Integration notes    doc/integration.rst
Review findings      doc/design_review.rst (R1 to R11, S1 to S3, F1 to F8,
                     C1 to C4, D1 to D3)
Hand-off views       make views: GDS, LEF, netlist and power netlist, Liberty
                     and SPEF at the slow and the fast corner, SDC per mode
Stage table          runs/stage_table_routed.txt (run Y), with the clones
                     before and after in runs/stage_table_clones.txt (run
                     Y against the merged variant at the tree stage)
Run records          runs/README.rst and the records it lists
==================== ===========================================================

2 Changes since release 1.2
===========================

* A fabric reset no longer hides a pixel reset. The hclk synchronizer of
  the pixel reset and the two stages that extend STATUS.PBUSY keep
  sampling through hresetn, so PBUSY is valid from the first cycle after
  hresetn, and a pixel reset seen while hresetn is low sets STATUS.PRESET
  at the first edge after it (block specification, section 8.2). In
  release 1.2 a TABLE_DATA write taken in the first two cycles after
  hresetn survived a pixel reset that began up to 3.7 hclk cycles earlier
  and was written into its table afterwards, PRESET stayed 0 after a pixel
  reset inside hresetn and after a power-up with prst_n released first,
  and STATUS read PBUSY 0 in the first cycle while the pixel domain was
  still in reset.
* The zone overflow count saturates at 2^18 - 1 (block specification,
  section 5.2). In release 1.2 it wrapped, and a zone with exactly 2^18
  overflowing pixels was passed with the neutral knee.
* The bench's protocol, reset_fabric and zones runs test both repairs and
  fail on release 1.2's RTL. The protocol run now expects PRESET 1 after
  power-up, as the interface specification states.
* The clock stage legalizes the clones, leaf buffers and pads before the
  leaf balancing measures them (specification, section 10). Run X, the
  first layout of the repaired RTL with release 1.2's flow, read 0.366 ns
  of pclk register skew, because two pads of one frame-bus leaf had been
  legalized 110 um away (runs/routing.rst, section 14).
* Setup at the slow corner went from +0.014 ns to +0.007 ns. Hold went
  from +0.003 ns to +0.048 ns at the fast corner, from +0.020 ns to +0.100
  ns at the typical corner and from +0.036 ns to +0.192 ns at the slow
  corner. The pclk register skew is 0.234 ns (0.221 ns in release 1.2),
  and the power in the sustained workload 33.74 mW (33.76 mW).
* The pins, floorplan, outline and grid are those of release 1.2.

3 Open items
============

signoff/pending is empty. Setup at the slow corner is met by 7 ps, on
lane 0's blue knee stage. The worst register clock-pin slew at the slow
corner is 154 ps on pix_out_valid's register, 4 ps over the 150 ps for
which the tree is built at that corner; the sign-off's limit of 150 ps at
the typical corner holds there at 106.2 ps (runs/routing.rst, section 15).

4 Extra DRC rules
=================

The kit's extra DRC rules ran to the end on run Y's GDS: 862 rules, no
marker, 4,989 s (runs/release.rst, section 3). The SRAMs are black boxes
to the deck, and density was not checked.

5 Not run
=========

* A routed run of the clone variant: with run O's flow its global-route
  repair stopped with GRT-0228, so its stage table is taken at the tree
  stage, built again with run Y's flow.
* A typical-corner Liberty model, a shift-mode Liberty model and a
  chip-level placement of the LEF.
* Metal density, current density, capture-mode timing and fault coverage.

6 Release 1.2
=============

Release 1.2 of nefta_pcu is the routed block of run W: RTL of commit
828609a and the cloned-gate clock tree, built by ``make signoff`` in a
fresh clone at commit 57902e8, where that tree became the default flow,
and written out by ``make views``. The sign-off command passes on it in
the record and the release run (SIGNOFF PASS), every own check passes,
including the clock report, and signoff/pending is empty. Release 1.1
(run T) is replaced; its notes follow in section 7. Release 1.2 is
replaced by release 1.3.

The release holds the items listed below.

==================== ===========================================================
Item                 Content
==================== ===========================================================
Specification        doc/specification.rst, doc/interface.rst
Integration notes    doc/integration.rst
Review findings      doc/design_review.rst (R1 to R11, S1 to S3, F1 to F8,
                     C1 to C4)
Hand-off views       make views: GDS, LEF, netlist and power netlist, Liberty
                     and SPEF at the slow and the fast corner, SDC per mode
Stage table          runs/stage_table_routed.txt (run W), with the clones
                     before and after in runs/stage_table_clones.txt (run
                     W against the merged variant at the tree stage)
Run records          runs/README.rst and the records it lists
==================== ===========================================================

6.1 Changes since release 1.1
-----------------------------

* Each pclk clock gate is cloned by location before the tree is built: the
  85 pclk gates got 772 clones (97 gate cells became 869), each clone
  driving at most eight registers through one sg13g2_buf_4, and the ungated leaves are delayed to the
  clones' median by a root delay and sg13g2_buf_2 pads (specification,
  section 10). The pclk register skew at the slow corner went from 0.524
  ns to 0.221 ns, within the 300 ps budget, the insertion delay from 1.656
  ns mean and 1.897 ns latest to 1.558 ns and 1.694 ns, and the worst
  register clock-pin slew at the slow corner from 182 ps to 141 ps.
* The SRAM read registers are fixed within 80 um of their SRAM outputs
  after global placement. The first ECO stage found no SRAM output with a
  load over 150 um away and added no buffer (42 in release 1.1); the worst
  SRAM output load went from 34.3 fF to 26.6 fF.
* The global-route repair routes the design again after it, the routed
  clock moves are undone when they take the register skew over 300 ps or a
  clock pin's slew over 150 ps, and the second ECO stage sizes the tree
  buffer above a clone and sizes fast-corner hold paths down.
* Setup at the slow corner went from +0.005 ns to +0.014 ns. Hold at the
  fast corner went from +0.029 ns to +0.003 ns, at the typical corner from
  +0.055 ns to +0.020 ns and at the slow corner from +0.079 ns to +0.036
  ns, each on lane 0's red regamma SRAM input A_DIN[26].
* The power in the sustained workload went from 30.14 mW to 33.76 mW: 2.08
  mW in the clones, 1.14 mW in the tree cells and 0.39 mW in the rest.
* The pins, floorplan, outline, grid and RTL are those of release 1.1.
  ``make TREE=gates`` builds release 1.1's tree.

6.2 Open items of release 1.2
-----------------------------

signoff/pending is empty. Hold at the fast corner is met by 3 ps, after
the sign-off's 50 ps of hold uncertainty, on the write data of lane 0's
red regamma SRAM (regamma_data[26] to A_DIN[26]). It is met and thin: a
change to that path's routing can break it.

6.3 Extra DRC rules of release 1.2
----------------------------------

The kit's extra DRC rules ran to the end on run W's GDS: 862 rules, no
marker, 7,064 s (runs/release.rst, section 6). The SRAMs are black boxes
to the deck, and density was not checked.

7 Release 1.1
=============

Release 1.1 of nefta_pcu is the routed block of run T: RTL of commit
828609a and flow of commit c627db1, built by ``make signoff`` in a fresh
clone at commit 1b62131 and written out by ``make views``. The sign-off
command passes on it, in the plain, the record and the release run
(SIGNOFF PASS). It is not signed off, because the project's own clock
report misses the pclk skew budget (section 7.2). It is replaced by
release 1.2, and release 1.0's notes follow in section 8.

The release holds the items listed below.

==================== ===========================================================
Item                 Content
==================== ===========================================================
Specification        doc/specification.rst, doc/interface.rst
Integration notes    doc/integration.rst
Review findings      doc/design_review.rst (R1 to R11, S1 to S3, F1 to F8)
Hand-off views       make views: GDS, LEF, netlist and power netlist, Liberty
                     and SPEF at the slow and the fast corner, SDC per mode
Stage table          runs/stage_table_routed.txt (run T), with the clones
                     before and after in runs/stage_table_clones.txt (run
                     T against the merged variant at the tree stage)
Run records          runs/README.rst and the records it lists
==================== ===========================================================

7.1 Changes since release 1.0
-----------------------------

* The first ECO stage puts an sg13g2_buf_4 beside each SRAM output whose
  farthest load lies more than 150 um away (42 outputs), ahead of its full
  reroute. The worst SRAM output load went from 64.08 fF, over the 64 fF
  limit, to 34.3 fF.
* The second ECO stage's setup sizing undoes a move on its own where it
  harms the worst slack, the total negative slack, hold or an electrical
  limit, instead of undoing the whole round. Setup at the slow corner went
  from -0.074 ns (release 1.0) and -0.006 ns (run R) to +0.005 ns.
* The pins, floorplan, clock tree and RTL are those of release 1.0. The
  netlist gained the 42 buffers and the sizing of the ECO, and hold at the
  fast corner went from +0.038 ns to +0.029 ns (runs/routing.rst,
  sections 9 and 10).

7.2 Open items of release 1.1
-----------------------------

One item stands in signoff/pending, as listed below.

==================== ===========================================================
Item                 Figure and cause
==================== ===========================================================
pclk skew            0.524 ns against the 300 ps budget (own clock report);
                     both ends are gated branches, each below a subtree of its
                     own; three attempts in runs/clock_tree.rst
==================== ===========================================================

7.3 Extra DRC rules of release 1.1
----------------------------------

The kit's extra DRC rules ran to the end on run T's GDS: 862 rules, no
marker, 6,825 s (runs/release.rst, section 9). They gave the same on run
S's GDS, which holds the same layout.

8 Release 1.0
=============

Release 1.0 of nefta_pcu is the routed block of run Q: RTL of commit
828609a and flow of commit 03a214b, built by ``make signoff`` in a fresh
clone and written out by ``make views``. It is not signed off: the
sign-off run ends with the misses of section 8.2, each in signoff/pending,
and the release run ends FAIL on them. Two earlier candidates of release
1.0 were recorded and are replaced: run O (flow of commit e4f4bb2, commit
15dcaf8), made without one ``make signoff``, and run P (flow of commit
7078b1a, commit 9200b34).

The release holds the items listed below.

==================== ===========================================================
Item                 Content
==================== ===========================================================
Specification        doc/specification.rst, doc/interface.rst
Integration notes    doc/integration.rst
Review findings      doc/design_review.rst (R1 to R11, S1 to S3, F1 to F8)
Hand-off views       make views: GDS, LEF, netlist and power netlist, Liberty
                     and SPEF at the slow and the fast corner, SDC per mode
Stage table          runs/stage_table_routed.txt as of commit 1b22a64 (run Q),
                     with the clones before and after in
                     runs/stage_table_clones.txt (run O)
Run records          runs/README.rst and the records it lists
==================== ===========================================================

8.1 Changes since run P
-----------------------

* The routed ECO is split in two stages. Stage 8_1_eco repairs on the
  extracted routes, repairs once more on placement estimates (its repair
  buffers had been sized with no wire on their nets) and routes the block
  again in full. Stage 8_2_eco runs in a session without a global route,
  where each detailed route after a change routes only what changed: it
  adds antenna diodes where the detailed wires break a ratio and sizes
  cells in place, keeping their pins inside their nets' guides
  (runs/routing.rst, section 7).
* Antennas, the SRAM input slews and the clock-pin slew, open in run P,
  are met; setup at the slow corner went from -0.092 ns to -0.074 ns.

8.2 Open items of release 1.0
-----------------------------

Each open item stands in signoff/pending with its figure and cause, as
listed below.

==================== ===========================================================
Item                 Figure and cause
==================== ===========================================================
Setup, slow corner   -0.074 ns on 7 endpoints: lane 0's K1 blue and G1 red, whose
                     capture clocks arrive 0.21 to 0.26 ns before their launch
                     clocks
SRAM output load     A_DOUT[9] of lane 1's red regamma SRAM, 64.08 fF against
                     64 fF at the slow corner: its capture flop lies about
                     240 um from the pin; the ECO read it under the limit on
                     its own extraction
pclk skew            0.520 ns against the 300 ps budget (own clock report)
==================== ===========================================================

8.3 Extra DRC rules of release 1.0
----------------------------------

The kit's extra DRC rules ran to the end on run Q's GDS: 862 rules, no
marker, 7,015 s (runs/release.rst, section 12), as they did on the GDS of
runs O and P.
