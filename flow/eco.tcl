set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set mode [lindex [split [file rootname [file tail $::env(ECO_SDC)]] _] end]

# The timer takes extracted wires through a SPEF, read once for each
# corner so that the fast corner is not timed with the slow one's file.
proc read_extracted {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

read_extracted $::env(RESULTS)/5_eco_$mode.spef
report_worst_slack -max
report_worst_slack -min

# Setup slack of the functional mode, which a delay cell must leave above
# zero. The shift round takes it from a functional session run beforehand,
# since a delay cell on a port's path for shift hold lands on a functional
# path too.
set functional_setup {}
if {$mode ne "func"} {
  set slack_file [open $::env(ECO_SETUP_SLACK)]
  foreach line [split [string trim [read $slack_file]] "\n"] {
    lassign [split $line "\t"] name slack
    dict set functional_setup $name $slack
  }
  close $slack_file
}
set delay_count {}

proc setup_room {pin} {
  global mode functional_setup delay_count
  set name [get_full_name $pin]
  if {$mode eq "func"} {
    set slack [get_property $pin slack_max]
  } else {
    set slack [expr {[dict exists $functional_setup $name] ? [dict get $functional_setup $name] : $::env(ECO_SETUP_WATCH)}]
    if {[dict exists $delay_count $name]} {
      set slack [expr {$slack - [dict get $delay_count $name] * $::env(ECO_DELAY_SETUP_COST)}]
    }
  }
  return [expr {$slack - $::env(ECO_DELAY_SETUP_COST)}]
}

# A delay cell goes at the load pin of the short path that has the most
# setup room, which is often a side input where a long path and a short one
# meet, so that the long path keeps its slack. The port buffer stays next to
# its port. The shift round knows the functional slack only as it was before
# the round, so it pads the end itself, where no other end's path runs.
proc delay_pin {end_pin} {
  global mode
  if {$mode ne "func"} {
    return [list $end_pin [setup_room $end_pin]]
  }
  set path [lindex [find_timing_paths -path_delay min -scenes FF -to $end_pin \
    -group_path_count 1 -endpoint_path_count 1] 0]
  set best {}
  set best_room {}
  set after_port 0
  set first 1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$first} {
      set first 0
      set after_port [get_property $pin is_port]
      continue
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {$after_port} {
      set after_port 0
      continue
    }
    set room [setup_room $pin]
    if {$best eq "" || $room > $best_room} {
      set best $pin
      set best_room $room
    }
  }
  return [list $best $best_room]
}

# hold ends at the fast corner
# A port's minimum input delay counts from the register nearest the mean
# clock arrival, which sign-off's timer picks up to 10 ps away from ours,
# so paths from ports are padded to a wider margin.
proc short_hold_ends {} {
  set found {}
  foreach end [find_timing_paths -path_delay min -scenes FF -slack_max $::env(ECO_PORT_HOLD_MARGIN) \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set margin [expr {[get_property $start is_port] ? $::env(ECO_PORT_HOLD_MARGIN) : $::env(ECO_HOLD_MARGIN)}]
    set slack [get_property $end slack]
    if {$slack < $margin} {
      set pin [get_property $end endpoint]
      lappend found [list $pin $margin]
      puts "eco: [get_full_name $start] to [get_full_name $pin], hold [format %.1f $slack] ps, wanted $margin"
    }
  }
  return $found
}

set short_ends [short_hold_ends]
puts "eco: $mode has [llength $short_ends] hold ends below their margin"

if {[llength $short_ends]} {
  remove_fillers
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental

  # One delay cell goes on each short end's path, and another in each
  # later round while the end is still short, up to three deep.
  set delay_cell [lindex [get_lib_cells $::env(ECO_DELAY_CELL)] 0]
  set index 0
  for {set round 0} {$round < 3 && [llength $short_ends]} {incr round} {
    set still_short {}
    foreach entry $short_ends {
      lassign $entry pin margin
      lassign [delay_pin $pin] load room
      if {$load eq "" || $room < 0} {
        puts "eco: [get_full_name $pin] left short, functional setup would fall to [format %.1f $room] ps"
        continue
      }
      lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      insert_buffer -buffer_cell $delay_cell -load_pins $load -location $location \
        -buffer_name eco_hold_${mode}_$index -net_name eco_hold_${mode}_net_$index
      dict incr delay_count [get_full_name $load]
      incr index
    }
    foreach entry $short_ends {
      lassign $entry pin margin
      set slack [get_property $pin slack_min]
      if {$slack < $margin && [lindex [delay_pin $pin] 1] >= 0} {
        lappend still_short $entry
      }
    }
    set short_ends $still_short
  }
  puts "eco: $index delay cells added in $mode"

  # Only the new cells move: the rest are locked while the placer runs.
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # rewire the nets around the new cells
  set touched {}
  foreach inst [$block getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
          lappend touched $net
        }
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets to reroute"

  set fill_cells {}
  foreach flavour $::env(VT_FLAVOURS) {
    foreach cell $::env(FILL_CELLS) {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
  global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_eco_${mode}_congestion.rpt
  detailed_route -output_drc $::env(RESULTS)/5_eco_${mode}_drc.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -verbose 1
  set antenna_violations [check_antennas -report_file $::env(RESULTS)/5_eco_${mode}_antenna.rpt]
  if {$antenna_violations > 0} {
    error "eco: $antenna_violations antenna violations after rerouting"
  }

  read_extracted $::env(RESULTS)/5_eco_$mode.spef
  puts "eco: $mode has [llength [short_hold_ends]] hold ends below their margin after rerouting"
} else {
  close [open $::env(RESULTS)/5_eco_${mode}_drc.rpt w]
}

# timing of this mode after the round
report_worst_slack -max
report_worst_slack -min
set hold [sta::worst_slack_cmd min]
set setup [sta::worst_slack_cmd max]
if {$hold < 0 || $setup < 0} {
  error "eco: $mode misses after the round, setup [sta::format_time $setup 1] hold [sta::format_time $hold 1] ps"
}

write_db $::env(RESULTS)/5_eco.odb
