# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]

load_stage place
read_corner_libs $repair_corners
read_constraints $::env(SDC)
set_layer_settings
set_cell_choice
source_tool_settings
keep_port_buffers

set block [ord::get_db_block]
set reports [file join $stage_dir reports]

# The tree's wires are estimated on M5, which has 19 ohm/um against the
# platform's 51 for clock wires.
set_wire_rc -clock -layer $clock_wire_layer

# Memory clock pins leave the clock before the tree, or the tree builder
# puts them on a macro tree of their own that is clocked apart from the
# registers. They are hung on the register tree afterwards.
set detached {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $memory_clock_pins $master]} continue
    set iterms {}
    foreach pin [dict get $memory_clock_pins $master] {
        set iterm [$inst findITerm $pin]
        lappend iterms $iterm
        set root [$iterm getNet]
        $iterm disconnect
    }
    lappend detached $inst $iterms $root
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Each memory gets a buffer of its own beside the leaf buffer nearest its
# clock pins, fed by the same net, so that it is clocked as the registers
# there are. On the leaf net itself, the memory's 25 fF pin slowed the
# leaf's edges past the clock slew limit. Leaves behind a clock gate are
# passed by.
proc buffered_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return $net }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[is_scan_flop [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set root [buffered_root $net]
            if {$root ne ""} { lappend leaves $net $root }
            break
        }
    }
}

set index 0
foreach {inst iterms root} $detached {
    set box [[lindex $iterms 0] getBBox]
    set best ""
    set best_distance 1e30
    foreach {net leaf_root} $leaves {
        if {$leaf_root ne $root} continue
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of [$root getName] for [$inst getName]" }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    puts [format "%s: clock pins on %s, beside %s %.1f um away" [$inst getName] [$net getName] \
        [$leaf_buffer getName] [um $best_distance]]
    incr index
}
detailed_placement
repair_clock_nets

# The port budgets count from the mean arrival at the registers, which
# only the built tree gives.
set ::clock_tree_built 1
read_constraints $::env(SDC)

estimate_parasitics -placement
report_clock_skew > $reports/clock_skew_tree.txt
report_worst_slack -max > $reports/tree_slack.txt
report_worst_slack -min >> $reports/tree_slack.txt

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring

# checks
global_connect
check_placement -verbose
check_supplies
estimate_parasitics -placement

report_timing_figures $repair_corners
report_stage_figures
save_stage
