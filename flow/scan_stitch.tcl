# Scan chain stitching by location, after a first global placement

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_scan_flop [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc inst_x {inst} { return [lindex [$inst getLocation] 0] }
proc inst_y {inst} { return [lindex [$inst getLocation] 1] }

# Cut the cells into columns of equal count, west to east, and walk them
# north to south and back. An even column count ends the walk at the north.
proc serpentine {insts columns} {
    set sorted [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $insts]
    set size [expr {int(ceil(double([llength $sorted]) / $columns))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $sorted [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
        set by_y [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} $members]
        if {$column % 2} { set by_y [lreverse $by_y] }
        lappend order {*}$by_y
    }
    return $order
}

# Root port of a register's clock, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A chain is a list of {input_iterm output_iterm} stages from the scan_in
# port to the scan_out port. The scan_out port and each stage's input are
# first taken off whatever held them, a tie cell from synthesis or, at the
# top, the tile's own scan pins.
proc connect_chain {name scan_in stages scan_out} {
    set block [ord::get_db_block]
    set in_port [$block findBTerm $scan_in]
    set out_port [$block findBTerm $scan_out]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        remove_unloaded $old
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $scan_in]
        $in_port connect $net
    }
    set index 0
    foreach stage $stages {
        lassign $stage input output
        set old [$input getNet]
        if {$old ne "NULL"} {
            $input disconnect
            remove_unloaded $old
        }
        $input connect $net
        set net [net_of $output ${name}_$index]
        incr index
    }
    $out_port connect $net
}

proc flop_stage {inst} {
    return [list [$inst findITerm SI] [$inst findITerm QN]]
}

# Take away a net that lost its last load, with the cells that drove only
# it, such as the tie and buffer that held a scan output low.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        return
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || [[$driver getMaster] isBlock]} return
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_unloaded $input }
}

proc write_chain_report {chains} {
    global stage_dir
    set channel [open [file join $stage_dir reports scan_chains.txt] w]
    foreach {name length} $chains { puts $channel "$name $length" }
    close $channel
}
