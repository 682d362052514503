set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $::env(FLOOR_PLAN)

# core and rows
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# macros by master, and by the reference or bank number in their names
set block [ord::get_db_block]
foreach entry $macro_plan {
  lassign $entry reference bank master x y orientation
  set found {}
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend candidates $inst
    }
  }
  foreach inst $candidates {
    set name [string map {\\ {}} [string tolower [$inst getName]]]
    set words [split $name {_./[]\\}]
    if {[llength $candidates] == 1 || [string tolower $reference] in $words
        || [string match "*bank\\\[$bank\\\]*" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master name $reference or bank $bank"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] $reference at $x $y $orientation"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "floorplan: macro [$inst getName] is not in the plan"
  }
}

# scan twins before the grid
source $::env(FLOW_DIR)/scan_swap.tcl

# taps, with rows cut one halo away from the macros
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/power.tcl

# pins by port group
# A grade that shares another grade's pins takes their places as they are.
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
} else {
  set groups {
    pred {pred_*}
    source {src_* cmd_*}
    result {res_*}
    axi {axi_* rst_n aresetn aclk_phase}
    scan {scan_*}
  }
  place_pin -pin_name clk -layer M5 -location $clock_pin_location -force_to_die_boundary
  set grouped [list clk]
  foreach {group patterns} $groups {
    lassign [dict get $pin_regions $group] edge low high
    set ports [get_ports $patterns]
    set_io_pin_constraint -pin_names $ports -region $edge:$low-$high
    foreach port $ports {
      lappend grouped [get_name $port]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $grouped} {
      error "floorplan: port [$bterm getName] belongs to no pin group"
    }
  }
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
}

# results
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
write_verilog $::env(RESULTS)/2_floorplan.v
report_design_area
