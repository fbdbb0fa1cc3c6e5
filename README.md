# Ventspils-AGE

Ventspils-AGE is the bidirectional ring all-gather engine of one compute tile of an eight-tile
training accelerator. Each tile loads an 8 KB shard, sends one half clockwise and the other
counterclockwise round the ring, stores and forwards every half it receives, and drains the
gathered 64 KB tensor. The block is built in ASAP7 for a 1.125 GHz core clock with 16 SRAM macros
(fakeram_256x128), a 32-bit AHB-Lite register port on a 400 MHz fabric clock, and full scan.

The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and
the review findings with their tests doc/design_review.rst.

LAYOUT_PICTURE

## Status

RESULTS_TABLE

## Tools

The project needs the tools of the chip machine image: Verilator, Yosys (with read_slang), OpenROAD,
OpenSTA, Icarus Verilog, Python 3, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. `make model` also needs Debian's `rumur`, which it installs.

## Test command

    make test

This is what continuous integration runs (`.ci/run`). It checks the generated vectors and the
reference model, runs the ring cycle model, runs `signoff run signoff/ventspils_age.toml --only
lock,design,bench,mutants`, simulates eight connected RTL tiles, runs the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check.

## Other targets

| Target | What it does |
|---|---|
| `make bench` | The sign-off testbench runs on the RTL |
| `make ring` | Eight connected RTL tiles at SKID_DEPTH 4 and 6 |
| `make model` | The Murphi models of the ring link and the bank pipeline (not in CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
