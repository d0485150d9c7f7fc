# dfe_tile power grid, ending on M6 where the supply pins are

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_libs slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over rows and macro, M6 straps as the pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macro's supply pins are M4 bars across its width: the M5 straps
# that cross it drop vias onto them.
define_pdn_grid -name buffer -macro -cells $buffer_master -voltage_domains CORE \
    -halo [lrepeat 4 $buffer_halo]
add_pdn_connect -grid buffer -layers {M4 M5}

pdngen

check_supplies
report_stage_figures
save_stage
