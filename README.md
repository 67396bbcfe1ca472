# Nefta-PCU

Nefta-PCU (top module `nefta_pcu`) is the local-dimming pixel compensation unit
of a timing controller for a 3840 x 2160, 60 Hz panel, one instance for each
half of the panel. It takes two 30-bit RGB pixels a cycle on a 137.5 MHz pixel
clock with their backlight estimates, linearizes them, multiplies them by the
reciprocal of the backlight, soft-clips what exceeds each zone's knee,
re-encodes them through SRAM regamma tables and dithers them to 10 bits, with a
fixed latency of 10 cycles. A zone unit keeps overflow statistics of 96 zones
and sets each zone's knee in vertical blanking, and an AHB-Lite slave on a
50 MHz fabric clock holds the registers and loads the tables through an 8-entry
queue. The block is hardened flat on IHP SG13G2 with seven SRAM macros, full
scan in eight chains and clock gating.

This is release 1.1 of the block, from run T: one `make signoff` in a fresh
clone at commit 1b62131 (flow of commit c627db1, RTL of commit 828609a),
then `make views`. The sign-off command passes on it (SIGNOFF PASS). The
design is still **not signed off**, because the project's own clock report
misses the pclk skew budget (0.524 ns against 300 ps), and it stands in
signoff/pending (see Status). A fourth attempt, a tree with cloned clock
gates (run U), met the budget at 0.221 ns but missed setup by 48 ps and hold
by 6 ps at sign-off. With a changed second ECO stage, run again by hand from
run U's database (run V), it passed every sign-off check but the record of
release 1.1's figures. It is not released yet. The default flow now builds
this cloned-gate tree, and `make TREE=gates` builds
release 1.1's.

![nefta_pcu of run T by unit: macros grey, flops of lane 0 blue, lane 1 green, zone unit orange, degamma points purple, frame bus red, fabric interface teal, other cells light grey; no wires or supply straps drawn](runs/layout_T.png)

*Run T, die 1954.88 x 1312.76 um: lane 0's regamma SRAMs along the north
edge and lane 1's along the south edge, the frame-bus channel with its two
stages at the ends west of them, the zone memory upright at the east end of
the middle band with the zone unit west of it, and the AHB interface in the
north-west corner.*

