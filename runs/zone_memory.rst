.. ================================================================
..  zone_memory.rst  Zone memory placement on the frozen outline
.. ================================================================

==================================================
Run record: zone memory placement, trial T0, run O
==================================================

1 Cause
=======

Run N missed setup at the slow corner by 0.739 ns on lane 1's G1 blue
multiply. Its worst path, from the signoff timing report:

.. code-block:: text

   Startpoint: u_lane1.u_reciprocal.gain_b_q[8]
   Endpoint: u_lane1.compensated_b[12]
        1   79.1259    1.0347    0.8388    8.8586 ^ _129057_/X (sg13g2_xor2_1)
        1   16.0756    0.0772    0.3914    9.2500 ^ place11985/X (sg13g2_buf_8)
                                          -0.7390   slack (VIOLATED)

The multiplier's cells stood at x 330 to 530 um, in the west strip beside
the degamma output, and its result crossed 460 um to the register in the
blue strip, the last 79 fF driven by an sg13g2_xor2_1. Run N's placement
(runs/zone_before_N.png, flops by unit: lane 0 blue, lane 1 green, zone unit
orange, macros grey) shows why. The zone unit's registers gathered on the
south (pin) side of the flat zone memory, over lane 1's green and blue
strips, and lane 1's colour logic was pushed west. The same picture shows
lane 0's strips, above the memory, in place. After the tree the worst path
was again lane 1's G1 blue multiply (-0.692 ns, from u_lane1.linear[4]).
Nets between the lanes were routed round the memory, among them the
clock-gate enable with a 3.158 ns slew (runs/routing.rst).

2 Trials
========

Both trials used the frozen outline (core 1,934.88 x 1,292.76 um) and the
flow of commit 828609a apart from the zone memory.

* T0: the memory flat (R0) across the middle band, flush east, as in run N.
* Run O: the memory upright (R270), pins facing west, near the east end of
  the middle band, the zone unit guided into a 160 um band between the
  lanes, the zone word moved to the memory's middle bits (design review F1)
  and each colour's linear value started at the west end of its strip.

The figures below are the stages' own reports at the slow corner. Zone-unit
nets are the signal nets with a pin on a zone unit cell, globally routed on
each run's clock-tree database without repair by scripts/zone_detour.tcl
(make zone-detour); the detour is the routed length over the half-perimeter
length.

============================== ================== ================== ==================
Figure                         Run N (old core)   T0 (flat)          Run O (upright)
============================== ================== ================== ==================
Detailed placement WNS         -1.012 ns          +0.051 ns          -0.120 ns
After the tree, WNS / TNS      -0.692 / -3.89 ns  -0.856 / -7.60 ns  -0.551 / -1.51 ns
Global route, before repair    -2.139 / -339 ns   -4.675 / -304 ns   -1.163 / -214 ns
Global route, after repair     -0.936 / -54.5 ns  -0.660 / -131 ns,  -0.555 / -25.7 ns
                                                  then GRT-0116
Global route overflow          0                  0, congestion in   0
                                                  the repair route
Zone-unit nets                 1,988              2,022              2,058
Routed / half-perimeter        229.3 / 151.9 mm   222.5 / 148.8 mm   350.6 / 256.5 mm
Detour                         1.51               1.50               1.37
============================== ================== ================== ==================

T0 lost 4.7 ns at global route before repair and its incremental route
after repair ended in congestion:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

Run O routed with no overflow before and after repair. Its zone-unit nets
detour less, but they are half as long again, because the unit now sits in
the band between the lanes and reaches all six colour strips, where it had
sat beside lane 1. The worst paths after its global-route repair are
lane 0's G1 red and blue multiplies and lane 0's K1 blue (-0.555 to
-0.454 ns); lane 1's blue G1 is no longer among them. The placed picture of
run O is runs/zone_after_O.png.

3 Decision
==========

The upright memory was taken (specification, section 11.2) and reviewed
(design review, findings F1 to F8). Run O went on to detailed routing from
this global route, although its setup was 0.45 ns short of the 0.1 ns aimed
at before routing, because no further floorplan run fitted in the session.

4 Not checked
=============

No third floorplan (the memory in the west strip or along the south edge)
was run. The trials were judged at global route with one seed.
