# dfe_tile layout settings of the 1.1 GHz grade, read after the level's own

# pins where release 1.0 has them, so that the grade drops into its place
set pin_lef views/dfe_tile/dfe_tile.lef
