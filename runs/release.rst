.. ================================================================
..  release.rst  Releases of nefta_pcu: views and release checks
.. ================================================================

==============================================================================
Run record: releases 1.3 (run Y), 1.2 (run W), 1.1 (run T) and 1.0 (run Q)
==============================================================================

1 Release 1.3: database and views
=================================

Release 1.3 is the routed database of run Y, made by ``make signoff`` in a
fresh clone at commit a7c4592 (runs/routing.rst, section 15). Its GDS has
the sha256 prefix bce208498f9c9c6a and the date-free digest
fa4a88fa428f8f51 (scripts/gds_digest.py). After runs/signoff.csv was
written from run Y's figures and committed (commit deddb14) and pulled into
the same clone, which changes no stage input, ``make views check-views
check-views-fault`` ran there with 3 threads for its OpenROAD sessions
(its own VIEW_OPENROAD setting). The manifest names commit deddb14, with
no local change. ``make check-views`` printed:

.. code-block:: text

   block: macro nefta_pcu, CLASS BLOCK, 1954.88 x 1312.76 um
   block: 557 signal pins at the outline, shapes by layer: Metal2 201 Metal4 200 Metal3 156
   block: nefta_pcu_slow.lib, 559 pins, 559 as in nefta_pcu.lef
   slow func: nefta_pcu_slow.spef annotates every driver with a load, 246 drivers without load
   slow func: nefta_pcu_func.sdc read, setup WNS 0.007 ns, hold WNS 0.192 ns
   fast func: nefta_pcu_func.sdc read, setup WNS 2.318 ns, hold WNS 0.048 ns
   slow shift: nefta_pcu_shift.sdc read, setup WNS 4.614 ns, hold WNS 0.192 ns
   fast shift: nefta_pcu_shift.sdc read, setup WNS 6.337 ns, hold WNS 0.048 ns
   read_views: nefta_pcu_power.v, 72944 instances, each on VDD (VDD,VDD!,VDDARRAY!) and VSS (VSS,VSS!)

The read-back gives the sign-off's slow setup (+0.007 ns) and fast hold
(+0.048 ns). ``make check-views-fault`` ended without error: the
read-back failed on the LEF without pix_out_valid, the slow SPEF without
its first net, the SDC naming pix_out_rdy and the power netlist with one
cell off VDD, as it must.

2 Release 1.3: release run
==========================

The sign-off command ran three times on run Y's database. ``make
signoff`` ran it plainly, and every check passed, the record of release
1.2's figures included (33.74 against 33.76 mW, 23,740 against 23,734
timed endpoints, each within its tolerance):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nefta_pcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

A run with ``--record`` then wrote runs/signoff.csv from run Y's figures
and ended:

.. code-block:: text

   SIGNOFF PASS nefta_pcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/nefta_pcu.toml --release`` at commit deddb14, with
that file committed and signoff/pending empty, gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nefta_pcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed in the ``make signoff`` run, the clock report
among them (pclk register skew 0.234 ns at the slow corner, budget 0.300
ns).

3 Release 1.3: extra DRC rules
==============================

The kit's extra DRC rules ran on run Y's GDS, started as soon as it was
written, as ``signoff run signoff/nefta_pcu_drc_extra.toml --only drc -j
4`` in the same clone, and ended after 4,989 s with no marker
(runs/drc_extra_Y.txt):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4989 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck ran 862 KLayout rules. The SRAMs are black boxes to it, and
density was not checked.

4 Release 1.2: database and views
=================================

Release 1.2 is the routed database of run W, made by ``make signoff`` in a
fresh clone at commit 57902e8, whose default flow is the cloned-gate clock
tree (runs/routing.rst, section 13). Its GDS has the sha256 prefix
e431aaddd05088cd and the date-free digest f11069864d1bfe63
(scripts/gds_digest.py). After runs/signoff.csv and signoff/pending of
the release were committed (commit 53dd000) and pulled into the same
clone, which changes no stage input, ``make views check-views
check-views-fault`` ran there with 3 threads for its OpenROAD sessions
(its own VIEW_OPENROAD setting). The manifest names commit 53dd000, with
no local change. ``make check-views`` printed:

