set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix eco_ref_enable

# setup before the change
# Every end keeps its own slack or the setup margin, whichever is lower.
proc read_extracted {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
proc short_setup_ends {bound} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound] {
    dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $ends
}
read_extracted $::env(RESULTS)/7_eco_base.spef
set setup_margin $::env(SETUP_MARGIN)
set base_setup [short_setup_ends $setup_margin]
puts "eco: [dict size $base_setup] ends under the setup margin before the change, worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"

# objects by name
proc register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc inverted {name} {
  return [pin_net [register $name] QN]
}

# A signal with a buffer tree is taken from the copy of the same polarity
# in the tree whose driver has the most setup slack: loaded at the root, the
# core reset slowed the ready outputs by up to 28 ps.
proc quiet {net} {
  set best $net
  set best_slack -1e30
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {!$inverted && [string is double -strict $slack] && $slack > $best_slack} {
          set best $net
          set best_slack $slack
        }
      } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName] - kind]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
          }
        }
      }
    }
  }
  return $best
}

# The logic's own output on a register's D pin, ahead of any hold delay
# cells and buffers there.
proc logic_net {inst} {
  set net [pin_net $inst D]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(HB|BUF)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [pin_net $driver A]
  }
}

# New cells are RVT and take their inputs as {pin net} pairs. The output net
# is new unless one is given. A cell with an anchor starts on that register.
set added {}
set anchors {}
proc add_cell {cell name inputs {output_net ""}} {
  global block db added prefix
  set name [string map {[ \\[ ] \\]} $name]
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco: no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  if {[string match SDFH* $cell]} {
    return $inst
  }
  if {$output_net eq ""} {
    set output_net [odb::dbNet_create $block ${name}_net]
  }
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# A changed register's D pin moves to a new net, and the old net becomes an
# input of the gate that drives the new one.
set spliced {}
proc splice_d {inst} {
  global block spliced prefix
  set d [$inst findITerm D]
  set old [$d getNet]
  set new [odb::dbNet_create $block ${prefix}_d_[llength $spliced]_net]
  $d disconnect
  $d connect $new
  lappend spliced $old
  return [list $old $new]
}

# filler out, incremental global route on
remove_fillers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental
set start_insts [llength [$block getInsts]]

# address flags
# REF_ENABLE's address is compared as the slave takes an address, from the
# ports, into a flag of its own, so that the slave's address registers,
# whose paths into the configuration registers are short of slack at
# 1.25 GHz, take no new load. An address bit's output loaded by the decode
# slowed by 29 ps. A port is read after its input buffer or delay cell.
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

set new_flops {}
set slave config_registers.slave
set core_running [quiet [inverted "clkgen.core_rst\$_DFF_P_"]]
set axi_running [quiet [inverted "clkgen.axi_rst\$_DFF_P_"]]
set flags {
  write axi_awaddr axi_awvalid {address_full} config_registers.write_target address_full
  read axi_araddr axi_arvalid {read_full read_valid} config_registers.read_target read_full
}
foreach {side address valid busy flag anchor} $flags {
  set bits {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend bits [port_net "$address\[$bit\]"]
  }
  lassign [lreverse $bits] a11 a10 a9 a8 a7 a6 a5 a4 a3 a2 a1 a0
  set high [add_cell OR5x1 ${prefix}_${side}_high [list A $a11 B $a10 C $a9 D $a8 E $a7]]
  set low [add_cell OR4x1 ${prefix}_${side}_low [list A $a6 B $a5 C $a1 D $a0]]
  set zeros [add_cell NOR2x1 ${prefix}_${side}_zeros [list A $high B $low]]
  set ones [add_cell AND3x1 ${prefix}_${side}_ones [list A $a4 B $a3 C $a2]]
  set match [add_cell AND2x2 ${prefix}_${side}_match [list A $zeros B $ones]]

  # taken: valid and ready, ready being the slave's idle state out of both resets
  set inputs [list A [port_net $valid] B $core_running C $axi_running]
  set pins {D E}
  foreach name $busy {
    lappend inputs [lindex $pins 0] [inverted "$slave.$name\$_DFFE_PP_"]
    set pins [lrange $pins 1 end]
  }
  set taken [add_cell [expr {[llength $busy] == 1 ? "AND4x1" : "AND5x1"}] ${prefix}_${side}_taken $inputs]
  set waiting [add_cell INVx1 ${prefix}_${side}_waiting [list A $taken]]

  set flop [add_cell SDFHx1 "$flag\$_DFFE_PP_" {}]
  set miss($side) [odb::dbNet_create $block ${prefix}_${side}_miss_net]
  [$flop findITerm QN] connect $miss($side)
  set hit($side) [add_cell INVx1 ${prefix}_${side}_flag [list A $miss($side)]]
  add_cell AO22x1 ${prefix}_${side}_next [list A1 $taken A2 $match B1 $waiting B2 $hit($side)] \
    [set next [odb::dbNet_create $block ${prefix}_${side}_next_net]]
  [$flop findITerm D] connect $next
  lappend new_flops [list $flop clkgen.divider_gate.gate "$slave.$anchor\$_DFFE_PP_"]
}
set write_hit $hit(write)

# write response
# A write to 0x01C is no longer an error: when the slave decides it, the
# request is raised and the error response is not.
set address_full [inverted "$slave.address_full\$_DFFE_PP_"]
set data_full [inverted "$slave.data_full\$_DFFE_PP_"]
set request_low [inverted "$slave.write_request\$_DFFE_PP_"]
set response_low [inverted "$slave.response_valid\$_DFFE_PP_"]
set both_full [add_cell NOR2x1 ${prefix}_both_full [list A $address_full B $data_full]]
set decide_hit [add_cell AND4x1 ${prefix}_decide_hit [list A $both_full B $request_low C $response_low D $write_hit]]
set decide_other [add_cell INVx1 ${prefix}_decide_other [list A $decide_hit]]
foreach name {response_error response_valid} {
  lassign [splice_d [register "$slave.$name\$_DFFE_PP_"]] old new
  add_cell AND2x2 ${prefix}_$name [list A $old B $decide_other] $new
}
lassign [splice_d [register "$slave.write_request\$_DFFE_PP_"]] old new
add_cell AO21x1 ${prefix}_write_request [list A1 $decide_hit A2 $axi_running B $old] $new

# register and its read-back
set read_idle [inverted "$slave.read_full\$_DFFE_PP_"]
set read_hit [add_cell NOR2x1 ${prefix}_read_hit [list A $read_idle B $miss(read)]]
lassign [splice_d [register "$slave.read_response_error\$_DFFE_PP_"]] old new
add_cell OA21x2 ${prefix}_read_response_error [list A1 $read_idle A2 $miss(read) B $old] $new

# Each data and strobe register drives one new inverter beside it.
proc beside {cell name register_name} {
  global anchors added
  set register [register $register_name]
  set output [add_cell $cell $name [list A [pin_net $register QN]]]
  lappend anchors [list [lindex $added end] $register]
  return $output
}
set strobe [beside INVx1 ${prefix}_strobe "$slave.write_strobe\[0\]\$_DFFE_PP_"]
# The load also takes the clock gate's enable, core reset or apply, so that
# the next state equals the synthesized one even where the gate is shut.
set apply [pin_net [register config_registers.register_gate.gate] ENA]
set load [add_cell AND3x1 ${prefix}_load [list A $apply B $write_hit C $strobe]]
set keep [add_cell NAND3x1 ${prefix}_keep [list A $apply B $write_hit C $strobe]]
set core_reset [add_cell INVx1 ${prefix}_core_reset [list A $core_running]]
set register_leaves [list "config_registers.cfg_*"]
for {set bit 0} {$bit < 7} {incr bit} {
  set name "config_registers.cfg_ref_enable\[$bit\]\$_DFFE_PP_"
  set flop [add_cell SDFHx1 $name {}]
  set state_low [odb::dbNet_create $block ${prefix}_enable_${bit}_low_net]
  [$flop findITerm QN] connect $state_low
  set enable($bit) [add_cell INVx1 ${prefix}_enable_$bit [list A $state_low]]
  set data [beside INVx1 ${prefix}_data_$bit "$slave.write_data\[$bit\]\$_DFFE_PP_"]
  add_cell AO221x1 ${prefix}_next_$bit [list A1 $load A2 $data B1 $keep B2 $enable($bit) C $core_reset] \
    [set next [odb::dbNet_create $block ${prefix}_next_${bit}_net]]
  [$flop findITerm D] connect $next
  lappend new_flops [list $flop config_registers.register_gate.gate "config_registers.cfg_dist_en\$_DFFE_PP_"]

  lassign [splice_d [register "$slave.axi_rdata\[$bit\]\$_DFFE_PP_"]] old new
  add_cell AO21x1 ${prefix}_read_data_$bit [list A1 $read_hit A2 $enable($bit) B $old] $new
}

# block mask and job enable
# The job's enable is taken where the banks of its read are decided: the
# logic on the D pins of read_banks, which is zero in reset, against the
# inverted mask. Taken after the hold cells there, it missed by 50 ps.
for {set bit 0} {$bit < 7} {incr bit} {
  set flop [add_cell SDFHx1 "sequencer.blk_ref_enable\[$bit\]\$_DFF_P_" [list D $enable($bit)]]
  set masked($bit) [odb::dbNet_create $block ${prefix}_masked_${bit}_net]
  [$flop findITerm QN] connect $masked($bit)
  set banks($bit) [logic_net [register "sequencer.read_banks\[$bit\]\$_DFF_P_"]]
  lappend new_flops [list $flop sequencer.block_gate.gate "sequencer.blk_dist_en\$_DFF_P_"]
}
set first [add_cell AO222x2 ${prefix}_disabled_low \
  [list A1 $banks(0) A2 $masked(0) B1 $banks(1) B2 $masked(1) C1 $banks(2) C2 $masked(2)]]
set second [add_cell AO222x2 ${prefix}_disabled_high \
  [list A1 $banks(3) A2 $masked(3) B1 $banks(4) B2 $masked(4) C1 $banks(5) C2 $masked(5)]]
set enabled [add_cell AOI211x1 ${prefix}_enabled [list A1 $banks(6) A2 $masked(6) B $first C $second]]

# enable with the job
# Each stage takes the previous stage's value through an inverter, since the
# scan flops give QN alone. A stage sits on the clock and beside the
# register of the distance-weighting enable that goes with the same job.
set stages {
  sequencer.decode_enabled sequencer.job_gate.gate sequencer.decode_dist_en
  sequencer.issue_enabled sequencer.job_gate.gate {sequencer.issue_job[1]}
  sequencer.cross_enabled sequencer.job_gate.gate {sequencer.cross_job[1]}
  sequencer.select_enabled sequencer.job_gate.gate {sequencer.select_job[1]}
  sequencer.operand_enabled sequencer.job_gate.gate {sequencer.operand_job[1]}
}
for {set stage 0} {$stage < 11} {incr stage} {
  lappend stages "lane.enabled_chain\[$stage\]" lane.lane_gate.gate "lane.tag_chain\[$stage\]\[3\]"
}
set data $enabled
set index 0
foreach {name leaves anchor} $stages {
  set flop [add_cell SDFHx1 "$name\$_DFF_P_" [list D $data]]
  set state_low [odb::dbNet_create $block ${prefix}_job_${index}_low_net]
  [$flop findITerm QN] connect $state_low
  lappend new_flops [list $flop $leaves "$anchor\$_DFF_P_"]
  if {$index < 15} {
    set data [add_cell INVx1 ${prefix}_job_$index [list A $state_low]]
  }
  incr index
}
set candidate_disabled $state_low

# selection
# Pipe 1's key is forced to all ones through the distance-weighting enable,
# whose loads past the scan link now take the AND of it and the job enable.
set dist_flop [register "lane.tag_chain\[10\]\[3\]\$_DFF_P_"]
set dist_low [pin_net $dist_flop QN]
set dist_loads {}
foreach iterm [$dist_low getITerms] {
  if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
    lappend dist_loads $iterm
  }
}
if {[llength $dist_loads] == 0} {
  error "eco: the distance-weighting enable drives nothing but its scan link"
}
set dist_masked [odb::dbNet_create $block ${prefix}_dist_masked_net]
foreach iterm $dist_loads {
  $iterm disconnect
  $iterm connect $dist_masked
}
lappend spliced $dist_low
add_cell OR2x2 ${prefix}_dist_masked [list A $dist_low B $candidate_disabled] $dist_masked
puts "eco: [llength $dist_loads] loads of the distance-weighting enable moved behind the job enable"

