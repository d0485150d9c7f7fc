# Parasitics of a placed level from its placement, written as SPEF
#   DEF=file SPEF=file LEFS="..." LIBS="..." openroad -no_init -exit scripts/estimate_spef.tcl

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "no SPEF was written to $::env(SPEF)"
    exit 1
}
