# hoiho_dfe layout settings of the compact derivative, read after the level's own
# (specification, Compact derivative)

# The derivative is timed with the 1.0 GHz grade's constraints.
set sdc_stem $design

# The busiest cut of release 1.2's spine holds 649 horizontal tracks of
# wire (scripts/spine_wires.py). M2 stays with the cells, and the M6 straps
# take 12 of every 84 M6 tracks, so M4 and M6 give 34.2 tracks per um, 25.7
# at the router's 75% share: 25.3 um, 47 rows of 0.54 um. The 258 smp_ pins
# level with the spine, on every second M4 track, need 24.77 um of it.
set spine_height 25.38

# The columns hold their logic at a density of 0.55; the west column comes to
# its least width, which stays release 1.2's.
set column_density 0.55

# band of the floorplan check's spine height, in um
set floorplan_spine_band {24.0 26.0}

# Supply mesh over the reorder memories. The memories stand against the east
# core edge, and at the 1.0 GHz grade's M7 offset the nearest pairs fall at
# x 370.3 um, beside them, and 381.1 um, past the core. Their current then
# ran sideways on M5 and M6 and along the 1.6 um M8 straps from bumps up to
# 20 um away, and VSS dropped 2.80% at sign-off. One M7 pair over the
# memories' middle and M8 and M9 at their widest (2 um) on half the pitch
# bring it to 0.83%.
set strap_m7 {-width 0.544 -spacing 0.256 -pitch 10.80 -offset 7.948}
set strap_m8 {-width 2.00 -spacing 1.00 -pitch 6.25 -offset 5.0}
set strap_m9 {-width 2.00 -spacing 1.00 -pitch 6.25 -offset 5.0}