# Pipe 0's key registers load all ones through their scan multiplexer. SE
# becomes scan_en OR the inverted job enable, and SI the chain link OR NOT
# scan_en, so shifting is unchanged and the sum's path to D, with 27 ps of
# setup slack in the faster grade, gets no gate. An OR gate on D took
# 25 ps there even in SLVT. Four groups by x share a buffer of the enable,
# the SE gate and the inverted scan_en.
set key_flops {}
for {set bit 0} {$bit < 48} {incr bit} {
  set flop [register "select.cost_key\[$bit\]\$_DFF_P_"]
  lappend key_flops [list $flop [lindex [$flop getLocation] 0]]
}
set key_flops [lsort -integer -index 1 $key_flops]
set protected {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set group [lmap entry [lrange $key_flops [expr {12 * $quarter}] [expr {12 * $quarter + 11}]] {lindex $entry 0}]
  set scan_enable [pin_net [lindex $group 0] SE]
  set disabled [add_cell BUFx4 ${prefix}_key_enable_$quarter [list A $candidate_disabled]]
  set select [add_cell OR2x2 ${prefix}_key_select_$quarter [list A $scan_enable B $disabled]]
  set scan_off [add_cell INVx1 ${prefix}_key_scan_off_$quarter [list A $scan_enable]]
  foreach flop $group {
    set se [$flop findITerm SE]
    lappend spliced [$se getNet]
    $se disconnect
    $se connect $select
    set si [$flop findITerm SI]
    set link [$si getNet]
    set fed [odb::dbNet_create $block ${prefix}_key_link_[llength $protected]_net]
    $si disconnect
    $si connect $fed
    lappend spliced $link
    add_cell OR2x2 ${prefix}_key_link_[llength $protected] [list A $link B $scan_off] $fed
    lappend anchors [list [lindex $added end] $flop]
    lappend protected [$flop getName]
  }
}

