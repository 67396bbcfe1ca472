.. ================================================================
..  release.rst  Release 1.0 of nefta_pcu: views and release checks
.. ================================================================

=================================
Run record: release 1.0 (run O)
=================================

1 Database and views
====================

Release 1.0 is the routed database of run O, built by the flow of commit
e4f4bb2 (runs/routing.rst, section 5). Its GDS has the sha256 prefix
a27df5d19424afc2. ``make check-views`` wrote the views into build/views and
read each back; the manifest names that commit with "-dirty", because
signoff/pending and the documents were still being edited, while no flow
file differed from the commit. The read-back printed:

.. code-block:: text

   block: macro nefta_pcu, CLASS BLOCK, 1954.88 x 1312.76 um
   block: 557 signal pins at the outline, shapes by layer: Metal2 201 Metal4 200 Metal3 156
   block: nefta_pcu_slow.lib, 559 pins, 559 as in nefta_pcu.lef
   slow func: nefta_pcu_func.sdc read, setup WNS -0.058 ns, hold WNS 0.154 ns
   fast func: nefta_pcu_func.sdc read, setup WNS 2.416 ns, hold WNS 0.039 ns
   read_views slow func: pass

``make check-views-fault`` failed on the damaged LEF, SPEF, SDC and power
netlist, as it must. The slack figures of the read-back use the kit's
nominal extraction without the sign-off command's 12% capacitance margin at
the slow corner, so they are better than the sign-off figures.

2 Release run
=============

``signoff run signoff/nefta_pcu.toml --release`` on the release database
gave:

.. code-block:: text

   SIGNOFF FAIL nefta_pcu (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

The items that it leaves open are listed below.

=========== ================================================================
Check       Item
=========== ================================================================
antenna     17 nets over, worst ratio 445.49 on Metal4 at the zone
            memory's A_BM[21]
slack       setup at the slow corner, -0.316 ns, 34 of 9,032 endpoints
electrical  slew of six SRAM A_DIN pins at the slow corner (worst 0.978 ns)
            and four at typical (worst 0.575 ns), in both modes; one
            capacitance pin at 303.7 fF
clocks      the pending row of run N's clock-pin slew, under which nothing
            failed (since removed)
record      runs/signoff.csv still held run N's figures (since recorded from
            run O)
=========== ================================================================

The release run read signoff/pending as it stood at its start, with run
N's rows; those rows have since been replaced by run O's.

3 Extra DRC rules
=================

``make drc-extra`` (signoff/nefta_pcu_drc_extra.toml, the same deck with
the extra rules on) first ran beside the sign-off run and was stopped
unfinished. It was run again on the release GDS (sha256 prefix
a27df5d19424afc2), as ``signoff run signoff/nefta_pcu_drc_extra.toml
--only drc -j 4``, and finished after 7,823 s (2 h 10 min, two of its
parts on one core each for most of it). It ran 862 KLayout rules and found
no marker; the SRAMs are black boxes and density is not checked, as its
notes say. Excerpt: runs/drc_extra_O.txt.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7823 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
