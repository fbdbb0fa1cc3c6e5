..
   ---------------------------------------------------------------------------
   README.rst  Hand-off views of Ventspils-AGE
   ---------------------------------------------------------------------------

============================
Ventspils-AGE Hand-off Views
============================

1. Views
========

The views that chip integration receives are written from a revision's final layout by ``make views``.
It reads the flow's build folder given by FLOW_BUILD (build/flow by default) and writes
build/views_REVISION, where REVISION is the revision's name (a0 by default). ``make views-a0`` and
``make views-b0`` set the name, and B0's layout is taken from B0's own build folder (B0_BUILD, build/b0 by
default). Every OpenROAD session runs on one thread, two at a time.

Each revision has the views below. Only the pin map is committed, as doc/views/ventspils_age_REVISION_pins.csv.
GDS, netlists and SPEF are built and never committed.

=========================  ==================================================================
File                       View
=========================  ==================================================================
ventspils_age.gds          Layout stream, the flow's 6_final.gds
ventspils_age.lef          LEF abstract, written by write_abstract_lef -bloat_occupied_layers
ventspils_age.v            Final netlist without taps, fill and decaps (the flow's 6_final.v)
ventspils_age_physical.v   Final netlist with every cell and the supply connections
ventspils_age_ss.lib       Liberty timing model, SS corner (also _tt and _ff)
ventspils_age_ss.spef      Extracted parasitics, SS corner (also _tt and _ff)
ventspils_age_func.sdc     Block constraints, functional mode (also _shift and _capture)
ventspils_age_pins.csv     Pin map of the signal pins
=========================  ==================================================================

2. Timing Models and Parasitics
===============================

Each corner is written in its own OpenROAD session with only that corner's libraries loaded. With several
corners loaded, write_timing_model gives every arc the slowest corner's clock-to-output delay. The session
extracts the final layout with the kit's rules, writes the SPEF, reads the functional constraints with
propagated clocks and writes the model. The constraints are those of constraints/func.sdc except that
core_clk and hclk have no driving cell, because write_timing_model would count its delay into every arc.
The arcs include the clock tree's insertion delay and the 5% derates of the constraints.

The corners are given in the table below.

======  =============================  =======  ===========
Corner  Standard cell libraries        Supply   Temperature
======  =============================  =======  ===========
SS      ASAP7 SS, LVT, RVT and SLVT    0.63 V   100 C
TT      ASAP7 TT, LVT, RVT and SLVT    0.70 V   25 C
FF      ASAP7 FF, LVT, RVT and SLVT    0.77 V   0 C
======  =============================  =======  ===========

The fakeram_256x128 SRAMs have only a typical Liberty view, which every corner reads, so the figures of
paths through the SRAMs are estimates at every corner. The header of each model says so.

The kit has one set of extraction rules, so the three SPEF files hold the same parasitics and differ only
in their date line.

write_timing_model writes VDD and VSS as signal inputs. They are rewritten as pg_pin groups with a
voltage_map, as in the kit's libraries, so that the model's signal pins are exactly the netlist's ports.

3. Constraints
==============

The SDC of each mode is written by write_sdc after constraints/MODE.sdc is read on the final layout, at the
slow and fast corners, with extracted parasitics. The port delays of the source constraints count from the
register nearest the mean clock arrival, and the written SDC names that register's clock pin as the
reference pin of each delay. The written constraints therefore apply to the block's netlist, timed flat
within the tile. The Liberty model needs no block constraints.

4. Abstract and Stream
======================

Every layer that the block uses (M1 to M8) is covered whole by an obstruction in the LEF abstract, so the
parent can route over the block only on M9. VDD and VSS are the M8 straps of the power grid.

The kit has no layout of the SRAM, so the fakeram_256x128 cells are empty in the GDS.

5. Pin Map
==========

The pin map is a CSV file whose first line says that it is generated and by which script. It lists every
signal pin of the final database with the columns below, north and south pins from west to east and east
and west pins from south to north.

=========  ===================================================
Column     Content
=========  ===================================================
name       Port name, with the bit index of a bus
direction  input or output
edge       north, south, east or west
layer      Metal layer of the pin shape
x, y       Lower left corner of the pin shape, in um
width      Width of the pin shape, in um
height     Height of the pin shape, in um
=========  ===================================================

The sign-off run compares the committed pin map with the one just built (check rebuilt). After a change of
the pins, ``make views-pin-map`` copies the built one over the committed one.

6. Check
========

``make views-check`` reads every view back and fails when one is missing, empty or unreadable. It checks
the following:

- The pin map parses, and each other view has exactly its pins, with the same directions.
- The netlist links against the kit's cells, and the physical netlist parses.
- Each SPEF reads under its own name and annotates every driver that has a load.
- Each mode's SDC reads on the netlist and defines core_clk and hclk.
- Each Liberty model reads in OpenSTA, holds the cell ventspils_age with timing arcs, and marks the SRAM
  paths as estimates.
- The LEF abstract reads, and its pin shapes are the pin map's.
- The GDS has the single top cell ventspils_age, whose outline is the abstract's size.

``make views-faults`` runs the check on two copies of the views, one without the LEF abstract and one
with the TT model cut short, and passes only when the check fails on each with the expected message.
