# Metal revision 1 of the top: the ID register at 0x52, made of spare cells
# and new wires on the released database. No cell is added, moved or
# removed; spare inputs leave their ties for the new nets, and the nets whose
# pins changed are routed again.

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] metal_wires.tcl]

set start $::env(START)
set out_dir $::env(OUT_DIR)
set id_value [expr {$::env(ID_VALUE)}]
set id_address 0x52
# layers of the changed nets, and of those routed whole from an x1 driver
# whose pins span more than 70 um (specification, Metal revision)
set metal_eco_layers M2-M3
set metal_eco_long_layers M2-M4
set metal_eco_long_um 70
file mkdir [file join $out_dir reports]

read_db $start.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port's signal inside the block: its net, or the output of the port buffer
proc port_signal {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    return $net
}

# the unused spare of a kind nearest a point, from any group of the top
set used {}
proc take_spare {cell point} {
    global used
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || $name in $used} continue
        if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_R"} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no spare $cell left" }
    lappend used [$best getName]
    $best setDoNotTouch 0
    return $best
}

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getName] ni $touched} { lappend touched [$net getName] }
}

# Move an input pin from its net (a spare's tie, or the old logic) to another.
# A spare's tie net keeps its dont_touch for the spares still on it. The pin's
# box is kept, so that the old net's wire onto it can be taken off.
set removed_pins {}
proc rewire {inst pin net} {
    global removed_pins
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    touch $old
    set box [$iterm getBBox]
    dict lappend removed_pins [$old getName] [list M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}

proc gate {cell point output inputs} {
    set inst [take_spare $cell $point]
    set pins [lmap mterm [[$inst getMaster] getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}]
    if {[llength $pins] != [llength $inputs]} { error "$cell has inputs $pins, not [llength $inputs]" }
    foreach pin $pins net $inputs { rewire $inst $pin $net }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[$iterm getNet] ne "NULL"} { error "spare [$inst getName] already drives a net" }
            $iterm connect $output
        }
    }
    puts "eco: [$inst getName] ($cell) [lmap net $inputs {$net getName}] -> [$output getName]"
    return $inst
}

# read data registers
set registers {}
for {set bit 0} {$bit < 16} {incr bit} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "u_cfg_port.cfg_rdata\[$bit\]\$" $name] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "cfg_rdata\[$bit\]: [llength $found] registers" }
    lappend registers [lindex $found 0]
}
set x 0
set y 0
foreach inst $registers { lassign [centre $inst] dx dy; incr x $dx; incr y $dy }
set port_centre [list [expr {$x / 16}] [expr {$y / 16}]]

# The synchronized configuration reset leaves its flop on QN (high in reset)
# and fans out through buffers and inverters. The decode takes the running
# level (high out of reset) from the net of that tree whose driver is
# nearest the read data registers, so that the flop's own net gets no long
# branch.
proc running_level {qn_net point} {
    set best ""
    set best_distance 1e30
    set queue [list [list $qn_net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        if {$inverted} {
            set driver [$net getFirstOutput]
            lassign [centre [$driver getInst]] x y
            set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master kind]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                }
            }
        }
    }
    if {$best eq ""} { error "no running level of the configuration reset found" }
    puts "eco: running level from [$best getName], [format %.1f [um $best_distance]] um from the read data registers"
    return $best
}

# hit = configuration reset over and cfg_addr == 0x52, and hit_n its complement
set in_reset [[[inst_named {u_config_reset.rst_n$_DFF_P_}] findITerm QN] getNet]
set running [running_level $in_reset $port_centre]
for {set bit 0} {$bit < 8} {incr bit} { set address($bit) [port_signal cfg_addr\[$bit\]] }
set ones {}
set zeros {}
for {set bit 7} {$bit >= 0} {incr bit -1} {
    if {($id_address >> $bit) & 1} { lappend ones $address($bit) } else { lappend zeros $address($bit) }
}
if {[llength $ones] != 3 || [llength $zeros] != 5} { error "the decode is written for three ones and five zeros" }

set ones_low [new_net eco_id_ones_n]
gate NAND3x1 $port_centre $ones_low $ones
set zeros_high [new_net eco_id_zeros_a]
gate NOR3x1 $port_centre $zeros_high [lrange $zeros 0 2]
set rest_high [new_net eco_id_zeros_b]
gate NOR3x1 $port_centre $rest_high [concat [lrange $zeros 3 4] [list $ones_low]]
set hit_n [new_net eco_id_hit_n]
gate NAND3x1 $port_centre $hit_n [list $zeros_high $rest_high $running]
set hit ""

