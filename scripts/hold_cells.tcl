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

# registers, latches and clock gates, which all have a clock input
set sequential [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
        dict set sequential [$master getName] 1
      }
    }
  }
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# start points behind a net
# every net is walked once for all hold cells. a net met again while its own cone is still open
# adds nothing, which ends the walk on a combinational loop.
set net_starts [dict create]
proc starts_of {net} {
  global net_starts sequential
  set pending [list $net]
  set open [dict create]
  while {[llength $pending]} {
    set current [lindex $pending end]
    if {[dict exists $net_starts $current]} {
      set pending [lrange $pending 0 end-1]
      continue
    }

    set starts {}
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        set starts port
      }
    }
    set driver [net_driver $current]
    if {$starts ne "" || $driver eq ""} {
      dict set net_starts $current $starts
      set pending [lrange $pending 0 end-1]
      continue
    }

    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set net_starts $current sram
      set pending [lrange $pending 0 end-1]
      continue
    }
    if {[dict exists $sequential [$master getName]]} {
      dict set net_starts $current register
      set pending [lrange $pending 0 end-1]
      continue
    }

    if {[dict exists $open $current]} {
      foreach input [input_nets $inst] {
        if {[dict exists $net_starts $input]} {
          lappend starts {*}[dict get $net_starts $input]
        }
      }
      dict set net_starts $current [lsort -unique $starts]
      set pending [lrange $pending 0 end-1]
      continue
    }
    dict set open $current 1
    foreach input [input_nets $inst] {
      if {![dict exists $net_starts $input] && ![dict exists $open $input]} {
        lappend pending $input
      }
    }
  }
  return [dict get $net_starts $net]
}

# the input side, from the start of the path
proc start_class {inst} {
  set starts {}
  foreach net [input_nets $inst] {
    lappend starts {*}[starts_of $net]
  }
  # port if any start is a port, else SRAM if any start is an SRAM, else register
  foreach class {port sram} {
    if {$class in $starts} {
      return $class
    }
  }
  return register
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

# The stage that inserted a hold cell is the first of the tree, routing
# and ECO databases that holds it as a hold cell.
proc stage_cells {def} {
  set cells [dict create]
  set file [open $def]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line - name master]} {
      if {[string match HB* $master] || [regexp {^(hold|eco_hold_)[0-9]} $name]} {
        dict set cells [string map {\\ ""} $name] 1
      }
    }
  }
  close $file
  if {!$inside} {
    error "hold cells: no components in $def"
  }
  return $cells
}
set stages {tree routing eco}
set stage_sets [dict create tree [stage_cells $::env(TREE_DEF)] routing [stage_cells $::env(ROUTE_DEF)]]

# A padded path is classed by its end, a scan input, an SRAM input or an
# output port, and otherwise by its start, an input port. The rest are the
# registers'.
set classes {scan sram port register}
set counts [dict create]
set area [dict create]
foreach class $classes {
  dict set area $class 0
  foreach stage [concat $stages all] {
    dict set counts $class,$stage 0
  }
}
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
  set ends [end_classes $inst]
  if {"scan" in $ends} {
    set class scan
  } elseif {"sram" in $ends} {
    set class sram
  } elseif {"port" in $ends || [start_class $inst] eq "port"} {
    set class port
  } else {
    set class register
  }
  set name [$inst getName]
  set stage eco
  foreach candidate {tree routing} {
    if {[dict exists [dict get $stage_sets $candidate] $name]} {
      set stage $candidate
      break
    }
  }
  dict incr counts $class,$stage
  dict incr counts $class,all
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
}

set report [open $::env(REPORT) w]
puts $report [format "%-10s %8s %10s %8s %8s %8s" class cells "area um2" tree routing ECO]
set hold_total 0
set hold_area 0
set stage_totals [dict create tree 0 routing 0 eco 0]
foreach class $classes {
  set name [dict get {scan "scan link" sram "SRAM pins" port ports register "register"} $class]
  set row [format "%-10s %8d %10.1f" $name [dict get $counts $class,all] [dict get $area $class]]
  foreach stage $stages {
    append row [format " %8d" [dict get $counts $class,$stage]]
    dict incr stage_totals $stage [dict get $counts $class,$stage]
  }
  puts $report $row
  incr hold_total [dict get $counts $class,all]
  set hold_area [expr {$hold_area + [dict get $area $class]}]
}
set row [format "%-10s %8d %10.1f" "all hold" $hold_total $hold_area]
foreach stage $stages {
  append row [format " %8d" [dict get $stage_totals $stage]]
}
puts $report $row
puts $report [format "%-10s %8d %10.1f" "all cells" $total $total_area]
close $report
