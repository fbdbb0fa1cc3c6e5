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

Routed A0 layout at the present RTL, 599.7 um x 133.9 um core, from run 026_a0_present_rtl
(build/a0j, flow of commit a9a2146): the 16 SRAMs (grey) as eight face-to-face pairs, standard
cells (blue) at the port ends, in the bank channels and at the allocator near the centre. Each
bank's SRAM read registers and write data inverters stand in two columns at the channel's edges
beside the SRAM pins. Fill, decap and tap cells are left out. The picture is generated from the
final DEF by scripts/layout_picture.py with --width 1400.

![Routed B0 layout](doc/images/routed_b0.png)

Routed B0 layout at the present RTL, 599.7 um x 128.0 um core, from run 029_b0_present_rtl
(build/b0k, flow of commit 8833f1d; SIGNOFF FAIL on hold at FF and the port registers' spread at
SS), drawn the same way: the macro row keeps its A0 height above the south edge, and the strip
north of it is 5.94 um shorter than in A0.

## Status

The RTL is that of commit def050b and later: the command handshake keeps the command, the
configuration and the completion code through a reset of either domain (specification 6.1 and
6.2). At this RTL the RTL-level sign-off groups and the project's own RTL checks pass (`make test`;
CI passed on commit a9a2146).

A0 at this RTL: run 026 (build/a0j, flow of commit a9a2146, from an empty folder) reached a
final layout with no router marker: setup +4.8 ps at SS and hold +2.5 ps at FF on the finishing
stage's extraction, 60,918 cells, 9.0% SLVT (runs/026_a0_present_rtl). Its whole sign-off run on
commit 3f55464 ended in **SIGNOFF PASS** (29 checks passed; frozen, antenna, levels, faults and
record not applicable, each with the command's reason) in 82 minutes on 10 threads beside B0's
flow, and every own check of make signoff-checks passed with its fault run: setup +7.8 ps at SS,
hold +2.5 ps at FF, no pin over the slew limit, port registers within 43.0 ps of the mean arrival,
clock-pin slew 43.5 ps, IR drop 1.89% (13.2 mV), 150.6 mW, DRC, LVS and routing pass.
runs/signoff.csv holds its record. The hand-off views of this layout were built and checked by the
same run.

make signoff was run on run 028's build (build/a0k, A0 from an empty folder on make's default
thread counts, which gave run 026's figures stage for stage; runs/028_a0_repeat) on commit
8833f1d, taking A0 from its second slew round on:

- A0: the flow reached run 026's final layout (setup +4.8 ps at SS, hold +2.5 ps at FF, 60,918
  cells) and A0's part ended in **SIGNOFF PASS** (30 groups passed, the record group against run
  026's figures; frozen, antenna, levels and faults not applicable, each with the command's reason)
  with every own check and fault run passed, in 94 minutes beside B0's flow.
- B0: the flow laid B0 out at this RTL for the first time, from A0's final layout in 3.3 hours,
  with no router marker left (runs/029_b0_present_rtl). B0's sign-off run (14 threads) ended in
  **SIGNOFF FAIL** with 29 groups passed and two misses:
  - hold at FF: -1.1 ps on 3 of 32,974 endpoints, in every mode (ring_ccw_rx_valid to
    u_ccw_receive.occupied[0], [2] and [4]);
  - port registers at SS: 46.6 ps from the mean arrival of core_clk, against at most 44.4 ps,
    for 14 of 5,095 port registers (the worst u_ccw_receive.occupied[3]); 38.9 ps at TT and 35.3 ps
    at FF.

  Both misses are on the u_ccw_receive.occupied registers, whose clock arrives late. The flow's
  stages that repair hold read the SDC before any parasitics, so the sign-off command's SDC helper
  takes the input delays from another reference clock pin than in the sign-off run, which reads
  the SPEF first: the same path read +3.3 ps in the third threshold swaps and -0.8 ps in
  finishing (runs/029_b0_present_rtl). Neither miss is mended yet, so make signoff does not pass.

