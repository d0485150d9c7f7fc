# Port slacks of one level at one corner under one SDC, from the hand-off netlist and parasitics

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# The first update warns of the fast SIMPLE_RVT file's XOR and XNOR arcs,
# which are no fault of the constraints, so it goes ahead of them.
with_output_to_variable unused { report_worst_slack -max }

# The sign-off's SDC sources the sign-off's procedures and counts the port
# budgets from the built tree. A hand-off SDC must stand alone, so every
# file that it sources is taken as missing.
set signoff $::env(SIGNOFF)
if {$signoff} {
    set ::clock_tree_built 1
} else {
    rename source hidden_source
    proc source {args} { error "couldn't read file \"[lindex $args end]\": no such file or directory" }
}

set read_log [file join $::env(WORK) read_sdc.log]
log_begin $read_log
set failed [catch { read_sdc $::env(SDC) } message]
log_end
set results [open $::env(RESULTS) w]
if {$failed} {
    puts $results "ERROR [string map {\n { }} $message]"
    close $results
    exit 1
}
if {$signoff} {
    set_propagated_clock [all_clocks]
} else {
    rename source {}
    rename hidden_source source
}

# An arrival asked for while the constraints are read keeps each net's
# reduced model, which a later load does not reach, so the parasitics are
# read again, as at sign-off.
read_spef $::env(SPEF)

# Warnings of the read, such as objects that match nothing
set channel [open $read_log]
foreach line [split [read $channel] \n] {
    if {[regexp {WARNING|Warning|ERROR|Error} $line]} { puts $results "WARNING [string trim $line]" }
}
close $channel

# check_setup lists an input or endpoint that a set_max_delay alone bounds
# (the top's resets and scan ports in functional mode), and an input that
# drives nothing (cfg_wdata[15:12]). The first has a slack, the second no
# load, so neither counts as unconstrained.
with_output_to_variable setup_report { check_setup -verbose }
set channel [open [file join $::env(WORK) check_setup.txt] w]
puts $channel $setup_report
close $channel
set listing 0
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
        set listing [regexp {missing set_(input|output)_delay|unconstrained endpoint} $finding]
        if {!$listing} { puts $results "FINDING $finding" }
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} continue
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    if {![llength $object]} {
        puts $results "UNCONSTRAINED $name"
        continue
    }
    set slack [get_property $object slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} continue
    set net [get_nets -quiet -of_objects $object]
    if {[get_property $object direction] eq "input" && [llength [get_pins -quiet -of_objects $net]] == 0} continue
    puts $results "UNCONSTRAINED $name"
}

proc slack_text {value} {
    if {![string is double -strict $value] || abs($value) >= 1e20} { return none }
    return [format %.4f $value]
}

foreach port [get_ports *] {
    puts $results [format "PORT %s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]]
}

# The constraints as the timer holds them
write_sdc -digits 4 $::env(WRITTEN)
puts $results DONE
close $results
