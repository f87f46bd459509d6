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

# Estimate clock wires on M5 and M6
# The platform's clock estimate (51 ohm/um) is that of a thin low layer. The trunks run
# on M5 and M6, which have under half that resistance.
set_wire_rc -clock -layers {M5 M6}

# Detach the SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers. They are hung on the register tree once it is built.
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

# Swap the clock gates for strong ones
# Synthesis maps every gate to ICGx1 (RVT). Its delay and weak drive set the latency of the
# gated branches, which the tree builder then added to the ungated branch as delay buffers.
set gate_cell $::env(CTS_GATE_CELL)
set gate_master [[ord::get_db] findMaster $gate_cell]
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend gated_nets $net
  }
}
puts "Clock gates swapped to $gate_cell: [llength $gated_nets]"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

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

# Drive a set of sinks of a net through a new buffer at their centre, and return the new net
proc buffer_sinks {net sinks cell prefix} {
  global dbu skip_nets
  lassign [centre $sinks] x y
  set pins [lmap sink $sinks {sta_pin [lindex $sink 0]}]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins -buffer_name $prefix \
    -net_name ${prefix}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set output [[lindex $sinks 0 0] getNet]
  lappend skip_nets [$output getName]
  return $output
}

# Clone each clock gate for every local group of its flops, each clone with one leaf level
# Left to the tree builder, a gated net gets an H-tree of its own with at most 15 sinks a
# leaf, so a gate of 121 flops sat on four buffer levels. A single gate driving leaf
# buffers over its whole net was no better: some gates own flops across the whole core,
# and the wire from one gate or one driver beside it to leaves 110 um away cost 90 ps. Each
# clone shares the gate's enable and test enable, sits at the centre of at most
# CTS_GATE_CLONE_SIZE flops and drives them through leaf clusters of at most
# CTS_GATE_CLUSTER_SIZE, so every gated branch is the gate plus one buffer on short wires.
set leaf_cell $::env(CTS_LEAF_CELL)
set max_size $::env(CTS_GATE_CLUSTER_SIZE)
set max_span [expr {$::env(CTS_GATE_CLUSTER_DIAMETER) * $dbu}]
set clone_size $::env(CTS_GATE_CLONE_SIZE)
set clone_span [expr {$::env(CTS_GATE_CLONE_DIAMETER) * $dbu}]
set skip_nets {}
set leaf_count 0
set clone_count 0
foreach net $gated_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set gate [[driver_of $net] getInst]
  set clone_net $net
  set clone $gate
  foreach part [split_sinks $sinks $clone_size $clone_span] {
    if {$clone_net eq ""} {
      set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_[incr clone_count]]
      foreach pin_name {CLK ENA SE} {
        [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set clone_net [odb::dbNet_create $block [$clone getName]_gclk]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $part {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $clone_net
      }
    }
    lassign [centre $part] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend skip_nets [$clone_net getName]
    foreach group [split_sinks $part $max_size $max_span] {
      buffer_sinks $clone_net $group $leaf_cell clkgate_leaf
      incr leaf_count
    }
    set clone_net ""
  }
}
puts "Clock gate clones: $clone_count, leaf buffers under the gates: $leaf_count"

# Build both clock trees from their pins
# The gated nets and the leaf nets below them are built above, so the tree builder skips
# them and only balances the gates against the ungated registers. The tree builder's own
# rule is left off, since repair after the tree stops on it (ODB-0445). A rule of double
# spacing goes on the trunk below. Dummy loads are left off too: with both corners loaded
# the tree builder stopped with CTS-0118, finding no master for its dummy inverter
# (CKINVDCx20_ASAP7_75t_SL), which the database holds.
set tree_buffers $::env(CTS_BUFFERS)
set_cts_config -skip_nets $skip_nets
clock_tree_synthesis \
  -root_buf [lindex $tree_buffers end] \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# Collect the ungated part of a clock tree
# Returns the nets reached from a net through buffers and inverters only.
proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc drives_registers {net {pattern {^(SDF|DFF|ICG)}}} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Read the latest rising clk_core arrival at a pin, in ps
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] end] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\mclk_core \^ \(clock prop} [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : [sta::time_sta_ui $latest]}]
}

