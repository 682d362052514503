lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 4

# slow corner, rvt and lvt
foreach vt {RVT LVT} {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Flops stay rvt, rising-edge and plain: scan swaps them for SDFH after the floorplan, and DFFHQx4 has no such twin.
# The xp cells are barred as in the layout's repair.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7_75t_L DFFHQx4_* DFFLQ* DFFASR*
    SDF* DHL* DLL*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units as modules
set_keep_hierarchy -all -across

read_rtl -top $top $rtl_files
link_design
set_dont_touch [get_cells -of_objects [get_pins -hierarchical */GCLK]]

read_sdc -read_dir /opt/signoff $sdc

# a grade's settings may ask for more setup margin than its constraints give
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)] && $::env(SYNTH_SETUP_UNCERTAINTY) ne ""} {
    set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [all_clocks]
}

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v

# cells by unit
set units {}
foreach cell [get_cells *] {
    set unit [expr {[regexp {^([^./]+)[./]} [get_full_name $cell] -> prefix] ? $prefix : "top"}]
    if {![dict exists $units $unit]} { dict set units $unit {0 0.0} }
    lassign [dict get $units $unit] count area
    dict set units $unit [list [incr count] [expr {$area + [get_property $cell area]}]]
}
set report [open $out_dir/units.txt w]
puts $report [format "%-24s %8s %12s" unit cells area_um2]
dict for {unit figures} $units { puts $report [format "%-24s %8d %12.1f" $unit {*}$figures] }
close $report
