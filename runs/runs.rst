..
   ---------------------------------------------------------------------------
   runs.rst  Table of flow runs
   ---------------------------------------------------------------------------

==================
Ventspils-AGE Runs
==================

Each row below is one run of the flow that decided something. Times are in picoseconds at the
slow corner (SS) in func mode, and the area is the standard-cell area without taps. A dash means
that the stage was not reached. The record of each run is the file named in the first column.

====================  =======  ==========  ======  ======  ======  ========  ====  =======  ======
Run                   Commit   Stage       WNS     TNS     Hold    Overflow  DRC   Cells    Area
====================  =======  ==========  ======  ======  ======  ========  ====  =======  ======
001_trial_placement   3e3f526  placement   +7.7    0       --      --        --    50,628   9,177
002_first_clock_tree  a6f6db2  glob. rte.  -108.5  -47k    -30.5   0         --    60,784   10,711
003_first_full_pass   ae7b10a  det. rte.   -183.2  -178k   -30.5   0         2216  65,484   10,863
004_frozen_outline    1fe53c6  sign-off    -182.1  -17.8k  -32.3   0         4     64,344   10,781
005_routed_eco        f77c6e8  sign-off    -152.4  -8.5k   -8.2    --        1     65,595   10,907
006_forward_edges     f77c6e8  clock tree  +0.8    0       +9.9    --        --    60,952   --
007_port_registers    146774e  sign-off    -595.3  -736k   -205.9  0         0     64,850   11,183
008_sparse_rail_vias  9bcd8f1  det. rte.   -144.3  -50k    -138.2  0         0     61,830   --
009_clock_routing     1728b82  sign-off    -33.6   -0.5k   +0.7    0         0     61,087   10,407
010_threshold_swaps   8e68199  sign-off    +11.4   0       +0.7    --        0     61,087   10,407
011_b0_refit          83b2da8  sign-off    +10.1   0       -3.4    0         70    60,341   --
012_kept_wire_eco     da8ffe0  ECO route   +10.5   0       +1.9    --        29    61,351   --
013_route_slew        2d8f1e7  det. rte.   -68.9   -7.6k   -30.5   0         0     61,293   --
014_long_wire_split   3eebca4  det. rte.   -90.3   -10.9k  -22.7   0         0     64,233   --
015_b0_two_way_tree   3eebca4  sign-off    -7.4    -16     -12.3   0         0     59,723   --
016_slew_eco          cbcef04  sign-off    +11.0   0       +0.6    --        0     61,209   10,428
017_b0_slew_eco       fe1948c  finishing   -1.5    -1.5    +2.5    --        0     60,168   --
018_b0_second_slew_r  781d7c2  sign-off    +7.7    0       +0.1    --        0     60,202   10,340
019_a0_without_eco    b4e3f14  finishing   +7.7    0       0.0     0         0     60,836   --
020_b0_signoff_open   8475c43  sign-off    +5.4    0       +2.1    --        0     60,202   10,340
021_b0_kept_chains    a5da808  glob. rte.  +20.4   0       -0.0    0         --    60,401   --
022_a0_clean_checkou  261242c  ECO route   -9.8    -9.8    -1.0    0         1535  60,988   --
023_a0_handshake      def050b  mend        +10.2   0       +2.0    0         4     61,771   --
024_a0_sram_registers 4f9e054  slew ECO    +5.4    0       +2.0    0         0     62,174   --
025_a0_sram_drivers   957a8a2  slew ECO    +9.1    0       +2.1    0         0     60,890   --
026_a0_present_rtl    a9a2146  sign-off    +7.8    0       +2.5    0         0     60,918   10,374
027_a0_old_defaults   a0354e2  mend        +10.4   0       +2.1    0         9     61,041   --
028_a0_repeat         8833f1d  sign-off    +7.8    0       +2.5    0         0     60,918   10,374
029_b0_present_rtl    8833f1d  sign-off    +6.6    0       -1.1    0         0     61,768   10,450
====================  =======  ==========  ======  ======  ======  ========  ====  =======  ======

