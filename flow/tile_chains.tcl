# dfe_tile scan chains: the west and east halves of the flops

set flops [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [scan_flops]]
set half [expr {([llength $flops] + 1) / 2}]
set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

foreach inst $flops {
    set root [clock_root [$inst findITerm CLK]]
    if {$root ne "clk"} { error "flop [$inst getName] is clocked from '$root', not clk" }
}

set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set stages {}
    foreach inst [serpentine [lindex $halves $chain] $scan_columns_per_chain] {
        lappend stages [flop_stage $inst]
    }
    connect_chain scan_chain$chain scan_in\[$chain\] $stages scan_out\[$chain\]
    lappend report chain$chain [llength $stages]
}
write_chain_report $report
