.. ================================================================
..  design_review.rst  Review findings of the Nefta-PCU plan
.. ================================================================

===================================
Nefta-PCU design review findings
===================================

1 Findings
==========

The plan was reviewed by working concrete cases through it. Each finding
below has a failing case, its severity, the fix taken into the
specification, and the test or run that covers it. Findings R1 to R11 come
from the first review, S1 to S3 from a second review of the plan, and F1 to
F8 from the review of the floorplan change that stands the zone memory
upright at the east end of the middle band (specification, section 11.2),
C1 to C4 from the review of the clock plan with cloned clock gates
(specification, sections 9 and 10), and D1 to D3 from the review of the
repair that samples the pixel reset on hclk through hresetn (specification,
section 8).

The findings are listed in the table below.

==== ======== ============================================ ============================================ ==================================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ==================================
R1   high     The regamma table needed 288 entries, so     Entries 0 to 31 cover codes 0 to 127 in      model sweep of all 16384 knee
              knee outputs 8192 to 16383 wrapped onto      steps of 4, octaves 7 to 13 get 32 entries   outputs (model/sweeps.py); bench
              the darkest entries.                         each, 256 in all.                            run regamma_edges
R2   high     gain = round(2^23 / b) contradicted the      The gain is the Newton result of section     model sweep of all 4096 codes;
              one-step Newton result for about 500 of      3.3, with its error bound stated.            bench run backlight
              the 3840 codes.
R3   high     Row 11's statistics were written after the   Frame end writes row 11, then computes and   bench run zones
              knee update, so zones 88 to 95 never got a   clears, then reads row 0.
              knee from their own counts.
R4   medium   The queue drained into an SRAM whose         Regamma writes are blocked by an active      bench runs stalls (edge stalls,
              address register was capturing the first     beat in K2, and in M1 while stalled;         queue busy through video)
              active beat of a line.                       degamma writes by one in D1.
R5   medium   Full-scale codes rounded to 1024 and         I1 saturates at 4095, T1 at 1023.            bench run regamma_edges (16
              wrapped to 0.                                                                             positions, 4 rotations)
R6   high     A transfer in the first cycle after          hresetn resets the slave directly and is     bench runs reset_fabric,
              hresetn rose was lost behind a reset         synchronized only into the pixel domain.     reset_sweep
              synchronizer.
R7   high     After hresetn alone a stale queue slot       Flushes clear pointers and pointer           bench runs reset_fabric,
              drained into a table.                        synchronizers and hold not-empty low.        reset_sweep
R8   medium   A full queue held the AHB bus while the      A write to a full queue gets ERROR and       bench run tables
              pixel output was stalled.                    sets a sticky flag.
R9   high     Zone select and long wires did not fit       Parameters are selected one cycle early      routed stage table of run T
              K1 and G1.                                   into per-colour registers; the gain is       (slow corner, maximum RC):
                                                           cloned per colour.                           both lanes meet every stage
                                                                                                        (lane 1 G1 +0.005, K1 +0.157
                                                                                                        ns; lane 0 G1 +0.012, K1
                                                                                                        +0.009 ns)
R10  high     R1 did not fit one cycle with scan flops.    Floor and normalization moved ahead of the   placed timing, routed stage
                                                           P0 register; R1 holds the seed ROM and the   table (runs/): R1 +0.770 and
                                                           first multiply; latency stays 10.            +0.982 ns
R11  medium   The SRAM row did not fit the die at 53%.     100 um channel, 10 um gaps, positions        floorplan check in CI; measured
                                                           derived from the core width.                 utilization 55.2% (run L)
S1   high     A flush asserted asynchronously by the       Flushes are synchronized on assertion too,   scripts/check_reset_domains.tcl
              other domain's reset changed a live          pops blocked before pointers clear, and      (no path from either reset into
              SRAM's address and data between edges.       the incoming pointer passes one stage more.  the other domain's reset pins or
                                                                                                        SRAM inputs); bench run
                                                                                                        reset_sweep
S2   high     After a reset of one domain the two copies   Either reset initializes both handshake      bench runs reset_pixel,
              of the control registers disagreed           halves; a pixel reset clears ENABLE on the   reset_fabric, reset_sweep
              indefinitely.                                fabric side; the bundle is sent again.
S3   medium   A source gap inside an active line let the   Bubbles carry the DE of the last accepted    bench run stalls (gaps with the
              queue drain mid-line.                        beat.                                        queue busy)
F1   high     Turned upright (R270), the zone memory       The zone word moves to macro bits 14 to 49   floorplan of run O: used pins at
              puts bit 0 at its north end, so 55 of the    (RTL), centred on the pin face; the read     y 425 to 888; zone flops by strip
              72 used data pins (bits 0 to 35) lay in      registers start in a column along it.        in the placed picture of run O
              lane 0's blue strip, up to 308 um north of
              the zone unit's band.
F2   medium   The feed points of section 11.3 (533 and     Feed points regenerated from the frozen      make check-ir-sources; IR check
              504) came from run N's smaller core, and     floorplan; the strap phase is set once in    of run O; supply-pin via check in
              the memory's place depends on where a VDD    the floorplan script and the memory is       CI
              strap crosses its short VDD pins.            placed from it.
F3   low      Section 11.3 described Metal5 straps over    Section 11.3 describes the grid as built.    floorplan check (straps by
              the cells that the grid does not have.                                                    layer); IR check of run O
F4   medium   The upright memory's pins are reached only   None in the plan; the router's pin access    detailed route of run O: 0
              by Metal2 stubs running west, against        decides.                                     router violations
              Metal2's direction, with pins 0.51 um
              apart.
