set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* ICG*}

set block [ord::get_db_block]

# The platform prices clock wire at 51 ohm/um, and the tree is routed on M5
# and above at 12 to 19.
set_wire_rc -clock -layer $::env(CLOCK_ESTIMATE_LAYER)

# SRAM clock pins off the net before the tree. Left on, the builder gives
# the macros a tree of their own that arrives well before the registers.
set clock_net [[$block findBTerm clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off [$clock_net getName]"

# The synthesized gates are the smallest size, and one in front of a few
# hundred registers drives its branch of the tree slowly. Gates with a large
# fanout are upsized before the tree is built around them.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $::env(CTS_GATE_FANOUT)} {
    $inst swapMaster $gate_master
  }
}

# tree from the clk pin, gated branches balanced with the rest
set_max_transition $::env(CTS_MAX_SLEW) [all_clocks] -clock_path
set clock_buffers {}
foreach size $::env(CTS_BUFFER_SIZES) {
  lappend clock_buffers BUFx${size}_ASAP7_75t_L
}
set cts_options [list -buf_list $clock_buffers -root_buf BUFx$::env(CTS_ROOT_SIZE)_ASAP7_75t_L \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
if {$::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis {*}$cts_options

# Every net of the ungated tree, followed from the clk pin through buffers
# alone, may feed a macro's clock buffer.
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

proc net_origin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  return [lrange [$bterm getFirstPinLocation] 1 2]
}

# Arrivals without derates: max at SS and min at FF, which are the corners
# that this session loads.
unset_timing_derate
estimate_parasitics -placement
set latest_slow 0
set latest_fast 0
foreach pin [all_registers -clock_pins] {
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  if {abs($slow) > 1e6 || abs($fast) > 1e6} {
    continue
  }
  set latest_slow [expr {max($latest_slow, $slow)}]
  set latest_fast [expr {max($latest_fast, $fast)}]
}
set lead_bound [expr {$::env(CLOCK_SKEW_LIMIT) - $::env(MACRO_SKEW_RESERVE)}]
puts [format "clock tree: latest register %.1f ps at SS, %.1f ps at FF; macros no earlier than %.1f and %.1f" \
  $latest_slow $latest_fast [expr {$latest_slow - $lead_bound}] [expr {$latest_fast - $lead_bound}]]

# A macro's hold is at FF, against the registers that launch its inputs,
# so each macro clock aims a fixed lead ahead of the earliest of them at FF.
# The skew over registers and macros bounds the lead at both corners, and
# the clock pin's slew is held at SS, which bounds it at TT too.
proc macro_score {macro_pin target} {
  global latest_slow latest_fast lead_bound
  set slow [get_property $macro_pin arrival_max_rise]
  set fast [get_property $macro_pin arrival_min_rise]
  set slew [get_property $macro_pin slew_max_rise]
  set short [expr {max(0.0, $latest_slow - $lead_bound - $slow) + max(0.0, $latest_fast - $lead_bound - $fast)}]
  set score [expr {abs($fast - $target) + 1000 * $short}]
  if {$slew > $::env(MACRO_CLOCK_SLEW)} {
    set score [expr {$score + 1000 + $slew}]
  }
  return [list $score $slow $fast $slew]
}

# Hangs the macro's buffer on a tree net, directly or through the second
# buffer. The buffer on the tree net stands beside the net's driver, so that
# the tree's own registers see one more input pin and no long wire: fed from
# its far end, a leaf that also clocked bank 3's write registers put 7 ps on
# the latest register at SS.
proc hang {source stages} {
  upvar buffer buffer delay delay buffer_input buffer_input delay_input delay_input delay_net delay_net \
    buffer_x buffer_x buffer_y buffer_y
  foreach input [list $buffer_input $delay_input] {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  }
  lassign [net_origin $source] source_x source_y
  if {$stages == 1} {
    $buffer_input connect $source
    $buffer setLocation [expr {$source_x + 1000}] $source_y
  } else {
    $delay_input connect $source
    $buffer_input connect $delay_net
    $delay setLocation [expr {$source_x + 1000}] $source_y
    $buffer setLocation $buffer_x $buffer_y
  }
}

set macro_buffer_master [[ord::get_db] findMaster BUFx$::env(CTS_MACRO_BUFFER_SIZE)_ASAP7_75t_L]
set index 0
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  set macro_pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  lassign [$iterm getAvgXY] - pin_x pin_y

  set launch {}
  foreach start [get_fanin -to [get_pins -of_objects [get_cells [$macro getName]] -filter "direction==input"] \
      -startpoints_only] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    set fast [get_property $start arrival_min_rise]
    if {abs($fast) < 1e6 && ($launch eq "" || $fast < $launch)} {
      set launch $fast
    }
  }
  if {$launch eq ""} {
    error "clock tree: no register launches into [$macro getName]"
  }
  set target [expr {$launch - $::env(MACRO_CLOCK_LEAD)}]

  # buffer beside the macro's pin edge
  set macro_box [$macro getBBox]
  if {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])} {
    set x [expr {[$macro_box xMax] + 2000}]
  } else {
    set x [expr {[$macro_box xMin] - 3000}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set buffer_x $x
  set buffer_y $pin_y
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set buffer_input [$buffer findITerm A]

  # A second buffer in front of the first fills the gaps between the tree's
  # levels, where no net gives an arrival near the aim.
  set delay [odb::dbInst_create $block $macro_buffer_master macro_clock_delay_$index]
  set delay_net [odb::dbNet_create $block macro_clock_delay_net_$index]
  $delay_net setSigType CLOCK
  [$delay findITerm Y] connect $delay_net
  $delay setLocation [expr {$x < [$macro_box xMin] ? $x - 2000 : $x + 2000}] $pin_y
  $delay setPlacementStatus PLACED
  set delay_input [$delay findITerm A]

  # Every tree net within reach of the buffer is timed in place.
  set candidates {}
  foreach tree_net $tree_nets {
    lassign [net_origin $tree_net] source_x source_y
    if {abs($source_x - $x) + abs($source_y - $pin_y) <= $::env(MACRO_CLOCK_REACH) * 1000} {
      lappend candidates $tree_net
    }
  }
  if {[llength $candidates] == 0} {
    error "clock tree: no tree net within reach of [$macro getName]"
  }

  set chosen {}
  foreach source $candidates {
    foreach stages {1 2} {
      hang $source $stages
      estimate_parasitics -placement
      set result [macro_score $macro_pin $target]
      puts [format "clock tree:   %s through %d gives %.1f ps at SS, %.1f ps at FF" [$source getName] $stages \
        {*}[lrange $result 1 2]]
      if {$chosen eq "" || [lindex $result 0] < [lindex $chosen_result 0]} {
        set chosen [list $source $stages]
        set chosen_result $result
      }
    }
  }
  lassign $chosen source stages
  hang $source $stages
  set clock_nets [list $net]
  if {$stages == 1} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
  } else {
    lappend clock_nets $delay_net
  }
  if {[$source getNonDefaultRule] ne "NULL"} {
    foreach clock_net $clock_nets {
      $clock_net setNonDefaultRule [$source getNonDefaultRule]
    }
  }
  lassign $chosen_result score slow fast slew
  puts [format "clock tree: %s from %s through %d buffers, %.1f ps at SS, %.1f ps at FF, %.1f ps ahead of its earliest launch at FF (aim %s), slew %.1f ps at SS, %d nets tried" \
    [$macro getName] [$source getName] $stages $slow $fast [expr {$launch - $fast}] $::env(MACRO_CLOCK_LEAD) $slew [llength $candidates]]
  incr index
}
global_connect
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# The chains were stitched by location before the tree existed, and a link
# whose two flops hang on different leaves then needs hold delay wherever
# the capture leaf is clocked later. They are stitched again leaf by leaf,
# crossing from a later leaf to an earlier one, before any hold repair.
source $::env(FLOW_DIR)/scan_flops.tcl
write_scan_flops $::env(RESULTS)/scan_flops_cts.txt 1
exec $::env(PYTHON) $::env(FLOW_DIR)/scan_chains.py --by-leaf --chains $::env(SCAN_CHAINS) \
  --flops $::env(RESULTS)/scan_flops_cts.txt --ports $::env(RESULTS)/scan_ports.txt \
  --out $::env(RESULTS)/scan_chains_final.txt >@ stdout
set ::env(SCAN_STITCHED) $::env(RESULTS)/scan_chains.txt
set ::env(SCAN_ORDER) $::env(RESULTS)/scan_chains_final.txt
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Repair leaves the scan_en tree alone while case analysis holds it, and
# sizing its loads can break its slew limits, so it is repaired with the
# case lifted ahead of the timing repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup repair is kept off the tree, which it would otherwise delay at the
# capture registers of near misses, past the insertion limit.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# Only ends that miss hold outright are repaired here, with no margin.
# These are mostly port paths whose setup and hold windows are narrow, and
# the setup repair after global routing then works around their cells. The
# margins wait for the routed wires, since the placement estimate of the
# clock tree reads about 25 ps slow at SS and padding here went to ends that
# routing cleared.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_missed_only -hold_margin 0 -setup_margin $::env(SETUP_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
check_placement
estimate_parasitics -placement

# results
write_db $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
write_verilog $::env(RESULTS)/4_cts.v
report_design_area

# timing, worst over the corners
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
