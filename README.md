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

![Placed nefta_pcu: SRAMs grey, lane 0 flops blue, lane 1 green, zone unit orange, fabric side teal, frame bus red, other cells light grey](runs/placed.png)

*The placed block of run J (commit 6b1990d), 1932 x 1297 um: lane 0's regamma
SRAMs along the north edge, lane 1's along the south edge, the zone memory in
the middle band, the frame-bus channel west of the SRAM rows. Flops are
coloured by unit; combinational cells, which lose their unit in flat
synthesis, are light grey.*

The targets of the specification are listed against the measured results
below. Each figure names the run and the commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact against the model | 12 of 12 bench runs bit-exact | bench, 6b1990d |
| Throughput | 2 pixels a cycle | 2.0 (`bench_pixels_per_cycle`) | bench workload, 6b1990d |
| Latency | at most 19 cycles, the same for every pixel | 10 for every beat (`bench_latency_cycles`) | bench workload, 6b1990d |
| Frame bus | exactly two pclk stages | two stages (protocol run) | bench, 6b1990d |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20 | CI signoff run, 6b1990d |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | CI signoff run, 6b1990d |
| pclk setup, slow corner | 7.27 ns, met after routing | +0.052 ns WNS after placement (estimated parasitics, ideal clocks) | J, 6b1990d |
| Placement target of this stage | WNS no worse than -0.36 ns | +0.052 ns | J, 6b1990d |
| Hold, fast corner | met after routing | not run (no clock tree yet) | - |
| Cells | about 34,000 (estimate) | 56,433 logic cells at 17 points (buffers and ties aside) | synthesis of J, 6b1990d |
| Macros | seven SRAMs, 390,000 um2 at least | seven, 390,111 um2 | J, 6b1990d |
| Utilization | 53% | 51% after placement (cells without fill, plus macros, over the core) | J, 6b1990d |
| Outline | about 1.5:1, wider than tall | core 1911.84 x 1273.86 um (1.50:1); not frozen yet | J, 6b1990d |
| Stage slack, R, G and K stages | at most 2.5 ns (routed) | 0.05 to 0.25 ns (placed) | J, 6b1990d |
| Scan | eight chains, chain 7 hclk, 20 MHz shift | eight chains of 546 to 547 (pclk) and 457 (hclk) flops, one domain each; every chain shifts its pattern back at 20 MHz | make scan-shift on J, 6b1990d |
| Reset | no control output unknown after reset | none unknown (four-state Icarus run) | make fourstate, 6b1990d |
| Static IR drop | 3% per rail | not run | - |
| Sign-off | SIGNOFF PASS | not run in full; lock, design, bench, mutants, coverage pass; --early gives PARTIAL with sdc, constrained, exceptions passing | CI |

## Status

The figures above come from commit 6b1990d unless a row names another.

Closed:

- the specification, the interface specification and the design review table (doc/);
- the bit-exact reference model with its sweeps, the photograph fixtures and the generated cases;
- the full RTL at full size, DEGAMMA_POINTS 17 (the nearer of 33 and 17 to the planned size, runs/synthesis_size.rst);
- the self-checking testbench, including the sustained BMP workload, resets alone and together at their minimum lengths and in each cycle of a transfer, and a test for every review finding;
- constraints for the functional and scan shift modes;
- the flow through detailed placement on the designed floorplan, with placed timing met at the slow corner (runs/placement.rst) and the first stage table with the cloned registers before and after;
- CI: the sign-off command on lock, design, bench, mutants and coverage, the flow through global placement with its checks, `signoff run --early`, and the floorplan and scan check;
- the project's own scan shift simulation, four-state reset simulation, reset-domain check and stage table, each seen to fail on a bad input.

Open:

- clock tree synthesis, hold repair, routing, fill and GDS, and therefore the whole sign-off run, IR drop, DRC, LVS and the routed stage table;
- the grid's Metal5 straps over the standard-cell area: pdngen stopped with PDN-0179 with Metal5 straps parallel to the Metal1 rails, so the rails meet the TopMetal1 straps directly and Metal5 straps run only over the SRAMs;
- the cell count, 56,433 logic cells against the estimate of about 34,000 (runs/synthesis_size.rst);
- RTL freeze and the frozen outline.

The design is not signed off. Flat timing across a hierarchy does not apply,
because the block is a single level.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the model's self-test and sweeps, `signoff run signoff/nefta_pcu.toml
--only lock,design,bench,mutants,coverage`, the flow through global placement
with its constraint, macro and supply checks, the floorplan and scan check
(and its run on a damaged copy, which must fail), the reset-domain check, and
`signoff run --early` on the stitched database.

Other targets: `make place` runs the flow to detailed placement, `make
stage-table` and `make picture` report on the placed design, `make
scan-shift` and `make fourstate` run the scan shift and four-state
simulations, and each `*-fault` target shows its check failing on a damaged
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
