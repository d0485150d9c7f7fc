# Port arcs of hoiho_dfe in flat timing of both levels, one corner

foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
# The hierarchy is kept so that each tile's parasitics can be read under its
# instance. Linked flat, the top's parasitics lose their nodes at the tile pins.
link_design -hier hoiho_dfe

set tiles [get_cells -filter "ref_name == dfe_tile" *]
if {[llength $tiles] == 0} { error "no dfe_tile instance in hoiho_dfe" }
read_spef $::env(TOP_SPEF)
foreach tile $tiles { read_spef -path [get_full_name $tile] $::env(TILE_SPEF) }

# An output that drives no load (a full adder's unused carry) has no net in
# the SPEF and needs none, so only loaded drivers count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> open]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation report"
}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {$section ne "unannotated" || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "unannotated driver $name not found" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0)} {
        incr unloaded
    }
}
set open [expr {$open - $unloaded}]
puts "parasitics: $unloaded unannotated drivers drive no load"
if {$open + $partial} { error "$open loaded drivers without parasitics, $partial with part of them" }

# The constraints as the views saw them. The port delays and drivers go, since
# the model takes its own ideal ones, and so do the exceptions with -to or
# -through, which the written model leaves out.
set channel [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept {}
foreach line [split $text \n] {
    regexp {^\s*(\S*)} $line -> command
    if {$command in {set_driving_cell set_input_delay set_output_delay}} continue
    if {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path}
        && [regexp {\s-(rise_|fall_)?(to|through)\s} $line]} continue
    lappend kept $line
}
set sdc [file join $::env(WORK) flat.sdc]
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set outputs [all_outputs]
set_input_transition 0 [all_inputs]

set out [open $::env(ARCS) w]
foreach port [get_ports *] {
    puts $out "PORT [get_full_name $port] [get_property $port direction]"
}
foreach port $outputs {
    puts $out [format "LOAD %s %.4f" [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return "" }
    return [get_name $clock]
}

# Keeps the larger (or smaller) value of each key, with the pin that gave it.
proc keep {table_name key value pin larger} {
    upvar 1 $table_name table
    if {![info exists table($key)]
        || ($larger ? $value > [lindex $table($key) 0] : $value < [lindex $table($key) 0])} {
        set table($key) [list $value $pin]
    }
}

# Setup and hold, one launching clock at a time. Every value is taken against
# the clock at the port, as the model's are: the data's arrival less the
# capturing clock's latency, plus the check, or the reverse for hold. A path
# straight through to an output would show as a combinational arc.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
        foreach side {max min} check {setup hold} {
            foreach edge {rise fall} {
                array unset worst
                foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                                 -group_path_count 1000000 -endpoint_path_count 1] {
                    if {[clock_name [$end target_clk]] ne $name} continue
                    set latency [expr {[ps [$end target_clk_arrival]] - [ps [$end target_clk_time]]}]
                    set data [ps [$end data_arrival_time]]
                    set margin [ps [$end margin]]
                    if {[$end is_output_delay]} {
                        set kind combinational
                        set value $data
                    } elseif {$check eq "setup"} {
                        set kind setup
                        set value [expr {$data - $latency + $margin}]
                    } else {
                        set kind hold
                        set value [expr {$latency - $data + $margin}]
                    }
                    keep worst $kind $value [get_full_name [$end pin]] 1
                }
                foreach kind [array names worst] {
                    lassign $worst($kind) value pin
                    puts $out [format "ARC %s %s %s %s %.3f %s" [get_full_name $port] $kind $edge $name $value $pin]
                }
            }
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

# The model's clock-to-output arcs carry no derate, because whoever places the
# block derates them as cell delays. Its setup and hold values are checks,
# which nobody derates again, so they keep the constraints' derates above.
unset_timing_derate

# clock to output, one launching clock at a time
foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0 -clock $clock $outputs
    foreach port $outputs {
        foreach side {max min} kind {late early} {
            foreach edge {rise fall} {
                array unset worst
                foreach end [find_timing_paths -${edge}_to $port -path_delay $side \
                                 -group_path_count 1000000 -endpoint_path_count 8] {
                    if {[clock_name [$end source_clk]] ne $name} continue
                    if {[clock_name [$end target_clk]] ne $name} continue
                    keep worst $kind [ps [$end data_arrival_time]] [get_full_name [$end pin]] [expr {$side eq "max"}]
                }
                foreach key [array names worst] {
                    lassign $worst($key) value pin
                    puts $out [format "ARC %s %s %s %s %.3f %s" [get_full_name $port] $key $edge $name $value $pin]
                }
            }
        }
    }
    unset_output_delay -clock $clock $outputs
}

puts $out DONE
close $out
