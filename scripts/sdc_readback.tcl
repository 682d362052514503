set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
read_sdc $::env(CHECK_SDC)

# clocks without a source; unmatched objects are counted from the log
set unmatched 0
foreach clock [all_clocks] {
  if {![llength [get_property $clock sources]] && ![get_property $clock is_virtual]} {
    puts "readback: clock [get_name $clock] has no source"
    incr unmatched
  }
}

# unconstrained endpoints
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
set endpoints [regexp -all -line {^\s+\S+} $unconstrained]
if {![regexp {unconstrained} $unconstrained] && $unconstrained ne ""} {
  error "readback: check_setup gave no line on unconstrained endpoints: $unconstrained"
}
puts "readback: check_setup [expr {$unconstrained eq "" ? "reported nothing" : "reported:\n$unconstrained"}]"

set corner [lindex $corners 0]
puts [format "readback: %s %s setup %.1f ps hold %.1f ps unconstrained %d unmatched %d" $::env(MODE) $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $endpoints $unmatched]

if {![info exists ::env(PORT_TIMING)]} {
  return
}

# Port timing as a timing view states it. Setup and hold count from the
# clock edge at clk, with on-chip variation and without clock uncertainty,
# which the chip's own constraints add. Clock to output is nominal, since
# the chip derates the view's delay arcs itself.
set_clock_uncertainty 0 [all_clocks]

# Ports of one name prefix share their clock, so one path gives their capture edge.
proc capture_edge {name} {
  set prefix [lindex [split $name _] 0]
  if {![dict exists $::capture_edges $prefix]} {
    set ends [sta::find_timing_paths -path_delay max -from [get_ports $name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      return ""
    }
    dict set ::capture_edges $prefix [expr {[[lindex $ends 0] target_clk_time] * 1e12}]
  }
  return [dict get $::capture_edges $prefix]
}
set capture_edges {}

proc number {value} {
  if {$value in {INF -INF} || $value eq ""} {
    return ""
  }
  return $value
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}

set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set row [dict create name $name direction $direction setup "" hold "" late "" early ""]
  if {$direction eq "input" && $name ni $clock_ports} {
    set late_arrival [number [get_property $port arrival_max_rise]]
    set early_arrival [number [get_property $port arrival_min_rise]]
    set setup_slack [number [get_property $port slack_max]]
    set hold_slack [number [get_property $port slack_min]]
    if {$late_arrival ne "" && $setup_slack ne ""} {
      dict set row setup_slack $setup_slack
      dict set row late_arrival $late_arrival
    }
    if {$early_arrival ne "" && $hold_slack ne ""} {
      dict set row hold [expr {$early_arrival - $hold_slack}]
    }
  }
  dict set rows $name $row
}

# the capture edge of each input's setup paths
foreach name [dict keys $rows] {
  set row [dict get $rows $name]
  if {[dict exists $row setup_slack]} {
    set edge [capture_edge $name]
    if {$edge ne ""} {
      dict set rows $name setup \
        [expr {$edge - [dict get $row late_arrival] - [dict get $row setup_slack]}]
    }
  }
}

unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  set late [lmap edge {rise fall} { number [get_property $port arrival_max_$edge] }]
  set early [lmap edge {rise fall} { number [get_property $port arrival_min_$edge] }]
  if {"" ni $late} {
    dict set rows $name late [tcl::mathfunc::max {*}$late]
  }
  if {"" ni $early} {
    dict set rows $name early [tcl::mathfunc::min {*}$early]
  }
}

set out [open $::env(PORT_TIMING) w]
puts $out [join {port direction setup hold late early} \t]
dict for {name row} $rows {
  puts $out [join [lmap key {name direction setup hold late early} { dict get $row $key }] \t]
}
close $out
puts "readback: port timing of [dict size $rows] ports written to $::env(PORT_TIMING)"
