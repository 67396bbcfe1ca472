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

This is release 1.3 of the block, from run Y: one `make signoff` in a
fresh clone at commit a7c4592, then `make views`. Release 1.3 repairs two
RTL defects of release 1.2: a fabric reset could hide a pixel reset from
the table queue and STATUS, and the zone overflow count wrapped at 2^18
(commit cba8a07). The repaired RTL was laid out anew, with no ECO script
or patch, and the clock stage now legalizes its clones, leaf buffers and
pads before it balances them (commit a7c4592), after the first layout of
the repaired RTL (run X) missed the skew budget. Every own check passes,
among them the clock report with the pclk register skew at 0.234 ns
against its 300 ps budget, and signoff/pending is empty. After
runs/signoff.csv was written from run Y's figures (commit deddb14),
`signoff run --release` ended SIGNOFF PASS (30 passed). The figures below
name the run and commit they come from. Release 1.2 (run W, commit
57902e8) is replaced and kept on record.

![nefta_pcu of run Y by unit: macros grey, flops of lane 0 blue, lane 1 green, zone unit orange, degamma points purple, frame bus red, fabric interface teal, other cells light grey; no wires or supply straps drawn](runs/layout_Y.png)

*Run Y, die 1954.88 x 1312.76 um: lane 0's regamma SRAMs along the north
edge and lane 1's along the south edge, each with its read registers fixed
within 80 um of its output pins, the frame-bus channel with its two stages
at the ends west of them, the zone memory upright at the east end of the
middle band with the zone unit west of it, and the AHB interface in the
north-west corner.*

