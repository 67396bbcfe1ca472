.. ================================================================
..  README.rst  Nefta-PCU run table
.. ================================================================

==================
Nefta-PCU runs
==================

1 Run table
===========

Every run below is the flow of this repository on the full-size design, with
scan flops and clock gates in, timed at the slow corner (1.08 V, 125 C) with
5% derates and 220 ps of setup uncertainty. Runs A to J stopped after
detailed placement and were timed on parasitics estimated from placement;
hold, overflow and DRC counts do not exist for them (marked "-"). Runs K and
L were routed to GDS and went through the whole sign-off run, whose figures
(extracted parasitics, hold at the fast corner) the table gives for them.

The runs are listed in order below.

=== ========== ========================== ============== ======== ====== ===== ======== === ======== ==============
Run RTL        Change                     Stage reached  WNS ns   TNS ns Hold  Overflow DRC Area mm2 Record
=== ========== ========================== ============== ======== ====== ===== ======== === ======== ==============
S1  2ec92d1    first synthesis, 33 points synthesis      -        -      -     -        -   -        synthesis_size
S2  2ec92d1    first synthesis, 17 points synthesis      -        -      -     -        -   -        synthesis_size
A   2ec92d1    stock global placement     detailed place -3.272   -195.4 -     -        -   -        placement
B   d344a74    timing-driven placement    detailed place -0.802   -9.02  -     -        -   -        placement
C   d344a74    guides per colour strip    detailed place -0.521   -4.96  -     -        -   -        placement
D-F 06bf962 to flow variants, zone fixes  detailed place -1.17 to -10 to -     -        -   -        placement
    aac9d43                                              -1.64    -23
G   e530b1a    heavier timing net weights detailed place -0.733   -3.99  -     -        -   -        placement
H   df43380    R1 normalize, lookup at P0 detailed place -0.457   -3.50  -     -        -   -        placement
I   95280af    D1 weight, lane 0 mux      detailed place -0.595   -1.80  -     -        -   -        placement
J   6b1990d    seed lookup back in R1     detailed place +0.052   0.00   -     -        -   0.853    placement
H0  df43380    clones merged (variant)    detailed place -1.071   -12.29 -     -        -   0.887    placement
K   6b1990d    first clock tree and route GDS            -1.233   -12.49 -1.13 0        1   0.930    routing
L   6226ce8    zone word register, tree   GDS            -0.705   -8.85  +0.04 0        0   0.932    routing
               fixes, routed ECO
M   6226ce8    ECO resizing across        ECO global     -        -      -     stopped  -   -        routing
               footprints, slow-net       route
               buffers
N   6226ce8    ECO with slow-net buffers  GDS            -0.739   -11.50 +0.04 0        0   0.932    routing
T0  6226ce8    frozen outline, zone       global route   -0.660   -131   -     stopped  -   -        zone_memory
               memory flat                repair
O   828609a    frozen outline, zone       GDS            -0.316   -4.12  +0.03 0        0   0.925    zone_memory,
               memory upright, repair                                                                routing,
               margins, ECO full route                                                               release
P   828609a    ECO at the sign-off        GDS            -0.092   -0.47  +0.04 0        0   0.926    routing,
               corners, sizing on                                                                    release
               extracted parasitics
Q   828609a    ECO in two stages: sizing  GDS            -0.074   -0.29  +0.04 0        0   0.926    routing,
               in place, incremental                                                                 release
               routes, antenna rounds
R   828609a    clock leaves sized in      GDS            -0.006   -0.006 +0.04 0        0   0.926    routing
               place with new guides
S   828609a    SRAM output buffers,       GDS            +0.005   0.00   +0.03 0        0   0.926    routing
               setup moves judged singly
T   828609a    run S from a fresh clone,  GDS            +0.005   0.00   +0.03 0        0   0.926    routing,
               SIGNOFF PASS                                                                          release
U   828609a    gates cloned by location,  GDS            -0.048   -0.09  -0.01 0        0   0.929    clock_tree,
               read registers at their                                                               routing
               SRAMs; skew 0.221 ns, not
               released
