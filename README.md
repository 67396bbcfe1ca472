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

![Routed nefta_pcu: Metal3 red, Metal4 green, TopMetal1 straps white, SRAM macros outlined](runs/routed.png)

*The routed block of run N (RTL of commit 6226ce8, flow of commit 3dee491),
1918.56 x 1285.20 um: lane 0's regamma SRAMs along the north edge, lane 1's
along the south edge, the zone memory in the middle band, the frame-bus
channel west of the SRAM rows, and the vertical TopMetal1 supply straps.*

The targets of the specification are listed against the measured results
below. Unless a row says otherwise, the figures come from `make signoff` on
run N: the whole sign-off run and the project's own checks on one database.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs bit-exact on the RTL; gate simulation passes on the synthesized and the routed netlist | sign-off bench, gatesim |
| Throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | sign-off bench |
| Latency | at most 19 cycles, the same for every pixel | 10 for every beat | sign-off bench |
| Frame bus | exactly two pclk stages | two stages (protocol run) | sign-off bench |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% in control | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | sign-off coverage |
| pclk setup, slow corner | met at 7.27 ns | **-0.739 ns WNS**, 87 endpoints, TNS -11.5 ns | sign-off slack |
| Setup, typical and fast | met | +1.325 ns, +2.271 ns | sign-off slack |
| Hold, every corner | met | +0.036 ns fast, +0.104 ns typical, +0.197 ns slow | sign-off slack |
| Scan shift mode | met at 20 MHz | setup +4.185 ns, hold +0.036 ns | sign-off slack |
| Stage slack, R, G and K stages | at most 2.5 ns, routed | -0.490 to +0.966 ns, none over 2.5 ns | make stage-table-routed |
| Clock tree | port registers within 300 ps of the mean | **0.384 ns** (zone read registers, slow corner); pclk skew 0.608 ns, insertion 1.86 ns | make clock-report |
| Clock-pin slew | 150 ps at typical | **492.3 ps**, 7 of 4,316 pins | sign-off clocks |
| Electrical | Liberty and SDC limits | **31 slew and 6 capacitance pins over** at the slow corner | sign-off electrical |
| Cells | about 34,000 (estimate) | 55,331 logic cells, 71,109 placed cells | sign-off size, placement |
| Macros | seven SRAMs, 390,000 um2 at least | seven, 390,111 um2 | sign-off goals |
| Utilization | 53% | 55.2% of a 1898.40 x 1262.52 um core | sign-off placement |
| Outline | 1.5:1, wider than tall, at 53% | frozen at die 1954.88 x 1312.76 um (core 1934.88 x 1292.76 um) | make outline |
| Routing | signals on Metal1 to Metal5, no TopMetal2 | 0 router violations, wires up to Metal5, no TopMetal2 shape | sign-off routing, make check-topmetal2 |
| DRC, LVS | clean | 0 markers (main rules), LVS clean | sign-off drc, lvs |
| Antennas | clean | none over | sign-off antenna |
| Static IR drop | 3% per rail | VDD 0.064%, VSS 0.069%, fed at a 100 um chip TopMetal2 grid | sign-off ir |
| Power | - | 31.28 mW in the sustained workload | sign-off power |
| Scan | eight chains, chain 7 hclk, 20 MHz shift | eight chains of 551 to 552 (pclk) and 457 (hclk) flops, each shifts its pattern back | make scan-shift-routed |
| Reset | no control output unknown after reset | none unknown (four-state Icarus run) | make fourstate |
| Sign-off | SIGNOFF PASS | **not signed off**: 24 checks pass; antenna and ir pass every item but failed on pending rows left from run L, since removed; slack, clocks and electrical miss (pending) | make signoff, run N |

## Status

The RTL is frozen at commit 6226ce8. Later RTL changes need a reason from a
report, a review or a failing test. The figures above come from run N,
whose flow is that of commit 3dee491; runs/routing.rst records it with the
earlier routed runs K, L and M.

Closed:

- the specification, the interface specification and the design review table (doc/);
- the bit-exact reference model with its sweeps, the photograph fixtures and the generated cases;
- the full RTL at full size, DEGAMMA_POINTS 17, frozen;
- the self-checking testbench, including the sustained BMP workload, resets alone and together at their minimum lengths and in each cycle of a transfer, and a test for every review finding;
- constraints for the functional and scan shift modes;
- the flow from synthesis to GDS: floorplan, scan, placement, clock trees, global and detailed routing, antenna repair, a routed ECO stage on extracted parasitics, fill and GDS, with `make signoff` running the whole sign-off and the project's own checks;
- CI: the sign-off command on lock, design, bench, mutants and coverage, the flow through global placement with its checks, `signoff run --early`, and the floorplan and scan check.

Open, each with its row in signoff/pending:

- setup at the slow corner (-0.739 ns), slew and capacitance violations, the clock-pin slew and the port registers of the zone unit: most of them sit on nets and clock leaves that the router took round the zone memory, which blocks Metal1 to Metal4 across 784 um of the middle band, and on lane 1's G1 blue multiply;
- the grid's Metal5 straps over the standard-cell area: pdngen stopped with PDN-0179 with Metal5 straps parallel to the Metal1 rails, so the rails meet the TopMetal1 straps directly and Metal5 straps run only over the SRAMs;
- the cell count, 55,331 logic cells against the estimate of about 34,000 (runs/synthesis_size.rst);
- the floorplan at the frozen outline, which is 1.9% wider and 2.1% taller than run N's.

The design is not signed off. The sign-off configuration leaves out the
kit's extra DRC rules, as a release run does over 10,000 cells; run K ran
them, and they found nothing. Flat timing across a hierarchy does not apply,
because the block is a single level.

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
the outline and utilization, and the TopMetal2 check. It takes about two and a half
hours at 8 threads. A failing own check must stand in signoff/pending under
its target's name.

Other targets: `make gds` and `make views` build the hand-off views (GDS,
LEF, Liberty at both corners, netlist, SPEF, SDC) in build/views, `make place`
and `make clock` stop earlier in the flow, `make picture-routed` draws the
routed block, and each `*-fault` target shows its check failing on a damaged
input.

The project needs these tools on PATH: `signoff` (the project's sign-off
command, version 1.6d), Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make, and the IHP SG13G2
PDK in `$PDK_ROOT` with OpenROAD-flow-scripts in `$FLOW_HOME` (its IHP SG13G2
platform files are read at run time, never copied).

## Contents

| Folder | Content |
|---|---|
| doc/ | block specification, interface specification, design review findings |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact Python reference model, sweeps, case generator |
| tb/ | self-checking testbench |
| tests/cases/ | generated test cases (stimulus and expected output) |
| tests/fixtures/ | photograph crops for the sustained workload, with their sources |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Tcl flow library and the block's setup, floorplan, clock and ECO files |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records, layout pictures and report excerpts |
