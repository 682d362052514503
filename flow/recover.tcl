set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# extracted wires, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/5_recover.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/5_recover.spef
}

# Vt mix of the logic and the clock tree, with leakage at TT. Taps, fill
# and decaps are left out of the count, as in every stage's mix.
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

  # The power figures come as the total, then sequential, combinational,
  # clock, macro and pad cells, four each with leakage third.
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

# The setup margin joins the constraints' uncertainty while cells are
# swapped, and the total negative slack may not grow, so an end that had
# the margin keeps it and an end that started under it gets no worse. With
# the worst slack alone as the floor, every path fell to that of the worst
# port path padded for hold (+10.1 ps in the 1.25 GHz grade).
set_clock_uncertainty -setup [expr {$::env(CLOCK_SETUP_UNCERTAINTY) + $::env(RECOVER_SETUP_MARGIN)}] [all_clocks]
set setup_floor [expr {min(0.0, [sta::worst_slack_cmd max] * 1e12)}]
set tns_floor [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_floor [expr {min($::env(HOLD_MARGIN), [lindex $start_mix 9])}]
set limit_floor [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "recover: setup kept at or above $::env(RECOVER_SETUP_MARGIN) ps where it was, [format %.1f $tns_floor] ps of total slack under it, hold at or above [format %.1f $hold_floor] ps"

# The worst setup slack of the paths through a cell is that of its outputs.
proc cell_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin_slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
      if {[string is double -strict $pin_slack]} {
        set slack [expr {min($slack, $pin_slack)}]
      }
    }
  }
  return $slack
}

# candidates
# Every LVT and SLVT logic cell with an RVT twin may be swapped. Clock
# gates and every cell on a clock net stay as built, since the insertion
# and skew limits were met with them. Cells that no timed path passes keep
# their flavour too: most drive the scan_en tree, whose slew is seen only
# with its case analysis lifted.
set db [ord::get_db]
set candidates {}
set clock_cells 0
set untimed_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master - base flavour]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set on_clock [string match ICG* $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set on_clock 1
    }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    continue
  }
  if {[cell_slack $inst] > 1e29} {
    incr untimed_cells
    continue
  }
  lappend candidates [list $inst [$inst getMaster] $twin]
}
puts "recover: [llength $candidates] logic cells may be swapped, $clock_cells clock and $untimed_cells untimed cells stay"

# A set is swapped whole and kept if setup and hold stay above their floors
# and no slew or capacitance limit is newly broken; otherwise it is undone
# and its halves are tried, down to sets of a few cells. Only the functional
# mode is timed, because a swap slows data paths and never a clock, so hold
# in shift mode can only grow.
proc try_swaps {swaps} {
  global setup_floor tns_floor hold_floor limit_floor
  foreach entry $swaps {
    lassign $entry inst - twin
    $inst swapMaster $twin
  }
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$setup >= $setup_floor && $tns >= $tns_floor - 0.05 && $hold >= $hold_floor && $limits <= $limit_floor} {
    return [llength $swaps]
  }
  foreach entry $swaps {
    lassign $entry inst original
    $inst swapMaster $original
  }
  if {[llength $swaps] <= 4} {
    return 0
  }
  set half [expr {[llength $swaps] / 2}]
  set kept [try_swaps [lrange $swaps 0 [expr {$half - 1}]]]
  incr kept [try_swaps [lrange $swaps $half end]]
  return $kept
}

# swaps by slack band, widest first
set swapped 0
foreach band $::env(RECOVER_SLACK_BANDS) {
  set swaps {}
  set remaining {}
  foreach entry $candidates {
    if {[cell_slack [lindex $entry 0]] >= $band} {
      lappend swaps $entry
    } else {
      lappend remaining $entry
    }
  }
  set kept [try_swaps $swaps]
  incr swapped $kept
  set candidates {}
  foreach entry [concat $swaps $remaining] {
    lassign $entry inst original
    if {[$inst getMaster] eq $original} {
      lappend candidates $entry
    }
  }
  puts "recover: band $band ps, $kept of [llength $swaps] cells to RVT, setup [format %.1f [expr {([sta::worst_slack_cmd max] * 1e12) + $::env(RECOVER_SETUP_MARGIN)}]] ps"
}
puts "recover: $swapped cells to RVT in all"

set_clock_uncertainty -setup $::env(CLOCK_SETUP_UNCERTAINTY) [all_clocks]
set recovered_mix [vt_mix]

# report
set report [open $::env(RESULTS)/vt_leakage.rpt w]
puts $report "Vt mix and leakage of the routed database before and after recovery"
puts $report "leakage at TT in uW, of the standard cells and in total with the SRAM macros' typical view"
puts $report "worst functional slack in ps over SS, FF and TT"
puts $report "left out of the swap and counted: $clock_cells clock tree cells, $untimed_cells cells off every timed path"
puts $report "kept in LVT or SLVT for their slack: [llength $candidates] cells"
puts $report ""
puts $report [format "%-10s %7s %7s %7s %7s %7s %7s %10s %10s %8s %8s" \
  stage cells RVT LVT SLVT "RVT %" "SLVT %" "cells uW" "total uW" setup hold]
foreach {stage mix} [list before $start_mix after $recovered_mix] {
  puts $report [format "%-10s %7d %7d %7d %7d %7.2f %7.2f %10.3f %10.3f %8.1f %8.1f" $stage {*}$mix]
}
close $report

write_db $::env(RESULTS)/5_recover.odb
write_def $::env(RESULTS)/5_recover.def
write_verilog $::env(RESULTS)/5_recover.v
