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

Routed A0 layout, 599.7 um x 133.9 um core, from run 016_slew_eco (flow of commit cbcef04): the
16 SRAMs (grey) as eight face-to-face pairs, standard cells (blue) at the port ends, in the bank
channels and at the allocator near the centre. Fill, decap and tap cells are left out. The picture
is generated from the final DEF by scripts/layout_picture.py.

![Routed B0 layout](doc/images/routed_b0.png)

Routed B0 layout, 599.7 um x 128.0 um core, from run 018_b0_second_slew_round (build/b0z2, flow
of commit 8475c43; SIGNOFF OPEN on the frozen logic 'tool:' row alone in run 020), drawn the same
way: the macro row keeps its A0 height above the south edge, and the strip north of it is 5.94 um
shorter than in A0.

![A0 at the present RTL, first detailed route](doc/images/routed_a0_first_route.png)

A0 at the present RTL (commit def050b onwards): the first detailed route of run
025_a0_sram_drivers (build/a0i, flow of commit 957a8a2, no router marker), before the slew ECO
rounds and not signed off, drawn the same way from its DEF. Each bank's read registers and write
data inverters stand in two columns at the channel's edges beside the SRAM pins (the gap in each
column is the pins' gap between the read and write data ranges).

## Status

The RTL changed at commit def050b (the command handshake keeps the command, configuration and
completion code through a reset of either domain; specification 6.1 and 6.2). Every layout and
sign-off figure below, and the first two layout pictures, are of the earlier RTL (A0 run 016, SIGNOFF PASS on
commit 283eb5c; B0 run 020, SIGNOFF OPEN on commit 261242c) and no longer stand for the design. At
the present RTL the RTL-level sign-off groups pass (`make test`), and neither revision is laid out
to the end or signed off. A0's run 023 stopped at its first mend with 4 M6 shorts on one SRAM read
net, whose register the placer had put on the far side of its macro. The global placement stage
now holds every SRAM read register, and the sole driver of every SRAM input pin, beside its pin in
the bank's channel (commit 957a8a2, specification 9.2). With the read registers that their pins
drove directly held (run 024, build/a0h, commit 4f9e054) the first detailed route ended with no
marker, the threshold swaps left setup at -3.6 ps at SS, and the first slew round repaired to
+5.4 ps setup and +2.0 ps hold before its route. With the whole rule (run 025, build/a0i, commit
957a8a2) the first detailed route also ended with no marker (91.4 minutes on 10 threads), the
swaps left -4.0 ps at SS on one path, and the first slew round split 477 nets and repaired to +9.1
ps setup and +2.1 ps hold at FF before its route (runs/025). Neither run reached the slew rounds' routes, finishing or sign-off, and B0
has not been started at the present RTL. On this session's machine every stage took about twice
its run-023 time (runs/024), so a whole A0 flow with its sign-off run no longer fits one session.

Before the RTL change: A0 was signed off; B0 was not, and release 1.0 is not made. The RTL and the A0 outline are frozen
(specification, sections 8.1 and 9.1). The best A0 layout is run 016 (runs/016_slew_eco, flow of
commit cbcef04, built from run 010's threshold-swap database in build/flow21). Its whole sign-off
run on commit 283eb5c ended in SIGNOFF PASS with an empty pending list (29 checks passed; frozen,
antenna, levels, faults and record not applicable, each with the command's reason), in 127 minutes
on 8 threads, and runs/signoff.csv holds its record: setup +11.0 ps at SS, hold +0.6 ps at FF, no
pin over the slew limit (worst 317.5 ps against 320 ps), port registers within 41.2 ps of the mean
arrival at SS, LVS, DRC and IR drop (2.07% VDD) pass. Its own checks and views pass on the same
layout. This layout comes from databases carried over from runs 009 and 010, not from one make
signoff of a clean checkout, which has not been run for the present flow (see Sign-off below).
B0's newest sign-off run is run 020 (runs/020_b0_signoff_open, the layout of run 018's repeated
second slew round in build/b0z2, flow of commit 8475c43, sign-off on commit 261242c): SIGNOFF OPEN,
29 groups passed and only the frozen logic item open on its 'tool:' row. Setup +5.4 ps at SS, hold
+2.1 ps at FF in every mode, no pin over the slew limit, port registers within 31.0 ps of the mean
arrival, clock-pin slew 40.3 ps, IR drop 1.74%, 153.3 mW, and DRC, LVS, routing and equivalence
with A0's netlist pass; every own check and both view checks pass. The open item lists the 14,619
registers whose scan input the B0 restitch by location moved, which the command cannot except (see
Sign-off below). The B0 flow therefore now keeps A0's scan chains register for register (commit
a5da808, specification 11.4), so that A0's test patterns serve B0 and the item can be judged
whole: on the placed layout of that flow it passes (run 021, build/b0k), and its clock tree came to
23.0 ps on placement estimates with a new branch mode of the port-register balancing. That layout
has been routed without markers (no overflow at global route, setup +20.4 ps there; detailed
route 30.7 minutes on 14 threads); it has not been through the slew ECO rounds or signed off, so B0
is not signed off and release 1.0 is not made.

