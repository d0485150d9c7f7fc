# hoiho_dfe layout settings of the compact derivative, read after the level's own
# (specification, Compact derivative)

# The derivative is timed with the 1.0 GHz grade's constraints.
set sdc_stem $design

# The spine carries at most 649 horizontal tracks' worth of wires at a cut
# (scripts/spine_wires.py on the routed top of release 1.2), which fit on M4
# and M6 alone, at the router's 75% share, in 23.7 um. The 258 smp_ pins
# level with it, on every second M4 track, need 24.77 um, which sets the
# height: 46 rows of 0.54 um.
set spine_height 24.84

# The columns hold their logic at a density of 0.55; the west column comes to
# its least width, which stays release 1.2's.
set column_density 0.55
