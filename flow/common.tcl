# Shared set-up of the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set stage_dir [file join $build_dir $stage]
file mkdir [file join $stage_dir reports]

# Speed grade: GRADE is empty for the 1.0 GHz layouts and names the grade
# otherwise (1100 for 1.1 GHz). A grade's constraints and its changes to the
# level's settings stand in files named after the level and the grade.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set sdc_stem [expr {$grade eq "" ? $design : "${design}_$grade"}]

source [file join $flow_dir $design.settings.tcl]
if {$grade ne ""} { source [file join $flow_dir ${design}_$grade.settings.tcl] }

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set flavors {R L SL}

# corners by the Liberty file's tag
array set corner_tag {slow SS typical TT fast FF}

proc read_lefs {} {
    global platform_dir flavors macro_lefs
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach lef $macro_lefs { read_lef $lef }
}

# Standard cells go first, since the first library sets the time unit (ps).
# The kit's fast SIMPLE_RVT file also stands under a second name, a link,
# so we take one file a group.
proc lib_files {corner} {
    global platform_dir corner_tag macro_libs
    set tag $corner_tag($corner)
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*]] 0]
        }
    }
    return [concat $files [dict get $macro_libs $corner]]
}

proc read_libs {corner} {
    foreach lib [lib_files $corner] { read_liberty $lib }
}

# several corners in one session, for the repairs after the tree
proc read_corner_libs {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [lib_files $corner] { read_liberty -corner $corner $lib }
    }
}

# Settings of the place-and-route tool's own stand in a file of the tools'
# folder (PNR_HOOKS), which each stage after placement sources once the
# design is loaded.
proc source_tool_settings {} {
    if {![info exists ::env(PNR_HOOKS)]} return
    set hook [file join $::env(PNR_HOOKS) layout.tcl]
    if {[file exists $hook]} { uplevel #0 [list source $hook] }
}

# The buffer that placement put at each port stays: the repairs after the
# tree may otherwise fold it into rebuilt logic (cfg_wdata[10] of the top
# lost its own so), and sign-off wants one at every port that switches.
proc keep_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set inst [[lindex $iterms 0] getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

# Signal pins where a LEF abstract of the same outline has them, for a
# grade that must drop into another's place. Every signal pin must be found
# there, on one rectangle.
proc place_pins_from_lef {lef} {
    set block [ord::get_db_block]
    set channel [open $lef]
    set shapes [dict create]
    set pin ""
    foreach line [split [read $channel] \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT { if {$pin ne ""} { dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]] } }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
        }
    }
    close $channel
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {![dict exists $shapes $name]} { error "$lef has no pin $name" }
        if {[llength [dict get $shapes $name]] != 1} { error "$lef: pin $name has more than one rectangle" }
        lassign [lindex [dict get $shapes $name] 0] layer x1 y1 x2 y2
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        incr count
    }
    puts "placed $count pins as in $lef"
}

proc stage_file {stage_name extension} {
    global build_dir design
    return [file join $build_dir $stage_name $design.$stage_name.$extension]
}

proc load_stage {previous} {
    read_db [stage_file $previous odb]
}

# The database goes last, since make takes it as the stage's target.
proc save_stage {} {
    global stage
    write_def [stage_file $stage def]
    write_db [stage_file $stage odb]
}

# Run a script and stop on any warning that it prints. OpenSTA reports an
# SDC object that matches nothing, and check_setup its findings, as warnings.
proc run_strict {label script} {
    global stage_dir
    set log [file join $stage_dir reports $label.log]
    log_begin $log
    set failed [catch {uplevel 1 $script} message]
    log_end
    if {$failed} { error "$label: $message" }
    set channel [open $log]
    set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning).*$} [read $channel]]
    close $channel
    if {[llength $warnings]} {
        puts [join $warnings \n]
        error "$label: [llength $warnings] warnings, see $log"
    }
}

