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

This is release 1.0 of the block, from run Q: one `make signoff` in a fresh
clone with the flow of commit 03a214b and the RTL of commit 828609a, then
`make views`. It is **not signed off**: setup at the slow corner (-0.074 ns
on 7 endpoints), one SRAM output pin 0.08 fF over its capacitance limit and
the pclk skew budget stay open, listed under Status.

![nefta_pcu of run Q by unit: macros grey, flops of lane 0 blue, lane 1 green, zone unit orange, degamma points purple, frame bus red, fabric interface teal, other cells light grey; no wires or supply straps drawn](runs/layout_Q.png)

*Run Q, die 1954.88 x 1312.76 um: lane 0's regamma SRAMs along the north
edge and lane 1's along the south edge, the frame-bus channel with its two
stages at the ends west of them, the zone memory upright at the east end of
the middle band with the zone unit west of it, and the AHB interface in the
north-west corner.*

The targets of the specification are listed against the measured results
below. Unless a row says otherwise, the figures come from `make signoff` of
run Q (flow of commit 03a214b): the whole sign-off run and the project's
own checks on one database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | 16 of 16 bench items pass on the RTL; gate simulation passes on the synthesized and the routed netlist (24 items) | sign-off bench, gatesim |
| Throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | sign-off bench |
| Latency | at most 19 cycles, the same for every pixel | 10 for every beat | sign-off bench |
| Frame bus | exactly two pclk stages | two stages (protocol run) | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% in control | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | sign-off coverage |
| pclk setup, slow corner | met at 7.27 ns | **-0.074 ns WNS**, 7 of 9,032 endpoints, TNS -0.29 ns | sign-off slack |
| Setup, typical and fast | met | +1.744 ns, +2.429 ns | sign-off slack |
| Hold, every corner | met | +0.038 ns fast, +0.072 ns typical, +0.106 ns slow | sign-off slack |
| Scan shift mode | met at 20 MHz | setup +4.834 ns, hold +0.038 ns | sign-off slack |
| Stage slack, R, G and K stages | at most 2.5 ns, routed | -0.074 to +0.540 ns, none over 2.5 ns; lane 1 meets timing in every stage, lane 0's G1 and K1 miss by 0.055 and 0.074 ns | make stage-table-routed (runs/stage_table_routed.txt) |
| Cloned registers | fanout and slack before and after | 19 clones against 6 merged registers; the merged variant's global-route repair stopped (GRT-0228), so its figures are at the tree stage (run O) | runs/stage_table_clones.txt |
| Clock skew | 300 ps between pclk registers at the slow corner | **0.520 ns**; insertion 1.664 ns mean, 1.904 ns latest (2.0 ns budget) | make clock-report |
| Port registers | within 300 ps of the mean arrival | 0.227 ns (pclk), 0.069 ns (hclk) | make clock-report |
| Clock-pin slew | 150 ps at typical | 135.2 ps worst, no pin over | sign-off clocks |
| Electrical | Liberty and SDC limits | no slew pin over; **1 capacitance pin over** at the slow corner (lane 1's red regamma SRAM, A_DOUT[9] 64.08 fF against 64 fF) | sign-off electrical |
| Cells | about 34,000 (estimate) | 55,662 logic cells, 70,994 placed cells (specification, section 11.1) | sign-off size, placement |
| Macros | seven SRAMs, 390,000 um2 at least | seven, 390,111 um2 | sign-off goals |
| Utilization | 53% | 52.6% of the 1934.88 x 1292.76 um core | sign-off placement |
| Outline | 1.5:1 at 53%, die area 2,540,000 to 2,567,000 um2 | die 1954.88 x 1312.76 um, 2,566,288 um2 (the frozen outline) | sign-off goals, make outline |
| Routing | signals on Metal1 to Metal5, no TopMetal2 | 0 router violations, 0 opens and shorts, no TopMetal2 shape | sign-off routing, make check-topmetal2 |
| DRC, LVS | clean | 0 markers (main rules, 590 rules), LVS clean; extra rules: 0 markers of 862 rules on run Q's GDS (runs/release.rst) | sign-off drc, lvs; make drc-extra |
| Antennas | clean | no net over | sign-off antenna |
| Static IR drop | 3% per rail | VDD 0.066%, VSS 0.066%, fed at a 100 um chip TopMetal2 grid | sign-off ir |
| Power | - | 30.16 mW in the sustained workload (estimate, section 8.3 of doc/integration.rst) | sign-off power |
| Scan | eight chains, chain 7 hclk, 20 MHz shift | eight chains of 551 to 552 (pclk) and 457 (hclk) flops, each shifts its pattern back | make scan-shift-routed |
| Reset | no control output unknown after reset | none unknown (four-state Icarus run) | make fourstate |
| Hand-off views | read back without error | LEF, netlists, Liberty, SPEF and SDC of run Q read back; slow setup -0.074 ns and fast hold +0.038 ns, as at the sign-off; each damaged copy fails | make views, check-views (runs/release.rst) |
| Sign-off | SIGNOFF PASS | **not signed off**: `make signoff` ended SIGNOFF FAIL (26 passed; failed: antenna, clocks, electrical; open: slack), antenna and clocks only on run P's pending rows, under which nothing failed any more; with run Q's pending rows the sign-off command with `--record` on the same database ends SIGNOFF OPEN (27 passed; open: slack, electrical), and the own clock report misses the skew budget; see Status | make signoff, run Q; runs/release.rst |

## Status

Release 1.0 is not signed off: setup at the slow corner, one SRAM output
pin's capacitance and the pclk skew budget miss, each with its row in
signoff/pending. Everything else in the table passes. The RTL was frozen at
commit 6226ce8 and changed once since, at commit 828609a, to put the zone
word on the zone memory's middle bits (design review F1); bench, mutants
and coverage passed again on it.

Run Q is `make signoff` in a fresh clone. Its stages 1 to 8 ran there from
commit 2d3a16e and came out identical to runs O and P (their inputs are the
same files at commit 03a214b); the clone was then brought to commit 45dc175
for stage 8_1_eco and to commit 03a214b for `make signoff`, which ran
8_1_eco again (one of its scripts had changed in between, and its result was
the same), 8_2_eco, the final stage and the checks. Its `make signoff` ended
SIGNOFF FAIL: the antenna and clock checks failed only on run P's pending
rows, under which nothing failed any more, and the electrical check on run
P's slew row and on one new capacitance pin; slack was open, and the record
check passed. signoff/pending was then given run Q's rows, and the sign-off
command was run on the same database once with `--record`, which wrote
runs/signoff.csv and ended SIGNOFF OPEN (27 checks passed; slack and
electrical open), and once with `--release`, which ended SIGNOFF FAIL on
slack and electrical (28 passed; runs/release.rst). These follow-up runs
were the sign-off command alone, not a second `make signoff`.

The flow at the head of the repository is that of commit 8246100, whose
routed ECO also sizes clock leaf buffers in place and gives their moved
pins new guides. `make signoff` with it, in run Q's clone (stages up to
8_1_eco unchanged), is run R: slow setup -0.006 ns on one endpoint (TNS
-0.006 ns), every other figure as in run Q, SIGNOFF OPEN with 28 checks
passed and slack and electrical open (runs/routing.rst, section 8). Run R
is not the release: the extra DRC rules were not run on its GDS and its
views were not written.