.. code-block:: text

   block: macro nefta_pcu, CLASS BLOCK, 1954.88 x 1312.76 um
   block: 557 signal pins at the outline, shapes by layer: Metal2 201 Metal4 200 Metal3 156
   block: nefta_pcu_slow.lib, 559 pins, 559 as in nefta_pcu.lef
   slow func: nefta_pcu_slow.spef annotates every driver with a load, 259 drivers without load
   slow func: nefta_pcu_func.sdc read, setup WNS 0.014 ns, hold WNS 0.036 ns
   fast func: nefta_pcu_func.sdc read, setup WNS 2.427 ns, hold WNS 0.003 ns
   slow shift: nefta_pcu_shift.sdc read, setup WNS 4.758 ns, hold WNS 0.036 ns
   fast shift: nefta_pcu_shift.sdc read, setup WNS 6.375 ns, hold WNS 0.003 ns
   read_views: nefta_pcu_power.v, 72206 instances, each on VDD (VDD,VDD!,VDDARRAY!) and VSS (VSS,VSS!)

The read-back gives the sign-off's slow setup (+0.014 ns) and fast hold
(+0.003 ns). ``make check-views-fault`` ended without error: the
read-back failed on the LEF without pix_out_valid, the slow SPEF without
its first net, the SDC naming pix_out_rdy and the power netlist with one
cell off VDD, as it must. A first ``make views`` in the same clone, before
that commit, read back the same figures; its manifest named commit 57902e8
as changed locally (signoff/pending emptied), and it was written again.

5 Release 1.2: release run
==========================

The sign-off command ran three times on run W's database. ``make
signoff`` ran it plainly: 29 checks passed and the record failed, since
runs/signoff.csv held release 1.1's figures:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail power_mw: 33.755, recorded as 30.14 (within 0.603)
           fail timed_endpoints: 23734, recorded as 22190 (within 444)

With the clock report passing, its row was taken out of signoff/pending,
which is now empty. A run with ``--record`` then wrote runs/signoff.csv
from run W's figures and ended:

.. code-block:: text

   SIGNOFF PASS nefta_pcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/nefta_pcu.toml --release`` at commit 53dd000, with
that file and the empty signoff/pending committed, gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS nefta_pcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed in the ``make signoff`` run, the clock report
among them (pclk register skew 0.221 ns at the slow corner, budget 0.300
ns).

6 Release 1.2: extra DRC rules
==============================

The kit's extra DRC rules ran on run W's GDS, started as soon as it was
written, as ``signoff run signoff/nefta_pcu_drc_extra.toml --only drc -j
4`` with an output folder of its own, while the sign-off, record and
release runs went on in the same clone: 862 rules, no marker, 7,064 s
(runs/drc_extra_W.txt). The SRAMs are black boxes to the deck, and density
was not checked.

7 Release 1.1: database and views
=================================

Release 1.1 is the routed database of run T, made by ``make signoff`` in a
fresh clone at commit 1b62131, whose flow is that of commit c627db1
(runs/routing.rst, section 10). Its GDS has the sha256 prefix
b397b6c37d33596d. ``make views`` then wrote the views into build/views of
the same clone, with 3 threads for its OpenROAD sessions (its own
VIEW_OPENROAD setting), and ``make check-views check-views-fault`` ran
there after it, rebuilding the views from the same database first. The
manifest names commit 1b62131. ``make check-views`` printed:

.. code-block:: text

   block: macro nefta_pcu, CLASS BLOCK, 1954.88 x 1312.76 um
   block: 557 signal pins at the outline, shapes by layer: Metal2 201 Metal4 200 Metal3 156
   block: nefta_pcu_slow.lib, 559 pins, 559 as in nefta_pcu.lef
   slow func: nefta_pcu_slow.spef annotates every driver with a load, 404 drivers without load
   slow func: nefta_pcu_func.sdc read, setup WNS 0.005 ns, hold WNS 0.079 ns
   fast func: nefta_pcu_func.sdc read, setup WNS 2.450 ns, hold WNS 0.029 ns
   slow shift: nefta_pcu_shift.sdc read, setup WNS 4.727 ns, hold WNS 0.079 ns
   read_views: nefta_pcu_power.v, 71030 instances, each on VDD (VDD,VDD!,VDDARRAY!) and VSS (VSS,VSS!)