source $::env(FLOW_DIR)/eco_write_hold.tcl

# places
# Every new cell starts at the mean of the placed pins on its nets, in a
# few passes so that a cell between new cells follows them, and the
# legaliser then takes it to free sites with every other cell locked.
proc placed_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getAvgXY] ok px py
      if {$ok} {
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Taps and key gates sit on their register and new registers on their
# anchor register. The rest follow their nets.
foreach entry $new_flops {
  lassign $entry flop - anchor
  lappend anchors [list $flop [register $anchor]]
}
set anchored {}
foreach entry $anchors {
  lassign $entry inst register
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  lappend anchored $inst
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[lsearch -exact $anchored $inst] >= 0} {
      continue
    }
    set centre [placed_centre $inst]
    if {[llength $centre]} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# clock
# Each new register hangs on the nearest leaf of the clock gate of the
# logic it joins. The leaves are the nets of the gate's tree that clock
# registers. Among the leaves whose driver lies within the reach of the
# nearest one, the leaf with the fewest new sinks is taken, because seven on
# one leaf of the configuration registers delayed every register on it and
# cost the weight and rate paths that it launches up to 10 ps.
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc gate_leaves {gate} {
  global block
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "eco: no clock gate $gate"
  }
  set pending [list [pin_net $inst GCLK]]
  set leaves {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        if {[lsearch -exact $leaves $net] < 0} {
          lappend leaves $net
        }
      } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

set clock_nets {}
set leaf_sinks {}
foreach entry $new_flops {
  lassign $entry flop gate
  set leaves [gate_leaves $gate]
  if {[llength $leaves] == 0} {
    error "eco: no clock leaf under $gate for [$flop getName]"
  }
  lassign [[$flop findITerm CLK] getAvgXY] - fx fy
  set choices {}
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - dx dy
        set sinks [expr {[dict exists $leaf_sinks [$net getName]] ? [dict get $leaf_sinks [$net getName]] : 0}]
        lappend choices [list $net [distance [list $fx $fy] [list $dx $dy]] $sinks]
      }
    }
  }
  set choices [lsort -integer -index 1 $choices]
  set reach [expr {[lindex $choices 0 1] + $::env(ECO_LEAF_REACH) * $units}]
  set best {}
  foreach choice $choices {
    if {[lindex $choice 1] > $reach} {
      break
    }
    if {$best eq "" || [lindex $choice 2] < [lindex $best 2]} {
      set best $choice
    }
  }
  set net [lindex $best 0]
  dict incr leaf_sinks [$net getName]
  [$flop findITerm CLK] connect $net
  if {[lsearch -exact $clock_nets $net] < 0} {
    lappend clock_nets $net
  }
  puts "eco: [$flop getName] on [$net getName], [format %.1f [expr {[lindex $best 1] / double($units)}]] um from its driver"
}

