.. ================================================================
..  release.rst  Release 1.0 of nefta_pcu: views and release checks
.. ================================================================

=================================
Run record: release 1.0 (run P)
=================================

1 Database and views
====================

Release 1.0 is the routed database of run P, made by ``make signoff`` in a
fresh clone with the flow of commit 7078b1a (runs/routing.rst, section 6).
Its GDS has the sha256 prefix f45266fc8e8e8bc0. ``make views`` then wrote
the views into build/views with 4 threads for its OpenROAD sessions (its
own VIEW_OPENROAD setting, which the stage stamps do not hold); the
manifest names commit 7078b1a. The read-back of ``make check-views`` was
run as its six commands by hand, because a make call in that folder would
have rerun stages 2 to 7 after the picture mishap (README, Status). It
printed:

.. code-block:: text

   block: macro nefta_pcu, CLASS BLOCK, 1954.88 x 1312.76 um
   block: 557 signal pins at the outline, shapes by layer: Metal2 201 Metal4 200 Metal3 156
   block: nefta_pcu_slow.lib, 559 pins, 559 as in nefta_pcu.lef
   slow func: nefta_pcu_slow.spef annotates every driver with a load, 404 drivers without load
   slow func: nefta_pcu_func.sdc read, setup WNS -0.092 ns, hold WNS 0.135 ns
   fast func: nefta_pcu_func.sdc read, setup WNS 2.414 ns, hold WNS 0.044 ns
   read_views slow func: pass

The SPEF views now carry each corner's capacitance scale, so the read-back
gives the sign-off's slow setup (-0.092 ns) and fast hold (+0.044 ns);
run O's views, nominal at both corners, read -0.058 ns where the sign-off
read -0.316 ns. The commands of ``make check-views-fault`` were run by hand
in the same way on run P's views: the read-back failed on the LEF without
pix_out_valid, the slow SPEF without its first net, the SDC naming
pix_out_rdy and the power netlist with one cell off VDD, as it must.

2 Release run
=============

The sign-off command was run three times on run P's database. ``make
signoff`` ran it plainly (runs/routing.rst, section 6.5). A second run with
``--record`` wrote runs/signoff.csv from run P's figures; it ended
SIGNOFF FAIL on clocks and electrical, because signoff/pending still held
run O's rows in that clone. After signoff/pending was given run P's rows,
``signoff run signoff/nefta_pcu.toml --release`` on the release database
gave:

.. code-block:: text

   SIGNOFF FAIL nefta_pcu (not signed off): 26 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The items that it leaves open are listed below.

=========== ================================================================
Check       Item
=========== ================================================================
antenna     46 nets over, worst cumulative ratio 1059.7 on Metal4 at
            u_frame_bus.stage2_q[8]/D; 365.8 at the zone memory's A_DIN[7]
slack       setup at the slow corner, -0.092 ns, 8 of 9,032 endpoints,
            TNS -0.47 ns (lane 0's K1 blue and G1 red)
clocks      clock-pin slew at typical, 167.3 ps on 2 of 4,316 pins
            (pix_out_hsync), in both modes
electrical  slew of lane 0's blue regamma SRAM at the slow corner:
            A_DIN[18] 0.814 ns and A_MEN 0.602 ns (limit 0.595 ns), in
            both modes
=========== ================================================================

The record check passed against the figures just recorded. A plain run of
the sign-off command on the same database, with the same pending rows,
then ended:

.. code-block:: text

   SIGNOFF OPEN nefta_pcu (not signed off): 26 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

3 Extra DRC rules
=================

``make drc-extra`` (signoff/nefta_pcu_drc_extra.toml, the same deck with
the extra rules on) first ran beside run O's sign-off run and was stopped
unfinished. It was run again on run O's GDS (sha256 prefix
a27df5d19424afc2), as ``signoff run signoff/nefta_pcu_drc_extra.toml
--only drc -j 4``, and finished after 7,823 s (2 h 10 min, two of its
parts on one core each for most of it). It ran 862 KLayout rules and found
no marker; the SRAMs are black boxes and density is not checked, as its
notes say. Excerpt: runs/drc_extra_O.txt.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7823 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The extra rules were not run on run P's GDS: they take over two hours,
and run P's GDS came too late in the session for them.

4 Earlier candidate: run O
==========================

Release 1.0 was first recorded from run O (flow of commit e4f4bb2), whose
targets were run by hand in its flow folder rather than by one ``make
signoff``. Its release run gave:

.. code-block:: text

   SIGNOFF FAIL nefta_pcu (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

with 17 antenna nets, -0.316 ns of setup at the slow corner, six SRAM A_DIN
slews and one capacitance pin, a stale pending row of run N under clocks
and run N's figures in the record.
