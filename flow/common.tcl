# Shared set-up of the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set stage $::env(STAGE)
set build_dir $::env(BUILD_DIR)
set stage_dir [file join $build_dir $stage]
file mkdir [file join $stage_dir reports]

source [file join $flow_dir $design.settings.tcl]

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
proc read_libs {corner} {
    global platform_dir corner_tag macro_libs
    set tag $corner_tag($corner)
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*] {
                read_liberty $lib
            }
        }
    }
    foreach lib [dict get $macro_libs $corner] { read_liberty $lib }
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

proc read_constraints {sdc} {
    run_strict read_sdc { read_sdc $sdc }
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
        } else {
            lappend faults "$name: $finding"
        }
    }
    puts "check_setup: $bounded listed endpoints and ports are bounded by set_max_delay"
    if {[llength $faults]} {
        puts [join $faults \n]
        error "check_setup: [llength $faults] findings, see $log"
    }
}

proc set_layer_settings {} {
    global platform_dir min_routing_layer max_routing_layer
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
        -clock $min_routing_layer-$max_routing_layer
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

# cell and macro area over the core, taps included
proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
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

    # cells by kind and threshold voltage, taps left out
    array set count {cells 0 macros 0 flops 0 latches 0 clock_gates 0 buffers 0 R 0 L 0 SL 0}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} { incr count(macros); continue }
        if {[string match TAPCELL* $name]} continue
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