The targets of the specification are listed against the measured results
below. Unless a row says otherwise, the figures come from `make signoff` of
run T (flow of commit c627db1): the whole sign-off run and the project's
own checks on one database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | 16 of 16 bench items pass on the RTL; gate simulation passes on the synthesized and the routed netlist (24 items) | sign-off bench, gatesim |
| Throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | sign-off bench |
| Latency | at most 19 cycles, the same for every pixel | 10 for every beat | sign-off bench |
| Frame bus | exactly two pclk stages | two stages (protocol run) | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% in control | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | sign-off coverage |
| pclk setup, slow corner | met at 7.27 ns | +0.005 ns (lane 1's G1 green) | sign-off slack |
| Setup, typical and fast | met | +1.757 ns, +2.450 ns | sign-off slack |
| Hold, every corner | met | +0.029 ns fast, +0.055 ns typical, +0.079 ns slow | sign-off slack |
| Scan shift mode | met at 20 MHz | setup +4.727 ns, hold +0.029 ns | sign-off slack |
| Stage slack, R, G and K stages | at most 2.5 ns, routed | +0.005 to +0.539 ns, every stage of both lanes met and none over 2.5 ns | make stage-table-routed (runs/stage_table_routed.txt) |
| Cloned registers | fanout and slack before and after | 19 clones (routed, run T) against 6 merged registers; the merged variant's global-route repair stopped (GRT-0228), so its figures are at the tree stage (flow of run O) | runs/stage_table_clones.txt |
| Clock skew | 300 ps between pclk registers at the slow corner | **0.524 ns**; insertion 1.656 ns mean, 1.897 ns latest (2.0 ns budget); run U's cloned-gate tree, not released: 0.221 ns, 1.558 ns mean, 1.694 ns latest | make clock-report |
| Port registers | within 300 ps of the mean arrival | 0.221 ns (pclk), 0.072 ns (hclk) | make clock-report |
| Clock-pin slew | 150 ps, the tree built for it at the slow corner | 119.2 ps worst at typical, no pin over; 182 ps at the slow corner on a pclk register clock pin (run U: 89.8 and 141 ps) | sign-off clocks, make clock-depth |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout pin over; worst SRAM output load 34.3 fF against 64 fF | sign-off electrical |
| Cells | about 34,000 (estimate) | 55,662 logic cells, 71,023 placed cells (specification, section 11.1) | sign-off size, placement |
| Macros | seven SRAMs, 390,000 um2 at least | seven, 390,111 um2 | sign-off goals |
| Utilization | 53% | 52.6% of the 1934.88 x 1292.76 um core | sign-off placement |
| Outline | 1.5:1 at 53%, die area 2,540,000 to 2,567,000 um2 | die 1954.88 x 1312.76 um, 2,566,288 um2 (the frozen outline) | sign-off goals, make outline |
| Routing | signals on Metal1 to Metal5, no TopMetal2 | 0 router violations, 0 opens and shorts, no TopMetal2 shape | sign-off routing, make check-topmetal2 |
| DRC, LVS | clean | 0 markers (main rules, 590 rules), LVS clean; extra rules: 0 markers of 862 rules on run T's GDS (runs/release.rst) | sign-off drc, lvs; make drc-extra |
| Antennas | clean | no net over | sign-off antenna |
| Static IR drop | 3% per rail | VDD 0.068%, VSS 0.069%, fed at a 100 um chip TopMetal2 grid | sign-off ir |
| Power | - | 30.14 mW in the sustained workload (estimate, section 8.3 of doc/integration.rst) | sign-off power |
| Scan | eight chains, chain 7 hclk, 20 MHz shift | eight chains of 551 to 552 (pclk) and 457 (hclk) flops, each shifts its pattern back | make scan-shift-routed |
| Reset | no control output unknown after reset | none unknown (four-state Icarus run) | make fourstate |
| Hand-off views | read back without error | LEF, netlists, Liberty, SPEF and SDC of run T read back; slow setup +0.005 ns and fast hold +0.029 ns, as at the sign-off; each damaged copy fails | make views, check-views (runs/release.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed), also with `--record` and `--release`; **not signed off**, because the own clock report misses the skew budget (see Status) | make signoff, run T; runs/release.rst |

## Status

Release 1.1 passes the sign-off command and is not signed off: the pclk
skew budget of the project's clock report is missed, with its row in
signoff/pending. Everything else in the table passes. The RTL was frozen at
commit 6226ce8 and changed once since, at commit 828609a, to put the zone
word on the zone memory's middle bits (design review F1); bench, mutants
and coverage passed again on it.

Run T is `make signoff` in a fresh clone at commit 1b62131 (flow of commit
c627db1), with every stage run there. It ended SIGNOFF PASS with 30 checks
passed, every own check passed but the clock report, and make exited
without error because that miss is pending (runs/routing.rst, section 10).
The sign-off command was then run on the same database once with
`--record`, which wrote runs/signoff.csv, and once with `--release`
(runs/release.rst). Both ended SIGNOFF PASS.

Run T repeats run S, which decided the flow change: from run R's detailed
route, the first ECO stage puts a buffer beside each SRAM output whose load
lies over 150 um away, and the second stage's setup sizing undoes a
harmful move on its own instead of its whole round. Setup at the slow
corner went from -0.006 to +0.005 ns and the worst SRAM output load from
64.08 to 34.3 fF (runs/routing.rst, section 9). Release 1.0 (run Q) is
kept on record in runs/release.rst and doc/release_notes.rst.

Release 1.1 is built at its commit, or with `make TREE=gates`: `make gds`
in a fresh clone at commit 27dca10, whose default was then release 1.1's
tree, gave run T's databases byte for byte and a GDS of the same digest
(runs/release.rst, section 1). Later commits changed the ECO stage only on
the cloned-gate paths; `make TREE=gates` has not been rebuilt since. The
figures of the table are run T's.

Closed:

- the specification, the interface specification, the design review table (with the review of the upright zone memory, F1 to F8), the integration notes and the release notes (doc/);
- the bit-exact reference model with its sweeps, the photograph fixtures and the generated cases;
- the full RTL at full size, DEGAMMA_POINTS 17; the estimate of about 34,000 cells undercounted the lanes' multipliers, and the design holds 55,662 logic cells with nothing padded or cut (specification, section 11.1);
- the self-checking testbench, including the sustained BMP workload, resets alone and together at their minimum lengths and in each cycle of a transfer, and a test for every review finding;
- constraints for the functional and scan shift modes;
- the floorplan on the frozen outline, with the zone memory upright at the east end of the middle band (runs/zone_memory.rst), and the grid as built: Metal1 rails, TopMetal1 straps, Metal5 straps over the regamma SRAMs only (specification, section 11.3);
- the flow from synthesis to GDS, with the routed ECO in two stages (a full reroute, then sizing in place and antenna rounds routed incrementally), and the hand-off views with their read-back check;
- setup at the slow corner and every slew, capacitance and fanout limit, met since run S; antennas, the SRAM input slews and the clock-pin slew, met since run Q (runs/routing.rst, sections 7 to 10);
- the routed stage table: every R, G and K stage of both lanes met and none over 2.5 ns (design review R9), with each clone's fanout and slack against the merged variant;
- CI: the sign-off command on lock, design, bench, mutants and coverage, the flow through global placement with its checks, `signoff run --early`, and the floorplan and scan check.

Open, with its row in signoff/pending:

- pclk register skew 0.524 ns at the slow corner against the 300 ps budget in release 1.1 (0.484 ns in run O, 0.520 ns in runs Q and R). Read register by register (runs/clock_depth_T.txt), its ends are gated branches: the degamma points and the beat pipeline's output registers early, lane 1's red regamma capture and degamma select registers late, each gate with a subtree of its own that the tree builder balanced on an estimate and the stage then split. Three attempts with that structure are recorded in runs/clock_tree.rst, sections 1 to 4.
- The fourth attempt, run U (runs/clock_tree.rst, section 6, and runs/routing.rst, section 11), clones each pclk gate by location, one clone and one sg13g2_buf_4 for each group of at most eight registers, pads the ungated leaves to the clones' median and fixes the SRAM read registers within 80 um of their pins. Routed, it read 0.221 ns of skew, 141 ps of register clock-pin slew at the slow corner, no SRAM output buffer needed, and every own check passed. The sign-off run failed on setup (-0.048 ns, lane 0's K1 blue stage) and hold (-0.006 ns at the fast corner, on an input of lane 0's red regamma SRAM), and the block took 33.75 mW against 30.14 mW. The second ECO stage was then changed to size the tree buffer above a clone and to size hold paths down; run V, that stage run by hand from run U's first-ECO database with the own checks and `signoff run` by hand on its result, read +0.014 ns setup and +0.003 ns hold, and only the record check failed, since the power (33.76 against 30.14 mW) and the timed endpoints differ from release 1.1's record (runs/routing.rst, section 12). Run V is not one clean `make signoff`, and its views and extra DRC rules were not run, so it is not a release; `make signoff` now rebuilds the flow it used.

Setup at the slow corner is met by 5 ps and hold at the fast corner by
29 ps. The sign-off configuration leaves out
the kit's extra DRC rules, as a release over 10,000 cells does;
`make drc-extra` ran them by hand on the GDS of runs O, P, Q, S and T
(runs/release.rst). Flat timing across a hierarchy does not apply, because
the block is a single level.

Not done: release 1.2 from one clean `make signoff` of the cloned-gate tree, with its
views, the extra DRC rules and `--release`, which would replace release
1.1; in release 1.1 the read registers are still
drawn from their SRAM outputs by placement, and the first ECO stage makes
up for it with buffers.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test and sweeps, `signoff run signoff/nefta_pcu.toml
--only lock,design,bench,mutants,coverage`, the flow through global placement
with its constraint, macro and supply checks, the floorplan and scan check
(and its run on a damaged copy, which must fail), the reset-domain check, and
`signoff run --early` on the stitched database.

`make signoff` rebuilds the block from the checkout to GDS (stages 1_synth
to 9_final, each rerun only when its inputs change) and runs the whole
`signoff run signoff/nefta_pcu.toml` together with the project's own checks:
the IR feed points against the floorplan, the routed scan shift, the
four-state run, the routed stage table, the clock report (skew, insertion
delay, port registers and clock-pin slew for each clock, mode and corner),
the outline and utilization, and the TopMetal2 check. It takes about two
hours at 8 threads (run T: 54 minutes to the detailed route, 14 and 30
minutes for the two ECO stages, 20 for the checks). A failing own check must stand in signoff/pending under
its target's name.

The default flow builds the cloned-gate tree of the fourth skew attempt;
`make signoff TREE=gates` builds and checks release 1.1's tree instead.
Every stage's command carries the setting, so no stage is shared between
the two. `make clock-depth` lists every
pclk register with its tree depth, arrival, unit and gate.

`make views` builds the hand-off views from the final database into
build/views (GDS, abstract LEF, netlist and power netlist, Liberty and SPEF
at the slow and the fast corner, the SDC of each mode, and a manifest), and
`make check-views` reads each back in the tool that will use it.
`make drc-extra` runs the kit's extra DRC rules on the GDS,
`make stage-table-variant` and `make stage-table-clones` build the stage
table without and with the register clones, `make picture-final` draws the
block by unit, `make pin-table` writes the pin table of the integration
notes, and each `*-fault` target shows its check failing on a damaged input.

The project needs these tools on PATH: `signoff` (the project's sign-off
command, version 1.6d), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and the IHP SG13G2
PDK in `$PDK_ROOT` with OpenROAD-flow-scripts in `$FLOW_HOME` (its IHP SG13G2
platform files are read at run time, never copied).

## Contents

| Folder | Content |
|---|---|
| doc/ | block specification, interface specification, design review findings, integration notes, release notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact Python reference model, sweeps, case generator |
| tb/ | self-checking testbench |
| tests/cases/ | generated test cases (stimulus and expected output) |
| tests/fixtures/ | photograph crops for the sustained workload, with their sources |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Tcl flow library and the block's setup, floorplan, clock and ECO files |
| scripts/ | the project's own checks |
| variant/ | the RTL patch that merges the register clones, for the stage table |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records, layout pictures and report excerpts |
