source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DESIGN)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $platform/setRC.tcl
if {"FF" ni $corners} {
  error "hold slack: corner FF is not loaded (corners $corners)"
}

# extracted wires, read for each corner as the ECO reads them
set spef [file rootname $::env(HOLD_SLACK)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

proc is_hold_cell {inst} {
  set name [get_full_name $inst]
  return [expr {[string match HB* [get_property $inst ref_name]] || [regexp {^(hold[0-9]|eco_hold_)} $name]}]
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# The path end gives no launching clock arrival, and for a port's path the
# arrival of the register that the input delay counts from is folded into the
# port's own arrival, so both are read from the printed path.
proc clock_network_delays {path_end} {
  with_output_to_variable text {
    sta::report_path_end $path_end
  }
  set delays {}
  set external {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line - - time]} {
      lappend delays $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+.*input external delay} $line - delay]} {
      set external $delay
    }
  }
  if {[llength $delays] != 2} {
    error "hold slack: no launch and capture clock delay in the path to [get_full_name [$path_end pin]]"
  }
  return [list {*}$delays $external]
}

# The input delay of every port of a clock counts from one register, found
# once in the expanded path and then held to each port's path.
set references {}
proc reference {path_end launch} {
  global references
  set clock [get_full_name [get_property $path_end startpoint_clock]]
  if {![dict exists $references $clock]} {
    set from [get_property $path_end startpoint]
    set to [get_property $path_end endpoint]
    with_output_to_variable text {
      report_checks -path_delay min -scenes FF -from $from -to $to -format full_clock_expanded
    }
    # A report's format stays for the reports after it, and the launch
    # clock is read from the plain one, so that is set back.
    with_output_to_variable plain {
      report_checks -path_delay min -scenes FF -from $from -to $to -format full
    }
    set previous {}
    foreach line [split $text \n] {
      if {[string match "*input external delay*" $line]} {
        break
      }
      set previous $line
    }
    if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $previous - time pin]} {
      error "hold slack: no reference register in the path to [get_full_name [get_property $path_end endpoint]]"
    }
    dict set references $clock [list $pin $time]
  }
  lassign [dict get $references $clock] pin time
  if {abs($time - $launch) > 0.011} {
    set end_name [get_full_name [get_property $path_end endpoint]]
    error "hold slack: input delay to $end_name counts from $launch ps, not from $pin at $time ps"
  }
  return $pin
}

# launch and data delays of one path, by kind
proc decompose {path_end} {
  set end_name [get_full_name [get_property $path_end endpoint]]
  set start [get_property $path_end startpoint]
  lassign [clock_network_delays $path_end] launch capture external
  set capture_method [picoseconds [$path_end target_clk_arrival]]
  if {abs($capture - $capture_method) > 0.02} {
    error "hold slack: capture clock of $end_name reads $capture ps printed, $capture_method ps from the path end"
  }
  set capture $capture_method
  if {[get_property $start is_port]} {
    if {$external eq ""} {
      error "hold slack: port path to $end_name has no input delay"
    }
    set launch_pin [reference $path_end $launch]
  } else {
    set from_skew [picoseconds [expr {[$path_end clk_skew] + [$path_end data_required_time] - [$path_end margin]}]]
    if {abs($launch - $from_skew) > 0.02} {
      error "hold slack: launch clock of $end_name reads $launch ps printed, $from_skew ps from the skew"
    }
    set launch $from_skew
    set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set launch_pin [lindex $pins [expr {[lsearch -exact $pins [get_full_name $start]] + 1}]]
    if {[regsub {/[^/]*$} $launch_pin {}] ne [regsub {/[^/]*$} [get_full_name $start] {}]} {
      error "hold slack: no launching clock pin before [get_full_name $start]"
    }
  }

  set crpr [picoseconds [$path_end check_crpr]]
  set library_hold [picoseconds [$path_end margin]]
  set required [get_property $path_end required]
  set uncertainty [expr {$required - $capture - $crpr - $library_hold}]

  set hold_cells 0.0
  set other_cells 0.0
  set wire 0.0
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set launch_delay [expr {[get_property $first arrival] - $launch}]
  set previous_pin [get_property $first pin]
  set previous_arrival [get_property $first arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous_arrival}]
    set same_cell [expr {![get_property $pin is_port] && ![get_property $previous_pin is_port]
      && [get_full_name [get_property $pin instance]] eq [get_full_name [get_property $previous_pin instance]]}]
    if {!$same_cell} {
      set wire [expr {$wire + $delay}]
    } elseif {[is_hold_cell [get_property $pin instance]]} {
      set hold_cells [expr {$hold_cells + $delay}]
    } else {
      set other_cells [expr {$other_cells + $delay}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }

  set arrival [get_property $path_end arrival]
  set data [expr {$launch + $launch_delay + $hold_cells + $other_cells + $wire}]
  if {abs($data - $arrival) > 0.02} {
    error "hold slack: the delays to $end_name add to $data ps, the path arrives at $arrival ps"
  }
  return [list $capture $launch $launch_pin $crpr $library_hold $uncertainty \
    $launch_delay $hold_cells $other_cells $wire]
}

# worst FF hold path of each end under the bound
set worst {}
foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max $::env(SLACK_BOUND) \
    -group_path_count 1000000 -endpoint_path_count 1] {
  set end_name [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $end_name] || $slack < [lindex [dict get $worst $end_name] 0]} {
    dict set worst $end_name [list $slack $path_end]
  }
}

set rows [list [join {endpoint startpoint start_is_port slack capture_clock launch_clock launch_pin crpr library_hold
  uncertainty launch_delay hold_cells other_cells wire} \t]]
set decomposed 0
foreach end_name [lsort [dict keys $worst]] {
  lassign [dict get $worst $end_name] slack path_end
  set end [get_property $path_end endpoint]
  set start [get_property $path_end startpoint]
  set start_is_port [get_property $start is_port]
  set on_macro [expr {![get_property $end is_port]
    && [get_property [get_property $end instance] ref_name] in $::env(MACRO_MASTERS)}]
  set row [list $end_name [get_full_name $start] $start_is_port [format %.3f $slack]]
  if {$on_macro || $start_is_port} {
    foreach value [decompose $path_end] {
      if {[string is double -strict $value]} {
        set value [format %.3f $value]
      }
      lappend row $value
    }
    incr decomposed
  } else {
    lappend row - - - - - - - - - -
  }
  lappend rows [join $row \t]
}

# written whole, so that a failed run leaves no table
set table [open $::env(HOLD_SLACK) w]
puts $table [join $rows \n]
close $table
puts "hold slack: [dict size $worst] ends under $::env(SLACK_BOUND) ps at FF, $decomposed decomposed"
