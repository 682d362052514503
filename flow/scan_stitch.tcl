# SI of each flop takes QN of the one before; every SDFH inverts, so a
# chain of n flops shifts out its bits inverted when n is odd
set block [ord::get_db_block]

# the tie-low that drove a scan output in the RTL, with the buffer that
# synthesis put after it, loses its last load when the chain takes the port
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      error "scan: [$inst getName] would be left without a load"
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}
set chain_file [open $::env(RESULTS)/scan_chains.txt r]
set stitched 0
while {[gets $chain_file line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    lassign $words - index scan_in scan_out length
    set previous [[$block findBTerm $scan_in] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $scan_in]
      [$block findBTerm $scan_in] connect $previous
    }
    set count 0
  } elseif {[lindex $words 0] eq "end"} {
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      remove_unloaded $old
    }
    $port connect $previous
    if {$count != $length} {
      error "scan: chain $index has $count flops, its header says $length"
    }
  } else {
    set inst [$block findInst [lindex $words 0]]
    if {$inst eq "NULL"} {
      error "scan: no flop [lindex $words 0]"
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_$count]
      $output connect $previous
    }
    incr count
    incr stitched
  }
}
close $chain_file
puts "scan: $stitched flops stitched"
