# How much of each tile port's budget the routed top uses, at the slow corner
#
# The tile's port budgets count from the mean clock arrival at the tile's
# registers. In the top the tile is its timing model, so that arrival is
# taken as the arrival at the tile's clk pin plus the tile's own mean
# insertion delay from that pin (TILE_LATENCY_PS, from the tile's sign-off).
# For a tile input the top uses its data arrival at the pin less that clock
# arrival; for a tile output it uses the time from the pin's required time to
# the next such clock edge, less the setup uncertainty. The worst tile of
# each port group is reported; a group that no path reaches fails the run.

source [file join [file dirname [info script]] .. flow common.tcl]

set latency [expr {double($::env(TILE_LATENCY_PS))}]
set out_file $::env(OUT)
set final [file join $build_dir final $design]
read_db $final.odb
read_libs slow
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef $final.spef

set period [get_property [get_clocks clk] period]
set uncertainty 30.0
set tiles [get_cells -filter "ref_name == dfe_tile" *]
if {[llength $tiles] != 8} { error "found [llength $tiles] tiles, expected 8" }

proc tile_clock {tile} {
    return [get_property [get_pins [get_full_name $tile]/clk] arrival_max_rise]
}

set lines {}
lappend lines [format "%-12s %-4s %8s %8s  %s" group dir used_ps budget_ps worst]
set budget 600.0
set worst_in 0.0
set worst_out 0.0
foreach {group direction} {wr_en in wr_addr* in wr_data* in blk_start in blk_half in coef_valid in coef_addr* in
        coef_data* in coef_commit in rst_n in blk_free out dec_valid out dec_bits* out} {
    set used -1e30
    set where ""
    foreach tile $tiles {
        set clock [tile_clock $tile]
        foreach pin [get_pins [get_full_name $tile]/$group] {
            if {$direction eq "in"} {
                set paths [find_timing_paths -to $pin -path_delay max]
            } else {
                set paths [find_timing_paths -through $pin -path_delay max]
            }
            foreach path $paths {
                set slack [get_property $path slack]
                if {$direction eq "in"} {
                    set value [expr {[get_property $path arrival] - $clock - $latency}]
                } else {
                    set arrival [get_property $pin arrival_max_rise]
                    set fall [get_property $pin arrival_max_fall]
                    if {$fall > $arrival} { set arrival $fall }
                    set value [expr {$period + $clock + $latency - $uncertainty - ($arrival + $slack)}]
                }
                if {$value > $used} {
                    set used $value
                    set where [get_full_name $pin]
                }
            }
        }
    }
    if {$where eq ""} { error "no path reaches the tile pins $group" }
    lappend lines [format "%-12s %-4s %8.1f %8.1f  %s" $group $direction $used $budget $where]
    if {$direction eq "in"} { set worst_in [expr {max($worst_in, $used)}] } else { set worst_out [expr {max($worst_out, $used)}] }
}
lappend lines [format "worst input %.1f ps, worst output %.1f ps of the %.0f ps budgets; clk period %.0f ps, tile latency %.1f ps" \
    $worst_in $worst_out $budget $period $latency]
set channel [open $out_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
