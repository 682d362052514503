set delay_cost {}

proc setup_room {pin} {
  global mode functional_setup delay_cost
  set name [get_full_name $pin]
  if {$mode eq "func"} {
    return [get_property $pin slack_max]
  }
  set slack [expr {[dict exists $functional_setup $name] ? [dict get $functional_setup $name] : $::env(ECO_SETUP_WATCH)}]
  if {[dict exists $delay_cost $name]} {
    set slack [expr {$slack - [dict get $delay_cost $name]}]
  }
  return $slack
}

# A delay cell goes at the load pin of the short path that has the most
# setup room, which is often a side input where a long path and a short one
# meet, so that the long path keeps its slack. The port buffer stays next to
# its port. The shift round knows the functional slack only as it was before
# the round, so it pads the end itself, where no other end's path runs.
proc delay_pin {end_pin} {
  global mode
  if {$mode ne "func" && ![get_property $end_pin is_port]} {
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
# Each class of end has its own margin, set from the largest difference
# seen between the flow's hold slack and the sign-off timer's. A port's
# minimum input delay counts from the register nearest the mean clock
# arrival, which the sign-off timer picks up to 10 ps away from ours, so a
# path from a port takes the port's margin wherever it ends.
proc end_class {start end} {
  if {[get_property $start is_port]} {
    return port
  }
  if {[get_property $end is_port]} {
    return register
  }
  set master [get_property [get_property $end instance] ref_name]
  if {[string match SDFH* $master] && [get_property [get_property $end liberty_port] name] eq "SI"} {
    return scan
  }
  if {[string match fakeram7_* $master]} {
    return sram
  }
  return register
}

set margins [dict create \
  port $::env(ECO_PORT_HOLD_MARGIN) \
  sram $::env(ECO_SRAM_HOLD_MARGIN) \
  scan $::env(ECO_SCAN_HOLD_MARGIN) \
  register $::env(ECO_REGISTER_HOLD_MARGIN)]
set widest [tcl::mathfunc::max {*}[dict values $margins]]

proc short_hold_ends {{classes {port sram scan register}}} {
  global margins widest log
  set found {}
  foreach end [find_timing_paths -path_delay min -scenes FF -slack_max $widest \
      -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set pin [get_property $end endpoint]
    set class [end_class $start $pin]
    set margin [dict get $margins $class]
    set slack [get_property $end slack]
    if {$slack < $margin && $class in $classes} {
      lappend found [list $pin $margin]
      puts "$log: [get_full_name $start] to [get_full_name $pin], $class, hold [format %.1f $slack] ps, wanted $margin"
    }
  }
  return $found
}

# The delay cell is the smallest that covers the end's shortfall at FF, or
# the largest that the setup room affords. Each entry gives the cell, what
# it adds at FF with a light load, and what it may take from setup at SS
# once rerouted.
set delay_cells {}
foreach entry $::env(ECO_DELAY_CELLS) {
  lassign [split $entry :] name gain cost
  lappend delay_cells [list [lindex [get_lib_cells $name] 0] $gain $cost]
}

proc pick_delay_cell {shortfall room} {
  global delay_cells
  set chosen {}
  foreach entry $delay_cells {
    lassign $entry cell gain cost
    if {$cost > $room} {
      break
    }
    set chosen $entry
    if {$gain >= $shortfall} {
      break
    }
  }
  return $chosen
}

# One delay cell goes on each short end's path, and another in each later
# round while the end is still short. A reserve of setup slack may be kept
# beyond each cell's cost. Returns the number of cells.
proc pad_hold_ends {short_ends prefix rounds {reserve 0}} {
  global delay_cost log
  set index 0
  for {set round 0} {$round < $rounds && [llength $short_ends]} {incr round} {
    set still_short {}
    foreach entry $short_ends {
      lassign $entry pin margin
      lassign [delay_pin $pin] load room
      set room [expr {$room - $reserve}]
      set shortfall [expr {$margin - [get_property $pin slack_min]}]
      set choice [expr {$load eq "" ? "" : [pick_delay_cell $shortfall $room]}]
      if {$choice eq ""} {
        puts "$log: [get_full_name $pin] left short, functional setup room [format %.1f $room] ps"
        continue
      }
      lassign $choice delay_cell gain cost
      lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      insert_buffer -buffer_cell $delay_cell -load_pins $load -location $location \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
      dict incr delay_cost [get_full_name $load] $cost
      incr index
    }
    foreach entry $short_ends {
      lassign $entry pin margin
      set slack [get_property $pin slack_min]
      set room [expr {[lindex [delay_pin $pin] 1] - $reserve}]
      if {$slack < $margin && [llength [pick_delay_cell [expr {$margin - $slack}] $room]]} {
        lappend still_short $entry
      }
    }
    set short_ends $still_short
  }
  return $index
}
