# hoiho_dfe metal revision 1: the design description with the patched
# register port and bench, and the modes of the base revision

design = "designs/hoiho_dfe_metal.json"

[[mode]]
name = "func"
sdc = ["constraints/hoiho_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoiho_dfe.shift.sdc"]
