#------------------------------------------------------------------------------
# settings.tcl  B0 outline and floorplan settings
#------------------------------------------------------------------------------

# floorplan
# B0 hands a strip of 11 row pairs (5.94 um, 4.4% of the A0 die height) along the whole north edge to the compute
# cluster. The width, the end regions and the channels between the macros stay as in A0.
set core_height        127.980
set strip_min_share    0.04

# The strip height left in B0 is shared between the south and north strips in proportion to their horizontal
# routing demand in the A0 global route (55% and 45%), which asks for the row 89 rows above the core's south edge
# (A0: 92). The floorplan then moves it to the nearest row count that keeps the SRAM pins where A0 has them
# against the M4 tracks, which is 92 rows (specification 9.4).
set south_strip_rows   89

# floorplan check
# Planned utilization: A0's final cell, tap and macro area over the B0 core. The 48% limit of the revision is a
# sign-off goal.
set target_utilization 0.44

# The ring pins keep their A0 places, which lie in the southern 80% of the lower edge.
set ring_band          {0.05 0.80}

# scan
# B0 keeps A0's chains register for register, so that A0's test patterns serve B0 unchanged and the frozen logic
# check of the sign-off configuration can compare every register's inputs with A0's. Restitched by location (runs
# 011 to 018), almost every register had a new scan input.
set scan_keep_order    1

# clock tree
# With A0's chains kept, the tree's west-end branch, fed over a long wire, ran 63 ps late as a whole, and no leaf mode
# brought it closer (run 021). The branch mode feeds such a branch's buffer from the net above its driver.
set clock_balance_modes {leaves raise branch}