Closed:

- the specification, the interface specification, the design review table (with the review of the upright zone memory, F1 to F8), the integration notes and the release notes (doc/);
- the bit-exact reference model with its sweeps, the photograph fixtures and the generated cases;
- the full RTL at full size, DEGAMMA_POINTS 17; the estimate of about 34,000 cells undercounted the lanes' multipliers, and the design holds 55,662 logic cells with nothing padded or cut (specification, section 11.1);
- the self-checking testbench, including the sustained BMP workload, resets alone and together at their minimum lengths and in each cycle of a transfer, and a test for every review finding;
- constraints for the functional and scan shift modes;
- the floorplan on the frozen outline, with the zone memory upright at the east end of the middle band (runs/zone_memory.rst), and the grid as built: Metal1 rails, TopMetal1 straps, Metal5 straps over the regamma SRAMs only (specification, section 11.3);
- the flow from synthesis to GDS, with the routed ECO in two stages (a full reroute, then sizing in place and antenna rounds routed incrementally), and the hand-off views with their read-back check;
- antennas, the SRAM input slews and the clock-pin slew, open in run P and met in run Q (runs/routing.rst, section 7);
- the routed stage table: no R, G or K stage over 2.5 ns, lane 1 met in every stage (design review R9), with each clone's fanout and slack against the merged variant;
- CI: the sign-off command on lock, design, bench, mutants and coverage, the flow through global placement with its checks, `signoff run --early`, and the floorplan and scan check.

Open, each with its row in signoff/pending:

- setup at the slow corner, -0.074 ns on 7 endpoints in release 1.0 (run Q): lane 0's K1 blue and G1 red, 34 to 40 logic levels whose capture clocks arrive 0.21 to 0.26 ns before their launch clocks; four routed ECOs are recorded (runs/routing.rst, sections 5 to 8: run O -0.316 ns, run P -0.092 ns, run Q -0.074 ns, run R -0.006 ns on one endpoint with the flow at the head);
- one pin of lane 1's red regamma SRAM over its capacitance limit at the slow corner (A_DOUT[9], 64.08 fF against 64 fF): its one load, the capture flop entry_q[9], lies about 240 um from the pin; the ECO's second stage read the net under the limit on its own extraction, and only a buffer beside the macro, or the flop placed nearer, lowers it;
- pclk register skew 0.520 ns against the 300 ps budget; three attempts are recorded in runs/clock_tree.rst.

The sign-off configuration leaves out the kit's extra DRC rules, as a
release over 10,000 cells does; `make drc-extra` ran them by hand on the
GDS of run O, of run P and of run Q (runs/release.rst). Flat timing across
a hierarchy does not apply, because the block is a single level.

Not done: a clock tree that meets the skew budget; a buffer beside the
SRAM output pin, or its capture flop placed nearer, in the flow; buffer
removal on the failing paths, whose merged nets would need new guides;
the extra DRC rules and the views on run R's database, which would make it
the next release.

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
hours at 8 threads (run Q: 64 minutes to the detailed route, 14 and 16
minutes for the two ECO stages, 20 for the checks). A failing own check must stand in signoff/pending under
its target's name.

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