F5   low      The blue strips shrink to about 119,600      None; the guides are not fences, so the      global route overflow and placed
              um2 a lane, against about 190,000.           logic can spread west.                       timing of run O
F6   low      The zone gain copy in lane 0's R2 would      The copy keeps no guide into the band and    R2 slack of lane 0 in the routed
              miss R2 if drawn 0.5 to 1.2 mm east into     stays with the reciprocal.                   stage table of run O
              the band.
F7   low      Section 4 gave 0.9 ns of SRAM input hold,    Section 4 gives 1.05 ns for the zone         hold at every corner in the
              which holds for the regamma macro only; the  memory.                                      sign-off run of run O
              zone memory's A_DIN needs 1.05 ns.
F8   low      The die's margins are 10.08, 9.92, 11.34     Section 11.1 states the margins.             make outline
              and 8.66 um, not 10 um on each side.
C1   medium   The routed clock-leaf sizing tries a         A clock move is undone when the slew at      second ECO stage of run U (six
              capture leaf two sizes down. A clone's       the clock pins it drives exceeds 150 ps      moves undone at 0.166 to 0.233
              sg13g2_buf_4 as sg13g2_buf_1 gives eight     (flow/lib/eco_sizing.tcl).                   ns), make clock-depth (141 ps)
              registers about 240 ps of slew at the
              slow corner, and only the Liberty limit of
              2.5 ns was checked.
C2   low      The routed skew guard read the late          The limit is scaled by the 5% derate, and    second ECO stage of run U (late
              arrival (5% over the midpoint skew) and      a move may keep a skew that is already       skew 0.232 ns, moves kept)
              undid every move once the skew was over      over it if it makes it no worse.
              300 ps, which would silently drop the
              setup gain of that stage.
C3   low      The SRAM clock pins join the tree after      None; the join is measured by the tree       make clock-report of run U
              the leaf balancing, and a far net's stub     stage's clock report (skew 0.207 ns in
              (up to about 80 fF) can delay that net's     run U) and by the routed clock report.
              other sinks by about 50 ps.
C4   low      The specification said every clone has the   The wording was corrected; the leaf          make clock-depth
              same delay, but its leaf buffer's delay      balancing measures the difference.
              follows the group (about 136 to 183 ps at
              the slow corner).
D1   low      The interface specification said the first   The row states only that PBUSY is valid      bench run protocol (reads STATUS
              STATUS read after hresetn shows PBUSY and    from the first cycle; PRESET follows PBUSY   in cycle 1 at 21 prst_n offsets)
              PRESET. With prst_n falling 5 to 20 ns       by one cycle, as section 3 gives.
              before the release it read 0xC00 (PBUSY
              without PRESET), because PRESET is set the
              cycle after PBUSY rises.
D2   low      Section 8.3 said the pixel side clears its   Section 8.3 states that the synchronizer is  bench runs reset_fabric,
              write-pointer synchronizer during the        not cleared and why it holds zero in time.   reset_sweep
              fabric flush; only prst_n resets it.
D3   low      Section 8.2 left the record of a pixel       Sections 8.1 and 8.2 list it.                make fourstate (no control output
              reset seen during hresetn out of the flops                                                unknown after reset)
              without reset.
==== ======== ============================================ ============================================ ==================================

2 Checked and holding
=====================

Macro areas and the 5.19 ns read time, the SRAM tie-offs, the two-entry
output buffer, the ranges of the gain and of c, the layer directions, the pin
counts per edge, the frame bus in its channel, the SRAM input hold at both
corners, the static IR estimate and the planned latency of 10 cycles were
worked through and held.

For the floorplan change, the outline arithmetic (564.80 + 100 + 3 x 416.64
+ 2 x 10.08 = 1,934.88 um), the legality of R270 for the zone memory, the
gaps of about 134 um to the SRAM rows, the clock pin at the middle of the
memory's face, the via stacks where five TopMetal1 straps cross the memory's
supply pins, the Metal5 tracks left over it, the 65 east pins in their
gaps, and the zone memory's read path into the band (about 5.2 ns of 6.8 ns
allowed) were worked through and held.

For the clock plan with cloned gates, scan shift and test_mode (every clone
takes scan_en), the clock-gating setup and hold at a clone's enable, hold
between registers under different clones, the scaling of the balanced
leaves from the slow to the fast corner, the OCV on the unshared clock
path, the reach of the SRAM lead, the grouping limits and the clone names
were worked through and held. Power and the routed insertion delay were
left to the release run: run W (release 1.2) read 33.76 mW in the
sustained workload, against 30.14 mW for release 1.1, and 1.558 ns mean
and 1.694 ns latest pclk insertion at the slow corner, within the 2.0 ns
budget.

For the reset repair, the following were worked through cycle by cycle and
held: prst_n falling from 3.75 hclk cycles before to 5 cycles after the
release of a 3-cycle hresetn, a pixel reset inside hresetn, a fabric reset
alone with a TABLE_DATA write in its first cycle, power-up with the flops
without reset unknown and the resets released in either order, and the
synchronizers that a reset restarts (the hclk read-pointer and acknowledge
synchronizers, and the pclk request, write-pointer and fabric-reset
synchronizers), each of which restarts at a value that the other side has
set before the restart ends. The same cases and 120 seeds of random resets
under traffic were simulated on a separate Icarus testbench that is not
kept in the repository. Scan and test_mode were read in the RTL and not
simulated.
