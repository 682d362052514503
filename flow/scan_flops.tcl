# One line a scan flop: name, centre in um, whether it must not end a chain
# (the first stage of a reset synchronizer, or a flop with a loaded output),
# and, once the tree is built, the cell that drives its clock pin with
# the mean clock arrival of that cell's flops in ps.
proc write_scan_flops {path with_leaves} {
  set block [ord::get_db_block]
  set sync_inputs $::env(SYNC_INPUTS)
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]

    # a reset port within three single-input cells of D
    set no_end 0
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set port_found 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $sync_inputs} {
          set no_end 1
        }
        set port_found 1
      }
      if {$port_found} {
        break
      }
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [llength [$driver getITerms]] > 4} {
        break
      }
      set net NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    # A flop whose QN drives more than four loads, or reaches an output port
    # through buffers and inverters, keeps off a chain's end as well, since
    # the wire to scan_out would slow its functional paths.
    set nets [list [[$inst findITerm QN] getNet]]
    if {[lindex $nets 0] ne "NULL" && [llength [[lindex $nets 0] getITerms]] > 5} {
      set no_end 1
    }
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          set no_end 1
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend next [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    lappend flops [list $inst $x $y $no_end]
  }

  set leaves [dict create]
  set leaf_of [dict create]
  if {$with_leaves} {
    foreach flop $flops {
      set inst [lindex $flop 0]
      set leaf {}
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [[$iterm getInst] getName]
        }
      }
      if {$leaf eq ""} {
        error "scan: the clock pin of [$inst getName] has no driver"
      }
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {abs($arrival) > 1e6} {
        error "scan: no clock arrives at [$inst getName]"
      }
      dict set leaf_of [$inst getName] $leaf
      dict lappend leaves $leaf $arrival
    }
  }

  set file [open $path w]
  foreach flop $flops {
    lassign $flop inst x y no_end
    set line "[$inst getName] $x $y $no_end"
    if {$with_leaves} {
      set leaf [dict get $leaf_of [$inst getName]]
      set arrivals [dict get $leaves $leaf]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      append line " $leaf [format %.2f $mean]"
    }
    puts $file $line
  }
  close $file
}