# Add a chain of buffers to the database, from beside one point towards another
# The first buffer takes its input from net and the last drives the returned net. The
# resizer's insert_buffer is not used, since it stops on the parasitics estimated for the
# choices below (EST-0104).
proc add_chain {net count from to prefix} {
  global block dbu leaf_master
  lassign $from from_x from_y
  lassign $to to_x to_y
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setSourceType TIMING
    set x [expr {round($from_x + ($to_x - $from_x) * $index / double($count))}]
    set y [expr {round($from_y + ($to_y - $from_y) * $index / double($count))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  return $net
}

# Move the given loads of a net behind a chain of delay buffers placed at the first load
proc add_delay {iterms count prefix} {
  set net [[lindex $iterms 0] getNet]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  foreach iterm $iterms {
    $iterm disconnect
  }
  set output [add_chain $net $count [list $x $y] [list $x $y] $prefix]
  foreach iterm $iterms {
    $iterm connect $output
  }
}

# Time the built tree
estimate_parasitics -placement
sta::worst_slack_cmd max
set leaf_master [[ord::get_db] findMaster $leaf_cell]
set stage_delay $::env(CTS_STAGE_PS)

# Collect the latest register arrival of each gated branch and of the ungated tree
set branch_latest [dict create]
set latencies {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  set latency [clock_arrival $pin]
  if {$latency eq ""} {
    continue
  }
  lappend latencies $latency
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gate ungated
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {![dict exists $branch_latest $gate] || $latency > [dict get $branch_latest $gate]} {
    dict set branch_latest $gate $latency
  }
}
set latencies [lsort -real $latencies]
set target [lindex $latencies end]
puts [format "Register clock latency at the slow corner before balancing: %.1f to %.1f ps, median %.1f ps" \
  [lindex $latencies 0] $target [lindex $latencies [expr {[llength $latencies] / 2}]]]

# Report the latest branches
foreach {gate latest} [lrange [lsort -real -decreasing -stride 2 -index 1 $branch_latest] 0 23] {
  if {$gate eq "ungated"} {
    puts [format "Branch ungated: latest %.1f ps" $latest]
    continue
  }
  set gate_pins [list [get_pins $gate/CLK] [get_pins $gate/GCLK]]
  puts [format "Branch %s: gate %.1f ps, gated clock %.1f ps, latest %.1f ps" $gate \
    [clock_arrival [lindex $gate_pins 0]] [clock_arrival [lindex $gate_pins 1]] $latest]
}

# Aim the SRAMs and gates below the latest register
set target [expr {$target - $::env(CTS_TARGET_MARGIN_PS)}]

# Balance the gated branches against the latest branch
# With the gated nets skipped, the tree builder balances only its own trees, so a small gate
# near the root is clocked up to 100 ps ahead of a large one. Each gate is delayed by whole
# buffers, so no branch passes the latest.
set delayed 0
dict for {gate latest} $branch_latest {
  set count [expr {int(($target - $latest) / $stage_delay)}]
  if {$gate eq "ungated" || $count < 1} {
    continue
  }
  add_delay [list [[$block findInst $gate] findITerm CLK]] $count clock_gate_delay_[incr delayed]
}
puts "Clock gates delayed to the latest branch: $delayed"

# Hang each SRAM on the tree net that lands it nearest the latest register
# Every net of the ungated tree is a candidate. A chain of buffers, one for every
# CTS_SRAM_HOP_UM of distance, runs from beside the net's driver to the macro's clock pin,
# so the net's other loads keep their timing and no single wire is long. The arrival is
# estimated as the driver's arrival plus CTS_SRAM_HOP_PS for each buffer and for the last
# wire, as measured on such chains.
set hop_length $::env(CTS_SRAM_HOP_UM)
set hop_delay $::env(CTS_SRAM_HOP_PS)
set sram_count 0
foreach entry $macro_clocks {
  lassign $entry pin net_name
  set macro [[$pin getInst] getName]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arrival [clock_arrival [sta_pin $driver]]
    if {$arrival eq ""} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set hops [expr {max(1, int(ceil($distance / $hop_length)))}]
    set estimate [expr {$arrival + ($hops + 1) * $hop_delay}]
    if {$estimate > $target} {
      continue
    }
    if {$best eq "" || $estimate > $best_estimate} {
      set best $net
      set best_estimate $estimate
      set best_hops $hops
      set best_xy [list $x $y]
    }
  }
  if {$best eq ""} {
    error "no tree net under $net_name for $macro"
  }
  set output [add_chain $best $best_hops $best_xy [list $pin_x $pin_y] clock_sram_[incr sram_count]]
  $pin connect $output
  puts [format "SRAM %s clock from %s through %d buffers, estimated %.1f ps" $macro [$best getName] \
    $best_hops $best_estimate]
}

# Give the trunk double spacing
# Double width is not used: the kit's width table and its deck (M4.W.3 to M7.W.3) allow
# no wire at an even multiple of the minimum width.
create_ndr -name clock_trunk -spacing {M4:M7 *2} -width *1
set trunk_nets 0
foreach clock_port {clk_core clk_fab} {
  foreach net [tree_nets [[$block findBTerm $clock_port] getNet]] {
    if {[drives_registers $net]} {
      continue
    }
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Trunk nets with double spacing: $trunk_nets"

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
