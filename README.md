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

This is release 1.2 of the block, from run W: one `make signoff` in a
fresh clone at commit 57902e8, where the cloned-gate clock tree became the
default flow, then `make views`. Every own check passes, among them the
clock report with the pclk register skew at 0.221 ns against its 300 ps
budget, and signoff/pending is empty. After runs/signoff.csv was written
from run W's figures (commit 53dd000), `signoff run --release` ended
SIGNOFF PASS (30 passed). The figures below name the run and commit they come
from. Release 1.1 (run T, commit 1b62131) is replaced and kept on record;
`make TREE=gates` builds its tree (at commit 27dca10 that flow gave run
T's databases byte for byte; runs/release.rst).

![nefta_pcu of run W by unit: macros grey, flops of lane 0 blue, lane 1 green, zone unit orange, degamma points purple, frame bus red, fabric interface teal, other cells light grey; no wires or supply straps drawn](runs/layout_W.png)

*Run W, die 1954.88 x 1312.76 um: lane 0's regamma SRAMs along the north
edge and lane 1's along the south edge, each with its read registers fixed
within 80 um of its output pins, the frame-bus channel with its two stages
at the ends west of them, the zone memory upright at the east end of the
middle band with the zone unit west of it, and the AHB interface in the
north-west corner.*

The targets of the specification are listed against the measured results
below. Unless a row says otherwise, the figures come from `make signoff` of
run W (commit 57902e8): the whole sign-off run and the project's own
checks on one database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | 16 of 16 bench items pass on the RTL; gate simulation passes on the synthesized and the routed netlist (24 items) | sign-off bench, gatesim |
| Throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | sign-off bench |
| Latency | at most 19 cycles, the same for every pixel | 10 for every beat | sign-off bench |
| Frame bus | exactly two pclk stages | two stages (protocol run) | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% in control | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | sign-off coverage |
| pclk setup, slow corner | met at 7.27 ns | +0.014 ns (lane 0's G1 red) | sign-off slack |
| Setup, typical and fast | met | +1.657 ns, +2.427 ns | sign-off slack |
| Hold, every corner | met | +0.003 ns fast, +0.020 ns typical, +0.036 ns slow (lane 0's red regamma SRAM input A_DIN[26]) | sign-off slack |
| Scan shift mode | met at 20 MHz | setup +4.758 ns, hold +0.003 ns | sign-off slack |
| Stage slack, R, G and K stages | at most 2.5 ns, routed | +0.014 to +0.557 ns, every stage of both lanes met and none over 2.5 ns | make stage-table-routed (runs/stage_table_routed.txt) |
| Cloned registers | fanout and slack before and after | 19 clones (routed, run W) against 6 merged registers; the merged variant's global-route repair stopped (GRT-0228), so its figures are at the tree stage (flow of run O) | runs/stage_table_clones.txt |
| Clock skew | 300 ps between pclk registers at the slow corner | 0.221 ns; insertion 1.558 ns mean, 1.694 ns latest (2.0 ns budget); SRAM clock pins 0.323 to 0.448 ns ahead of the register mean (release 1.1: 0.524 ns, 1.656 and 1.897 ns) | make clock-report, make clock-depth (runs/clock_depth_W.txt) |
| Port registers | within 300 ps of the mean arrival | 0.136 ns (pclk), 0.052 ns (hclk) | make clock-report |
| Clock-pin slew | 150 ps, the tree built for it at the slow corner | 90.3 ps worst at typical, no pin over; 141 ps at the slow corner on a pclk register clock pin | sign-off clocks, make clock-depth |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout pin over; worst SRAM output load 26.6 fF against 64 fF | sign-off electrical |
| Cells | about 34,000 (estimate) | 55,662 logic cells, 72,199 placed cells (specification, section 11.1) | sign-off size, placement |
| Macros | seven SRAMs, 390,000 um2 at least | seven, 390,111 um2 | sign-off goals |
| Utilization | 53% | 52.7% of the 1934.88 x 1292.76 um core | sign-off placement |
| Outline | 1.5:1 at 53%, die area 2,540,000 to 2,567,000 um2 | die 1954.88 x 1312.76 um, 2,566,288 um2 (the frozen outline) | sign-off goals, make outline |
| Routing | signals on Metal1 to Metal5, no TopMetal2 | 0 router violations, 0 opens and shorts, no TopMetal2 shape | sign-off routing, make check-topmetal2 |
| DRC, LVS | clean | 0 markers (main rules, 590 rules), LVS clean; extra rules: 0 markers of 862 rules on run W's GDS (runs/drc_extra_W.txt) | sign-off drc, lvs; make drc-extra |
| Antennas | clean | no net over | sign-off antenna |
| Static IR drop | 3% per rail | VDD 0.070%, VSS 0.074%, fed at a 100 um chip TopMetal2 grid | sign-off ir |
| Power | - | 33.76 mW in the sustained workload (estimate, section 8.3 of doc/integration.rst); 30.14 mW in release 1.1, the clock gate clones and their tree take 3.2 mW more | sign-off power, scripts/clock_power.py |
| Scan | eight chains, chain 7 hclk, 20 MHz shift | eight chains of 551 to 552 (pclk) and 457 (hclk) flops, each shifts its pattern back | make scan-shift-routed |
| Reset | no control output unknown after reset | none unknown (four-state Icarus run) | make fourstate |
| Hand-off views | read back without error | LEF, netlists, Liberty, SPEF and SDC of run W read back; slow setup +0.014 ns and fast hold +0.003 ns, as at the sign-off; each damaged copy fails | make views, check-views (runs/release.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) with `--release` at commit 53dd000, also with `--record`; the plain run before the record failed only the record of release 1.1's figures | make signoff, run W; runs/release.rst |

## Status

Release 1.2 is signed off: the release run of the sign-off command ended
SIGNOFF PASS, every own check passed in run W, and signoff/pending is
empty. Everything in the table passes.

Run W is `make signoff` in a fresh clone at commit 57902e8, with an empty
build folder and every stage run there (1 h 53 min at 8 threads,
runs/routing.rst, section 13). Every own check passed. The sign-off run
passed 29 checks and failed the record alone, because runs/signoff.csv
still held release 1.1's figures (30.14 against 33.76 mW, 22,190 against
23,734 timed endpoints). The sign-off command was then run on the same
database with `--record`, which wrote runs/signoff.csv and ended SIGNOFF
PASS, and, after that file and the emptied signoff/pending were committed
(commit 53dd000), with `--release` (runs/release.rst).

Run W's databases repeat run U's through the first ECO stage and run V's
from the second (runs/routing.rst, sections 11 and 12). The cloned-gate
tree clones each pclk gate by location, one clone and one sg13g2_buf_4 for
each group of at most eight registers, pads the ungated leaves to the
clones' median and fixes the SRAM read registers within 80 um of their
pins (specification, section 10; runs/clock_tree.rst, section 6). The
second ECO stage sizes the tree buffer above a clone and sizes fast-corner
hold paths down. The RTL was frozen at commit 6226ce8 and changed once
since, at commit 828609a, to put the zone word on the zone memory's middle
bits (design review F1); bench, mutants and coverage passed again on it.

Closed:

- the specification, the interface specification, the design review table (with the review of the upright zone memory, F1 to F8, and of the clock plan with cloned gates, C1 to C4), the integration notes and the release notes (doc/);
- the bit-exact reference model with its sweeps, the photograph fixtures and the generated cases;
- the full RTL at full size, DEGAMMA_POINTS 17; the estimate of about 34,000 cells undercounted the lanes' multipliers, and the design holds 55,662 logic cells with nothing padded or cut (specification, section 11.1);
- the self-checking testbench, including the sustained BMP workload, resets alone and together at their minimum lengths and in each cycle of a transfer, and a test for every review finding;
- constraints for the functional and scan shift modes;
- the floorplan on the frozen outline, with the zone memory upright at the east end of the middle band (runs/zone_memory.rst), and the grid as built: Metal1 rails, TopMetal1 straps, Metal5 straps over the regamma SRAMs only (specification, section 11.3);
- the flow from synthesis to GDS, with the routed ECO in two stages (a full reroute, then sizing in place and antenna rounds routed incrementally), and the hand-off views with their read-back check;
- the pclk skew budget: 0.221 ns against 300 ps, after three attempts with gated subtrees (0.484 to 0.524 ns, runs/clock_tree.rst, sections 1 to 5) and the cloned-gate tree as the fourth;
- the SRAM read registers at their macros: the first ECO stage's output check found no load over 150 um and added no buffer;
- setup at the slow corner and every slew, capacitance and fanout limit; antennas, the SRAM input slews and the clock-pin slew;
- the routed stage table: every R, G and K stage of both lanes met and none over 2.5 ns (design review R9), with each clone's fanout and slack against the merged variant;
- CI: the sign-off command on lock, design, bench, mutants and coverage, the flow through global placement with its checks, `signoff run --early`, and the floorplan and scan check.

Open: nothing stands in signoff/pending. The margins are thin: hold at the
fast corner is met by 3 ps and setup at the slow corner by 14 ps. The
sign-off configuration leaves out the kit's extra DRC rules, as a release
over 10,000 cells does; `make drc-extra` ran them by hand on the GDS of
runs O, P, Q, S, T and W (runs/release.rst). Flat timing across a
hierarchy does not apply, because the block is a single level. The
register depths of the pclk tree still differ (gated 8 to 9, ungated 9 to
11), with the arrivals balanced by the root delay and pads rather than by
levels, and the SRAM clock pins join the tree after its leaves are
balanced (design review C3); both are measured within their budgets.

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
hours at 8 threads (run W: 56 minutes to the detailed route, 14 and 22
minutes for the two ECO stages, 21 for the checks). A failing own check
must stand in signoff/pending under its target's name.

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
