# hoiho_dfe, 1.1 GHz grade, metal revision 1: the design description with the patched
# register port and bench, and the modes of the base revision

design = "designs/hoiho_dfe_1100_metal.json"

[[mode]]
name = "func"
sdc = ["constraints/hoiho_dfe_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoiho_dfe_1100.shift.sdc"]