# scan
# The chains as the tree stage left them.
set chains {}
set file [open $::env(SCAN_CHAINS) r]
while {[gets $file line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    lassign $words - index scan_in scan_out length
    set flops {}
  } elseif {[lindex $words 0] eq "end"} {
    if {[llength $flops] != $length} {
      error "eco: chain $index has [llength $flops] flops, its header says $length"
    }
    dict set chains $index [list $scan_in $scan_out $flops]
  } elseif {[llength $words] == 1} {
    lappend flops [lindex $words 0]
  }
}
close $file

# New flops are handed to the chains in turn, each to one of the shortest
# chains after the link register nearest to it, so that the lengths stay
# within one. The wire to the new SI loads that register's functional
# output: registers with little setup slack on the placement estimate are
# passed over, and a link longer than the reach starts with a buffer
# beside the register that drives it, on either side of the new flop. A
# 31 um link on a crossbar register's output cost 50 ps of setup. The key
# registers' links were taken above.
estimate_parasitics -placement
set places {}
dict for {index chain} $chains {
  foreach name [lindex $chain 2] {
    lassign [[[$block findInst $name] findITerm CLK] getAvgXY] - x y
    dict set places $name [list $x $y]
  }
}
set link_reach [expr {$::env(ECO_LINK_REACH) * $units}]
set link_buffers 0

