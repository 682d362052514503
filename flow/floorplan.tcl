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

# pins from the committed map, at its sizes
# Every signal port takes its edge, layer, centre and shape from the map, so
# the footprint is the same in every grade and rebuild.
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set placed {}
set map [open $::env(PIN_MAP)]
foreach line [split [read $map] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "port\t*" $line]} {
    continue
  }
  lassign [split $line \t] name group edge layer_name centre width depth
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "floorplan: the pin map names $name, which the netlist lacks"
  }
  set centre [expr {round($centre * $units)}]
  set half [expr {round($width * $units) / 2}]
  set depth [expr {round($depth * $units)}]
  switch $edge {
    west  { set box [list [$die xMin] [expr {$centre - $half}] [expr {[$die xMin] + $depth}] [expr {$centre + $half}]] }
    east  { set box [list [expr {[$die xMax] - $depth}] [expr {$centre - $half}] [$die xMax] [expr {$centre + $half}]] }
    south { set box [list [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] [expr {[$die yMin] + $depth}]] }
    north { set box [list [expr {$centre - $half}] [expr {[$die yMax] - $depth}] [expr {$centre + $half}] [$die yMax]] }
    default { error "floorplan: pin $name on edge $edge" }
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [$tech findLayer $layer_name] {*}$box
  $pin setPlacementStatus FIRM
  lappend placed $name
}
close $map
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] is not in the pin map"
  }
}
puts "floorplan: [llength $placed] pins from $::env(PIN_MAP)"

# results
write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
write_verilog $::env(RESULTS)/2_floorplan.v
report_design_area
