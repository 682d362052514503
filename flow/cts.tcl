set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* SDFL* ICG*}

# The SRAM inputs need 50 ps of hold at every corner, and the scan paths
# between neighbouring flops need some too. The RVT delay cells give that
# in fewer cells than buffers, so they are freed for hold repair.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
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

# Each macro clock pin is hung on the ungated tree near the leaf buffer
# nearest to it. The ungated tree is followed from the clk pin through
# buffers alone.
set leaf_nets {}
set tree_nets [list $clock_net]
while {[llength $tree_nets]} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set driver {}
  set register_pins 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDFH* [$master getName]]} {
      incr register_pins
    } elseif {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
  if {$driver ne "" && $register_pins > 0} {
    lappend leaf_nets [list $net $driver]
  }
}

# Each macro gets a copy of that leaf buffer beside its pin edge. The copy is
# fed from the leaf buffer's own input or from one level higher, whichever
# brings the macro clock closer to the registers' earliest arrival, since an
# early macro clock leaves more hold at its inputs.
set macro_buffer_master [[ord::get_db] findMaster BUFx$::env(CTS_MACRO_BUFFER_SIZE)_ASAP7_75t_L]
estimate_parasitics -placement
set earliest {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) > 1e6} {
    continue
  }
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
set index 0
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best {}
  set best_distance {}
  foreach entry $leaf_nets {
    lassign $entry net driver
    lassign [$driver getAvgXY] - x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent_net [[[$best getInst] findITerm A] getNet]
  set sources [list $parent_net]
  foreach source [$parent_net getITerms] {
    if {[$source isOutputSignal] && [string match BUF* [[[$source getInst] getMaster] getName]]} {
      lappend sources [[[$source getInst] findITerm A] getNet]
    }
  }

  set macro [$iterm getInst]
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
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set chosen {}
  foreach source $sources {
    [$buffer findITerm A] connect $source
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins [$macro getName]/[[$iterm getMTerm] getName]] arrival_max_rise] - $earliest)}]
    if {$chosen eq "" || $error < $chosen_error} {
      set chosen $source
      set chosen_error $error
    }
  }
  [$buffer findITerm A] connect $chosen
  puts "clock tree: [$macro getName] driven by [$buffer getName] from [$chosen getName], [format %.1f $chosen_error] ps from the earliest register"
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
# Hold repair keeps the setup margin too: without it, delay cells on the
# shared part of a port's fanout took the setup slack of every other load.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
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
