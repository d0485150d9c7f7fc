# Wires of the metal ECO: path types, and the trim of a net that lost pins

# A net's wire as a list of pieces, one for each path of its encoding. Each
# piece keeps its opcodes, so that it is written back as it was read, and
# its ends and points for the tests of contact below.
proc wire_pieces {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set pieces {}
    set piece ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            if {$piece ne ""} { lappend pieces $piece }
            set layer [$decoder getLayer]
            set piece [dict create layer $layer rule {} ops {} contacts {} segments {} ends {} last {}]
            continue
        }
        if {$op == $odb::dbWireDecoder_RULE} {
            dict set piece rule [list [$decoder getRule]]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
            lassign $point x y
            set last [dict get $piece last]
            set here [list [$layer getName] $x $y]
            dict lappend piece ops [list point {*}$point]
            dict lappend piece contacts $here
            if {$last ne ""} { dict lappend piece segments [list [$layer getName] {*}$last $x $y] }
            if {$last ne "" || ![llength [dict get $piece ends]]} {
                dict set piece ends [list [lindex [dict get $piece contacts] 0] $here]
            }
            dict set piece last [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            lassign [dict get $piece last] x y
            set bottom [$via getBottomLayer]
            set top [$via getTopLayer]
            if {[llength [dict get $piece segments]]} { error "[$net getName]: a path with both wire and via" }
            dict lappend piece ops [list [expr {$op == $odb::dbWireDecoder_VIA ? "via" : "tech_via"}] $via]
            set ends [list [list [$bottom getName] $x $y] [list [$top getName] $x $y]]
            dict lappend piece contacts {*}$ends
            dict set piece ends $ends
            set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            dict lappend piece ops [list rect {*}[$decoder getRect]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            dict lappend piece ops [list iterm [$decoder getITerm]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            dict lappend piece ops [list bterm [$decoder getBTerm]]
        } else {
            error "[$net getName]: wire opcode $op is not read here"
        }
    }
    if {$piece ne ""} { lappend pieces $piece }
    return $pieces
}

proc write_pieces {net pieces type} {
    if {![llength $pieces]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach piece $pieces {
        $encoder newPath [dict get $piece layer] $type {*}[dict get $piece rule]
        foreach op [dict get $piece ops] {
            set values [lassign $op kind]
            switch $kind {
                point { $encoder addPoint {*}$values }
                via { $encoder addVia {*}$values }
                tech_via { $encoder addTechVia {*}$values }
                rect { $encoder addRect {*}$values }
                iterm { $encoder addITerm {*}$values }
                bterm { $encoder addBTerm {*}$values }
            }
        }
    }
    $encoder end
}

# Every path of a net's wire as the given type, the wire unchanged. Unlike
# wire_pieces, this keeps junctions and non-default rules, so that it also
# serves the router's own wires and the clock nets.
proc set_path_type {net type} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set ops {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            lappend ops [list path [$decoder getLayer]]
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            lappend ops [list junction [$decoder getJunctionValue]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set ops [lreplace $ops end end [concat [lindex $ops end] [list [$decoder getRule]]]]
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend ops [list rect {*}[$decoder getRect]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            lappend ops [list iterm [$decoder getITerm]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lappend ops [list bterm [$decoder getBTerm]]
        } else {
            error "[$net getName]: wire opcode $op is not read here"
        }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach op $ops {
        set values [lassign $op kind]
        switch $kind {
            path { $encoder newPath [lindex $values 0] $type {*}[lrange $values 1 end] }
            junction { $encoder newPath $ids([lindex $values 0]) $type {*}[lrange $values 1 end] }
            point { set ids([lindex $values 0]) [$encoder addPoint {*}[lrange $values 1 end]] }
            via { set ids([lindex $values 0]) [$encoder addVia [lindex $values 1]] }
            tech_via { set ids([lindex $values 0]) [$encoder addTechVia [lindex $values 1]] }
            rect { $encoder addRect {*}$values }
            iterm { $encoder addITerm {*}$values }
            bterm { $encoder addBTerm {*}$values }
        }
    }
    $encoder end
}

proc touches {contact piece} {
    lassign $contact layer x y
    if {$contact in [dict get $piece contacts]} { return 1 }
    foreach segment [dict get $piece segments] {
        lassign $segment segment_layer x0 y0 x1 y1
        if {$segment_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1)
            && $y >= min($y0, $y1) && $y <= max($y0, $y1)} { return 1 }
    }
    return 0
}

proc on_box {contact boxes} {
    lassign $contact layer x y
    foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# pin shapes of a net: cell pins on M1, ports on their own layers
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { error "[$net getName] reaches a block" }
        set box [$iterm getBBox]
        lappend boxes [list M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# The wire of a net that lost pins, less the pieces on those pins and the
# dead ends that this leaves, piece by piece back to a pin or a branch
proc trim_wire {net removed} {
    set pins [pin_boxes $net]
    set left [lmap piece [wire_pieces $net] {
        set on_removed 0
        foreach contact [dict get $piece contacts] { if {[on_box $contact $removed]} { set on_removed 1 } }
        expr {$on_removed ? [continue] : $piece}
    }]
    while {1} {
        set live {}
        foreach piece $left {
            set joined_ends 0
            foreach end [dict get $piece ends] {
                set joined [on_box $end $pins]
                foreach other $left {
                    if {$joined} break
                    if {$other ne $piece && [touches $end $other]} { set joined 1 }
                }
                incr joined_ends $joined
            }
            if {$joined_ends == [llength [dict get $piece ends]]} { lappend live $piece }
        }
        if {[llength $live] == [llength $left]} break
        set left $live
    }
    return $left
}