Two earlier causes of make signoff's failure are mended: the second slew round's mend stopped in
the router (vector<bool>::_M_fill_insert) when a kept net got guides over the core's whole height
(specification 11.3 gives the present guide sources), and under make -j 2 A0's pin map of the
hand-off views started before A0's flow had finished (A0's sign-off run and pin map now start once
it has). On thread counts other than make's defaults the flow lays out another A0 (run 027).

B0's sign-off run before this one, run 020 (SIGNOFF OPEN on commit 261242c, flow of commit 8475c43,
on the frozen logic 'tool:' row alone), was of the RTL before commit def050b, with the two handshake
defects that the mend removed. Release 1.0 is not made: B0 at this RTL is not signed off.

The table gives each target of the requirements against the measured figure, with the run or
check that made it and the commit it ran on. A0's layout and sign-off figures are run 026's
(flow of commit a9a2146, sign-off on commit 3f55464), which run 028 repeated. B0's are run 029's,
at this RTL, whose sign-off run ended in SIGNOFF FAIL on the two misses in bold: hold at FF and the
port registers' spread at SS.

| Target | Required | A0 | B0 | From (run, commit) | State |
|---|---|---|---|---|---|
| Eight-tile gather, 8 KB shards | at most 1,000 cycles | 920 (927 with neighbours 8 cycles late) | same RTL | bench, workload run (8810405) | met on RTL |
| Same, eight RTL tiles, start skew 0 to 8 | at most 1,000 cycles | 934 to 937 at SKID_DEPTH 4 and 6 | same RTL | tests/ring (8810405) | met on RTL |
| Forward latency, uncontended | at most 10 cycles | 8 | same RTL | bench (8810405) | met on RTL |
| Bench, coverage, mutants | signoff bars | 16 of 16 bench items; 100% of lines and branches; 100% of mutants and 90% of control mutants caught (design review row M4) | 16 of 16 bench items; coverage and mutants pass | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met |
| Gate simulation, equivalence, RTL match | signoff | pass on the synthesized and routed netlists | final netlist proved equal to A0's final netlist with scan_enable and test_mode at 0; gate simulation passes | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met |
| Size | about 50,000 cells | 45,816 cells at synthesis (signoff's count), 60,918 on the final layout with the clock tree, hold and repair buffers | 61,768 on the final layout | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met (see below) |
| core_clk 1.125 GHz at SS, 5% OCV | setup WNS at least 0 | +7.8 ps; +115.8 ps at TT, +154.9 ps at FF | +6.6 ps; +109.2 ps at TT, +154.5 ps at FF | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met |
| Hold at FF and SS | at least 0 | +2.5 ps at FF, +8.4 ps at SS, +5.0 ps at TT, every mode | **-1.1 ps at FF** on 3 endpoints, every mode; +3.6 ps at SS, +4.9 ps at TT | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met (A0); **missed on B0** by 1.1 ps |
| Slew | Liberty and SDC limits | none over the limit in any mode or corner | none over the limit in any mode or corner | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met |
| Shift and capture modes | setup and hold at least 0 | setup +7.44 ns at SS; hold as in func | setup +7.64 ns at SS; hold as in func (-1.1 ps at FF) | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met (A0); hold missed on B0 |
| Clock tree | port registers within 44.4 ps of the mean, clock-pin slew at most 60 ps at TT | 43.0 ps; clock-pin slew 43.5 ps | **46.6 ps at SS** (14 of 5,095 over), 38.9 ps at TT, 35.3 ps at FF; clock-pin slew 35.1 ps | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met (A0); **missed on B0** at SS by 2.2 ps |
| Utilization | 42% (A0), at most 48% (B0) | 41.4% | 43.4% | make signoff-checks, runs/026 (3f55464); runs/029 (8833f1d) | met |
| SLVT share | at most 32% of cells | 9.0% | 9.4% | make signoff-checks, runs/026 (3f55464); runs/029 (8833f1d) | met |
| West and east pin band | southern 80% | 5% to 76% of the height | as A0 (pins unchanged), within the southern 80% of the B0 edge | make layout-checks, runs/010 (8e68199); runs/011 (83b2da8) | met |
| Scan | 16 chains, one domain each, full scan | 16 chains, every chain shifts a flush and a random pattern; the fault run's broken chains are caught | 16 kept chains (A0's), every chain shifts | make signoff-checks (scan-shift), runs/026 (3f55464); runs/029 (8833f1d) | met |
| Four-state reset check | no control output unknown after reset | 12 runs pass; the fault run is caught | same RTL | make signoff-checks (xcheck), runs/026 (3f55464) | met |
| Power and static IR drop | at most 3% per rail | 150.6 mW; 1.89% (13.2 mV) | 151.2 mW; 2.61% (18.3 mV) on VDD | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met |
| DRC | signoff deck | pass (the deck samples 171 of the die's 854 windows) | pass | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met |
| Routing and LVS | no violation, no short | no router marker; LVS and routing find no short or open | no router marker; LVS and routing pass | signoff run, runs/026 (a9a2146; PASS on 3f55464); runs/029 (8833f1d; FAIL) | met |
| Port registers at their pins | within 90 um (specification 9.2) | 5,079 registers, the farthest 53.1 um | 5,079 registers, the farthest 64.0 um | make signoff-checks, runs/026 (3f55464); runs/029 (8833f1d) | met |
| B0 outline | strip of at least 4% of the A0 height, width unchanged | -- | 5.94 um strip (4.37%), die 601.884 x 130.140 um, core 599.724 x 127.980 um (specification 9.4) | B0 floorplan, runs/011; runs/011 (83b2da8) | met |
| B0 pins | west, east and south unchanged, north order and x kept | -- | pass: 580 west, 580 east, 121 south pins unchanged; 517 north pins at A0's x and order; fault run reports a pin moved by one track | make compare-pins, runs/011 (83b2da8); runs/029 (8833f1d) | met |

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
lock,design,bench,coverage,mutants`, runs the four-state reset check, the command handshake check
and the check of the stage runner (scripts/run_stage.sh, tests/run_stage), each with its fault run, simulates eight connected RTL tiles, runs the flow through global
placement, `signoff run --early` on the placed database, and the floorplan and scan check, which
must also fail on a copy of the layout with one macro turned the wrong way
(tests/faults/flip_macro.tcl). CI ran it on a clean clone of commit a9a2146 in 69 minutes (4,164
s); the global placement, which holds the SRAM registers in the bank channels, is about half of
that (33.0 minutes on 4 threads in run 026).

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

The A0 flow (specification 11) runs synthesis, floorplan and power grid, global placement with
the forward units and port registers held at their edges and each SRAM read register and the sole
driver of each SRAM input pin held beside its pin in the bank's channel, placement, the clock tree
with port-register balancing, global routing with setup repair, and detailed routing. The repair
on the routed layout follows (specification 11.3): the threshold-swap stage (cells on the paths and
nets that still fail moved to their SLVT flavour, which has the same layout, so no wire moves), then
two rounds of the slew ECO, each splitting every net still over the slew limit by a buffer halfway
along its own routed corridor, routing only the changed nets while every other net keeps its
wires, mending the nets that this route left markers on, and swapping again. Finishing writes the
final database, DEF, netlist and GDS. B0 runs the same stages on its own floorplan, starting from
A0's final netlist and keeping A0's scan chains register for register (specification 11.4).

Kept in the tree, outside the flow of record and outside CI: the ECO stage (flow/extract.tcl,
flow/eco.tcl and its route of every net, `make flow-eco`), which the flow of record has left out
since commit def050b and which last ran whole at commit 261242c (run 022); and the experiments in
scripts/experiments, which ran at commits 01a5ddf (clock-routing and tree experiments, run 009)
and 98e60ff (keep_wires_route.tcl, run 010). They are kept to compare against and are not
maintained with the flow.

B0's configuration (signoff/ventspils_age_b0.toml) keeps A0's logic by its [frozen] table. The B0
flow keeps A0's scan chains register for register, so that A0's test patterns serve B0 and the
frozen logic item can be judged whole. It passed on B0's final layout at this RTL (run 029),
so it has no pending row.

Each stage saves its database in build/flow. The stage times below are A0's from run 026 (an
empty folder, commit a9a2146, alone on the machine) and B0's from runs 013 to 018 on the RTL before
commit def050b, on the thread counts given.

| Stage | A0 time (run 026) | A0 peak memory | B0 time (earlier RTL) | B0 peak memory | B0 runs |
|---|---|---|---|---|---|
| Synthesis | 1.5 min | 0.5 GB | (A0's netlist) | -- | -- |
| Floorplan, power grid | 0.2 min, 0.4 min | 0.8 GB, 1.0 GB | 0.6 min, 0.6 min | 1.7 GB, 1.6 GB | 013 |
| Global placement (two passes) | 33.0 min | 1.4 GB | 29.0 min | 2.0 GB | 013 |
| Placement | 2.4 min | 1.4 GB | 2.2 min | 2.0 GB | 013 |
| Clock tree and repair | 12.6 min | 2.2 GB | 8.3 min | 2.6 GB | 013 |
| Global route and setup repair | 15.9 min | 2.8 GB | 9.8 min on 6 threads | 3.4 GB | 015 |
| Detailed route | 44.2 min on 10 threads | 22.7 GB | 48.8 min on 14 threads | 26.9 GB | 015 |
| Threshold swaps | 1.6 min | 2.4 GB | 3.0 min | 3.4 GB | 011 |
| First slew ECO: split, route of the changed nets, mend, swaps | 3.3 min; 52.6 min; 16.7 min (one pass); 1.9 min | 4.7 GB; 29.1 GB; 23.7 GB; 2.4 GB | 6.3 min on 1 thread; 104.3 min on 7 threads; 125 min on 7 threads then 24.2 min on 14; 3.1 min | 5.4 GB; 21.8 GB; 22.1 GB, 24.8 GB; 3.4 GB | 016, 017 |
| Second slew ECO: split, route, mend, swaps | 2.2 min; 16.9 min; 20.1 min (one pass); 2.2 min | 3.6 GB; 22.7 GB; 22.7 GB; 2.4 GB | 4.4 min on 4 threads; 23.1 min on 14; 21.2 min on 14 (one pass); 2.2 min | 4.1 GB; 23.6 GB; 23.7 GB; 3.4 GB | 018 |
| Finishing, GDS | 3.4 min, 0.4 min | 5.1 GB, 1.7 GB | about 5 min, 0.5 min | -- | 011 |

A0's stages ran by make alone on the machine: 4 threads up to the global route, 10 for the first
detailed route, and 14 for the later routes and stages. A0's flow summed to 3.9 hours.

A stage's result can change with its thread count, so make pins each count to run 026's (on which
run 028 repeated run 026's figures as far as it went): FLOW_THREADS (4) from synthesis to the
global route, FLOW_FIRST_ROUTE_THREADS (10) for the first detailed route, FLOW_ECO_THREADS (14) for
the threshold swaps, the slew ECO and finishing, and FLOW_ROUTE_THREADS (14) for the slew rounds'
routes and mends. Other counts give another A0 layout, whose figures the sign-off command's record
check then holds against runs/signoff.csv. make signoff runs B0's flow beside A0's sign-off run
(THREADS, 8 threads): B0's stages to the global route on B0_THREADS (4) and its first detailed
route on B0_FIRST_ROUTE_THREADS (7); its slew rounds come after A0's sign-off run and take
B0_ECO_THREADS (14) and B0_ROUTE_THREADS (14); B0's sign-off run takes B0_SIGNOFF_THREADS (14).
Two detailed routes cannot share the machine's 47 GB: each peaks at 22 to 29 GB.

Every stage runs through scripts/run_stage.sh, which starts the stage's script again in a new
OpenROAD session for as long as it exits with status 75. The slew rounds' route and mend stages
so run each detailed route as the first of its session (specification 11.3): a route that stopped
on DRT-1231, and each mend pass after the first, go on from the database and state that the
session before saved. A session's log is logs/NAME.log, the next ones logs/NAME.2.log and so on.

make signoff has not been run from a clean checkout on the present flow. Run 028's A0 and run
029's B0, which make signoff finished, give: A0's flow 3.9 hours from an empty folder, A0's
sign-off run 94 minutes beside B0's flow, B0's flow 3.3 hours and B0's sign-off run 73 minutes,
about 8.4 hours in all, against the 6 hours aimed at. The miss stands on the project's own row
project:flow_time in signoff/pending, which the sign-off command does not judge; the detailed
routes and the slew rounds' routes and mends are most of the time.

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
