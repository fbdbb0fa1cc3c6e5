# Ventspils-AGE

Ventspils-AGE is the bidirectional ring all-gather engine of one compute tile of an eight-tile
training accelerator. Each tile loads an 8 KB shard, sends one half clockwise and the other
counterclockwise round the ring, stores and forwards every half it receives, and drains the
gathered 64 KB tensor. The block is built in ASAP7 for a 1.125 GHz core clock with 16 SRAM macros
(fakeram_256x128), a 32-bit AHB-Lite register port on a 400 MHz fabric clock, and full scan.

The specification is doc/specification.rst, the port and register behaviour doc/interface.rst,
the review findings with their tests doc/design_review.rst, and what chip integration needs from
the block doc/integration.rst. The hand-off views are described in doc/views/README.rst.

![Routed A0 layout](doc/images/routed_a0.png)

Routed A0 layout, 599.7 um x 133.9 um core, from run 009_clock_routing (final layout signed off
with commit 1728b82): the 16 SRAMs (grey) as eight face-to-face pairs, standard cells (blue) at
the port ends, in the bank channels and at the allocator near the centre. Fill, decap and tap
cells are left out. The picture is generated from the final DEF by scripts/layout_picture.py.

## Status

The design is not signed off. The RTL and the A0 outline are frozen (specification, sections 8.1
and 9.1). The best A0 layout is run 009 (runs/009_clock_routing, commit 1728b82 for its
sign-off): its whole sign-off run passed 26 checks, hold in every mode and corner, the
port-register spread (40.9 ps against 44.4 ps) and the clock-pin slew (37.5 ps against 60 ps).
Two targets stay open in signoff/pending: setup at SS, -33.6 ps on 42 endpoints of three
one-cycle paths across the block (met at TT and FF), and 126 pins over the slew limit at SS. Runs
007 and 008 had found the routed clock tree up to 280 ps wider than the placement estimates that
it was balanced on; run 009 traced that to the global router detouring clock nets round the macro
row, where the bus wires fill M6, and routes the critical nets, the clock nets among them,
resistance-aware. The B0 refit has a flow and a sign-off configuration. Its first trial showed the
SRAM row off A0's M4 track offset (no path to SRAM pins), which the B0 floorplan now keeps; the
B0 flow from run 009's final netlist reached global route at +1.1 ps and was in detailed routing,
with no pin-access error, at the last update of this page. No B0 layout is routed or signed off
yet (runs/, specification section 9.4). The table gives each target of the requirements against
the best measured figure, with the run or check that made it and the commit it ran on.

