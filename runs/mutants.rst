.. ================================================================
..  mutants.rst  Mutant survivors and the tests added for them
.. ================================================================

==============================
Run record: mutant survivors
==============================

1 Runs
======

The mutant check of the sign-off command (signoff run --only mutants) first
caught 26 of 30 mutants over all modules and 18 of 20 in control logic, on
the RTL of commit 2ec92d1 with the first bench. Two survivors got better
tests in the protocol run and the reset_pixel case, and the check then caught
27 of 30 and 19 of 20. The CI run on commit 6b1990d gives the same counts
with the same four survivors.

2 Tests added
=============

The survivors that a test could catch are listed below with the test that
now catches them. Each was applied by hand to a copy of the RTL, and the
named run failed on it.

===================================================== ===========================================================
Mutant                                                Test
===================================================== ===========================================================
reg_sync: marked_q stuck at 0 in SYNC_BUSY            protocol run reads STATUS right behind a bundle write and
                                                      during a pixel reset; fails with SYNC_BUSY read as 0
ahb: listed stuck at 1 in table_data_write            protocol run sends unaligned, halfword and aliased
                                                      TABLE_DATA writes to a full queue; fails with OVERFLOW set
===================================================== ===========================================================

3 Survivors left
================

The four survivors below change no output that a functional test can see, by
the reasoning given. None was proved equivalent by the check itself, so they
stay survivors.

============================================ ======================================================================
Mutant                                       Reason
============================================ ======================================================================
dither matrix constant, bit 9 inverted       The entry changes from 7 to 5. (4v + M) >> 4 depends only on the two
                                             upper bits of M, because 4v is a multiple of 4, so every pixel is
                                             unchanged.
scan_in[1] stuck at 1 in the scan_out gate   scan_out differs only with test_mode high. A run that expects scan_in
                                             on scan_out in test mode would fail on the scan-stitched netlist,
                                             where scan_out carries the chain, and every run must pass there.
degamma point 0 never reset                  During a pixel reset the write register is cleared to index 0 and
                                             data 0 and the points' gate is open, so point 0 is written with 0,
                                             its reset value, at every edge of the reset.
queue fabric_seen_q never reset              While the pixel reset holds the fabric-running synchronizer at 0,
                                             fabric_busy is 1 whatever fabric_seen_q holds, and the first edge
                                             after release loads it with 1 in both versions.
============================================ ======================================================================
