# Ventspils-AGE

Ventspils-AGE is the bidirectional ring all-gather engine of one compute tile of an eight-tile
training accelerator. Each tile loads an 8 KB shard, sends one half clockwise and the other
counterclockwise round the ring, stores and forwards every half it receives, and drains the
gathered 64 KB tensor. The block is built in ASAP7 for a 1.125 GHz core clock with 16 SRAM macros
(fakeram_256x128), a 32-bit AHB-Lite register port on a 400 MHz fabric clock, and full scan.

The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and
the review findings with their tests doc/design_review.rst.

![Routed A0 layout](doc/images/routed_a0.png)

Routed A0 layout, 599.7 um x 133.9 um core, from run 005_routed_eco (commit f77c6e8): the 16
SRAMs (grey) as eight face-to-face pairs, standard cells (blue) at the port ends, in the bank
channels and at the allocator near the centre. Fill, decap and tap cells are left out. The
picture is generated from the final DEF by scripts/layout_picture.py.

## Status

The design is not signed off. The RTL and the A0 outline are frozen (specification, sections 8.1
and 9.1), and the full design has been taken to a routed GDS and through the whole sign-off run in
every mode, first as routed (runs/004_frozen_outline) and then after the ECO stage on the routed
layout (runs/005_routed_eco, figures in runs/signoff.csv). The latest run passed 23 checks. Slack,
clocks, electrical and routing stay open on the pending list, each with its figure in
signoff/pending, and lvs failed only on a pending row that the run showed to be stale, since
removed. Run 006 (runs/006_forward_edges) places the forward units at their transmit edges and
has not yet been routed. Clock-tree balance at the ports, the rest of timing closure and the B0
refit are the next work. The table gives each target of the requirements against the latest
measured figure, with the run or check that made it and the commit it ran on.

| Target | Required | Measured | From | Commit | State |
|---|---|---|---|---|---|
| Eight-tile gather, 8 KB shards | at most 1,000 cycles | 920 (927 with neighbours 8 cycles late) | bench, workload run | 8810405 | met on RTL |
| Same, eight RTL tiles, start skew 0 to 8 | at most 1,000 cycles | 934 to 937 at SKID_DEPTH 4 and 6 | tests/ring | 8810405 | met on RTL |
| Forward latency, uncontended | at most 10 cycles | 8 | bench | 8810405 | met on RTL |
| Bench, coverage, mutants | signoff bars | 15 of 15 bench items; 100% of lines and branches; 28 of 30 and 16 of 20 mutants caught | signoff run, runs/005 | f77c6e8 | met |
| Gate simulation, equivalence, RTL match | signoff | pass on the synthesized and routed netlists | signoff run, runs/005 | f77c6e8 | met |
| Size | about 50,000 cells | 45,279 cells at synthesis (signoff's count), 65,595 placed with the clock tree, hold and repair buffers | signoff run, runs/005 | f77c6e8 | met (see below) |
| core_clk 1.125 GHz at SS, 5% OCV | setup WNS at least 0 | -152.4 ps, 309 endpoints (port inputs tile_in_valid and ring_cw_rx_valid, bank return into the CCW transmit register) | signoff run, runs/005 | f77c6e8 | open |
| Hold at FF and SS | at least 0 | -8.2 ps at FF, 13 endpoints; met at SS | signoff run, runs/005 | f77c6e8 | open |
| Slew | Liberty and SDC limits | 227 pins over 320 ps at SS, worst 446 ps | signoff run, runs/005 | f77c6e8 | open |
| Shift and capture modes | setup and hold at least 0 | setup +7.45 ns at SS; hold as in func | signoff run, runs/005 | f77c6e8 | setup met |
| Clock tree | port registers within 44.4 ps of the mean, clock-pin slew at most 60 ps at TT | 80.3 ps (76 of 5,100 over); 114.5 ps (13 pins over) | signoff run, runs/005 | f77c6e8 | open |
| Utilization | 42% | 42.1% | signoff run, runs/005 | f77c6e8 | met |
| SLVT share | at most 32% of cells | 5.0% | make layout-checks, runs/005 | f77c6e8 | met |
| West and east pin band | southern 80% | 5% to 76% of the height | make layout-checks, runs/005 | f77c6e8 | met |
| Scan | 16 chains, one domain each, full scan | 15,331 flip-flops on 16 chains, every chain shifts a flush and a random pattern | make scan-shift, runs/005 | f77c6e8 | met |
| Four-state reset check | no control output unknown after reset | 12 runs pass | make xcheck, runs/005 | f77c6e8 | met |
| Power and static IR drop | at most 3% per rail | 154.8 mW; 1.87% (13.1 mV) | signoff run, runs/005 | f77c6e8 | met |
| DRC | signoff deck | pass (171 of 854 windows) | signoff run, runs/005 | f77c6e8 | met |
| Routing and LVS | no violation, no short | 1 router marker (M3 spacing to VSS); LVS finds no short or open | signoff run, runs/005 | f77c6e8 | routing open |
| B0 refit | 4% lower outline | not started | | | open |

The size check of the sign-off command works from a ceiling of 100,000 cells, twice the
requirements' estimate of about 50,000, because synthesis settings alone move the count by half.
The measured size is held against the estimate of about 50,000 in this table and in the
specification.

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

This rebuilds the design from a clean checkout to GDS, runs the whole `signoff` command and then
the project's own checks,
each with its fault run: the scan shift simulation, the four-state reset check and the layout
checks (SLVT share, utilization, pin band). It prints a table and fails unless the command gives
SIGNOFF PASS and every own check passes. `make signoff-checks` does the same on an existing layout,
and `-D flow=FOLDER` (FLOW_BUILD for make) points both at another build of the flow.

The flow runs synthesis, floorplan and power grid, global placement with the forward units held
at their edges, placement, the clock tree, global routing with repair, detailed routing, the ECO
stage (repair on the extracted routed layout, then a new detailed route in a session of its own)
and finishing. Each stage saves its database in build/flow. Detailed routing runs twice, at about
an hour and 36 GB each on 12 threads, so the whole flow takes about four and a half hours and
should not share the machine's memory with a sign-off run (runs/005_routed_eco). The whole
sign-off run takes another 100 minutes.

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
