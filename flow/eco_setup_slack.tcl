set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/$::env(ECO_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/$::env(ECO_STAGE)_setup.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS)/$::env(ECO_STAGE)_setup.spef
}

# setup slack of the functional mode at every load pin that a delay cell could slow
set out [open $::env(ECO_SETUP_SLACK) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $::env(ECO_SETUP_WATCH)} {
    puts $out "[get_full_name $pin]\t[format %.2f $slack]"
    incr count
  }
}
close $out
puts "eco: $count functional load pins under $::env(ECO_SETUP_WATCH) ps of setup slack"
