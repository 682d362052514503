set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DESIGN)

switch $::env(VIEW) {
  abstract {
    # abstract and netlist
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    write_verilog $::env(NETLIST)

    # parasitics
    # The extraction rules have a single model, so one SPEF serves every corner.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
  }
  timing {
    # The session loads one corner, since with several loaded the fast view
    # takes the slow corner's clock-to-output. Its constraints come from the
    # standalone ones of the mode, without the port driving cell.
    read_spef $::env(SPEF)
    read_sdc $::env(VIEW_SDC)
    puts "handoff: $::env(LIBRARY) setup slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
      hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps without the port driving cell"

    write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(TOP) $::env(LIBERTY)

    # The model writer leaves out arcs from one output of a cell to another (a
    # full adder's CON to SN), so setup through such a cell comes out short,
    # and in scan shift it gave a hold above any check that the timer makes.
    # Each input's setup and hold tables are therefore moved so that their
    # zero-slew entry is the timer's own check, with on-chip variation and
    # without clock uncertainty. Inputs whose worst path is a set_max_delay
    # bound keep the writer's arcs, which stand for that bound.
    set_clock_uncertainty 0 [all_clocks]
    set clock_ports {}
    foreach clock [all_clocks] {
      lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }

    proc finite {args} {
      foreach value $args {
        if {![string is double -strict $value] || abs($value) > 1e20} {
          return 0
        }
      }
      return 1
    }

    set checks {}
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        continue
      }
      set paths [sta::find_timing_paths -path_delay max -from $port -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] && [[lindex $paths 0] is_path_delay]} {
        continue
      }
      foreach edge {rise fall} {
        set late [get_property $port arrival_max_$edge]
        set setup_slack [get_property $port slack_max_$edge]
        if {[llength $paths] && [finite $late $setup_slack]} {
          dict set checks $name setup_rising $edge \
            [expr {[[lindex $paths 0] target_clk_time] * 1e12 - $late - $setup_slack}]
        }
        set early [get_property $port arrival_min_$edge]
        set hold_slack [get_property $port slack_min_$edge]
        if {[finite $early $hold_slack]} {
          dict set checks $name hold_rising $edge [expr {$early - $hold_slack}]
        }
      }
    }

    proc moved {line offset} {
      regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail
      return $head[join [lmap value [split $values ,] { format %.2f [expr {$value + $offset}] }] ,]$tail
    }

    set handle [open $::env(LIBERTY)]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set pin ""
    set related ""
    set kind ""
    set edge ""
    set offset ""
    set tables 0
    set largest 0.0
    set written {}
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
        set kind ""
      } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set kind ""
      } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
      } elseif {[regexp {^\s*timing_type : (\w+)} $line -> kind]} {
      } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        set offset ""
        if {$related in $clock_ports && [dict exists $checks $pin $kind $edge]} {
          set offset pending
        }
      } elseif {$offset eq "pending" && [regexp {^\s*values\("([-\d.eE+]+)} $line -> first]} {
        set check [dict get $checks $pin $kind $edge]
        set offset [expr {$check - $first}]
        incr tables
        if {abs($offset) > abs($largest)} {
          set largest $offset
        }
        if {abs($offset) >= 1.0} {
          puts [format "handoff: %s %s %s moved from %.1f to %.1f ps" $pin $kind $edge $first $check]
        }
      } elseif {$offset eq "pending"} {
        error "handoff: no values after the $edge constraint of $pin $kind in $::env(LIBERTY)"
      }
      if {$offset ne "" && $offset ne "pending" && [string first \" $line] >= 0} {
        set line [moved $line $offset]
        if {[string first ")" $line] >= 0} {
          set offset ""
        }
      }
      lappend written $line
    }
    if {!$tables} {
      error "handoff: no setup or hold table of an input in $::env(LIBERTY)"
    }
    set handle [open $::env(LIBERTY) w]
    puts $handle [join $written \n]
    close $handle
    puts [format "handoff: %d setup and hold tables set to the timer's checks, largest move %+.1f ps" $tables $largest]
  }
  default {
    error "handoff: no view $::env(VIEW)"
  }
}