Run 003 stopped in detailed routing. Its timing is as the route stage's gate read it, and its DRC
count is the router's report after ten iterations. The timing of runs 004 and 005 is the sign-off
run's, with extracted parasitics, and their DRC count is the router's. Run 005 is the ECO stage on
run 004's routed layout, so its overflow is not that of a global route of its own. Run 006's timing
is after the tree, with placement parasitics, and the run had not left global routing when its
record was written. Run 007 was signed off as routed, without the ECO stage, and its hold is the
worst of all modes and corners. Run 008's timing is the flow's own extraction of the routed layout
before its ECO stage, with hold at FF, and its DRC count is the router's. Run 009 takes run 008's
tree; its global route onwards ran on commit 01a5ddf and its sign-off on commit 1728b82, whose
figures are in the row (hold the worst of all modes and corners). Before its ECO stage the flow's
extraction read -78.4 ps, -8.3 ns and -36.8 ps.

Run 010 is the threshold-swap stage on run 009's routed ECO database, so its overflow is run 009's;
its DRC count is the router's (run 009's ECO route). Run 011 is B0, from run 009's final layout:
its overflow is that of its own global route, its DRC count the markers that its ECO route left,
and its timing the sign-off run's (hold the worst of all modes and corners).

Run 012 is the ECO stage with the unchanged nets' wires kept, on run 009's routed layout, so its
overflow is run 009's. Its timing is the threshold-swap stage's own extraction (hold the worst of SS
and FF), and its DRC count the markers that its ECO route left. It was not signed off.

Run 013's row is A0 (build/flow13): its timing is the flow's own extraction of the routed layout
before the ECO stage, with hold at SS, and its DRC count the router's. Its B0 builds reached the
global route and, for build/b0u, detailed routing.

Run 014's row is its trial with a 100 um wire limit at placement and every other M6 strap pair
removed (build/flow20): its timing is the flow's extraction of the routed layout before the ECO
stage (hold the worse of SS and FF), and its DRC count the router's. Its other trials stopped at
global route and are in its record.

Run 015 is B0 from run 010's final layout with the two-way tree. Its ECO route stalled and was
stopped, so its row is the first route with the threshold swaps and without the ECO stage, timed by
the sign-off command's timing group (hold the worst of all modes and corners); its DRC count is the
first route's.

Run 016 is the slew ECO on run 010's threshold-swap database (build/flow21), so its overflow is run
009's; its timing is the sign-off run's (hold the worst of all modes and corners), its DRC count the
mend stage's router report, and its area the standard-cell area of finishing's report less
run 010's macro and tap area. Its B0 build reached the slew ECO's route and stopped there (its
record).

Run 016's sign-off figures are those of its third whole sign-off run (commit 283eb5c), which ended
in SIGNOFF PASS.

Run 017 is B0 from run 016's slew ECO database (build/b0y), so its overflow is run 015's; its timing
is the finishing stage's own extraction (hold at FF), and its DRC count the widened mend's router
report. It was not signed off.

Run 018 is B0's second slew ECO round on a copy of run 017's databases (build/b0z), so its overflow
is run 015's; its timing is the sign-off run's (hold the worst of all modes and corners), its DRC
count the mend's router report and its area the sign-off run's cell area. That run ended in SIGNOFF
FAIL on three open nets (runs/018_b0_second_slew_round.rst). Its first column is cut to fit the
table: the record is 018_b0_second_slew_round. The same round repeated with the fixes
(build/b0z2) passed the lvs, parasitics, electrical, slack and routing groups of a partial sign-off
run (setup +5.4 ps, hold +2.1 ps); its whole sign-off run is run 020.

