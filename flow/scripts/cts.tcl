# Clock tree synthesis

source $::env(SCRIPTS_DIR)/settings.tcl
read_db $::env(BUILD)/4_place.odb
source $::env(SCRIPTS_DIR)/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# Report setup at the slow corner and hold at the fast one, by path group
proc report_timing_summary {stage} {
  foreach {delay corner check} {max slow Setup min fast Hold} {
    foreach group {clk_core clk_fab {path delay}} {
      set paths [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst_path [find_timing_paths -path_group [list $group] -scenes $corner -path_delay $delay]
      if {![llength $worst_path]} {
        continue
      }
      set worst [get_property $worst_path slack]
      puts [format "%s at %s, %s, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $check $corner $group $stage $worst $total [llength $paths]]
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M4 and M5
# The platform's clock estimate (51 ohm/um) is that of a thin low layer. The routed tree of
# r07 ran its trunk and distribution on M4 and M5, which have under half that resistance.
set_wire_rc -clock -layers {M4 M5}

# Detach the SRAM clock pins
# Each gets a leaf buffer of its own below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend macro_clocks [list $pin [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins detached: [llength $macro_clocks]"

source $::env(SCRIPTS_DIR)/clock_balance.tcl

# Split a set of sinks in two along its longer side until each part is small enough
proc split_sinks {sinks max_size max_span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $max_size && $width + $height <= $max_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_size $max_span] \
    [split_sinks [lrange $sorted $half end] $max_size $max_span]]
}

# Return the centre of a set of sinks
proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Add a clock cell at a point, driving a new clock net
proc add_clock_cell {master name x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setSourceType TIMING
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Move a set of sinks onto a net
proc move_sinks {sinks net} {
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
}

# Return the clock pins on a net as sinks {iterm x y}
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Build each clock's tree
# Every register hangs on a leaf driver at the centre of its group of registers: a clock gate
# (cloned for each group of at most CTS_GATE_LEAF_SIZE of its registers) or, for ungated
# registers, a leaf buffer (at most CTS_LEAF_SIZE). A gate thus takes the place of the leaf level
# and is no deeper than an ungated register. A gate is slower than a leaf buffer under the same
# load, and the tree is balanced up to its slowest leaf, so gates get the smaller groups: on
# r25's routed tree at SS a gate of 24 registers took 45 ps from its clock pin to its latest sink
# and set the insertion delay, against 30 ps for a gate of 9 and 20 ps for a leaf buffer of 14.
# Each SRAM clock pin gets a leaf buffer of its own beside it. Levels of buffers drive the leaf
# drivers, and a trunk of buffers runs from the clock pin to the root, which is its last buffer.
# Every sink is therefore at the same depth.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_CELL)]
set sram_master [[ord::get_db] findMaster $::env(CTS_SRAM_CELL)]
set level_master [[ord::get_db] findMaster $::env(CTS_LEVEL_CELL)]
set leaf_size $::env(CTS_LEAF_SIZE)
set gate_leaf_size $::env(CTS_GATE_LEAF_SIZE)
set leaf_span [expr {$::env(CTS_LEAF_DIAMETER) * $dbu}]
set trunk_hop [expr {$::env(CTS_TRUNK_HOP_UM) * $dbu}]
set tree_nets {}
set clone_count 0
foreach clock_port {clk_core clk_fab} {
  set root [[$block findBTerm $clock_port] getNet]
  set leaf_inputs {}

  # Split each gate's registers into leaf groups, one gate clone each
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  foreach gate $gates {
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    set parts [split_sinks [net_sinks $gated] $gate_leaf_size $leaf_span]
    foreach part $parts {
      if {$part ne [lindex $parts 0]} {
        set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_[incr clone_count]]
        foreach pin_name {CLK ENA SE} {
          [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
        }
        set clone_net [odb::dbNet_create $block [$clone getName]_gclk]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        move_sinks $part $clone_net
      } else {
        set clone $gate
      }
      lassign [centre $part] x y
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      lappend leaf_inputs [list [$clone findITerm CLK] $x $y]
    }
  }

  # Group the ungated registers under leaf buffers
  set registers {}
  foreach sink [net_sinks $root] {
    if {[string match {*DF*} [[[[lindex $sink 0] getInst] getMaster] getName]]} {
      lappend registers $sink
    }
  }
  set leaf_count 0
  foreach part [split_sinks $registers $leaf_size $leaf_span] {
    lassign [centre $part] x y
    set leaf [add_clock_cell $leaf_master clock_leaf_${clock_port}_[incr leaf_count] $x $y]
    move_sinks $part [[$leaf findITerm Y] getNet]
    [$leaf findITerm A] connect $root
    lappend leaf_inputs [list [$leaf findITerm A] $x $y]
  }

  # Give each SRAM clock pin its own leaf buffer
  set sram_count 0
  foreach entry $macro_clocks {
    lassign $entry pin net_name
    if {$net_name ne [$root getName]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    set leaf [add_clock_cell $sram_master clock_sram_${clock_port}_[incr sram_count] $x $y]
    $pin connect [[$leaf findITerm Y] getNet]
    [$leaf findITerm A] connect $root
    lappend leaf_inputs [list [$leaf findITerm A] $x $y]
  }
  set loads [llength [net_sinks $root]]
  if {$loads != [llength $leaf_inputs]} {
    error "$clock_port drives $loads pins besides its [llength $leaf_inputs] leaf drivers"
  }
  puts [format "%s: %d gate leaves (%d gates), %d register leaves, %d SRAM leaves" $clock_port \
    [expr {[llength $leaf_inputs] - $leaf_count - $sram_count}] [llength $gates] $leaf_count $sram_count]

  # Group the leaf drivers level by level
  # Each level puts at most CTS_LEVEL_FANOUT nodes under a buffer at their centre, with the
  # group diameter doubling from CTS_LEVEL_DIAMETER, until at most CTS_LEVEL_FANOUT are left
  # for the root.
  set nodes $leaf_inputs
  set level 0
  set span [expr {$::env(CTS_LEVEL_DIAMETER) * $dbu}]
  set levels {}
  while {[llength $nodes] > $::env(CTS_LEVEL_FANOUT)} {
    incr level
    set groups [split_sinks $nodes $::env(CTS_LEVEL_FANOUT) $span]
    set next {}
    set count 0
    set buffers {}
    foreach group $groups {
      lassign [centre $group] x y
      set buffer [add_clock_cell $level_master clock_level${level}_${clock_port}_[incr count] $x $y]
      set net [[$buffer findITerm Y] getNet]
      move_sinks $group $net
      lappend tree_nets $net
      lappend next [list [$buffer findITerm A] $x $y]
      lappend buffers $buffer
    }
    puts [format "%s level %d: %d buffers over %d nodes, diameter up to %.0f um" $clock_port $level \
      [llength $groups] [llength $nodes] [expr {double($span) / $dbu}]]
    lappend levels $buffers
    set nodes $next
    set span [expr {2 * $span}]
  }

  # Run the trunk from the clock pin to the root at the centre of the top level
  # The trunk's last buffer is the root, so the pin reaches the first split through
  # CTS_TRUNK_HOP_UM-long hops with no buffer of its own.
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set top_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set top_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distance [expr {abs($top_x - $pin_x) + abs($top_y - $pin_y)}]
  set hops [expr {max(1, int(ceil(double($distance) / $trunk_hop)))}]
  # Walk the pin's own direction first: north from the south pin, west from the east pin
  if {$clock_port eq "clk_core"} {
    set first [expr {abs($top_y - $pin_y)}]
  } else {
    set first [expr {abs($top_x - $pin_x)}]
  }
  set upstream $root
  for {set index 1} {$index <= $hops} {incr index} {
    set walked [expr {$distance * $index / double($hops)}]
    set along [expr {min($walked, $first)}]
    set across [expr {max(0.0, $walked - $first)}]
    if {$clock_port eq "clk_core"} {
      set x [expr {$pin_x + ($top_x > $pin_x ? $across : -$across)}]
      set y [expr {$pin_y + ($top_y > $pin_y ? $along : -$along)}]
    } else {
      set x [expr {$pin_x + ($top_x > $pin_x ? $along : -$along)}]
      set y [expr {$pin_y + ($top_y > $pin_y ? $across : -$across)}]
    }
    set buffer [add_clock_cell $level_master clock_trunk_${clock_port}_$index $x $y]
    [$buffer findITerm A] connect $upstream
    set upstream [[$buffer findITerm Y] getNet]
    lappend tree_nets $upstream
  }
  move_sinks $nodes $upstream
  puts [format "%s trunk: %d buffers over %.0f um" $clock_port $hops [expr {double($distance) / $dbu}]]

  # Pull each buffer above the first level part way towards its driver
  # A buffer at its loads' centre leaves the long wire on its driver's net, which then
  # carries every long branch of the level. Moving it CTS_LEVEL_PULL of the way up splits
  # each long branch between two drivers. Levels move from the top down.
  foreach buffers [lreverse [lrange $levels 1 end]] {
    foreach buffer $buffers {
      set parent [clock_driver_of [[$buffer findITerm A] getNet]]
      lassign [[$parent findITerm Y] getAvgXY] found parent_x parent_y
      lassign [[$buffer findITerm A] getAvgXY] found x y
      $buffer setLocation [expr {round($x + ($parent_x - $x) * $::env(CTS_LEVEL_PULL))}] \
        [expr {round($y + ($parent_y - $y) * $::env(CTS_LEVEL_PULL))}]
    }
  }
}
puts "Gate clones: $clone_count"

# Legalise the tree and time it
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Balance the tree on placement parasitics, then trim at the leaves
foreach clock {clk_core clk_fab} {
  set target [balance_clock_tree $clock $::env(CTS_STAGE_PS) $::env(CTS_TARGET_MARGIN_PS) $::env(CTS_DELAY_CELL)]
  detailed_placement
  estimate_parasitics -placement
  balance_clock_leaves $clock $::env(CTS_STAGE_PS) $::env(CTS_TARGET_MARGIN_PS) $::env(CTS_DELAY_CELL) $target
}

# Give the trunk double spacing
# Double width is not used: the kit's width table and its deck (M4.W.3 to M7.W.3) allow
# no wire at an even multiple of the minimum width.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width *1
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk and level nets with double spacing: [llength $tree_nets]"

# Restitch the scan chains by clock leaf
# Chains stitched by location before the tree hop between leaves whose arrivals differ by up
# to 50 ps, which left about 2,000 hold misses on scan inputs for repair (r04).
source $::env(SCRIPTS_DIR)/scan_restitch.tcl

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Legalise the tree buffers
detailed_placement
estimate_parasitics -placement
report_timing_summary "after the tree, before repair"

# Repair slew on the nets that the tree changed
# Each gate clone hangs its ENA and SE pins on its gate's nets, which placement repaired for
# one gate: on r10 those nets spanned up to 135 um, and 73 of the 163 pins over the slew limit
# at SS were clone ENA and SE pins. The placement estimate reads their far-end slew low (the
# worst, 487 ps routed, was under the limit on it), so the repair works to a margin.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners
# Hold buffers are capped: uncapped, a trial run inserted 11,000 while the worst scan input
# stayed at -67 ps, so what the cap leaves is judged and repaired after global routing.
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
# Reaching the cap (RSZ-0060) is reported and the stage goes on, so that what is left can be read and repaired
# after global routing.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "Hold repair stopped at its buffer cap: $message"
}

# Legalise the repair
detailed_placement
optimize_mirroring
check_placement -verbose

# Trim the leaves on global routes
# The tree was balanced on placement parasitics, but the router puts the leaf wires on M2
# and M3 and the rest on M4 to M7. Each leaf is delayed again from a global route of the
# whole block, whose routes are then dropped, since repair after the trim in the same
# session stopped on EST-0104.
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $::env(GRT_ADJUSTMENT)
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS)
estimate_parasitics -global_routing
foreach clock {clk_core clk_fab} {
  balance_clock_tree $clock $::env(CTS_STAGE_PS) $::env(CTS_TARGET_MARGIN_PS) $::env(CTS_DELAY_CELL)
}
detailed_placement
check_placement -verbose
write_db $::env(BUILD)/5_cts.odb

# Report timing and the tree
estimate_parasitics -placement
report_timing_summary "after the tree and repair"
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
set reports $::env(BUILD)/reports
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $reports/5_cts_hold_fast.rpt
report_design_area