V   828609a    run U's second ECO stage   GDS            +0.014   0.00   +0.00 0        0   0.929    routing
               again, clone parents and
               hold sized; not released
W   828609a    runs U and V from a fresh  GDS            +0.014   0.00   +0.00 0        0   0.929    routing,
               clone; SIGNOFF PASS,                                                                  clock_tree,
               release 1.2                                                                           release
X   cba8a07    reset and zone-count       second ECO     +0.016   0.00   +0.02 0        0   -        routing
               repair; pclk skew 0.366
               ns after the first ECO
               stage, stopped
Y   cba8a07    clones, leaf buffers and   GDS            +0.007   0.00   +0.05 0        0   0.941    routing,
               pads legalized before                                                                 clock_tree,
               balancing; SIGNOFF PASS,                                                              release
               release 1.3
=== ========== ========================== ============== ======== ====== ===== ======== === ======== ==============

2 Records
=========

* synthesis_size.rst: the first synthesis at both degamma point counts and
  the choice of 17 points.
* mutants.rst: the mutant survivors, the tests added for them and the
  reasons for those left.
* placement.rst: the placement runs, what bound timing in each and the RTL
  changes that followed, with the stage table of the last run.
* clock_tree.rst: the clock tree trials on the run J placement and the
  settings taken from them, run T's tree read by register depth, and the
  trials of the tree with cloned gates (V1 to V7) that led to run U,
  release 1.2's tree (run W) and release 1.3's (runs X and Y).
* routing.rst: runs K, L, M, N, O, P, Q, R, S, T, U, V, W, X and Y from the
  clock tree to GDS, their sign-off runs and own checks, and the fixes
  between them.
* zone_memory.rst: the zone memory's place, trial T0 against run O.
* release.rst: the views, the release run and the extra DRC rules of
  release 1.3 (run Y), release 1.2 (run W), release 1.1 (run T) and release
  1.0 (run Q), with the earlier candidates of runs O and P.

Run K's hold figure is at the slow corner, where its beat-pipe clock arrived
late; its overflow is that of the second global route (the first overflowed
on 25 edges). Area is standard cells without fill. Run L's flow is that of
commit 31183d3 and run N's that of commit 3dee491; runs/routed.png comes
from run N. Trial T0 stopped when the incremental route after its
global-route repair ended in congestion. Run O's flow is that of commit
e4f4bb2.

Run P is ``make signoff`` in a fresh clone with the flow of commit 7078b1a
(runs/routing.rst, section 6); runs/layout_P.png comes from run P. Run Q is
``make signoff`` in a fresh clone with the flow of commit 03a214b
(runs/routing.rst, section 7); runs/layout_Q.png comes from run Q. Run R
is ``make signoff`` in run Q's clone with the flow of commit 8246100
(runs/routing.rst, section 8). Run S is ``make signoff`` with the flow of
commit c627db1 in a clone that held a copy of run R's build, so that it
began at the first ECO stage (section 9). Run T is ``make signoff`` in a
fresh clone at commit 1b62131, whose flow is that of run S, and is release
1.1 (section 10); runs/layout_T.png comes from run T. Runs U and V are
the cloned-gate tree (runs/routing.rst, sections 11 and 12; run V's second
ECO stage was run by hand from run U's database). Run W is ``make
signoff`` in a fresh clone at commit 57902e8, whose default flow is that
tree, and is release 1.2 (section 13); runs/layout_W.png,
runs/clock_depth_W.txt comes from run W.
Run X is ``make signoff`` in a fresh clone at commit cba8a07, the repaired
RTL with release 1.2's flow, stopped in its second ECO stage (section 14).
Run Y is ``make signoff`` in a fresh clone at commit a7c4592, and is
release 1.3 (section 15); runs/layout_Y.png, runs/stage_table_routed.txt,
runs/stage_table_clones.txt (against the merged variant built to the tree
stage with run Y's flow) and runs/clock_depth_Y.txt come from run Y, and
runs/signoff.csv holds its recorded sign-off figures.