# A new flop takes scan_en from the nearest flop whose scan_en net has no
# new load yet. Taken from the next flop on a distant link, it broke the
# slew limit on that net.
set enable_loads {}
proc scan_enable_near {here} {
  global places protected block enable_loads
  set best {}
  dict for {name place} $places {
    set gap [distance $place $here]
    if {($best ne "" && $gap >= [lindex $best 1]) || $name in $protected} {
      continue
    }
    set net [[[$block findInst $name] findITerm SE] getNet]
    if {$net eq "NULL" || [dict exists $enable_loads [$net getName]]} {
      continue
    }
    set best [list $net $gap]
  }
  set net [lindex $best 0]
  dict set enable_loads [$net getName] 1
  return $net
}

foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set flop [lindex $entry 0]
  lassign [[$flop findITerm CLK] getAvgXY] - x y
  set here [list $x $y]
  set shortest [tcl::mathfunc::min {*}[lmap {index chain} $chains {llength [lindex $chain 2]}]]
  set best {}
  dict for {index chain} $chains {
    set flops [lindex $chain 2]
    if {[llength $flops] != $shortest} {
      continue
    }
    set links {}
    for {set position 1} {$position < [llength $flops]} {incr position} {
      if {[lindex $flops $position] in $protected} {
        continue
      }
      lappend links [list $position [distance [dict get $places [lindex $flops [expr {$position - 1}]]] $here]]
    }
    foreach link [lsort -integer -index 1 $links] {
      lassign $link position gap
      if {$best ne "" && $gap >= [lindex $best 2]} {
        break
      }
      set driver [$block findInst [lindex $flops [expr {$position - 1}]]]
      set slack [get_property [sta::db_to_sta_pin [$driver findITerm QN]] slack_max]
      if {[string is double -strict $slack] && $slack < $::env(ECO_LINK_SLACK)} {
        continue
      }
      set best [list $index $position $gap]
      break
    }
  }
  if {$best eq ""} {
    error "eco: no link for [$flop getName]"
  }
  lassign $best index position gap
  lassign [dict get $chains $index] scan_in scan_out flops
  set previous [$block findInst [lindex $flops [expr {$position - 1}]]]
  set next [$block findInst [lindex $flops $position]]
  set link [[$next findITerm SI] getNet]
  lappend spliced $link
  [$next findITerm SI] disconnect
  if {$gap > $link_reach} {
    set link [add_cell BUFx2 ${prefix}_link_$link_buffers [list A $link]]
    set buffer [lindex $added end]
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    incr link_buffers
  }
  [$flop findITerm SI] connect $link
  set onward [[$flop findITerm QN] getNet]
  if {[distance $here [dict get $places [$next getName]]] > $link_reach} {
    set onward [add_cell BUFx2 ${prefix}_link_$link_buffers [list A $onward]]
    set buffer [lindex $added end]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    incr link_buffers
  }
  [$next findITerm SI] connect $onward
  [$flop findITerm SE] connect [scan_enable_near $here]
  dict set chains $index [list $scan_in $scan_out [linsert $flops $position [$flop getName]]]
  dict set places [$flop getName] $here
  puts "eco: [$flop getName] into chain $index after [$previous getName], [format %.1f [expr {$gap / double($units)}]] um away"
}
puts "eco: $link_buffers link buffers"

