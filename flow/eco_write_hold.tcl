# write hold
# A block may not start while the slave holds an accepted write, from the
# edge that accepts it. The synthesized start logic reads the write request
# through one load of the request's buffer tree, and that load moves to a
# new register, set with both halves of a write and cleared with its
# response, which sits on the request's register beside the start logic.
# The other loads, the apply and the slave's own next state, keep the
# request. Gates from the three registers by the AXI pins, 66 um away, cost
# the start 250 ps at 1.25 GHz.
set hold_prefix eco_write_hold

proc sequential {inst} {
  return [regexp {^(SDFH|DFF|ICG|fakeram)} [[$inst getMaster] getName]]
}

# the register and clock gate pins that a net reaches through logic
proc cone_ends {net} {
  set ends {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $ends]
}

# the loads of the request past its inverters and buffers, with their polarity
set request_register [register "$slave.write_request\$_DFFE_PP_"]
set tree [list [pin_net $request_register QN] 1]
set request_loads {}
for {set position 0} {$position < [llength $tree]} {incr position 2} {
  lassign [lrange $tree $position [expr {$position + 1}]] net low
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)} $master kind] && [string match $hold_prefix* [$inst getName]] == 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [$output getNet] [expr {$kind eq "INV" ? !$low : $low}]
        }
      }
    } else {
      lappend request_loads [list $iterm $low]
    }
  }
}

# start loads reach the walk's valid register, apply loads the gate of the
# configuration registers, and no load may do both
set start_end "sequencer.walk_valid\$_DFF_P_/D"
set apply_end "config_registers.register_gate.gate/ENA"
set start_loads {}
set start_cone {}
set other_cone {}
foreach entry $request_loads {
  lassign $entry iterm low
  set inst [$iterm getInst]
  if {[sequential $inst]} {
    set ends [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  } else {
    set ends {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ends {*}[cone_ends [$output getNet]]
      }
    }
  }
  set starts [expr {$start_end in $ends}]
  if {$starts && $apply_end in $ends} {
    error "eco: [$inst getName] takes the write request into both the block start and the apply"
  }
  if {$starts} {
    lappend start_loads $entry
    lappend start_cone {*}$ends
  } else {
    lappend other_cone {*}$ends
  }
}
if {[llength $start_loads] == 0} {
  error "eco: no load of the write request reaches the block start"
}
foreach end $start_cone {
  if {$end in $other_cone} {
    error "eco: $end takes the write request both through the block start and elsewhere"
  }
}

# the register and its next state, from the next states of the three
set held_flop [add_cell SDFHx1 "$slave.write_held\$_DFF_P_" {}]
set held_low [odb::dbNet_create $block ${hold_prefix}_held_low_net]
[$held_flop findITerm QN] connect $held_low
set response_next_low [add_cell INVx1 ${hold_prefix}_response_next_low \
  [list A [logic_net [register "$slave.response_valid\$_DFFE_PP_"]]]]
add_cell AND3x1 ${hold_prefix}_next [list \
  A [logic_net [register "$slave.address_full\$_DFFE_PP_"]] \
  B [logic_net [register "$slave.data_full\$_DFFE_PP_"]] \
  C $response_next_low] [set held_next [odb::dbNet_create $block ${hold_prefix}_next_net]]
[$held_flop findITerm D] connect $held_next
lappend new_flops [list $held_flop clkgen.divider_gate.gate "$slave.write_request\$_DFFE_PP_"]

set index 0
foreach entry $start_loads {
  lassign $entry iterm low
  set net [$iterm getNet]
  if {$low} {
    set held $held_low
  } else {
    set held [add_cell INVx1 ${hold_prefix}_start_$index [list A $held_low]]
  }
  $iterm disconnect
  $iterm connect $held
  lappend spliced $net
  puts "eco: write hold on [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [llength [lsort -unique $start_cone]] ends behind it"
  incr index
}
