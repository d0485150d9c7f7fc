# Synthesis of one level, with its settings as name and value pairs from synth_netlist in tools.mk

array set setting {sdc_dir {} lefs {} dont_use {} blackbox {}}
array set setting $argv
foreach name {top out threads sdc libs rtl} {
    if {![info exists setting($name)]} { error "synth.tcl: no value for $name" }
}
set top $setting(top)
set out $setting(out)

set_thread_count $setting(threads)

# libraries, the first sets the units
foreach lib $setting(libs) { read_liberty $lib }
if {[llength $setting(lefs)]} { read_lef $setting(lefs) }
if {[llength $setting(dont_use)]} { set_dont_use $setting(dont_use) }

# registers as written, for the check against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options [list -top $top]
foreach module $setting(blackbox) { lappend options -blackbox $module }
read_rtl -unit_per_file {*}$options {*}$setting(rtl)

if {[llength $setting(sdc_dir)]} {
    read_sdc -read_dir $setting(sdc_dir) $setting(sdc)
} else {
    read_sdc $setting(sdc)
}

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt

# cell counts by kind and threshold voltage
set count [dict create all 0 buffers 0 ties 0 inverters 0 flops 0 clock_gates 0 macros 0 R 0 L 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count all
    if {[get_property $cell is_macro]} { dict incr count macros; continue }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} { dict incr count $flavor }
    switch -glob -- $master {
        BUF* - HB* { dict incr count buffers }
        TIE* { dict incr count ties }
        INV* - CKINV* { dict incr count inverters }
        DFF* - SDF* { dict incr count flops }
        ICG* { dict incr count clock_gates }
    }
}
dict set count logic [expr {[dict get $count all] - [dict get $count buffers] - [dict get $count ties]}]
set file [open $out/cells.txt w]
puts $file "# cells of $top.v, counted by tools/synth.tcl"
dict for {name value} $count { puts $file "$name $value" }
close $file
