# Placed design against the floorplan and scan targets
#   DESIGN=dfe_tile|hoiho_dfe [DEF=file] openroad -no_init -exit scripts/check_floorplan.tcl

set design $::env(DESIGN)
set platform_dir $::env(PLATFORM_DIR)
set root [file dirname [file dirname [file normalize [info script]]]]
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$design/place/$design.place.def"}]
set build_dir [file dirname [file dirname $def_file]]
source [file join $root flow $design.settings.tcl]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ne ""} { source [file join $root flow ${design}_$grade.settings.tcl] }

# targets
set target(dfe_tile) {
    utilization {55 62} chains 2 top_signal_layer M6 pin_sides {* top}
    spare_area_pct {0.8 1.3} spare_reach_um 10
}
set target(hoiho_dfe) {
    utilization {} chains 16 top_signal_layer M7
    spare_area_pct {0.8 1.3} spare_reach_um 10
    pin_sides {smp_* left dec_* right cfg_* top scan_* top}
    channel_max 10.0 spine {30.0 40.0}
}
array set goal $target($design)

# A product with another starting utilization has a band of its own.
if {[info exists floorplan_utilization_band]} { set goal(utilization) $floorplan_utilization_band }
if {[info exists floorplan_spine_band]} { set goal(spine) $floorplan_spine_band }

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

foreach lef [list $platform_dir/lef/asap7_tech_1x_201209.lef \
                 {*}[lmap flavor {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_ ${flavor} _1x_220121a.lef}] \
                 {*}$macro_lefs] {
    read_lef $lef
}
if {![file exists $def_file]} { puts "FAIL no placed design at $def_file"; exit 1 }
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::scale}] }
proc box_um {box} {
    return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {[llength $goal(utilization)]} {
    lassign $goal(utilization) low high
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% of the core, target %s-%s%%" $utilization $low $high]
} else {
    puts [format "INFO utilization: %.1f%% of the core, no target" $utilization]
}

# routing layers in the settings and on the pins
set layer_number [[$tech findLayer $goal(top_signal_layer)] getRoutingLevel]
set setting_number [[$tech findLayer $max_routing_layer] getRoutingLevel]
verdict routing_layers [expr {$setting_number <= $layer_number}] \
    "signals up to $max_routing_layer, at most $goal(top_signal_layer)"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $layer_number} { lappend high_pins [$bterm getName] }
        }
    }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $goal(top_signal_layer)"

# pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} { return top }
    if {[$box yMin] == [$die yMin]} { return bottom }
    if {[$box xMin] == [$die xMin]} { return left }
    if {[$box xMax] == [$die xMax]} { return right }
    return inside
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName]; continue }
    set side [pin_side $bterm]
    foreach {pattern wanted} $goal(pin_sides) {
        if {[string match $pattern [$bterm getName]]} {
            if {$side ne $wanted} { lappend misplaced "[$bterm getName] on $side, not $wanted" }
            break
        }
    }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] pins without a shape [lrange $unplaced 0 4]"
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# macros: orientation, place and halo
proc macros_of {master_name} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    return [lmap name [lsort -dictionary $names] {$::block findInst $name}]
}

# A halo in the database, and no row and no cell inside it
proc check_halo {inst halo_um} {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    if {$halo eq "NULL"} {
        verdict halo/[$inst getName] 0 "no halo"
        return
    }
    set least [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $least}] [expr {[$box yMin] - $least}] \
        [expr {[$box xMax] + $least}] [expr {[$box yMax] + $least}]
    set intruders 0
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$keep_out xMax] && [$row_box xMax] > [$keep_out xMin] &&
            [$row_box yMin] < [$keep_out yMax] && [$row_box yMax] > [$keep_out yMin]} { incr intruders }
    }
    foreach other [$::block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$keep_out xMax] && [$other_box xMax] > [$keep_out xMin] &&
            [$other_box yMin] < [$keep_out yMax] && [$other_box yMax] > [$keep_out yMin]} { incr intruders }
    }
    verdict halo/[$inst getName] [expr {[um $least] >= $halo_um - 0.001 && $intruders == 0}] \
        [format "%.2f um, %d rows or cells inside" [um $least] $intruders]
}

# the macro's signal pins all lie on the named edge
proc pins_face {inst side} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        switch $side {
            east { if {[$pin xMax] != [$box xMax]} { return 0 } }
            west { if {[$pin xMin] != [$box xMin]} { return 0 } }
        }
    }
    return 1
}

