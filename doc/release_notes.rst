.. ================================================================
..  release_notes.rst  Nefta-PCU release notes
.. ================================================================

=========================
Nefta-PCU release notes
=========================

1 Release 1.0
=============

Release 1.0 of nefta_pcu is the routed block of run O: RTL and flow of
commit e4f4bb2, built from the checkout by ``make signoff`` and written
out by ``make views``. It is not signed off: the sign-off run ends OPEN, with the misses of
section 3 in signoff/pending, and the release run ends FAIL on them.

The release holds the items listed below.

==================== ===========================================================
Item                 Content
==================== ===========================================================
Specification        doc/specification.rst, doc/interface.rst
Integration notes    doc/integration.rst
Review findings      doc/design_review.rst (R1 to R11, S1 to S3, F1 to F8)
Hand-off views       make views: GDS, LEF, netlist and power netlist, Liberty
                     and SPEF at the slow and the fast corner, SDC per mode
Stage table          runs/stage_table_routed.txt, with the clones before and
                     after in runs/stage_table_clones.txt
Run records          runs/README.rst and the records it lists
==================== ===========================================================

2 Changes since run N
=====================

* The zone memory stands upright at the east end of the middle band, and
  the zone word uses its middle bits (RTL of nefta_zone, reason: design
  review F1); bench, mutants and coverage passed again on it.
* The floorplan is the frozen outline: die 1954.88 x 1312.76 um.
* Electrical repair keeps 20% slew and capacitance margins, with repeaters
  on wires over 1500 um.
* The routed ECO routes every signal net from a full global route, with
  antenna repair on it.
* The frame bus's stage-2 flops are named at synthesis, and the final stage
  gives flops named after output ports a _q suffix, so the SPEF reads back.
* The clock report also checks the 300 ps skew budget.

3 Open items
============

Each open item stands in signoff/pending with its figure and cause, as
listed below.

==================== ===========================================================
Item                 Figure and cause
==================== ===========================================================
Setup, slow corner   -0.316 ns on 34 endpoints: the degamma table write behind
                     sg13g2_buf_1 fanout buffers, lane 0's G1 red and K1 blue
SRAM write data slew six A_DIN pins, worst 0.978 ns against 0.595 ns: one queue
                     drives all seven macros
Capacitance          one pin at 303.7 fF against 300 fF
Antennas             17 nets after the routed ECO's full reroute
pclk skew            0.484 ns against the 300 ps budget (own clock report)
==================== ===========================================================

4 Extra DRC rules
=================

The kit's extra DRC rules ran on the release GDS to the end: 862 rules,
no marker, 2 h 10 min (runs/release.rst, section 3).

5 Not run
=========

* A further ECO round for the open items above.
* A routed run of the clone variant: its global-route repair stopped with
  GRT-0228, so its stage table is taken at the tree stage.
* A typical-corner Liberty model, a shift-mode Liberty model and a
  chip-level placement of the LEF.
* Metal density, current density, capture-mode timing and fault coverage.
* ``make signoff`` as one command from a clean checkout: its targets (the
  flow, the own checks and the sign-off run) were run by hand in the flow
  folder of run O, and the routed ECO stage was made on a copy of its
  input with the committed script (runs/routing.rst, section 5.1).