Run 020 is the whole sign-off run of run 018's repeated round (build/b0z2, flow of commit 8475c43,
sign-off on commit 261242c): its timing is the sign-off run's (hold the worst of all modes and
corners), its DRC count the mend's router report and its area the sign-off run's cell area. It ended
in SIGNOFF OPEN on the frozen logic item's 'tool:' row alone.

Run 021 is B0 with A0's scan chains kept, from run 010's final layout (build/b0k): its overflow and
timing are its own global route's, with global-route parasitics (hold at FF); its detailed route
then ended with no marker (its record).

Run 022 is A0's flow from a clean checkout of commit 261242c (make signoff in a fresh clone): its
overflow is its global route's, its timing the threshold-swap stage's extraction after the ECO
route (hold the worse of SS and FF), and its DRC count the markers that the ECO route of every net
left. Its first column is cut to fit: the record is 022_a0_clean_checkout.

Run 019 is A0 built in an empty folder (build/a0n) without the ECO stage: its overflow is its own
global route's, its timing the finishing stage's extraction (hold at FF), its DRC count the widened
mend's router report. Its stages up to the mend's second pass ran on commit b4e3f14 and the rest on
3ddd96e, whose changes leave A0's single slew round as it was. It was not signed off. Its first
column is cut to fit: the record is 019_a0_without_eco_stage.

Run 023 is A0 at the mended handshake RTL from an empty folder (build/a0h): its overflow is its
global route's, its timing the first slew ECO's repaired figures (hold at FF), its cell count that
stage's, and its DRC count the markers that the first round's mend left (all four M6 shorts of one
SRAM output net). Its mend ran in parts on changed versions of the stage (its record), and nothing
after that mend ran.

Run 024 is A0 from an empty folder (build/a0h) with every SRAM read register that its pin drives
directly held in its bank's channel through the second global placement. Its overflow is its
global route's, its DRC count the markers that its first detailed route left, and its timing and
cell count those of its first slew ECO (split nets not yet routed, hold at FF), on the flow's
extraction of the first route; its first column is cut to fit: the record is
024_a0_sram_registers. The slew ECO's route was not run in that session.

Run 025 is the same flow with the read registers found through buffers and the sole drivers of the
SRAM input pins held too (build/a0i, the flow of record from commit 957a8a2). Its figures are of
the same stages as run 024's; its slew ECO route was stopped unfinished at the session's end.

Run 026 is the flow of record from an empty folder on commit a9a2146 (build/a0j), whose flow is run
025's. Its overflow is its global route's, its timing, cell count and area the sign-off run's
(commit 3f55464, SIGNOFF PASS; hold the worst of all modes and corners), and its DRC count the
markers that the second round's mend left.

Run 027 is A0 from an empty folder on commit a0354e2 with that commit's default thread counts (8,
and 14 for routes and mends), as make signoff ran it. Its overflow is its global route's, its
timing and cell count the second slew round's repaired figures (hold at FF), and its DRC count the
markers that round's route left; its mend stopped the router in its first pass, and the same mend
of the present flow was run on its databases (its record).

Run 028 is A0 on run 026's thread counts, make's defaults from commit 7dc378d, its stages from the
first detailed route on commit d65390c; it gave run 026's figures stage for stage. Its row is the
A0 part of make signoff on commit 8833f1d: SIGNOFF PASS, the record group passing against run
026's figures, and every own check passed.

Run 029 is B0's first layout at the present RTL, made by the same make signoff from run 028's final
A0 layout. Its sign-off run ended in SIGNOFF FAIL on two misses: hold -1.1 ps at FF on 3 endpoints,
and port registers 46.6 ps from the mean arrival at SS against 44.4 ps.

runs/signoff.csv holds the figures of the latest sign-off run made with --record for each
configuration: A0's from run 026 (SIGNOFF PASS) and B0's (ventspils_age_b0 rows) from run 020
(SIGNOFF OPEN). It is written by the signoff command and not edited by hand.
