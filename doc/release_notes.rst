.. ================================================================
..  release_notes.rst  Nefta-PCU release notes
.. ================================================================

=========================
Nefta-PCU release notes
=========================

1 Release 1.0
=============

Release 1.0 of nefta_pcu is the routed block of run Q: RTL of commit
828609a and flow of commit 03a214b, built by ``make signoff`` in a fresh
clone and written out by ``make views``. It is not signed off: the
sign-off run ends with the misses of section 3, each in signoff/pending,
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
Stage table          runs/stage_table_routed.txt (run Q), with the clones
                     before and after in runs/stage_table_clones.txt (run O)
Run records          runs/README.rst and the records it lists
==================== ===========================================================

2 Changes since run P
=====================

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

3 Open items
============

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

4 Extra DRC rules
=================

The kit's extra DRC rules ran to the end on run Q's GDS: 862 rules, no
marker, 7,015 s (runs/release.rst, section 3), as they did on the GDS of
runs O and P.

5 After the release
===================

The flow at commit 8246100 also sizes clock leaf buffers in the routed ECO
and gives their moved pins new guides. Its ``make signoff`` (run R) read
-0.006 ns of setup at the slow corner on one endpoint, with the other
figures as in run Q (runs/routing.rst, section 8). Run R is not part of
release 1.0: its extra DRC rules and views were not run.

6 Not run
=========

* The kit's extra DRC rules and the views on run R's database.
* A routed run of the clone variant: its global-route repair stopped with
  GRT-0228, so its stage table is taken at the tree stage.
* A typical-corner Liberty model, a shift-mode Liberty model and a
  chip-level placement of the LEF.
* Metal density, current density, capture-mode timing and fault coverage.