# Once the tree is built, the SDC times the design while it is read, and
# the timer's first update warns of things that are no fault of the
# constraints: XOR and XNOR arcs of the fast SIMPLE_RVT file, a later
# release, that the slow corner's cells lack, and two tile inputs on one
# net (a chain passes the flop that drives a write address bit). So the
# timer is brought up to date first.
proc read_constraints {sdc} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        with_output_to_variable unused { report_worst_slack -max }
    }
    run_strict read_sdc { read_sdc $sdc }
}

# Once its input delay refers to a register of the tree, an input port
# that drives nothing (cfg_wdata[15:12] of the top) is listed as an
# unconstrained endpoint here, though not by the sign-off timer.
proc unloaded_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { return 0 }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# check_setup, with one exception: an endpoint or port that it lists but
# that a set_max_delay bounds counts as constrained, as at sign-off. The
# asynchronous resets and the scan ports of the top are bounded so.
proc check_constraints {} {
    global stage_dir
    set log [file join $stage_dir reports check_setup.log]
    log_begin $log
    check_setup -verbose
    log_end
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel

    set faults {}
    set bounded 0
    set unloaded 0
    set finding ""
    foreach line $lines {
        if {[regexp {^Warning: (.*)$} $line -> finding]} {
            if {![regexp {missing set_(input|output)_delay|unconstrained endpoint} $finding]} {
                lappend faults $finding
            }
            continue
        }
        if {$finding eq "" || ![regexp {^  (\S+)$} $line -> name]} continue
        set object [get_pins -quiet $name]
        if {![llength $object]} { set object [get_ports -quiet $name] }
        set slack [expr {[llength $object] ? [get_property $object slack_max] : "none"}]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            incr bounded
        } elseif {[unloaded_input $name]} {
            incr unloaded
        } else {
            lappend faults "$name: $finding"
        }
    }
    puts "check_setup: $bounded listed endpoints and ports are bounded by set_max_delay"
    puts "check_setup: $unloaded listed input ports drive nothing"
    if {[llength $faults]} {
        puts [join $faults \n]
        error "check_setup: [llength $faults] findings, see $log"
    }
}

# The platform gives M8 and M9 no resistance: we take the extraction
# rules' values, which the drop analysis of the top's mesh needs.
proc set_layer_settings {} {
    global platform_dir min_routing_layer max_routing_layer min_clock_layer
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_clock_layer-$max_routing_layer
}

# Each layer keeps a share of its tracks free of global routes, for the
# detailed router's own detours.
proc set_route_settings {} {
    global route_adjustments
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
}

# Both modes hold scan_en by case analysis, which hides its tree from repair,
# but sign-off still limits its slew. Repair sees it free, in functional mode.
proc repair_design_with_scan_enable {} {
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    repair_design
    set_case_analysis 0 $scan_enable
}

proc set_cell_choice {} {
    global dont_use_cells
    set_dont_use $dont_use_cells
}

# a flop's scan twin, of the same drive and threshold voltage
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
        return SDFHx${drive}_ASAP7_75t_$flavor
    }
    return ""
}

proc is_scan_flop {master_name} {
    return [regexp {^SDFHx[1-4]_ASAP7_75t_} $master_name]
}

proc is_plain_flop {master_name} {
    return [regexp {^(DFF|ASYNC_DFF|SDFL|DHL|DLL)} $master_name]
}

# A memory's y, at or below the one given (above with up), that puts its
# M4 pins on M4 tracks. The kit's memories have their pins at
# 0.060 + n x 0.048 um, which place_macro -exact leaves wherever they fall.
proc on_m4_tracks {master y {up 0}} {
    set pitch 0.048
    set offset 0.012
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} continue
                set center [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2}]
                set steps [expr {($y + $center - $offset) / $pitch}]
                set steps [expr {$up ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
                return [expr {$offset - $center + $steps * $pitch}]
            }
        }
    }
    return $y
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc core_box {} {
    return [[ord::get_db_block] getCoreArea]
}

# Tracks from the technology's pitches. M2 carries a 7-track pattern in
# each 0.27 um row, as the cells' pins expect.
proc make_layer_tracks {} {
    foreach {layer x_offset x_pitch y_offset y_pitch} {
        M1 0.009 0.036 0.009 0.036
        M3 0.009 0.036 0.009 0.036
        M4 0.009 0.036 0.012 0.048
        M5 0.012 0.048 0.012 0.048
        M6 0.012 0.048 0.016 0.064
        M7 0.016 0.064 0.016 0.064
        M8 0.116 0.080 0.116 0.080
        M9 0.116 0.080 0.116 0.080
    } {
        make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
    }
    foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
    }
}

