set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/7_hold.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# extracted wires, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/7_recover.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/7_recover.spef
}

# Vt mix and leakage at TT, counted as the release's recovery counts them,
# without taps, fill and decaps
proc vt_mix {} {
  global block
  set mix [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master - flavour]} {
      dict incr mix $flavour
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $mix]]
  lassign [sta::design_power TT] - - total_leakage
  set cell_leakage 0.0
  foreach group {1 2 3} {
    set cell_leakage [expr {$cell_leakage + [lindex [sta::design_power TT] [expr {$group * 4 + 2}]]}]
  }
  return [list $cells [dict get $mix R] [dict get $mix L] [dict get $mix SL] \
    [expr {100.0 * [dict get $mix R] / $cells}] [expr {100.0 * [dict get $mix SL] / $cells}] \
    [expr {$cell_leakage * 1e6}] [expr {$total_leakage * 1e6}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set start_mix [vt_mix]

# candidates
# Only the cells that the ECO added or gave a faster flavour may go back
# to RVT: the rest of the block keeps the release's recovery.
set touched {}
set file [open $::env(RESULTS)/7_eco_resized.txt r]
foreach name [split [string trim [read $file]] "\n"] {
  if {$name ne ""} {
    lappend touched $name
  }
}
close $file
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new_cell 0
  foreach prefix $::env(ECO_CELL_PREFIX) {
    if {[string match ${prefix}_* $name]} {
      set new_cell 1
    }
  }
  if {!$new_cell && [lsearch -exact $touched $name] < 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_(L|SL)$} $master - base flavour]} {
    lappend candidates [list $inst [$inst getMaster] [$db findMaster ${base}_ASAP7_75t_R]]
  }
}

# A swap stays if the worst setup slack, with the recovery's margin added
# to the uncertainty, the total negative slack and the worst hold slack stay
# above their values before it, and no slew or capacitance limit is newly
# broken.
set_clock_uncertainty -setup [expr {$::env(CLOCK_SETUP_UNCERTAINTY) + $::env(RECOVER_SETUP_MARGIN)}] [all_clocks]
set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]
set tns_floor [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_floor [expr {min($::env(HOLD_MARGIN), [lindex $start_mix 9])}]
set limit_floor [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set swapped 0
foreach entry $candidates {
  lassign $entry inst original twin
  $inst swapMaster $twin
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$setup >= $setup_floor && $tns >= $tns_floor - 0.05 && $hold >= $hold_floor && $limits <= $limit_floor} {
    incr swapped
    puts "recover: [$inst getName] to RVT"
  } else {
    $inst swapMaster $original
  }
}
puts "recover: $swapped of [llength $candidates] new or touched cells to RVT"
set_clock_uncertainty -setup $::env(CLOCK_SETUP_UNCERTAINTY) [all_clocks]
set recovered_mix [vt_mix]

# report
set report [open $::env(RESULTS)/vt_leakage.rpt w]
puts $report "Vt mix and leakage of the ECO's routed database before and after its recovery"
puts $report "leakage at TT in uW, of the standard cells and in total with the SRAM macros' typical view"
puts $report "worst functional slack in ps over SS, FF and TT"
puts $report "swapped back to RVT: $swapped of [llength $candidates] new or touched cells in LVT or SLVT"
puts $report ""
puts $report [format "%-10s %7s %7s %7s %7s %7s %7s %10s %10s %8s %8s" \
  stage cells RVT LVT SLVT "RVT %" "SLVT %" "cells uW" "total uW" setup hold]
foreach {stage mix} [list before $start_mix after $recovered_mix] {
  puts $report [format "%-10s %7d %7d %7d %7d %7.2f %7.2f %10.3f %10.3f %8.1f %8.1f" $stage {*}$mix]
}
close $report

write_db $::env(RESULTS)/7_recover.odb
write_def $::env(RESULTS)/7_recover.def
write_verilog $::env(RESULTS)/7_recover.v