A0's flow from a clean checkout (run 022, commit 261242c) ended its ECO stage's route of every
net with 1,535 markers on M6 over the macro row, the stall that B0's ECO routes met in runs 011
and 015, so A0's signed-off layout (run 016) is not reproduced from an empty folder by the flow of
record; the run's slew ECO route, which began from those markers, did not converge (5,161 markers
after two restarts past DRT-1231) and was stopped, so A0's sign-off run was not reached
(runs/022). A0 without the ECO stage, as B0 is built, is the way taken next.

A0 built in an empty folder without the ECO stage (run 019, build/a0n) reached a routed layout
without markers, with setup +7.7 ps and hold 0.0 ps at FF on the flow's extraction and 20 slew pins
over the limit, mostly on register-driven nets, so A0 without that stage needs a second slew round
as B0 does; the flow of record keeps the ECO stage (runs/019).

The slew misses of both revisions were bus nets across the macro row, where M6 is the only
horizontal layer and is full, so the router sends some of them round the row on M2 to M4, and
every route of every net detours a different set (runs 013 and 014). Run 016 closes them for A0
after the route instead: the slew ECO stage splits each net over the limit with a buffer halfway
along its own routed corridor, read from its global-route guides, and routes only the changed nets,
every other net keeping its wires and so its parasitics. On run 010's layout it split 122 nets,
the route of the 244 changed nets left 6 M2 shorts beside new buffers, and the mend stage, which
routes the reported nets again with their old guides, left none. B0 now leaves out the ECO stage's
route of every net, which stalled over banks 2 and 3 in run 015; its first slew ECO round split 410
nets (runs 016 and 017, where its route restarted past DRT-1231 and the mend ended with no marker),
and its second round 33 (run 018). B0's tree (two-way balancing, run 015) met the port-register
spread (31.0 ps) and clock-pin slew (40.3 ps) in run 018's sign-off run. The table gives each target of the
requirements against the best measured figure, with the run or check that made it and the commit
it ran on. Its layout and sign-off figures are of the earlier RTL (before commit def050b).