# cell and macro area over the core, taps included and fill left out
proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [master_area [$inst getMaster]]}]
    }
    set core [core_box]
    return [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
}

proc report_stage_figures {} {
    global stage_dir
    set block [ord::get_db_block]
    set channel [open [file join $stage_dir reports figures.txt] w]
    set core [core_box]
    set die [$block getDieArea]
    puts $channel [format "die_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
    puts $channel [format "core_um %.3f x %.3f" [um [$core dx]] [um [$core dy]]]
    puts $channel [format "utilization_pct %.2f" [expr {100.0 * [utilization]}]]

    # cells by kind and threshold voltage, taps and fill left out
    array set count {cells 0 macros 0 flops 0 latches 0 clock_gates 0 buffers 0 R 0 L 0 SL 0}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { incr count(macros); continue }
        if {[string match TAPCELL* $name] || [$master getType] eq "CORE_SPACER"} continue
        incr count(cells)
        set cell_area [expr {$cell_area + [master_area $master]}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { incr count($flavor) }
        switch -regexp -- $name {
            {^SDFH|^DFF} { incr count(flops) }
            {^DLL|^DHL} { incr count(latches) }
            {^ICG} { incr count(clock_gates) }
            {^BUF|^HB} { incr count(buffers) }
        }
    }
    puts $channel [format "cell_area_um2 %.1f" $cell_area]
    foreach name {cells macros flops latches clock_gates buffers} { puts $channel "$name $count($name)" }
    foreach flavor {R L SL} {
        puts $channel [format "%s_pct %.1f" $flavor [expr {100.0 * $count($flavor) / max(1, $count(cells))}]]
    }
    close $channel
}

# Every supply pin on its net, each net in one piece, and vias down onto
# each macro's supply pins
proc check_supplies {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins are unconnected: [lrange $open 0 9]" }

    foreach net {VDD VSS} { check_power_grid -net $net }

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set pin_layers {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] { lappend pin_layers [[$shape getTechLayer] getName] }
            }
            set vias 0
            foreach swire [[$iterm getNet] getSWires] {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} continue
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    if {[[$via getBottomLayer] getName] ni $pin_layers} continue
                    if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
                    if {[$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
                    incr vias
                }
            }
            if {$vias == 0} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not reached by the grid"
            }
            puts "[$inst getName]/[[$iterm getMTerm] getName]: $vias vias over the macro"
        }
    }
}

# Macros inside the core, on the manufacturing grid, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
    if {$grid < 1} { set grid 1 }
    set core [core_box]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} { error "macro $name is not placed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
                [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
                error "macros $name and [$other getName] overlap"
            }
        }
    }
    puts "[llength $macros] macros inside the core, apart and on the grid"
}

# Worst slack, failing ends and their sum, for setup and hold at each
# corner, and the worst clock pin slew of all corners, into timing.txt with
# the worst paths beside it
proc report_timing_figures {corners} {
    global stage_dir
    set reports [file join $stage_dir reports]
    file delete $reports/clock_skew.txt
    set channel [open $reports/timing.txt w]
    foreach corner $corners {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 1e9]
            set worst 1e30
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            puts $channel [format "%s %s worst_ps %.1f tns_ps %.1f failing %d ends %d" \
                $corner [dict get {max setup min hold} $side] $worst $total $failing [llength $paths]]
        }
        report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 1 > $reports/setup_paths_$corner.txt
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout input_pins} -digits 1 > $reports/hold_paths_$corner.txt
        report_clock_skew -corner $corner -digits 1 >> $reports/clock_skew.txt
    }
    set clock_slew 0.0
    foreach pin [all_registers -clock_pins] {
        set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
    }
    puts $channel [format "clock_pin_slew_ps %.1f" $clock_slew]
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
    puts [read_file $reports/timing.txt]
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
