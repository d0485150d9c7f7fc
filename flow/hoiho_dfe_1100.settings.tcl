# hoiho_dfe layout settings of the 1.1 GHz grade, read after the level's own