if {$design eq "dfe_tile"} {
    set buffers [macros_of $buffer_master]
    verdict macro_count [expr {[llength $buffers] == 1}] "[llength $buffers] $buffer_master"
    foreach inst $buffers {
        set box [$inst getBBox]
        verdict orientation/[$inst getName] [expr {[$inst getOrient] eq $buffer_orient}] \
            "[$inst getOrient], planned $buffer_orient"
        # The floorplan lowers the memory by less than one M4 pitch to put
        # its pins on the M4 tracks.
        set north_gap [expr {[$core yMax] - [$box yMax]}]
        set track_pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
        verdict macro_place/[$inst getName] \
            [expr {[$box xMin] == [$core xMin] && $north_gap >= 0 && $north_gap < $track_pitch}] \
            "[box_um $box] against the west and north core edges"
        verdict pin_face/[$inst getName] [pins_face $inst east] "signal pins face east"
        check_halo $inst $buffer_halo
    }
}

if {$design eq "hoiho_dfe"} {
    # tiles: south row R0 west to east, north row MX, channels
    set tiles {}
    for {set index 0} {$index < 8} {incr index} {
        set inst [$block findInst u_tile$index]
        if {$inst eq "NULL"} {
            verdict tile/u_tile$index 0 "missing"
            continue
        }
        lappend tiles $inst
        set planned [expr {$index < 4 ? "R0" : "MX"}]
        verdict orientation/u_tile$index [expr {[$inst getOrient] eq $planned}] "[$inst getOrient], planned $planned"
    }
    if {[llength $tiles] == 8} {
        foreach row {{0 1 2 3} {4 5 6 7}} {
            for {set position 0} {$position < 3} {incr position} {
                set west [[lindex $tiles [lindex $row $position]] getBBox]
                set east [[lindex $tiles [lindex $row [expr {$position + 1}]]] getBBox]
                set gap [um [expr {[$east xMin] - [$west xMax]}]]
                set name channel/u_tile[lindex $row $position]
                verdict $name [expr {$gap > 0 && $gap <= $goal(channel_max)}] \
                    [format "%.2f um, at most %.1f" $gap $goal(channel_max)]

                # nothing placed in the channel, and a blockage over it
                set cells 0
                foreach inst [$block getInsts] {
                    if {[[$inst getMaster] isBlock]} continue
                    set box [$inst getBBox]
                    if {[$box xMin] < [$east xMin] && [$box xMax] > [$west xMax] &&
                        [$box yMin] < [$west yMax] && [$box yMax] > [$west yMin]} { incr cells }
                }
                set covered 0
                foreach blockage [$block getBlockages] {
                    set box [$blockage getBBox]
                    if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
                        [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} { set covered 1 }
                }
                verdict channel_empty/u_tile[lindex $row $position] [expr {$cells == 0 && $covered}] \
                    "$cells cells in it, blockage [expr {$covered ? "present" : "missing"}]"
            }
        }
        foreach inst $tiles { check_halo $inst [expr {min($tile_halo_x, $tile_halo_y)}] }
        set south [[lindex $tiles 0] getBBox]
        set north [[lindex $tiles 4] getBBox]
        set spine [um [expr {[$north yMin] - [$south yMax]}]]
        lassign $goal(spine) low high
        verdict spine [expr {$spine >= $low && $spine <= $high}] [format "%.2f um between the rows, target %s-%s um" $spine $low $high]
        set tile_east [[lindex $tiles 3] getBBox]
        foreach inst [macros_of $regfile_master] {
            set box [$inst getBBox]
            verdict orientation/[$inst getName] [expr {[$inst getOrient] eq $regfile_orient}] \
                "[$inst getOrient], planned $regfile_orient"
            verdict macro_place/[$inst getName] [expr {[$box xMin] > [$tile_east xMax]}] \
                "[box_um $box] in the east column"
            verdict pin_face/[$inst getName] [pins_face $inst west] "signal pins face west"
            check_halo $inst $regfile_halo
        }
    }
}

# scan: every flop a scan flop, SE on scan_en, chains complete
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}
proc master_of {inst} { return [[$inst getMaster] getName] }

