# Leakage recovery on a closed, routed level: each cell goes to the highest
# threshold voltage of its footprint that the slack of every path through it
# allows, in both modes at every corner. Wires, placement and the clock tree
# stay as they are.

source [file join [file dirname [info script]] .. flow common.tcl]

set start $::env(START)
set out_dir $::env(OUT_DIR)
set setup_margin $::env(SETUP_MARGIN_PS)
set hold_margin $::env(HOLD_MARGIN_PS)
set corners {slow typical fast}
file mkdir [file join $out_dir reports]

read_db $start.odb

# one scene for each mode and corner
foreach corner $corners {
    foreach lib [lib_files $corner] { read_liberty $lib }
}
read_spef -name routed $start.spef
set ::clock_tree_built 1
foreach mode {func shift} {
    with_output_to_variable unused { report_worst_slack -max }
    read_sdc -mode $mode [file join constraints $sdc_stem.$mode.sdc]
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [lib_files $corner] -spef routed
    }
}

set block [ord::get_db_block]
set db [ord::get_db]

# worst of every scene, in ps
proc worst_slack {side} {
    return [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

proc report_leakage {label} {
    global out_dir
    report_power -scene func_typical -digits 6 > [file join $out_dir reports power_$label.txt]
}

# A pin's slack is the worst of every scene.
proc cell_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && abs($slack) < 1e20} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

proc input_hold_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && abs($slack) < 1e20} { set worst [expr {min($worst, $slack)}] }
    }
    return $worst
}

# slack of the cells that drive this one, whose loads grow a little
proc fanin_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            if {![llength $pin]} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && abs($slack) < 1e20} { set worst [expr {min($worst, $slack)}] }
        }
    }
    return $worst
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc is_sequential {master_name} {
    return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]
}

# candidates, SLVT first, then LVT, the most slack first in each
report_leakage before
set before_setup [worst_slack max]
set before_hold [worst_slack min]
puts [format "before: setup %.1f ps, hold %.1f ps" $before_setup $before_hold]
set candidates {}
array set flavor_count {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavor]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match TAPCELL* $name]} continue
    incr flavor_count($flavor)
    if {$flavor eq "R" || [drives_clock $inst]} continue
    lappend candidates [list $inst $base $flavor [cell_slack $inst]]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
set candidates [concat [lsearch -all -inline -index 2 $candidates SL] [lsearch -all -inline -index 2 $candidates L]]
puts "cells: SLVT $flavor_count(SL), LVT $flavor_count(L), RVT $flavor_count(R); [llength $candidates] candidates"

# each swap is kept only if the worst path through the cell keeps the
# setup margin and, for a register, its own checks keep the hold margin
array set original_master {}
foreach candidate $candidates {
    lassign $candidate inst base flavor slack
    if {$slack < $setup_margin} continue
    set original [$inst getMaster]
    set sequential [is_sequential [$original getName]]
    set hold_before [expr {$sequential ? [input_hold_slack $inst] : 0}]
    set fanin_before [fanin_slack $inst]
    set targets [expr {$flavor eq "SL" ? {R L} : {R}}]

    # The port buffers are held against the repairs, not against this.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach target $targets {
        set master [$db findMaster ${base}_ASAP7_75t_$target]
        if {$master eq "NULL" || [$master getWidth] != [$original getWidth]} continue
        replace_cell [$inst getName] [$master getName]
        set kept [expr {[cell_slack $inst] >= $setup_margin && [fanin_slack $inst] >= min($fanin_before, $setup_margin)}]
        if {$kept && $sequential} {
            set hold [input_hold_slack $inst]
            set kept [expr {$hold >= min($hold_before, $hold_margin)}]
        }
        if {$kept} {
            set original_master([$inst getName]) [$original getName]
            break
        }
        replace_cell [$inst getName] [$original getName]
    }
    $inst setDoNotTouch $held
}

# A later swap beside a path can still slow it, through the load or slew
# of a shared net, so the swapped cells on any path under the margin go
# back until none is left.
proc revert_on_paths {side margin} {
    global original_master
    set reverted 0
    set paths [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            if {![info exists original_master($name)]} continue
            set inst [[ord::get_db_block] findInst $name]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            replace_cell $name $original_master($name)
            $inst setDoNotTouch $held
            unset original_master($name)
            incr reverted
        }
    }
    return [list [llength $paths] $reverted]
}

for {set round 1} {$round <= 50} {incr round} {
    lassign [revert_on_paths max [expr {min($before_setup, $setup_margin)}]] paths reverted
    lassign [revert_on_paths min [expr {min($before_hold, $hold_margin)}]] hold_paths hold_reverted
    puts "clean-up round $round: $paths setup and $hold_paths hold paths under the margins, [expr {$reverted + $hold_reverted}] cells back"
    if {$reverted + $hold_reverted == 0} break
}

set swaps [open [file join $out_dir reports swaps.txt] w]
array set swapped {}
foreach name [lsort [array names original_master]] {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    puts $swaps "$name $original_master($name) [$master getName]"
    regexp {_(R|L|SL)$} $original_master($name) -> from
    regexp {_(R|L|SL)$} [$master getName] -> to
    incr swapped($from>$to)
}
close $swaps

report_leakage after
set after_setup [worst_slack max]
set after_hold [worst_slack min]
puts [format "after: setup %.1f ps, hold %.1f ps" $after_setup $after_hold]
foreach key [lsort [array names swapped]] { puts "swapped $key: $swapped($key)" }
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > [file join $out_dir reports setup_paths.txt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > [file join $out_dir reports hold_paths.txt]
if {$after_setup < min($before_setup, $setup_margin) - 0.5} {
    error [format "setup %.1f ps after the swaps, below the margin" $after_setup]
}
if {$after_hold < min($before_hold, $hold_margin) - 0.5} {
    error [format "hold %.1f ps after the swaps, below the margin" $after_hold]
}

# Fill takes its neighbours' implant, so it is placed again.
remove_fillers
filler_placement $filler_masters
global_connect
check_placement -verbose

set eco [file join $out_dir $design]
write_def $eco.def
write_db $eco.odb
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco.spef
