# Ventspils-AGE

Ventspils-AGE is the bidirectional ring all-gather engine of one compute tile of an eight-tile
training accelerator. Each tile loads an 8 KB shard, sends one half clockwise and the other
counterclockwise round the ring, stores and forwards every half it receives, and drains the
gathered 64 KB tensor. The block is built in ASAP7 for a 1.125 GHz core clock with 16 SRAM macros
(fakeram_256x128), a 32-bit AHB-Lite register port on a 400 MHz fabric clock, and full scan.

The specification is doc/specification.rst, the port and register behaviour doc/interface.rst, and
the review findings with their tests doc/design_review.rst.

## Status

Nothing is signed off yet. The RTL, testbench, models and the flow through placement are in place;
clock tree, routing, GDS and the whole sign-off run are the next work. The table gives each target
of the requirements against the latest measured figure, with the run or check that made it and the
commit it ran on.

| Target | Required | Measured | From | Commit | State |
|---|---|---|---|---|---|
| Eight-tile gather, 8 KB shards | at most 1,000 cycles | 920 (927 with neighbours 8 cycles late) | bench, workload run | 80484cd | met on RTL |
| Same, eight RTL tiles, start skew 0 to 8 | at most 1,000 cycles | 934 to 937 at SKID_DEPTH 4 and 6 | tests/ring | 80484cd | met on RTL |
| Forward latency, uncontended | at most 10 cycles | 8 | bench | 80484cd | met on RTL |
| Bench, mutants | signoff bars | 15 of 15 bench items; 28 of 30 and 16 of 20 mutants caught | signoff --only lock,design,bench,mutants | 80484cd | met |
| Size | about 50,000 cells | 42,175 logic cells at synthesis, 50,628 placed | runs/001_trial_placement | 3e3f526 | met at placement |
| core_clk 1.125 GHz at SS, 5% OCV | WNS at least 0 | +7.7 ps at placement, ideal clocks | runs/001_trial_placement | 3e3f526 | open: no clock tree or routing |
| hclk 400 MHz | WNS at least 0 | +108 ps at placement | runs/001_trial_placement | 3e3f526 | open: no clock tree or routing |
| Hold at FF and SS | at least 0 | not run | | | open |
| Utilization | 42% | 41.5% at placement | runs/001_trial_placement | 3e3f526 | open: final layout |
| SLVT share | at most 32% of cells | 5.1% at placement | runs/001_trial_placement | 3e3f526 | open: final layout |
| Scan | 16 chains, one domain each | 15 core chains of 1,018 to 1,020 flops, hclk chain of 46 | runs/001_trial_placement | 3e3f526 | open: shift simulation not written |
| Static IR drop | at most 3% per rail | not run | | | open |
| Constraints (early sign-off) | sdc, constrained, exceptions, taps | SIGNOFF PARTIAL, every early check passes | signoff --early on the placed database | 3e3f526 | met |
| DRC, LVS, antenna, equivalence, gate simulation | signoff | not run | | | open |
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