# Spare flops stay off the chains by plan, and are named here.
set flops {}
set plain {}
set spare_flops {}
foreach inst [$block getInsts] {
    set name [master_of $inst]
    if {[regexp {^SDFH} $name]} { lappend flops $inst; continue }
    if {[regexp {^(DFF|ASYNC_DFF|SDFL|DHL)} $name] && [string match spare_* [$inst getName]]} {
        lappend spare_flops [$inst getName]
        continue
    }
    if {[regexp {^(DFF|ASYNC_DFF|SDFL|DHL)} $name]} { lappend plain [$inst getName] }
    if {[regexp {^DLL} $name] && ![string match *lockup* [$inst getName]]} { lappend plain [$inst getName] }
}
verdict scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    "[llength $flops] scan flops, [llength $plain] other registers [lrange $plain 0 4]"
puts "INFO spare flops off the chains: [llength $spare_flops] ([lrange [lsort -dictionary $spare_flops] 0 3] ...)"

# the port that a pin's net comes from, through buffers and inverters
proc source_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return "" }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}
set stray 0
foreach inst $flops {
    if {[source_port [$inst findITerm SE]] ne "scan_en"} { incr stray }
}
verdict scan_enable [expr {$stray == 0}] "$stray scan flops with SE not on scan_en"

# the clock port behind a register, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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

# Loads of a net that take part in a chain, through buffers and inverters
proc chain_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^SDFH} [master_of $inst]] && $pin eq "SI"} { lappend found [list flop $inst] }
        if {[regexp {^DLL} [master_of $inst]] && $pin eq "D"} { lappend found [list latch $inst] }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { lappend found [list block $iterm] }
        if {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

array set visited {}
set chained 0
set complete 0
set chain_report {}
for {set chain 0} {$chain < $goal(chains)} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set blocks 0
    set domain clk
    set latched 0
    set fault ""
    while {$fault eq ""} {
        if {$net eq "NULL"} { set fault "chain broken after $length flops"; break }
        set loads [chain_loads $net]
        if {[llength $loads] != 1} { set fault "[llength $loads] next stages after $length flops"; break }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { set fault "ends at $object" }
            break
        }
        if {$kind eq "block"} {
            incr blocks
            set domain clk
            set latched 0
            set output [[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
            set net [$output getNet]
            continue
        }
        if {[info exists visited([$object getName])]} { set fault "[$object getName] visited twice"; break }
        set visited([$object getName]) 1
        if {$kind eq "latch"} { set latched 1 }
        if {$kind eq "flop"} {
            incr length
            incr chained
            set clock [clock_port [$object findITerm CLK]]
            if {$clock ne $domain && !$latched} { set fault "$clock flop [$object getName] without a lockup latch"; break }
            set domain $clock
            set latched 0
        }
        set output [$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
        set net [$output getNet]
    }
    if {$fault eq "" && $design eq "hoiho_dfe" && $blocks != 1} { set fault "$blocks tile chains, not one" }
    if {$fault eq ""} { incr complete }
    lappend chain_report "chain $chain: $length flops[expr {$blocks ? ", $blocks tile chain" : ""}] $fault"
}
puts [join $chain_report \n]
set missing [expr {[llength $flops] - $chained}]
verdict scan_chains [expr {$complete == $goal(chains) && $missing == 0}] \
    "$complete of $goal(chains) chains complete, $missing scan flops on no chain"

# Spare cells against the plan in the settings: each region's groups, each
# group's cells, RVT, locked, inputs on the group's own tie cells (a flop's
# clock on the region's clock), outputs open, and a group within reach of
# each share of its region.
proc spare_share_centres {pattern count} {
    set members {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend members $inst }
    }
    set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    set centres {}
    for {set share 0} {$share < $count} {incr share} {
        set part [lrange $sorted [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
        set x 0.0
        set y 0.0
        foreach inst $part {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        if {[llength $part]} { lappend centres [list [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]] }
    }
    return $centres
}

# A metal revision's check names the spares that its ECO wired (SPARES_USED,
# the ECO's report); those keep their place and kind but not their ties.
set spares_used {}
if {[info exists ::env(SPARES_USED)]} {
    if {![file exists $::env(SPARES_USED)]} { puts "FAIL no ECO report at $::env(SPARES_USED)"; exit 1 }
    set channel [open $::env(SPARES_USED)]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "spare"} { lappend spares_used [lindex $line 1] }
    }
    close $channel
    if {![llength $spares_used]} { puts "FAIL the ECO report $::env(SPARES_USED) names no spare"; exit 1 }
    puts "INFO [llength $spares_used] spares wired by the ECO: [lsort -dictionary $spares_used]"
}

set planned_cells [dict create TIELOx1 $spare_ties_low TIEHIx1 1]
foreach {cell count} $spare_group { dict incr planned_cells $cell $count }
set group_size [tcl::mathop::+ {*}[dict values $planned_cells]]
set planned_groups 0
foreach {region pattern count clock} $spare_regions { incr planned_groups $count }

set spare_area 0.0
set other_area 0.0
set spare_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]]} continue
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        lappend spare_cells $inst
        set spare_area [expr {$spare_area + $cell_area}]
    } else {
        set other_area [expr {$other_area + $cell_area}]
    }
}
set share_pct [expr {$other_area > 0 ? 100.0 * $spare_area / $other_area : 0}]
lassign $goal(spare_area_pct) low high
verdict spare_count [expr {[llength $spare_cells] == $planned_groups * $group_size && $share_pct >= $low && $share_pct <= $high}] \
    [format "%d cells in %d groups of %d planned, %.2f um2, %.2f%% of the other cells' area, target %s-%s%%" \
        [llength $spare_cells] $planned_groups $group_size $spare_area $share_pct $low $high]