The targets of the specification are listed against the measured results
below. Unless a row says otherwise, the figures come from `make signoff` of
run Y (commit a7c4592): the whole sign-off run and the project's own
checks on one database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | 16 of 16 bench items pass on the RTL, among them the tests of the reset and zone-count repairs, which fail on release 1.2; gate simulation passes on the synthesized and the routed netlist (24 items) | sign-off bench, gatesim |
| Throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | sign-off bench |
| Latency | at most 19 cycles, the same for every pixel | 10 for every beat | sign-off bench |
| Frame bus | exactly two pclk stages | two stages (protocol run) | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% in control | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | sign-off coverage |
| pclk setup, slow corner | met at 7.27 ns | +0.007 ns (lane 0's K1 blue) | sign-off slack |
| Setup, typical and fast | met | +1.654 ns, +2.318 ns | sign-off slack |
| Hold, every corner | met | +0.048 ns fast, +0.100 ns typical, +0.192 ns slow (lane 0's red regamma SRAM write data) | sign-off slack |
| Scan shift mode | met at 20 MHz | setup +4.614 ns, hold +0.048 ns | sign-off slack |
| Stage slack, R, G and K stages | at most 2.5 ns, routed | +0.007 to +0.527 ns, every stage of both lanes met and none over 2.5 ns | make stage-table-routed (runs/stage_table_routed.txt) |
| Cloned registers | fanout and slack before and after | 19 clones (routed, run Y) against 6 merged registers of the merged variant, built with run Y's flow to the tree stage (with run O's flow its global-route repair stopped, GRT-0228) | runs/stage_table_clones.txt |
| Clock skew | 300 ps between pclk registers at the slow corner | 0.234 ns; insertion 1.545 ns mean, 1.655 ns latest (2.0 ns budget); SRAM clock pins 0.310 to 0.461 ns ahead of the register mean (run X, before the legalization change: 0.366 ns after its first ECO stage) | make clock-report, make clock-depth (runs/clock_depth_Y.txt) |
| Port registers | within 300 ps of the mean arrival | 0.111 ns (pclk), 0.045 ns (hclk) | make clock-report |
| Clock-pin slew | 150 ps, the tree built for it at the slow corner | 106.2 ps worst at typical, no pin over; at the slow corner 154 ps on pix_out_valid's register, 4 ps over (see Status) | sign-off clocks, make clock-depth |
| Electrical | Liberty and SDC limits | no slew, capacitance or fanout pin over; worst SRAM output load 26.8 fF against 64 fF | sign-off electrical |
| Cells | about 34,000 (estimate) | 56,107 logic cells, 72,937 placed cells (specification, section 11.1) | sign-off size, placement |
| Macros | seven SRAMs, 390,000 um2 at least | seven, 390,111 um2 | sign-off goals |
| Utilization | 53% | 53.2% of the 1934.88 x 1292.76 um core | sign-off placement |
| Outline | 1.5:1 at 53%, die area 2,540,000 to 2,567,000 um2 | die 1954.88 x 1312.76 um, 2,566,288 um2 (the frozen outline) | sign-off goals, make outline |
| Routing | signals on Metal1 to Metal5, no TopMetal2 | 0 router violations, 0 opens and shorts, no TopMetal2 shape | sign-off routing, make check-topmetal2 |
| DRC, LVS | clean | 0 markers (main rules, 590 rules), LVS clean; extra rules: 0 markers of 862 rules on run Y's GDS (runs/drc_extra_Y.txt) | sign-off drc, lvs; make drc-extra |
| Antennas | clean | no net over | sign-off antenna |
| Static IR drop | 3% per rail | VDD 0.075%, VSS 0.118%, fed at a 100 um chip TopMetal2 grid | sign-off ir |
| Power | - | 33.74 mW in the sustained workload (estimate, section 8.3 of doc/integration.rst); 30.14 mW in release 1.1, the clock gate clones and their tree take 3.2 mW more | sign-off power, scripts/clock_power.py |
| Scan | eight chains, chain 7 hclk, 20 MHz shift | eight chains of 551 to 552 (pclk) and 456 (hclk) flops, each shifts its pattern back | make scan-shift-routed |
| Reset | no control output unknown after reset | none unknown (four-state Icarus run) | make fourstate |
| Hand-off views | read back without error | LEF, netlists, Liberty, SPEF and SDC of run Y read back; slow setup +0.007 ns and fast hold +0.048 ns, as at the sign-off; each damaged copy fails | make views, check-views (runs/release.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (30 passed) in `make signoff`, its record of release 1.2's figures included; with `--record` (29 passed, runs/signoff.csv written); and with `--release` at commit deddb14 (30 passed) | make signoff, run Y; runs/release.rst |

## Status

Release 1.3 is signed off: the release run of the sign-off command ended
SIGNOFF PASS, every own check passed in run Y, and signoff/pending is
empty. Everything in the table passes except the clock-pin slew at the
slow corner noted below, which the sign-off's limit (150 ps at the typical
corner) does not cover.

Run Y is `make signoff` in a fresh clone at commit a7c4592, with an empty
build folder and every stage run there (1 h 30 min at 8 threads,
runs/routing.rst, section 15). Every own check passed, and the sign-off run
passed every check (30 passed), the record of release 1.2's figures
included. The sign-off command was then run on the same database with
`--record`, which wrote runs/signoff.csv from run Y's figures, and, after
that file was committed (commit deddb14), with `--release`
(runs/release.rst).

The RTL of run Y is that of commit cba8a07. The fabric side's view of the
pixel reset, its two PBUSY stages and a record of a pixel reset seen during
hresetn sample through hresetn, so a TABLE_DATA write can no longer be
taken while the pixel domain is in reset, and PRESET is set by a pixel
reset that ends inside hresetn (block specification, sections 8.2 and
8.5); the zone overflow count saturates at 2^18 - 1 (section 5.2). The
bench's protocol, reset_fabric and zones runs test both repairs and fail
on release 1.2's RTL (commit f53a8a9). The first layout of that RTL, run
X, missed the skew budget at 0.366 ns and was stopped in its second ECO
stage (runs/routing.rst, section 14). The clock stage of commit a7c4592
legalizes the clones, leaf buffers and pads before the leaf balancing
measures them (specification, section 10). The RTL was frozen at commit
6226ce8 and has changed twice since: at commit 828609a, to put the zone
word on the zone memory's middle bits (design review F1), and at commit
cba8a07 for these repairs; bench, mutants and coverage passed again on
each. No ECO script or patch was written for this release, so none is
kept outside the build.

Closed:

- the specification, the interface specification, the design review table (with the review of the upright zone memory, F1 to F8, of the clock plan with cloned gates, C1 to C4, and of the reset repair, D1 to D3), the integration notes and the release notes (doc/);
- the bit-exact reference model with its sweeps, the photograph fixtures and the generated cases;
- the full RTL at full size, DEGAMMA_POINTS 17; the estimate of about 34,000 cells undercounted the lanes' multipliers, and the design holds 56,107 logic cells with nothing padded or cut (specification, section 11.1);
- the self-checking testbench, including the sustained BMP workload, resets alone and together at their minimum lengths and in each cycle of a transfer, a pixel reset at 21 offsets around the end of a fabric reset and inside one, a zone count past 2^18, and a test for every review finding;
- constraints for the functional and scan shift modes;
- the floorplan on the frozen outline, with the zone memory upright at the east end of the middle band (runs/zone_memory.rst), and the grid as built: Metal1 rails, TopMetal1 straps, Metal5 straps over the regamma SRAMs only (specification, section 11.3);
- the flow from synthesis to GDS, with the routed ECO in two stages (a full reroute, then sizing in place and antenna rounds routed incrementally), and the hand-off views with their read-back check;
- the pclk skew budget: 0.234 ns against 300 ps, after three attempts with gated subtrees (0.484 to 0.524 ns, runs/clock_tree.rst, sections 1 to 5) and the cloned-gate tree as the fourth, whose clones, leaf buffers and pads are legalized before they are balanced since run Y;
- the SRAM read registers at their macros: the first ECO stage's output check found no load over 150 um and added no buffer;
- setup at the slow corner and every slew, capacitance and fanout limit; antennas, the SRAM input slews and the clock-pin slew at the typical corner;
- the routed stage table: every R, G and K stage of both lanes met and none over 2.5 ns (design review R9), with each clone's fanout and slack against the merged variant;
- CI: the sign-off command on lock, design, bench, mutants and coverage, the flow through global placement with its checks, `signoff run --early`, and the floorplan and scan check.

Open: nothing stands in signoff/pending. Setup at the slow corner is met
by 7 ps, on lane 0's blue knee stage. The worst register clock-pin slew at
the slow corner is 154 ps, on pix_out_valid's register at the east edge,
whose clock comes from a buffer about 930 um away that the leaf balancing
put in front of a net that also feeds the tree; that is 4 ps over the 150
ps to which the tree is built at the slow corner, while the sign-off's
limit of 150 ps at the typical corner holds at 106.2 ps. No own check
judges slew at the slow corner, because the SDC sets no clock-path slew
limit (runs/routing.rst, section 15). The sign-off configuration leaves out
the kit's extra DRC rules, as a release over 10,000 cells does; `make
drc-extra` ran them by hand on the GDS of runs O, P, Q, S, T, W and Y
(runs/release.rst). Flat timing across a hierarchy does not apply,
because the block is a single level. The register depths of the pclk tree
still differ (gated 8 to 9, ungated 8 to 10), with the arrivals balanced by
the root delay and pads rather than by levels, and the SRAM clock pins join
the tree after its leaves are balanced (design review C3); both are
measured within their budgets.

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
hours at 8 threads (run Y: 44 minutes to the detailed route, 13 and 18
minutes for the two ECO stages, 15 for the checks). A failing own check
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
