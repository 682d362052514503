source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(DESIGN)
set block [ord::get_db_block]

# A hold cell is a delay cell, or a buffer that hold repair or the ECO named.
proc is_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match HB* $master] || [regexp {^(hold|eco_hold_)[0-9]} [$inst getName]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# the input side of a run of hold cells: a port, an SRAM or a register
proc start_class {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return register
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return register
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return sram
    }
    if {[string match input* [$inst getName]]} {
      return port
    }
    if {![is_hold_cell $inst]} {
      return register
    }
  }
  error "hold cells: a run of more than 64 hold cells at [$inst getName]"
}

# the load side: scan input, SRAM pin, port or register
proc end_classes {inst} {
  set classes {}
  set pending [list $inst]
  set seen 0
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[incr seen] > 4096} {
      error "hold cells: the loads of [$inst getName] never end"
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]]} {
        lappend classes port
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$load getMaster] isBlock]} {
          lappend classes sram
        } elseif {[string match output* [$load getName]]} {
          lappend classes port
        } elseif {[is_hold_cell $load]} {
          lappend pending $load
        } elseif {[string match SDFH* [[$load getMaster] getName]] && $pin eq "SI"} {
          lappend classes scan
        } else {
          lappend classes register
        }
      }
    }
  }
  return $classes
}

# Each hold cell gets one class, in this order of precedence.
set counts [dict create scan 0 sram 0 port 0 register 0]
set area [dict create scan 0 sram 0 port 0 register 0]
set total 0
set total_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr total
  set total_area [expr {$total_area + $cell_area}]
  if {![is_hold_cell $inst]} {
    continue
  }
  set classes [concat [start_class $inst] [end_classes $inst]]
  foreach class {scan sram port register} {
    if {$class in $classes} {
      dict incr counts $class
      dict set area $class [expr {[dict get $area $class] + $cell_area}]
      break
    }
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-10s %8s %10s" class cells "area um2"]
set hold_total 0
set hold_area 0
foreach class {scan sram port register} {
  set name [dict get {scan "scan link" sram "SRAM pins" port ports register "register"} $class]
  puts $report [format "%-10s %8d %10.1f" $name [dict get $counts $class] [dict get $area $class]]
  incr hold_total [dict get $counts $class]
  set hold_area [expr {$hold_area + [dict get $area $class]}]
}
puts $report [format "%-10s %8d %10.1f" "all hold" $hold_total $hold_area]
puts $report [format "%-10s %8d %10.1f" "all cells" $total $total_area]
close $report