# Each register whose ID bit is 1 takes its old D or hit. A register whose D
# was tied low (no field there until now) takes hit alone.
for {set bit 0} {$bit < 16} {incr bit} {
    if {!(($id_value >> $bit) & 1)} continue
    set inst [lindex $registers $bit]
    set d [$inst findITerm D]
    set old [$d getNet]
    set driver [$old getFirstOutput]
    set point [centre $inst]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        if {$hit eq ""} {
            set hit [new_net eco_id_hit]
            gate INVx2 $point $hit [list $hit_n]
        }
        rewire $inst D $hit
        puts "eco: [$inst getName]/D $bit from [$old getName] (tie) to eco_id_hit"
        continue
    }
    set old_low [new_net eco_id_d${bit}_n]
    gate INVx2 $point $old_low [list $old]
    set new_d [new_net eco_id_d$bit]
    gate NAND2x1 $point $new_d [list $old_low $hit_n]
    rewire $inst D $new_d
    puts "eco: [$inst getName]/D $bit from [$old getName] to [$new_d getName]"
}

# The old D nets lost a pin and gained one, and a spare's tie net may have
# lost every load; the ties stay, so that no cell is removed.
set channel [open [file join $out_dir reports metal_eco.txt] w]
puts $channel "spares_used [llength $used]"
foreach name [lsort -dictionary $used] { puts $channel "spare $name [[[inst_named $name] getMaster] getName]" }
puts $channel "nets_touched [llength $touched]"
foreach name [lsort -dictionary $touched] { puts $channel "net $name" }
close $channel
puts "eco: [llength $used] spares used, [llength $touched] nets touched"

# Routing of the touched nets. Every other net keeps its wires exactly: the
# router takes FIXED paths as they stand, so they are FIXED for the route and
# ROUTED again after it. Given way, it moved a few hundred of them.
set_layer_settings
set_route_settings
set held {}
foreach net [$block getNets] {
    if {[$net getName] ni $touched && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        set_path_type $net FIXED
        lappend held $net
    }
}
puts "eco: [llength $held] routed nets held"

# A net that had wire keeps it, less the ways onto the pins that it lost, and
# the router adds ways to its new pins. The ties run along the spares' rows
# over the pins that leave them, so that a tie net is routed anew.
global_route -start_incremental
set kept {}
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbWire_destroy [$net getWire]
        continue
    }
    set removed [expr {[dict exists $removed_pins $name] ? [dict get $removed_pins $name] : {}}]
    set pieces($name) [trim_wire $net $removed]
    write_pieces $net $pieces($name) FIXED
    if {[$net getWire] ne "NULL"} {
        lappend kept $name
        lappend held $net
    }
}
puts "eco: [llength $kept] touched nets keep their wires: $kept"
foreach name $touched {
    set net [$block findNet $name]
    set layers $metal_eco_layers
    set driver [$net getFirstOutput]
    if {$name ni $kept && $driver ne "NULL" && [string match *x1_ASAP7* [[[$driver getInst] getMaster] getName]]} {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[um $span] > $metal_eco_long_um} {
            set layers $metal_eco_long_layers
            puts "eco: $name spans [format %.1f [um $span]] um, routed on $layers"
        }
    }
    set_net_routing -layers $layers [get_nets $name]
}
global_route -end_incremental -congestion_report_file [file join $out_dir reports congestion.rpt]

# Each further call goes on from the last one's wires with a seed of its own,
# so that a knot at the spares' pins that one start leaves can open in the next.
# A call is held to 30 rounds: left alone, the first one circled for over ten
# minutes around 17 violations. From the third call on, the changed nets that
# a violation names lose their new wire, and a held net that it names gives
# way: at 1.1 GHz a short between an address branch and a held pin wire
# outlasted six calls.
set drc_report [file join $out_dir reports drc.rpt]
set released {}
for {set call 1} {$call <= $metal_eco_route_calls} {incr call} {
    detailed_route -or_seed $call -droute_end_iter 30 -output_drc $drc_report \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: detailed route call $call leaves $violations violations"
    if {$violations == 0} break

    if {$call < 3} continue
    set named [lmap entry [lsort -unique [regexp -all -inline -- {net:[^\s]+} [read_file $drc_report]]] {
        string range $entry 4 end
    }]
    set again [lmap name $named {expr {$name in $touched ? $name : [continue]}}]

    foreach name $named {
        set net [$block findNet $name]
        if {$name in $touched || $name in $released || $net eq "NULL"} continue
        set_path_type $net ROUTED
        lappend released $name
        puts "eco: held net $name gives way"
    }
    global_route -start_incremental
    foreach name $again {
        set net [$block findNet $name]
        if {[info exists pieces($name)]} {
            write_pieces $net $pieces($name) FIXED
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    puts "eco: routed anew: $again"
}
if {$violations} { error "the ECO's routing leaves $violations violations" }
foreach net $held { set_path_type $net ROUTED }
set channel [open [file join $out_dir reports metal_eco.txt] a]
foreach name $released { puts $channel "released $name" }
close $channel
puts "eco: [llength $released] held nets gave way: $released"
check_antennas -report_file [file join $out_dir reports antenna.txt]

global_connect
set metal [file join $out_dir $design]
write_def $metal.def
write_db $metal.odb
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $metal.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $metal.spef
