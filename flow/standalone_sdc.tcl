set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DESIGN)
read_spef $::env(SPEF)

# Every SDC command of the mode is recorded as it runs, with the line of the
# constraint file that led to it. Commands that the sign-off library issues
# inside at_mean_arrival are its own and are not carried over.
set mode_sdc [file normalize $::env(MODE_SDC)]
set constraint_dir [file dirname $mode_sdc]
set carried {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
  set_clock_transition set_clock_groups set_clock_gating_check set_timing_derate set_driving_cell
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_sense set_logic_zero set_logic_one set_ideal_network group_path
}
set recorded {}

proc caller_site {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && ![dict exists $frame proc]
        && [string match $::constraint_dir/* [dict get $frame file]]} {
      return [list [dict get $frame file] [dict get $frame line] [dict get $frame cmd] $level]
    }
  }
  return {}
}

proc inside_library_proc {} {
  for {set level [expr {[info level] - 1}]} {$level > 0} {incr level -1} {
    if {[string match *clock_arrival* [lindex [info level $level] 0]]} {
      return 1
    }
  }
  return 0
}

proc record {command args} {
  set site [caller_site]
  if {[llength $site] && ![inside_library_proc]} {
    lassign $site file line text level
    set direct [expr {$level == [info frame] - 1}]
    lappend ::recorded [list $command $file $line [expr {$direct ? $text : ""}] $args]
  }
  uplevel 1 [list ::real_$command {*}$args]
}

foreach command $carried {
  if {[info commands ::$command] ne ""} {
    rename ::$command ::real_$command
    interp alias {} ::$command {} record $command
  }
}

# The mode is sourced rather than read with read_sdc, so that each command
# keeps the file and line that it came from.
set ::clock_tree_built 1
source $mode_sdc

foreach command $carried {
  if {[info commands ::real_$command] ne ""} {
    interp alias {} ::$command {}
    rename ::real_$command ::$command
  }
}

# object lists as plain SDC queries
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

proc port_query {ports} {
  set bits {}
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend names $name
    }
  }
  dict for {base members} $bits {
    if {[llength [lsort -unique $members]] == [dict get $::bus_width $base]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$members
    }
  }
  return [query get_ports [lsort $names]]
}

# Brackets in a flat name are escaped, since a query reads them as a pattern.
proc query {command names} {
  if {$command ne "get_ports"} {
    set names [lmap name $names { string map {[ \\[ ] \\]} $name }]
  }
  if {[llength $names] == 1 && [regexp {^[\w.*]+$} [lindex $names 0]]} {
    return "\[$command [lindex $names 0]\]"
  }
  return "\[$command \{[join $names { }]\}\]"
}

proc object_query {value} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $value 0] -> kind]} {
    return ""
  }
  switch $kind {
    Port { return [port_query $value] }
    Pin { return [query get_pins [lmap item $value { get_full_name $item }]] }
    Instance { return [query get_cells [lmap item $value { get_full_name $item }]] }
    Net { return [query get_nets [lmap item $value { get_full_name $item }]] }
    Clock { return [query get_clocks [lmap item $value { get_name $item }]] }
    LibertyCell { return [query get_lib_cells [lmap item $value { format */%s [get_name $item] }]] }
  }
  error "standalone sdc: no query for objects of kind $kind"
}

# A line written without variables stands as it is; any other is written
# from the values that the command received.
set plain_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}

proc plain_text {text} {
  if {$text eq "" || [string first \$ $text] >= 0} {
    return ""
  }
  foreach {match word} [regexp -all -inline {\[\s*(\w+)} $text] {
    if {$word ni $::plain_queries} {
      return ""
    }
  }
  return [regsub -all {\s*\\\n\s*} $text " "]
}

proc resolved_text {command arguments} {
  set words [list $command]
  foreach value $arguments {
    set query [object_query $value]
    lappend words [expr {$query ne "" ? $query : [list $value]}]
  }
  return [join $words " "]
}

# reference registers of the port delays
set references {}
foreach call $recorded {
  set arguments [lindex $call 4]
  set at [lsearch -exact $arguments -reference_pin]
  set clock_at [lsearch -exact $arguments -clock]
  if {$at >= 0 && $clock_at >= 0} {
    set clock [lindex $arguments [expr {$clock_at + 1}]]
    if {[regexp {_p_Clock$} $clock]} {
      set clock [get_name $clock]
    }
    dict set references $clock [get_full_name [lindex $arguments [expr {$at + 1}]]]
  }
}

# the file
set repository [file normalize [pwd]]
proc shown {path} {
  set path [file normalize $path]
  if {[string match $::repository/* $path]} {
    return [string range $path [expr {[string length $::repository] + 1}] end]
  }
  return $path
}

set out [open $::env(STANDALONE_SDC) w]
puts $out "# Generated by [shown [info script]] from [shown $mode_sdc] on [shown $::env(DESIGN)]; edit the constraints, not this file."
puts $out "# Times are in ps and capacitances in fF."
if {[dict size $references]} {
  puts $out "# Port delays count from the clock arrival at a reference register, the one nearest its clock's"
  puts $out "# mean register arrival at every corner of this layout ($corners):"
  dict for {clock pin} $references {
    set means [lmap corner $corners { format "%.1f ps at %s" [mean_clock_arrival $clock $corner] $corner }]
    puts $out "#   $clock: $pin, mean arrival [join $means {, }]"
  }
}

set emitted {}
set paragraph ""
set lines {}
foreach call $recorded {
  lassign $call command file line text arguments
  if {![dict exists $lines $file]} {
    set handle [open $file]
    dict set lines $file [split [read $handle] \n]
    close $handle
  }
  set source [dict get $lines $file]

  set start $line
  while {$start > 1 && [string trim [lindex $source [expr {$start - 2}]]] ne ""} {
    incr start -1
  }
  if {"$file:$start" ne $paragraph} {
    puts $out ""
    set paragraph "$file:$start"
  }

  # The comment that tells how the layout reloads the file has no meaning here.
  for {set number $start} {$number < $line} {incr number} {
    set comment [string trim [lindex $source [expr {$number - 1}]]]
    if {[string match #* $comment] && ![dict exists $emitted $file:$number]
        && [string first clock_tree_built $comment] < 0} {
      puts $out $comment
    }
    dict set emitted $file:$number 1
  }

  set plain [plain_text $text]
  puts $out [expr {$plain ne "" ? $plain : [resolved_text $command $arguments]}]
}
close $out
puts "standalone sdc: [llength $recorded] commands from [shown $mode_sdc] written to $::env(STANDALONE_SDC)"
