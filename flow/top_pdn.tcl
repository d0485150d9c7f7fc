# hoiho_dfe power grid: the cell grid up to M6, a mesh on M7 to M9 over
# everything, and vias down onto the tiles' M6 supply pins

source [file join [file dirname [info script]] common.tcl]

load_stage scan
read_libs slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the logic, mesh to the M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_stripe -grid core -layer M7 {*}$strap_m7
add_pdn_stripe -grid core -layer M8 {*}$strap_m8
add_pdn_stripe -grid core -layer M9 {*}$strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via arrays between these straps break the cut spacing unless
# their pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: M7 straps cross their M6 supply pins
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
    -halo [list $tile_halo_x $tile_halo_y $tile_halo_x $tile_halo_y]
add_pdn_stripe -grid tiles -layer M7 {*}$strap_m7
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8}

# Reorder macros: dense, wide M5 straps over their M4 supply bars, tied to
# the core's M6 straps above. With only the core's M5 straps, one or two of
# each net crossed a macro, and its 2 mA dropped 2.7% at sign-off; dense
# 0.12 um straps left 2.04%. Dense M6 straps of the macro's own replaced
# the core's there and made it worse (2.33%).
define_pdn_grid -name regfiles -macro -cells $regfile_master -voltage_domains CORE \
    -halo [lrepeat 4 $regfile_halo]
add_pdn_stripe -grid regfiles -layer M5 {*}$regfile_strap_m5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

check_supplies
report_stage_figures
save_stage
