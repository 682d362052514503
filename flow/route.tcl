set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* ICG*}
set block [ord::get_db_block]

# global route, which stops the stage on any overflow
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -guide_file $::env(RESULTS)/5_route.guide \
  -congestion_report_file $::env(RESULTS)/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# repair on the routed wires, then the changed nets again
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp

# The delay cells are freed for hold repair alone. Left free for the whole
# stage, the other repairs sized 624 port and rebuffer cells to HB1xp67,
# which then counted as hold cells. Hold repair keeps the setup margin, or
# delay cells on the shared part of a port's fanout took the setup slack of
# every other load, and it pads only the ends under its margin, since the
# ECO tops each class up to its own margin on the extracted wires.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_missed_only -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# Paths from ports are topped up to the port margin here, ahead of a last
# setup repair, because their setup and hold windows are narrow and setup
# repair works round a delay cell only where it sees it. Padded in the ECO
# alone, the 1.25 GHz grade's scan inputs ended at +7.5 ps of setup in
# sign-off. A cell goes in only where the setup margin stays on top of its
# cost, because cells sized on the global routes left the 1.25 GHz grade's
# source word ends 11 ps over the port margin in sign-off and 12.3 ps of
# setup. The ends left short get their shortfall from the ECO.
set mode func
set functional_setup {}
set log route
source $::env(FLOW_DIR)/hold_pad.tcl
set port_ends [short_hold_ends port]
puts "route: [pad_hold_ends $port_ends port_hold 2 $::env(SETUP_MARGIN)] delay cells on [llength $port_ends] port ends"
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# The kit's LEF gives no antenna rules and the kit has no diode cell, so
# the check stands alone and a violation stops the stage.
set antenna_violations [check_antennas -report_file $::env(RESULTS)/5_route_antenna.rpt]
if {$antenna_violations > 0} {
  error "route: $antenna_violations antenna violations after global routing"
}

# Fill goes in ahead of detailed routing, so that the router sees the
# fill cells' metal and leaves it clean.
set fill_cells {}
foreach flavour $::env(VT_FLAVOURS) {
  foreach cell $::env(FILL_CELLS) {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $::env(RESULTS)/5_route_drc.rpt \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
  -verbose 1
set antenna_violations [check_antennas -report_file $::env(RESULTS)/5_route_antenna.rpt]
puts "route: $antenna_violations antenna violations after detailed routing"

# results
write_db $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
write_verilog $::env(RESULTS)/5_route.v
report_design_area
