set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DESIGN)
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# the worst path to every endpoint under the slack bound
proc pin_master {pin} {
  if {[get_property $pin is_port]} { return port }
  return [get_property [get_property $pin instance] ref_name]
}
set out [open $::env(ENDPOINTS) w]
puts $out "slack_ps\tstart\tstart_master\tlaunch\tend\tend_master\tcapture"
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $::env(SLACK_BOUND) -sort_by_slack]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property [get_property $path startpoint_clock] full_name]
  set capture [get_property [get_property $path endpoint_clock] full_name]
  puts $out [format "%.1f\t%s\t%s\t%s\t%s\t%s\t%s" [get_property $path slack] \
    [get_full_name $start] [pin_master $start] $launch [get_full_name $end] [pin_master $end] $capture]
}
close $out
puts "endpoints: [llength $paths] under $::env(SLACK_BOUND) ps"