The read-back gives the sign-off's slow setup (+0.005 ns) and fast hold
(+0.029 ns). ``make check-views-fault`` ended without error: the read-back
failed on the LEF without pix_out_valid, the slow SPEF without its first
net, the SDC naming pix_out_rdy and the power netlist with one cell off
VDD, as it must.

Release 1.1's flow stays buildable. ``make gds`` in a fresh clone at
commit 27dca10, where the cloned-gate tree became the TREE=clones setting
and release 1.1's tree was still the default, gave databases of stages
1_synth to 6_clock_tree and 8_detail_route to 9_final (with the DEF and
the netlist) byte for byte those of run T, and a GDS of the same digest
(scripts/gds_digest.py, 0d3ac169cfb20df6). As in runs S and T, the
global-route database differs in its file but leads to the same detailed
route. From commit 57902e8 on, the default is the cloned-gate tree and
``make TREE=gates`` selects release 1.1's; the later change to the second
ECO stage acts only with the cloned gates, and ``make TREE=gates`` has
not been run to the end since.

8 Release 1.1: release run
==========================

The sign-off command ran three times on run T's database. ``make signoff``
ran it plainly and ended SIGNOFF PASS with 30 checks passed. A run with
``--record`` then wrote runs/signoff.csv from run T's figures and ended:

.. code-block:: text

   SIGNOFF PASS nefta_pcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/nefta_pcu.toml --release`` on the same database,
started while the record run was still going, compared its figures with
the file that the record run had written (setup_slack_ns 0.005014,
recorded as 0.005014) and gave:

.. code-block:: text

   SIGNOFF PASS nefta_pcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own clock report, which is no part of the sign-off command, misses the
pclk skew budget (0.524 ns against 0.300 ns) and stands in
signoff/pending, so release 1.1 is not signed off.

9 Release 1.1: extra DRC rules
==============================

