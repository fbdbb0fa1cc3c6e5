# Ventspils-AGE

Ventspils-AGE is the bidirectional ring all-gather engine of one compute tile of an eight-tile
training accelerator. Each tile loads an 8 KB shard, sends one half clockwise and the other
counterclockwise round the ring, stores and forwards every half it receives, and drains the
gathered 64 KB tensor. The block is built in ASAP7 for a 1.125 GHz core clock with 16 SRAM macros
(fakeram_256x128), a 32-bit AHB-Lite register port on a 400 MHz fabric clock, and full scan.

The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and
the review findings with their tests doc/design_review.rst.

![Routed A0 layout](doc/images/routed_a0.png)

Routed A0 layout, 599.7 um x 133.9 um core, from run 004_frozen_outline (commit 1fe53c6): the 16
SRAMs (grey) as eight face-to-face pairs, standard cells (blue) at the port ends, in the bank
channels and at the allocator near the centre. Fill, decap and tap cells are left out. The
picture is generated from the final DEF by scripts/layout_picture.py.

## Status

The design is not signed off. The RTL and the A0 outline are frozen (specification, sections 8.1
and 9.1), and the full design has been taken to a routed GDS and through the whole sign-off run in
every mode (runs/004_frozen_outline, figures in runs/signoff.csv). That run passed 23 checks and
failed slack and clocks, with routing, lvs and electrical open on the pending list. Every miss
stands in signoff/pending with its figure. Timing closure, with the ECO stage on the routed
database (flow/eco.tcl, flow/eco_route.tcl), and the B0 refit are the next work. The table gives
each target of the requirements against the latest measured figure, with the run or check that
made it and the commit it ran on.

| Target | Required | Measured | From | Commit | State |
|---|---|---|---|---|---|
| Eight-tile gather, 8 KB shards | at most 1,000 cycles | 920 (927 with neighbours 8 cycles late) | bench, workload run | 8810405 | met on RTL |
| Same, eight RTL tiles, start skew 0 to 8 | at most 1,000 cycles | 934 to 937 at SKID_DEPTH 4 and 6 | tests/ring | 8810405 | met on RTL |
| Forward latency, uncontended | at most 10 cycles | 8 | bench | 8810405 | met on RTL |
| Bench, coverage, mutants | signoff bars | 15 of 15 bench items; 100% of lines and branches; 28 of 30 and 16 of 20 mutants caught | signoff run, runs/004 | 0727727 | met |
| Gate simulation, equivalence, RTL match | signoff | pass on the synthesized and routed netlists | signoff run, runs/004 | 0727727 | met |
| Size | about 50,000 cells | 45,279 cells at synthesis (signoff's count), 64,344 placed with the clock tree and hold buffers | signoff run, runs/004 | 0727727 | met (see below) |
| core_clk 1.125 GHz at SS, 5% OCV | setup WNS at least 0 | -182.1 ps, 477 endpoints (forward-buffer select into the CCW transmit register) | signoff run, runs/004 | 0727727 | open |
| Hold at FF and SS | at least 0 | -32.3 ps at FF, 276 endpoints; -15.1 ps at SS | signoff run, runs/004 | 0727727 | open |
| Slew | Liberty and SDC limits | 810 pins over 320 ps at SS, worst 870 ps | signoff run, runs/004 | 0727727 | open |
| Shift and capture modes | setup and hold at least 0 | setup +7.45 ns at SS; hold as in func | signoff run, runs/004 | 0727727 | setup met |
| Clock tree | port registers within 44.4 ps of the mean, clock-pin slew at most 60 ps at TT | 79.6 ps (89 of 5,100 over); 114 ps (14 pins over) | signoff run, runs/004 | 0727727 | open |
| Utilization | 42% | 41.9% | make layout-checks, runs/004 | 0727727 | met |
| SLVT share | at most 32% of cells | 4.8% | make layout-checks, runs/004 | 0727727 | met |
| West and east pin band | southern 80% | 5% to 76% of the height | make layout-checks, runs/004 | 0727727 | met |
| Scan | 16 chains, one domain each, full scan | 15,331 flip-flops on 16 chains, every chain shifts a flush and a random pattern | make scan-shift, runs/004 | 1fe53c6 | met |
| Four-state reset check | no control output unknown after reset | 12 runs pass | make xcheck | 1fe53c6 | met |
| Power and static IR drop | at most 3% per rail | 154.5 mW; 1.91% (13.4 mV) | signoff run, runs/004 | 0727727 | met |
| DRC | signoff deck | pass (171 of 854 windows) | signoff run, runs/004 | 0727727 | met |
| Routing and LVS | no violation, no short | 4 router markers; LVS finds 2 shorts at the south edge of the macro row | signoff run, runs/004 | 0727727 | open |
| B0 refit | 4% lower outline | not started | | | open |

The locked limits give a planned size of 100,000 cells, against about 50,000 in the requirements.
This is listed in signoff/pending, and the project holds itself to the requirements' figure.

## Tools

The project needs the tools of the chip machine image: Verilator, Yosys (with read_slang), OpenROAD,
OpenSTA, Icarus Verilog, Python 3, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as
signed off. `make model` also needs Debian's `rumur`, which it installs.

## Test command

    make test

This is what continuous integration runs (`.ci/run`). It checks the generated vectors and the
reference model, runs the ring cycle model, runs `signoff run signoff/ventspils_age.toml --only
lock,design,bench,coverage,mutants`, runs the four-state reset check and its fault run, simulates
eight connected RTL tiles, runs the flow through global placement, `signoff run --early` on the
placed database, and the floorplan and scan check, which must also fail on a copy of the layout
with one macro turned the wrong way (tests/faults/flip_macro.tcl). A clean clone runs it in about
21 minutes on 8 threads.

## Sign-off

    make signoff

This rebuilds the design from a clean checkout to GDS (about three hours on 4 to 12 threads, and
36 GB for detailed routing), runs the whole `signoff` command and then the project's own checks,
each with its fault run: the scan shift simulation, the four-state reset check and the layout
checks (SLVT share, utilization, pin band). It prints a table and fails unless the command gives
SIGNOFF PASS and every own check passes. `make signoff-checks` does the same on an existing layout.

## Other targets

| Target | What it does |
|---|---|
| `make bench` | The sign-off testbench runs on the RTL |
| `make ring` | Eight connected RTL tiles at SKID_DEPTH 4 and 6 |
| `make model` | The Murphi models of the ring link and the bank pipeline (not in CI) |
| `make place` | Synthesis, floorplan, power grid, scan and placement |
| `make flow-final` | The flow to the final database and GDS (build/flow/6_final.*) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make layout-checks` | SLVT share, utilization, pin band and scan structure on the final database |
| `make scan-shift` | Scan shift simulation of the final netlist (Icarus) |
| `make xcheck` | Four-state reset check of the RTL (Icarus) |
| `make picture` | The placed layout picture |
