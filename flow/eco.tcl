set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
set stage $::env(ECO_STAGE)
read_db $::env(RESULTS)/$stage.odb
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

read_extracted $::env(RESULTS)/${stage}_$mode.spef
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
set log eco
source $::env(FLOW_DIR)/hold_pad.tcl

# Ends that the sign-off timer found short are padded by their shortfall
# there, on top of the slack that this session sees.
if {[info exists ::env(ECO_SHORT_ENDS)]} {
  set signoff_wanted {}
  proc short_hold_ends {} {
    global mode signoff_wanted
    set found {}
    set file [open $::env(ECO_SHORT_ENDS)]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign [split $line "\t"] end_mode name signoff_slack
      if {$end_mode ne $mode} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
      }
      if {[llength $pin] != 1} {
        error "eco: no single pin or port $name"
      }
      # the wanted slack is fixed when the end is first read, so that the
      # count after rerouting tells the ends still short of it
      set slack [get_property $pin slack_min]
      if {![dict exists $signoff_wanted $name]} {
        dict set signoff_wanted $name [expr {$slack + $::env(ECO_SIGNOFF_HOLD_MARGIN) - $signoff_slack}]
      }
      set margin [dict get $signoff_wanted $name]
      if {$slack >= $margin} {
        continue
      }
      lappend found [list $pin $margin]
      puts "eco: $name, hold [format %.1f $signoff_slack] ps in sign-off and [format %.1f $slack] ps here, wanted [format %.1f $margin]"
    }
    close $file
    return $found
  }
}

set short_ends [short_hold_ends]
set prefix $::env(ECO_CELL_PREFIX)_$mode
puts "eco: $mode has [llength $short_ends] hold ends below their margin"

if {[llength $short_ends]} {
  remove_fillers
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
  global_route -start_incremental

  set index [pad_hold_ends $short_ends $prefix 3]
  puts "eco: $index delay cells added in $mode"

  # Only the new cells move: the rest are locked while the placer runs.
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match ${prefix}_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
    if {[string match ${prefix}_* [$inst getName]]} {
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
  global_route -end_incremental -congestion_report_file $::env(RESULTS)/${stage}_${mode}_congestion.rpt
  detailed_route -output_drc $::env(RESULTS)/${stage}_${mode}_drc.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -verbose 1
  set antenna_violations [check_antennas -report_file $::env(RESULTS)/${stage}_${mode}_antenna.rpt]
  if {$antenna_violations > 0} {
    error "eco: $antenna_violations antenna violations after rerouting"
  }

  read_extracted $::env(RESULTS)/${stage}_$mode.spef
  puts "eco: $mode has [llength [short_hold_ends]] hold ends below their margin after rerouting"
} else {
  close [open $::env(RESULTS)/${stage}_${mode}_drc.rpt w]
}

# timing of this mode after the round
report_worst_slack -max
report_worst_slack -min
set hold [sta::worst_slack_cmd min]
set setup [sta::worst_slack_cmd max]
if {$hold < 0 || $setup < 0} {
  error "eco: $mode misses after the round, setup [sta::format_time $setup 1] hold [sta::format_time $hold 1] ps"
}

write_db $::env(RESULTS)/$stage.odb
write_def $::env(RESULTS)/$stage.def
write_verilog $::env(RESULTS)/$stage.v
