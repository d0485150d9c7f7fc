# hoiho_dfe scan chains: each runs through its tile's own chain, the top's
# core flops near the tile, a lockup latch, and a share of the cfg_clk flops

set db [ord::get_db]
set block [ord::get_db_block]

# Flop whose D pin the output of inst reaches, through buffers and inverters
proc next_flop {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set load [$iterm getInst]
            if {[is_scan_flop [[$load getMaster] getName]] && [$iterm getMTerm] ne "NULL" \
                    && [[$iterm getMTerm] getName] eq "D"} {
                return $load
            }
            if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} { set next [$out getNet] }
                }
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "no flop follows synchronizer stage [$inst getName]"
}

# A synchronizer's first stage may feed only its second stage, so each
# second stage leaves the location order and follows its first stage in
# the chain.
set second_stages [dict create]
foreach inst [scan_flops] {
    if {[string match *first_stage* [$inst getName]]} {
        dict set second_stages [$inst getName] [next_flop $inst]
    }
}
set followers [dict values $second_stages]

set domain_flops [dict create clk {} cfg_clk {}]
foreach inst [scan_flops] {
    if {$inst in $followers} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domain_flops $root]} { error "flop [$inst getName] is clocked from '$root'" }
    dict lappend domain_flops $root $inst
}

proc with_second_stages {order second_stages} {
    set result {}
    foreach inst $order {
        lappend result $inst
        if {[dict exists $second_stages [$inst getName]]} {
            lappend result [dict get $second_stages [$inst getName]]
        }
    }
    return $result
}

# chains by the x of their tile's scan input, west to east
set chain_x {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin [[$block findInst u_tile[expr {$chain / 2}]] findITerm scan_in\[[expr {$chain % 2}]\]]
    lappend chain_x [list $chain [[$pin getBBox] xMin]]
}
set chain_order [lmap entry [lsort -integer -index 1 $chain_x] {lindex $entry 0}]

# Cut one domain's flops, sorted west to east, into a share for each chain.
proc shares {flops chain_order} {
    set sorted [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
    set count [llength $chain_order]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    set result [dict create]
    set first 0
    foreach chain $chain_order {
        dict set result $chain [lrange $sorted $first [expr {$first + $size - 1}]]
        incr first $size
    }
    return $result
}
set core_shares [shares [dict get $domain_flops clk] $chain_order]
set config_shares [shares [dict get $domain_flops cfg_clk] $chain_order]

set clock_net [[$block findBTerm clk] getNet]
set lockup_cell [$db findMaster $lockup_master]
set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # The tile's chain comes first, so that its scan input stays on the
    # top's port as in the RTL, and equivalence compares it unchanged.
    set stages {}
    set tile [$block findInst u_tile[expr {$chain / 2}]]
    set port [expr {$chain % 2}]
    lappend stages [list [$tile findITerm scan_in\[$port\]] [$tile findITerm scan_out\[$port\]]]

    set core [with_second_stages [serpentine [dict get $core_shares $chain] $scan_columns_per_chain] $second_stages]
    foreach inst $core {
        lappend stages [flop_stage $inst]
    }

    # The latch holds the clk flop's bit through the high phase, so that a
    # cfg_clk flop that is clocked later still captures it in shift.
    set config [with_second_stages [serpentine [dict get $config_shares $chain] $scan_columns_per_chain] $second_stages]
    if {[llength $config]} {
        set lockup [odb::dbInst_create $block $lockup_cell scan_lockup$chain]
        [$lockup findITerm CLK] connect $clock_net
        lappend stages [list [$lockup findITerm D] [$lockup findITerm Q]]
    }
    foreach inst $config { lappend stages [flop_stage $inst] }

    connect_chain scan_chain$chain scan_in\[$chain\] $stages scan_out\[$chain\]
    lappend report chain$chain "tile + [llength $core] + [llength $config]"
}
write_chain_report $report
