.. ================================================================
..  release_notes.rst  Nefta-PCU release notes
.. ================================================================

=========================
Nefta-PCU release notes
=========================

1 Release 1.0
=============

Release 1.0 of nefta_pcu is the routed block of run P: RTL of commit
828609a and flow of commit 7078b1a, built by ``make signoff`` in a fresh
clone and written out by ``make views``. It is not signed off: the
sign-off run ends with the misses of section 3, each in signoff/pending,
and the release run ends FAIL on them. A first candidate of release 1.0,
run O (flow of commit e4f4bb2), was recorded at commit 15dcaf8 without one
``make signoff``; run P replaces it.

The release holds the items listed below.

==================== ===========================================================
Item                 Content
==================== ===========================================================
Specification        doc/specification.rst, doc/interface.rst
Integration notes    doc/integration.rst
Review findings      doc/design_review.rst (R1 to R11, S1 to S3, F1 to F8)
Hand-off views       make views: GDS, LEF, netlist and power netlist, Liberty
                     and SPEF at the slow and the fast corner, SDC per mode
Stage table          runs/stage_table_routed.txt (run P), with the clones
                     before and after in runs/stage_table_clones.txt (run O)
Run records          runs/README.rst and the records it lists
==================== ===========================================================

2 Changes since run O
=====================

* The routed ECO, the final stage, the clock report, the routed stage
  table and the SPEF views read the parasitics that the sign-off reads:
  the technology LEF's cut resistances, and the capacitance scaled by 1.12
  at the slow corner and 0.88 at the fast one. The flow and the sign-off
  now read the same slack (runs/routing.rst, section 6.1).
* The routed ECO sizes cells on the extracted parasitics of its first full
  reroute, judging each move by the timer (flow/lib/eco_sizing.tcl), and
  routes the sized block again from a full global route.

3 Open items
============

Each open item stands in signoff/pending with its figure and cause, as
listed below.

==================== ===========================================================
Item                 Figure and cause
==================== ===========================================================
Setup, slow corner   -0.092 ns on 8 endpoints: lane 0's K1 blue and G1 red, whose
                     capture clocks arrive up to 0.21 ns before their launch
                     clocks
SRAM pin slew        two pins of lane 0's blue regamma SRAM, worst 0.814 ns
                     against 0.595 ns, after the ECO's final full reroute
Clock-pin slew       167.3 ps at typical on two registers of the beat-pipe head
                     leaf (limit 150 ps), after the same reroute
Antennas             46 nets; the ECO repairs antennas on its global routes only
pclk skew            0.522 ns against the 300 ps budget (own clock report)
==================== ===========================================================

4 Extra DRC rules
=================

The kit's extra DRC rules ran on run O's GDS to the end: 862 rules, no
marker, 2 h 10 min (runs/release.rst, section 3). They were not run on run
P's GDS.

5 Not run
=========

* The kit's extra DRC rules on run P's GDS.
* An ECO round whose route touches only the changed nets: the detailed
  router routed every net again in each attempt (runs/routing.rst,
  section 6.3).
* A routed run of the clone variant: its global-route repair stopped with
  GRT-0228, so its stage table is taken at the tree stage.
* A typical-corner Liberty model, a shift-mode Liberty model and a
  chip-level placement of the LEF.
* Metal density, current density, capture-mode timing and fault coverage.