set file [open $::env(SCAN_CHAINS_OUT) w]
dict for {index chain} $chains {
  lassign $chain scan_in scan_out flops
  puts $file "chain $index $scan_in $scan_out [llength $flops]"
  foreach name $flops {
    puts $file "  $name"
  }
  puts $file "end"
}
close $file
puts "eco: chain lengths [lmap {index chain} $chains {llength [lindex $chain 2]}]"

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: [llength $added] cells added and placed, [llength $locked] cells held"

# reroute the changed nets
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net [concat $spliced $clock_nets] {
  if {[lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to reroute"

set fill_cells {}
foreach flavour $::env(VT_FLAVOURS) {
  foreach cell $::env(FILL_CELLS) {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/7_eco_congestion.rpt
detailed_route -output_drc $::env(RESULTS)/7_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
  -verbose 1
set antenna_violations [check_antennas -report_file $::env(RESULTS)/7_eco_antenna.rpt]
if {$antenna_violations > 0} {
  error "eco: $antenna_violations antenna violations after rerouting"
}

# timing on the extracted wires
read_extracted $::env(RESULTS)/7_eco.spef
report_worst_slack -max
report_worst_slack -min

# setup repair by flavour
# An end under its floor, its own slack before the change or the setup
# margin, whichever is lower, less a tolerance for the noise of rerouting,
# gets a faster flavour in place for the cell with the largest delay on its
# worst path that has one, new cells first. Each round takes every short end
# once, until none is left or nothing is left to swap. A swap keeps the
# footprint, so nothing moves and no wire changes.
proc floor_of {name} {
  global base_setup setup_margin
  if {[dict exists $base_setup $name]} {
    return [expr {min($setup_margin, [dict get $base_setup $name]) - $::env(ECO_SETUP_TOLERANCE)}]
  }
  return $setup_margin
}
proc faster_master {inst} {
  global db
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    return NULL
  }
  if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master - base flavour]} {
    return [$db findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]]
  }
  return NULL
}
proc short_ends {} {
  set short {}
  dict for {name slack} [short_setup_ends $::setup_margin] {
    if {$slack < [floor_of $name]} {
      lappend short [list $name $slack]
    }
  }
  return [lsort -real -index 1 $short]
}
foreach entry [short_ends] {
  lassign $entry name slack
  puts "eco: $name at [format %.1f $slack] ps, floor [format %.1f [floor_of $name]]"
}
set swaps 0
set resized {}
set stuck {}
for {set round 0} {$round < 30} {incr round} {
  set short [short_ends]
  if {[llength $short] == 0} {
    break
  }
  set swapped_now {}
  foreach entry $short {
    lassign $entry name slack
    if {$name in $stuck} {
      continue
    }
    set end [get_pins -quiet $name]
    if {[llength $end] == 0} {
      set end [get_ports $name]
    }
    set path [find_timing_paths -path_delay max -to $end]
    set choices {}
    set previous_arrival 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set faster [faster_master $inst]
        if {$faster ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK" && $inst ni $swapped_now} {
          set new_cell [expr {[lsearch -exact $added $inst] >= 0}]
          lappend choices [list $inst $faster $new_cell [expr {$arrival - $previous_arrival}]]
        }
      }
      set previous_arrival $arrival
    }
    if {[llength $choices] == 0} {
      if {[llength $swapped_now] == 0} {
        puts "eco: $name stays at [format %.1f $slack] ps, nothing left to swap"
        lappend stuck $name
      }
      continue
    }
    set choice [lindex [lsort -real -decreasing -index 3 [lsort -integer -decreasing -index 2 $choices]] 0]
    lassign $choice inst faster
    $inst swapMaster $faster
    lappend swapped_now $inst
    incr swaps
    if {[lsearch -exact $added $inst] < 0 && [lsearch -exact $resized $inst] < 0} {
      lappend resized $inst
    }
  }
  if {[llength $swapped_now] == 0} {
    break
  }
}
puts "eco: $swaps flavour changes, [llength $resized] of them on cells of the base"
report_worst_slack -max
report_worst_slack -min
set file [open $::env(RESULTS)/7_eco_resized.txt w]
foreach inst $resized {
  puts "eco: resized [$inst getName] to [[$inst getMaster] getName]"
  puts $file [$inst getName]
}
close $file
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::db_to_sta_pin $iterm]
      puts "eco: [get_full_name $pin] [[$inst getMaster] getName] setup [format %.1f [get_property $pin slack_max]] hold [format %.1f [get_property $pin slack_min]]"
    }
  }
}

write_db $::env(RESULTS)/7_eco.odb
write_def $::env(RESULTS)/7_eco.def
write_verilog $::env(RESULTS)/7_eco.v