set faults {}
foreach {region pattern count clock} $spare_regions {
    for {set index 0} {$index < $count} {incr index} {
        set group spare_${region}_$index
        set found [dict create]
        set members {}
        foreach inst $spare_cells {
            if {[string match ${group}_* [$inst getName]]} { lappend members $inst }
        }
        foreach inst $members {
            set master [master_of $inst]
            if {![regexp {^(.*)_ASAP7_75t_R$} $master -> cell]} { lappend faults "[$inst getName] is $master, not RVT"; continue }
            dict incr found $cell
            if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend faults "[$inst getName] is not fixed" }
            if {[$inst getName] in $spares_used} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    if {[string match TIE* $cell]} continue
                    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                        lappend faults "[$inst getName]/$pin drives a load"
                    }
                    continue
                }
                if {[[$inst getMaster] isSequential] && $pin eq "CLK"} {
                    if {[clock_port $iterm] ne $clock} { lappend faults "[$inst getName]/CLK not on $clock" }
                    continue
                }
                set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
                if {$driver eq "NULL" || ![string match ${group}_tielo* [[$driver getInst] getName]]} {
                    lappend faults "[$inst getName]/$pin not on a tie cell of $group"
                }
            }
        }
        set missing {}
        dict for {cell have} [dict merge [dict map {cell wanted} $planned_cells {expr 0}] $found] {
            set wanted [expr {[dict exists $planned_cells $cell] ? [dict get $planned_cells $cell] : 0}]
            if {$have != $wanted} { lappend missing "$cell $have of $wanted" }
        }
        if {[llength $missing]} { lappend faults "$group: $missing" }
    }
}
verdict spare_cells [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 4]"

set far {}
set reach_report {}
foreach {region pattern count clock} $spare_regions {
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        set x 0.0
        set y 0.0
        set members 0
        foreach inst $spare_cells {
            if {![string match spare_${region}_${index}_* [$inst getName]]} continue
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr members
        }
        if {$members} { lappend groups [list [expr {$x / $members}] [expr {$y / $members}]] }
    }
    foreach centre [spare_share_centres $pattern $count] {
        set nearest 1e30
        foreach group $groups {
            set distance [um [expr {abs([lindex $group 0] - [lindex $centre 0]) + abs([lindex $group 1] - [lindex $centre 1])}]]
            set nearest [expr {min($nearest, $distance)}]
        }
        lappend reach_report [format "%s %.1f" $region $nearest]
        if {$nearest > $goal(spare_reach_um)} { lappend far [format "%s share at (%.1f %.1f) %.1f um" $region \
            [um [lindex $centre 0]] [um [lindex $centre 1]] $nearest] }
    }
}
puts "INFO spare reach in um (Manhattan, group centre to share centre): [join $reach_report {, }]"
verdict spare_spread [expr {[llength $far] == 0}] \
    "[llength $far] region shares farther than $goal(spare_reach_um) um from a group [lrange $far 0 3]"

if {$failures} {
    puts "check_floorplan: $design has $failures failures"
    exit 1
}
puts "check_floorplan: $design meets its floorplan and scan targets"