| Target | Required | A0 | B0 | From (run, commit) | State |
|---|---|---|---|---|---|
| Eight-tile gather, 8 KB shards | at most 1,000 cycles | 920 (927 with neighbours 8 cycles late) | same RTL | bench, workload run (8810405) | met on RTL |
| Same, eight RTL tiles, start skew 0 to 8 | at most 1,000 cycles | 934 to 937 at SKID_DEPTH 4 and 6 | same RTL | tests/ring (8810405) | met on RTL |
| Forward latency, uncontended | at most 10 cycles | 8 | same RTL | bench (8810405) | met on RTL |
| Bench, coverage, mutants | signoff bars | 15 of 15 bench items; 100% of lines and branches; 30 of 30 and 18 of 20 mutants caught (the two left cannot be seen at any port, design review row M4) | 15 of 15; 100%; mutants as A0 (same RTL) | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Gate simulation, equivalence, RTL match | signoff | pass on the synthesized and routed netlists | final netlist proved equal to A0's final netlist with scan_enable and test_mode at 0; gate simulation passes | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Size | about 50,000 cells | 45,279 cells at synthesis (signoff's count), 61,209 on the final layout with the clock tree, hold and repair buffers | 60,202 on the final layout | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met (see below) |
| core_clk 1.125 GHz at SS, 5% OCV | setup WNS at least 0 | +11.0 ps; +117.2 ps at TT, +165.3 ps at FF | +5.4 ps; +136.3 ps at TT, +183.8 ps at FF | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Hold at FF and SS | at least 0 | +0.6 ps at FF, +4.0 ps at SS, +6.9 ps at TT, every mode | +2.1 ps at FF, +12.9 ps at SS, +8.7 ps at TT, every mode (run 011: -3.4 ps at FF) | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Slew | Liberty and SDC limits | none over 320 ps in any mode or corner, worst 317.5 ps at SS (place28781/A; run 010: 83 pins, worst 409 ps) | none over the limit in any mode or corner (run 018: 3 pins, worst 327.7 ps; run 011: 208 pins, worst 520 ps) | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Shift and capture modes | setup and hold at least 0 | setup +7.50 ns at SS; hold as in func | setup +7.45 ns at SS; hold as in func | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Clock tree | port registers within 44.4 ps of the mean, clock-pin slew at most 60 ps at TT | 41.2 ps at SS, 27.4 ps at TT, 20.9 ps at FF, none of 5,096 over; 37.5 ps, none of 15,331 over | 31.0 ps; clock-pin slew 40.3 ps (run 011's tree: 66.6 ps and 75.8 ps) | signoff run, runs/016 (283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Utilization | 42% (A0), at most 48% (B0) | 41.4% | 43.3% | make layout-checks, runs/010 (8e68199); runs/020 (8475c43; OPEN on 261242c) | met |
| SLVT share | at most 32% of cells | 5.6% | 7.2% | make layout-checks, runs/010 (8e68199); runs/020 (8475c43; OPEN on 261242c) | met |
| West and east pin band | southern 80% | 5% to 76% of the height | as A0 (pins unchanged), within the southern 80% of the B0 edge | make layout-checks, runs/010 (8e68199); runs/011 (83b2da8) | met |
| Scan | 16 chains, one domain each, full scan | 15,331 flip-flops on 16 chains, every chain shifts a flush and a random pattern | 15,331 flip-flops on 16 restitched chains, every chain shifts (the B0 flow now keeps A0's chains, run 021) | make scan-shift, runs/010 (8e68199); runs/020 (8475c43) | met |
| Four-state reset check | no control output unknown after reset | 12 runs pass | same RTL | make xcheck, runs/010 (8e68199) | met |
| Power and static IR drop | at most 3% per rail | 152.1 mW; 2.07% VDD (14.5 mV), 1.41% VSS | 153.3 mW; 1.74% (12.2 mV) | signoff run, runs/016 (283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| DRC | signoff deck | pass | pass (the deck samples 171 of the die's 854 windows) | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Routing and LVS | no violation, no short | no router marker; LVS finds no short or open | no router marker; LVS, routing and parasitics find no short or open (run 018: 3 nets open, fixed in 8475c43; run 011: 20 shorts) | signoff run, runs/016 (cbcef04; PASS on 283eb5c); runs/020 (8475c43; OPEN on 261242c) | met |
| Port registers at their pins | within 90 um (specification 9.2) | 5,079 registers, the farthest 85.1 um | 5,079 registers, the farthest 79.1 um | make layout-checks, runs/010 (8e68199); runs/020 (8475c43; OPEN on 261242c) | met |
| B0 outline | strip of at least 4% of the A0 height, width unchanged | -- | 5.94 um strip (4.37%), die 601.884 x 130.140 um, core 599.724 x 127.980 um (specification 9.4) | B0 floorplan, runs/011; runs/011 (83b2da8) | met |
| B0 pins | west, east and south unchanged, north order and x kept | -- | pass: 580 west, 580 east, 121 south pins unchanged; 517 north pins at A0's x and order; fault run reports a pin moved by one track | make compare-pins, runs/011 (83b2da8); runs/020 (8475c43) | met |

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
with one macro turned the wrong way (tests/faults/flip_macro.tcl). A clean clone ran it in 29
minutes on 8 threads (commit 8eb4eb1, on a machine shared with a sign-off run).
Since commit 4f9e054 the global placement in it holds the SRAM registers in the channels, and the
stage took 47.9 minutes on 10 threads in run 024, against 14.0 in run 023, when
the machine ran every stage about twice as fast (runs/024), so the test now takes longer than that
figure.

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
global routing with setup repair, detailed routing, extraction in a session of its own, the ECO
stage (hold, slew and setup repair on the extracted routed layout, then a new detailed route of
every net in a session of its own), the threshold-swap stage (cells on the paths and nets that
still fail moved to their SLVT flavour, which has the same layout, so no wire moves), the slew ECO
(each net still over the slew limit split by a buffer halfway along its own routed corridor, with
only the changed nets routed and every other net keeping its wires), the mend of any markers that
route leaves, a second round of swaps and finishing (specification 11.3). B0 leaves out the ECO
stage and its route of every net, and runs a second slew ECO round with its route, mend and swaps.

B0's configuration (signoff/ventspils_age_b0.toml) keeps A0's logic by its [frozen] table. On B0
layouts whose chains were stitched again by location (runs 011 to 020), the command's frozen logic
item lists every register whose scan input the restitch moved (14,619 on run 020's layout), and
frozen.except can only name whole registers, so scan reordering, which the requirements allow,
cannot be excepted without exempting every register. That item stays open on a pending row whose
reason starts with 'tool:' while B0's layout of record has restitched chains, B0's best verdict is
then SIGNOFF OPEN, and two checks stand in for it: the command's equivalence of B0's final netlist
with A0's, with scan_enable and test_mode held at 0 (passed in run 020), and the scan shift
simulation of the reordered chains (make b0-scan-shift). The B0 flow now keeps A0's chains (run
021), on whose placed layout the item passed; the row goes once such a layout is signed off.
Each stage saves its database in build/flow. The measured stage times on this machine are below,
each from the run named in its row.

| Stage | A0 time | A0 peak memory | B0 time | B0 peak memory | Runs |
|---|---|---|---|---|---|
| Synthesis | 1.7 min | 0.6 GB | (A0's netlist) | -- | 004 |
| Floorplan, power grid | 0.3 min, 0.6 min | 0.8 GB, 1.0 GB | 0.6 min, 0.6 min | 1.7 GB, 1.6 GB | 006, 008; 013 |
| Global placement (twice for A0) | 16.0 min | 1.4 GB | 29.0 min | 2.0 GB | 007; 013 |
| Placement | 2.7 min | 1.4 GB | 2.2 min | 2.0 GB | 013 |
| Clock tree and repair | 9.4 min | 2.0 GB | 8.3 min | 2.6 GB | 013 (builds flow16, b0w) |
| Global route and setup repair | 9.2 min on 6 threads | 2.8 GB | 9.8 min on 6 threads | 3.4 GB | 014; 015 |
| Slew repair on the global route (tried, not in the flow) | 16.0 min (first-route version) | 3.2 GB | 14.9 min (kept-route version) | 5.1 GB | 013 |
| Detailed route | 91.8 min on 8 threads, shared | 25.1 GB | 48.8 min on 14 threads (89.6 min on 8) | 26.9 GB (23.2 GB) | 013; 015 (011) |
| Extraction | 1.2 min | 1.0 GB | 0.9 min | 1.5 GB | 012; 015 |
| ECO repair | 8.7 min | 4.9 GB | 9.6 min | 5.4 GB | 012; 011 |
| ECO detailed route | 91.0 min on 8 threads, shared (139.4 min with the unchanged wires kept, 29 markers left) | 21.5 GB (23.8 GB) | 144.6 min on 8 threads (12 iterations, 70 markers left) | 29.4 GB | 009 (012); 011 |
| Threshold swaps | 3.3 min on 4 threads | 2.5 GB | 3.0 min | 3.4 GB | 010; 011 |
| Slew ECO (nets split on their own route) | 3.3 min on 8 threads | 4.8 GB | 6.3 min on 1 thread | 5.4 GB | 016 |
| Slew ECO route (changed nets only) | 27.9 min on 14 threads | 27.7 GB | 104.3 min on 7 threads (two routes, restarted past DRT-1231) | 21.8 GB | 016; 017 |
| Mend of the route's markers | 18.4 min on 14 threads (one pass) | 22.4 GB | 125 min on 7 threads (three passes), then 24.2 min on 14 (widened pass) | 22.1 GB, 24.8 GB | 016; 017 |
| Second threshold swaps | 2.2 min on 8 threads | 2.5 GB | 3.1 min on 14 threads | 3.4 GB | 016; 017 |
| Second slew ECO round: split, route of the changed nets, mend, third swaps (B0 only) | -- | -- | 4.4 min on 4 threads; 23.1 min on 14 threads; 21.2 min on 14 threads (one pass); 2.2 min | 4.1 GB; 23.6 GB; 23.7 GB; 3.4 GB | 018 |
| Finishing, GDS | 3.8 min on 8 threads, 0.4 min | 5.1 GB, 1.7 GB | about 5 min, 0.5 min | -- | 016; 011 |
| Whole sign-off command | 127.4 min on 8 threads, beside B0's route | 15.2 GB | not timed whole (run 011 stopped with the session) | -- | 016; 011 |

Unless a row says otherwise, stages ran on 4 threads beside other runs. Two detailed routes cannot
share the machine (47 GB): each peaks at 22 to 27 GB, and B0's ECO route reached 29.4 GB. A0's
detailed routes have the machine to themselves, so make gives them 14 threads (FLOW_ROUTE_THREADS),
and B0's run beside A0's sign-off run and get 7 (B0_ROUTE_THREADS). B0's route took 48.8 minutes on
14 threads against 89.6 minutes on 8 (run 015). A full make signoff of both revisions from a clean
checkout has not been run to its end. Run 022 started one from a fresh clone of commit 261242c (8
threads, 14 for routes, on a machine shared with other runs): A0's flow reached its slew ECO in 4.0
hours, 2.2 of them in the ECO stage's route of every net, which ended with 1,535 markers over the
macro row (runs/022_a0_clean_checkout), so the flow of record does not reproduce run 016's clean
layout from an empty folder. Summed from the stage times above with these thread counts, the A0 flow
takes about 3 hours and the B0 flow about 5 hours after it, with A0's sign-off beside it, and B0's
sign-off about 2 hours more: about 10 hours in all, against the 6 hours aimed at. The detailed
routes are half of it. Routing only the nets that the ECO stage changed, with every other wire
kept, took longer than a whole route and did not end clean (run 012), and repairing slew before the
first route did not spare the ECO route (run 013), so the six-hour aim is not met; it stands missed on the project's own row project:flow_time in
signoff/pending, which the sign-off command does not judge. Run 016 adds
about 55 minutes to the A0 flow (the slew ECO, its route of the changed nets, the mend and the
second swaps) and takes the ECO stage's route of every net (144.6 minutes in run 011) out of the B0
flow. B0's first slew round took 104 minutes to route and 149 minutes to mend on 7 threads (run
017), and its second round about 50 minutes on 14 threads (run 018), so the B0 figure above stays
about 5 hours. A0 without the ECO stage (run 019, from an empty folder) ended its first detailed route
after about 2 hours on shared cores and reached a marker-free layout about 2.3 hours later, with 20 slew pins
left for a second round, which would cost about as much as the ECO stage that it replaces. The
mend's passes, each of which iterates over the whole die however few nets it routes (about 20
minutes on 14 threads), are now the largest cost that no change has yet removed.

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