| Target | Required | Measured | From | Commit | State |
|---|---|---|---|---|---|
| Eight-tile gather, 8 KB shards | at most 1,000 cycles | 920 (927 with neighbours 8 cycles late) | bench, workload run | 8810405 | met on RTL |
| Same, eight RTL tiles, start skew 0 to 8 | at most 1,000 cycles | 934 to 937 at SKID_DEPTH 4 and 6 | tests/ring | 8810405 | met on RTL |
| Forward latency, uncontended | at most 10 cycles | 8 | bench | 8810405 | met on RTL |
| Bench, coverage, mutants | signoff bars | 15 of 15 bench items; 100% of lines and branches; 30 of 30 and 18 of 20 mutants caught (the two left cannot be seen at any port, design review row M4) | signoff run --only ...mutants | a9434af | met |
| Gate simulation, equivalence, RTL match | signoff | pass on the synthesized and routed netlists | signoff run, runs/009 | 1728b82 | met |
| Size | about 50,000 cells | 45,279 cells at synthesis (signoff's count), 61,087 on the final layout with the clock tree, hold and repair buffers | signoff run, runs/009 | 1728b82 | met (see below) |
| core_clk 1.125 GHz at SS, 5% OCV | setup WNS at least 0 | -33.6 ps, 42 of 32,925 endpoints (CCW receive write bus into bank 0, bank 1 return and output into the tile stream); +121.5 ps at TT, +169.5 ps at FF | signoff run, runs/009 | 1728b82 | open |
| Hold at FF and SS | at least 0 | +0.7 ps at FF, +7.2 ps at SS, every mode | signoff run, runs/009 | 1728b82 | met |
| Slew | Liberty and SDC limits | 126 pins over 320 ps at SS, worst 427 ps (clock gates' test enable in bank 7) | signoff run, runs/009 | 1728b82 | open |
| Shift and capture modes | setup and hold at least 0 | setup +7.60 ns at SS; hold as in func | signoff run, runs/009 | 1728b82 | met |
| Clock tree | port registers within 44.4 ps of the mean, clock-pin slew at most 60 ps at TT | 40.9 ps at SS, 21.0 ps at FF, none of 5,096 over; 37.5 ps, none over | signoff run, runs/009 | 1728b82 | met |
| Utilization | 42% | 41.4% | make layout-checks, runs/009 | 1728b82 | met |
| SLVT share | at most 32% of cells | 5.2% | make layout-checks, runs/009 | 1728b82 | met |
| West and east pin band | southern 80% | 5% to 76% of the height | make layout-checks, runs/009 | 1728b82 | met |
| Scan | 16 chains, one domain each, full scan | 15,331 flip-flops on 16 chains, every chain shifts a flush and a random pattern | make scan-shift, runs/009 | 1728b82 | met |
| Four-state reset check | no control output unknown after reset | 12 runs pass | make xcheck, runs/009 | 1728b82 | met |
| Power and static IR drop | at most 3% per rail | 151.9 mW; 2.09% VDD (14.6 mV), 1.45% VSS | signoff run, runs/009 | 1728b82 | met |
| DRC | signoff deck | pass | signoff run, runs/009 | 1728b82 | met |
| Routing and LVS | no violation, no short | no router marker (ECO route clean after 9 of 12 iterations); LVS finds no short or open | signoff run, runs/009 | 1728b82 | met |
| Port registers at their pins | within 90 um (specification 9.2) | 5,079 registers, the farthest 85.1 um | make layout-checks, runs/009 | 1728b82 | met |
| B0 refit | strip of at least 4% of the A0 height, utilization at most 48% | 5.94 um strip (4.37%), core 599.724 x 127.980 um, macro row at A0's height (specification 9.4); cells, taps and macros fill 40.4% of the core before the flow buffers again; global route +1.1 ps at SS after repair, hold -0.1 ps at FF; detailed route not finished | B0 flow from run 009's final netlist | 1728b82 | open |
| B0 pins | west, east and south unchanged, north order and x kept | pass on the placed B0 against run 005's final layout; fault run reports a pin moved by one track | make compare-pins | 26725d2 | met on placement |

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
with one macro turned the wrong way (tests/faults/flip_macro.tcl). A clean clone ran it in 37
minutes on 8 threads (commit ee5a941, on a machine shared with two detailed routes).

## Sign-off

    make signoff

This rebuilds both revisions from a clean checkout to GDS (A0 in build/flow, then B0 from A0's
final layout in build/b0), runs the whole `signoff` command on each configuration and then the
project's own checks, each with its fault run: the scan shift simulation, the four-state reset
check, the layout checks (SLVT share, utilization, pin band, port registers beside their pins),
the pin comparison of B0 against A0, and the hand-off views of each revision with their check.
Once A0's final layout stands it runs two jobs: A0's sign-off run and, beside it, the B0 flow
followed by B0's sign-off run. Each run prints a table, the last lines repeat both verdicts, and
it fails unless the command gives SIGNOFF PASS on both and every own check passes. `make
signoff-checks` does the same for A0 on an existing layout, and FLOW_BUILD=FOLDER points it at
another build of the flow. `make views` (and `views-b0`) builds the GDS, LEF abstract, Liberty
models at SS, TT and FF, netlists, SPEF at each corner, SDC by mode and pin map.

The A0 flow runs synthesis, floorplan and power grid, global placement with the forward units and
port registers held at their edges, placement, the clock tree with port-register balancing,
global routing with setup repair, detailed routing, the ECO stage (hold, slew and setup repair on
the extracted routed layout, then a new detailed route in a session of its own), the
threshold-swap stage (cells on the paths and nets that still fail moved to their SLVT flavour,
which has the same layout, so no wire moves; specification 11.2) and finishing.
Each stage saves its database in build/flow. The measured stage times on this machine are below,
each from the run named in its row. The B0 flow's stages take about as long at 4 threads (run 009's
B0 trial: global placement 22.9 min, clock tree 10.3 min, global route 22.7 min).

| Stage | Time | Peak memory | Run |
|---|---|---|---|
| Synthesis | 1.7 min | 0.6 GB | 004 |
| Floorplan, power grid | 0.3 min, 0.6 min | 0.8 GB, 1.0 GB | 006, 008 |
| Global placement (twice) | 16.0 min | 1.4 GB | 007 |
| Placement | 2.2 min | 1.4 GB | 007 |
| Clock tree and repair | 23.8 min | 2.0 GB | 007 |
| Global route and setup repair | 18.5 min on 6 threads (52.8 min before resistance-aware routing, run 008) | 2.9 GB | 009 |
| Detailed route | 68.1 min on 7 threads, shared | 22.1 GB | 009 |
| ECO repair; ECO detailed route | 7.1 min; 126 min on 8 threads, shared (run 008, 12 iterations) | 4.9 GB; 21.8 GB | 009; 008 |
| Threshold swaps | 3.4 min on 4 threads | 2.2 GB | 010 |
| Finishing, GDS | 3.4 min, 0.5 min | 5.2 GB, 1.7 GB | 007 |
| Whole sign-off run, 6 threads | 103 min | about 10 GB (run 005) | 007 |

The detailed route of run 007 held 5.5 million rail via cuts in the router's region query. The
grid now places 0.18 million (run 008), and the router's peak fell from 37.2 GB to 23.1 GB, so a
detailed route can share the machine with a sign-off run. A full make signoff of both revisions
from a clean checkout has not yet been timed. Summed from the stage times above, the A0 flow takes
about 3.5 hours, and the B0 flow and B0's sign-off another 5 hours after it (A0's sign-off runs
beside the B0 flow), so about 8.5 hours in all, over the 6 hours aimed at; the ECO stage's second
full detailed route is the largest share that an incremental route would save, and this router
does not yet route incrementally here (run 009).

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
