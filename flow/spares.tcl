# Spare cells for metal-only changes, placed and locked before the main global
# placement. The settings give the cells of one group (spare_group) and the
# regions that get groups (spare_regions: name, instance pattern, groups,
# clock port). A region's groups sit at the centres of its cells after an
# earlier placement pass, cut west to east into equal shares. Every input is
# tied low, except a flop's clock, which is on the region's clock so that
# the flop is timed and the tree balances it.

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "no spare master ${name}_ASAP7_75t_R" }
    return $master
}

proc region_centres {pattern count} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst isPlaced]} { lappend members $inst }
    }
    if {[llength $members] < $count} { error "spare region $pattern has [llength $members] placed cells" }
    set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    set centres {}
    for {set share 0} {$share < $count} {incr share} {
        set x 0.0
        set y 0.0
        set part [lrange $sorted [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
        foreach inst $part {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        lappend centres [list [expr {round($x / [llength $part])}] [expr {round($y / [llength $part])}]]
    }
    return $centres
}

# Boxes that a spare may not overlap: fixed and firm cells with their halos,
# placement blockages and the spares placed so far
proc spare_obstacles {} {
    set boxes {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow {0 0 0 0}
        if {$halo ne "NULL"} { set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
        lappend boxes [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
            [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# The free span of width sites nearest the centre, in the rows nearest it
proc spare_span {centre width obstacles} {
    lassign $centre cx cy
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $cy)}] $row]
    }
    foreach entry [lrange [lsort -real -index 0 $rows] 0 11] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set step [$row getSpacing]
        set in_row [lsearch -all -inline -exact -index 0 \
            [lmap obstacle $obstacles {
                lassign $obstacle x0 y0 x1 y1
                expr {$y0 < [$box yMax] && $y1 > [$box yMin] ? [list 1 $x0 $x1] : [list 0]}
            }] 1]
        set first [$box xMin]
        set last [expr {[$box xMax] - $width}]
        set start [expr {$first + $step * round(($cx - $width / 2.0 - $first) / double($step))}]
        for {set offset 0} {$offset * $step < 40000} {incr offset} {
            foreach x [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
                if {$x < $first || $x > $last} continue
                set clear 1
                foreach obstacle $in_row {
                    if {[lindex $obstacle 1] < $x + $width && [lindex $obstacle 2] > $x} { set clear 0; break }
                }
                if {$clear} { return [list $x [$box yMin] [$row getOrient]] }
            }
        }
    }
    error "no free span of [um $width] um near [um $cx] [um $cy]"
}

proc tie_net {name master_name pin} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [spare_master $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $net
    return [list $tie $net]
}

# cells of one group, side by side in one row: ties first, then the gates
proc place_spare_group {name centre clock obstacles} {
    global spare_group spare_ties_low
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock] getNet]
    set cells {}
    set lows {}
    for {set index 0} {$index < $spare_ties_low} {incr index} {
        lassign [tie_net ${name}_tielo$index TIELOx1 L] tie net
        lappend cells $tie
        lappend lows $net
    }
    lassign [tie_net ${name}_tiehi TIEHIx1 H] tie net
    lappend cells $tie
    set inputs 0
    foreach {cell count} $spare_group {
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [spare_master $cell] ${name}_[string tolower $cell]_$index]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[[$inst getMaster] isSequential] && [$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $clock_net
                    continue
                }
                [$inst findITerm [$mterm getName]] connect [lindex $lows [expr {$inputs % [llength $lows]}]]
                incr inputs
            }
            lappend cells $inst
        }
    }

    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    lassign [spare_span $centre $width $obstacles] x y orient
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    return [list $x $y]
}

proc place_spares {} {
    global spare_regions stage_dir
    set obstacles [spare_obstacles]
    set report [open [file join $stage_dir reports spares.txt] w]
    set groups 0
    foreach {region pattern count clock} $spare_regions {
        set index 0
        foreach centre [region_centres $pattern $count] {
            set name spare_${region}_$index
            place_spare_group $name $centre $clock $obstacles
            foreach inst [[ord::get_db_block] getInsts] {
                if {[string match ${name}_* [$inst getName]]} {
                    set box [$inst getBBox]
                    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            puts $report [format "%s %s %s centre %.2f %.2f" $name $pattern $clock \
                [um [lindex $centre 0]] [um [lindex $centre 1]]]
            incr index
            incr groups
        }
    }

    set cells 0
    set area 0.0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr cells
        set area [expr {$area + [master_area [$inst getMaster]]}]
        if {[[$inst getMaster] isSequential]} { incr flops }
    }
    puts $report [format "spare_groups %d\nspare_cells %d\nspare_flops %d\nspare_area_um2 %.2f" $groups $cells $flops $area]
    close $report
    puts [format "placed %d spare groups: %d cells, %d flops, %.2f um2" $groups $cells $flops $area]
}

# Repair leaves the spare gates and their tie nets alone. The flops stay
# free, since the tree builder stops at a dont_touch register.
proc protect_spares {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
            lappend names [$inst getName]
        }
    }
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets spare_*]
}
