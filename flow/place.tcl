set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(PLACE_SETUP_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(PLACE_SETUP_UNCERTAINTY) [all_clocks]
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* ICG*}
set block [ord::get_db_block]

# first global placement, with the flops still unstitched
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# scan chains stitched by location
source $::env(FLOW_DIR)/scan_flops.tcl
write_scan_flops $::env(RESULTS)/scan_flops.txt 0

set port_file [open $::env(RESULTS)/scan_ports.txt w]
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $port_file "[$bterm getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]"
  }
}
close $port_file

exec $::env(PYTHON) $::env(FLOW_DIR)/scan_chains.py --chains $::env(SCAN_CHAINS) \
  --flops $::env(RESULTS)/scan_flops.txt --ports $::env(RESULTS)/scan_ports.txt \
  --out $::env(RESULTS)/scan_chains.txt >@ stdout
source $::env(FLOW_DIR)/scan_stitch.tcl

# a buffer at every port, so that the neighbour sees one known load and
# driver whatever repair does inside
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# placement with the chains and port buffers in
global_placement -timing_driven -density $::env(PLACE_DENSITY) -incremental
estimate_parasitics -placement

# scan_en is held by case analysis in this mode, and repair leaves such nets
# alone; lift it for the repair so that scan_en gets a buffer tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(PLACE_SETUP_UNCERTAINTY)]} {
  repair_timing -setup -skip_last_gasp
}
detailed_placement
improve_placement
check_placement
estimate_parasitics -placement

# results
write_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
report_design_area

# timing at the slow corner, under the mode's own constraints
if {[info exists ::env(PLACE_SETUP_UNCERTAINTY)]} {
  read_sdc $::env(FUNC_SDC)
}
set report $::env(RESULTS)/3_place_timing.rpt
group_path -name input -from [all_inputs -no_clocks]
group_path -name output -to [all_outputs]
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} >> $report
report_checks -path_delay min -group_path_count 5 >> $report

global_route -verbose -allow_congestion -congestion_report_file $::env(RESULTS)/3_place_congestion.rpt
