# The chains are stitched again in the order of SCAN_ORDER. Each chain keeps
# the net that feeds its first SI from scan_in and the cell that takes its
# last QN towards scan_out, so the port buffers stay where they are.
set block [ord::get_db_block]

proc read_chains {path} {
  set chains {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
      lassign $words - index scan_in scan_out length
      set flops {}
    } elseif {[lindex $words 0] eq "end"} {
      if {[llength $flops] != $length} {
        error "scan: chain $index of $path has [llength $flops] flops, its header says $length"
      }
      dict set chains $index [list $scan_out $flops]
    } elseif {[llength $words] == 1} {
      lappend flops [lindex $words 0]
    }
  }
  close $file
  return $chains
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

set old_chains [read_chains $::env(SCAN_STITCHED)]
set new_chains [read_chains $::env(SCAN_ORDER)]
if {[lsort [dict keys $old_chains]] ne [lsort [dict keys $new_chains]]} {
  error "scan: the new order names other chains than the stitched one"
}

# head net and tail of each chain as stitched
# The tail is the port buffer's input where the buffer drives scan_out
# alone, or else the port itself. A cell further in may also drive
# functional loads, so it is never moved.
set heads [dict create]
set tails [dict create]
dict for {index chain} $old_chains {
  lassign $chain scan_out flops
  dict set heads $index [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]
  set port [$block findBTerm $scan_out]
  set port_net [$port getNet]
  set driver [net_driver $port_net]
  set tail $port
  if {$driver ne "" && [llength [$port_net getITerms]] == 1
      && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set tail [[$driver getInst] findITerm A]
  }
  dict set tails $index $tail
}

# every scan input off its net
set freed {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend freed [[$si getNet] getName]
      $si disconnect
    }
  }
}

# new links
set stitched 0
dict for {index chain} $new_chains {
  lassign $chain scan_out flops
  set previous [dict get $heads $index]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: no flop $name"
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_${index}_$stitched]
      $output connect $previous
    }
    incr stitched
  }
  set tail [dict get $tails $index]
  lappend freed [[$tail getNet] getName]
  $tail disconnect
  $tail connect $previous
}

# Buffers and inverters left with no load were repair's on the old links.
set removed 0
for {set position 0} {$position < [llength $freed]} {incr position} {
  set net [$block findNet [lindex $freed $position]]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend freed [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "scan: $stitched flops stitched again, $removed cells of the old links removed"