The kit's extra DRC rules ran on run S's GDS, started as soon as it was
written, as ``signoff run signoff/nefta_pcu_drc_extra.toml --only drc -j
4`` with an output folder of its own: 862 rules, no marker, 7,017 s
(runs/drc_extra_S.txt). Run T's GDS is that layout. Its database is byte
for byte run S's, and scripts/gds_digest.py, which hashes a GDS with its
date records zeroed, gives 0d3ac169cfb20df6 for both files (69900f254d0b066e
for run Q's). The rules then ran on run T's GDS file itself, after its
views, with 8 jobs: 862 rules, no marker, 6,825 s (runs/drc_extra_T.txt).

10 Release 1.0: database and views
==================================

Release 1.0 is the routed database of run Q, made by ``make signoff`` in a
fresh clone with the flow of commit 03a214b (runs/routing.rst, section 7).
Its GDS has the sha256 prefix 24c03d6c145d7810. ``make views`` then wrote
the views into build/views of the same clone, with 3 threads for its
OpenROAD sessions (its own VIEW_OPENROAD setting, which the stage stamps do
not hold), and ``make check-views`` and ``make check-views-fault`` ran
there after it with 2 threads; each rebuilt the views from the same
database first, and the manifest names commit d502be0, whose flow is that
of commit 03a214b. ``make check-views`` printed:

.. code-block:: text

   block: macro nefta_pcu, CLASS BLOCK, 1954.88 x 1312.76 um
   block: 557 signal pins at the outline, shapes by layer: Metal2 201 Metal4 200 Metal3 156
   block: nefta_pcu_slow.lib, 559 pins, 559 as in nefta_pcu.lef
   slow func: nefta_pcu_slow.spef annotates every driver with a load, 404 drivers without load
   slow func: nefta_pcu_func.sdc read, setup WNS -0.074 ns, hold WNS 0.106 ns
   fast func: nefta_pcu_func.sdc read, setup WNS 2.429 ns, hold WNS 0.038 ns
   slow shift: nefta_pcu_shift.sdc read, setup WNS 4.834 ns, hold WNS 0.106 ns
   read_views: nefta_pcu_power.v, 71001 instances, each on VDD (VDD,VDD!,VDDARRAY!) and VSS (VSS,VSS!)

The read-back gives the sign-off's slow setup (-0.074 ns) and fast hold
(+0.038 ns). ``make check-views-fault`` ended
without error: the read-back failed on the LEF without pix_out_valid, the
slow SPEF without its first net, the SDC naming pix_out_rdy and the power
netlist with one cell off VDD, as it must.

11 Release 1.0: release run
===========================

The sign-off command ran three times on run Q's database. ``make signoff``
ran it plainly (runs/routing.rst, section 7.5). After signoff/pending was
given run Q's rows, a run with ``--record`` wrote runs/signoff.csv from run
Q's figures and ended:

.. code-block:: text

   SIGNOFF OPEN nefta_pcu (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

``signoff run signoff/nefta_pcu.toml --release`` on the release database,
with the same rows, then gave:

.. code-block:: text

   SIGNOFF FAIL nefta_pcu (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

The items that it leaves open are listed below.

=========== ================================================================
Check       Item
=========== ================================================================
slack       setup at the slow corner, -0.074 ns, 7 of 9,032 endpoints,
            TNS -0.29 ns (lane 0's K1 blue and G1 red)
electrical  capacitance of A_DOUT[9] of lane 1's red regamma SRAM at the
            slow corner, 64.08 fF (limit 64 fF), in both modes
=========== ================================================================

The record check passed against the figures just recorded. The own clock
report, which is no part of the sign-off command, misses the pclk skew
budget (0.520 ns against 0.300 ns) and stands in signoff/pending.

12 Release 1.0: extra DRC rules
===============================

``make drc-extra`` (signoff/nefta_pcu_drc_extra.toml, the same deck with
the extra rules on) was run by hand as ``signoff run
signoff/nefta_pcu_drc_extra.toml --only drc -j 4`` with an output folder of
its own, on the GDS of three runs. On run Q it started when run Q's GDS
had been written; it made its copy of the GDS and compared it with the
database in its first five minutes, long before run R (runs/routing.rst,
section 8) wrote that clone's build again:

======= ==================== ======== ======= ==========================
Run     GDS sha256 prefix    Rules    Markers Time
======= ==================== ======== ======= ==========================
O       a27df5d19424afc2     862      0       7,823 s (runs/drc_extra_O.txt)
P       f45266fc8e8e8bc0     862      0       7,085 s (runs/drc_extra_P.txt)
Q       24c03d6c145d7810     862      0       7,015 s (runs/drc_extra_Q.txt)
======= ==================== ======== ======= ==========================

The SRAMs are black boxes and density is not checked, as the notes of
each run say:

.. code-block:: text

   note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
   note: density was not checked

13 Earlier candidates of release 1.0: runs P and O
==================================================

Release 1.0 was recorded from run P (flow of commit 7078b1a, commit
9200b34) before run Q replaced it. Its views read back with slow setup
-0.092 ns and fast hold +0.044 ns, and its release run gave:

.. code-block:: text

   SIGNOFF FAIL nefta_pcu (not signed off): 26 passed; failed: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

with 46 antenna nets, -0.092 ns of setup at the slow corner on 8
endpoints, a clock-pin slew of 167.3 ps at typical on two pins, and two
SRAM input slews over their limit. A make call for its layout picture with
its own OPENROAD setting reran stages 2 to 6 in its folder afterwards (the
stage stamp holds the command); the sign-off inputs had been written
before and were not touched.

Release 1.0 was first recorded from run O (flow of commit e4f4bb2), whose
targets were run by hand in its flow folder rather than by one ``make
signoff``. Its release run gave:

.. code-block:: text

   SIGNOFF FAIL nefta_pcu (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

with 17 antenna nets, -0.316 ns of setup at the slow corner, six SRAM A_DIN
slews and one capacitance pin, a stale pending row of run N under clocks
and run N's figures in the record.
