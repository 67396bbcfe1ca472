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

LAYOUT_PICTURE

The targets of the specification are listed against the measured results
below. Each figure names the run and the commit that made it.

TARGET_TABLE

## Status

STATUS_TEXT

## Using the repository

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/nefta_pcu.toml --only lock,design,bench,mutants,coverage`,
the model sweeps, the flow through global placement with its constraint,
macro and supply checks, `signoff run --early` on the placed database, and the
floorplan and scan check. `make place` runs the flow to detailed placement.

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
