# Split slow nets into compact groups (sourced by eco.tcl)
#
# The tree stage hangs each clock-gate clone's SE pin on its gate's scan-enable net, which
# placement repaired for the gate alone, so that some nets reach about 100 loads across the
# band (r21: load_slew829, one BUFx24 driving 103 pins). On the routed block their far pins
# read over the 320 ps slew limit at TT and FF, although the driver is large: the loads hang
# on long wires of the low layers. repair_design's own splits of such nets, judged on
# placement estimates, were routed with detours and made slew worse (r22).
#
# This step reads the slew of every scan-enable net on the routed parasitics, which give
# sign-off's figures (r21: 337.5 ps at FF in both), and groups the loads of each net whose
# worst slew at any corner is over ECO_SE_SLEW ps: at most ECO_SE_LOADS loads within
# ECO_SE_SPAN um (width plus height of their box) a group, each group driven by a new
# ECO_SE_BUFFER at its centre. The net then drives the group buffers, and is grouped again,
# at most ECO_SE_LOADS buffers within ECO_SE_TRUNK_SPAN um a group, until it fits. Short
# groups keep each load near its driver whatever detour the router takes. scan_en is held
# constant in every sign-off mode and bounded at 6 ns in the flow's constraints, so the
# added levels cost no timing that sign-off reads.
#
# Other signal nets with more than ECO_SE_LOADS loads are grouped the same way when their
# worst slew is over ECO_SPLIT_SLEW ps. r23 split the scan-enable nets alone, and the repair
# at a 10% margin then buffered a 43-load select net on its placement estimate, which routed
# at 321.1 ps at FF, where each AOI22 input reads 1.4 fF against 0.8 fF at SS. The group
# buffer adds a stage to those paths, which the setup repair after it sees.
#
# The nets are chosen in split_select, before the incremental global route starts, and
# split in split_scan_enable after it, so that the router sees every change.

# Every net from the port through buffers and inverters, the port's net first
proc se_tree_nets {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan-enable split: no net on the port $port_name"
  }
  set found {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

# The loads of a net as {iterm x y}, in database units
proc se_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] placed x y
    if {!$placed} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

# Width plus height of the box round a set of {iterm x y}
proc se_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Cut a set of {iterm x y} at its median across the longer side of its box, part by part,
# until every part has at most max_loads items within max_span
proc se_groups {items max_loads max_span} {
  set done {}
  set open [list $items]
  while {[llength $open]} {
    set part [lindex $open end]
    set open [lrange $open 0 end-1]
    if {[llength $part] <= $max_loads && [se_span $part] <= $max_span} {
      lappend done $part
      continue
    }
    set xs [lmap item $part {lindex $item 1}]
    set ys [lmap item $part {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ordered [lsort -integer -index [expr {$wide ? 1 : 2}] $part]
    set cut [expr {[llength $ordered] / 2}]
    lappend open [lrange $ordered 0 [expr {$cut - 1}]] [lrange $ordered $cut end]
  }
  return $done
}

# Drive each group of more than one load from a new buffer at the group's centre
proc se_buffer_groups {net groups master} {
  set block [ord::get_db_block]
  set added 0
  foreach group $groups {
    if {[llength $group] < 2} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set name se_split_[incr ::se_split_count]
    set inst [odb::dbInst_create $block $master $name]
    $inst setSourceType TIMING
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block ${name}_net]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $group_net
      } elseif {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    $input connect $net
    incr added
  }
  return $added
}

# The worst slew (ps) at any corner over a net's loads
proc se_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Choose the scan-enable nets over ECO_SE_SLEW and the other heavy nets over ECO_SPLIT_SLEW, by name
proc split_select {} {
  set block [ord::get_db_block]
  set nets [se_tree_nets $::env(ECO_SE_PORT)]
  set chosen {}
  set worst 0.0
  set tree [dict create]
  foreach net $nets {
    dict set tree [$net getName] 1
    set slew [se_worst_slew $net]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::env(ECO_SE_SLEW)} {
      lappend chosen [$net getName]
    }
  }
  set se_chosen [llength $chosen]

  # Heavy signal nets: not clock, supply or tie nets, and driven by a cell
  set heavy 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL} || [dict exists $tree [$net getName]]} {
      continue
    }
    set loads 0
    set driven 0
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven [expr {![string match TIE* [[[$iterm getInst] getMaster] getName]]}]
      } elseif {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
    }
    if {!$driven || $clocked || $loads <= $::env(ECO_SE_LOADS)} {
      continue
    }
    if {[se_worst_slew $net] > $::env(ECO_SPLIT_SLEW)} {
      lappend chosen [$net getName]
      incr heavy
    }
  }
  set ::se_select_line [format "Scan-enable nets: %d, worst slew %.1f ps, %d over %s ps chosen; heavy nets over %s ps chosen: %d" \
    [llength $nets] $worst $se_chosen $::env(ECO_SE_SLEW) $::env(ECO_SPLIT_SLEW) $heavy]
  puts $::se_select_line
  return $chosen
}

# Split the chosen nets, and return the summary line
proc split_scan_enable {chosen} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ECO_SE_BUFFER)]
  if {$master eq "NULL"} {
    error "scan-enable split: no master $::env(ECO_SE_BUFFER)"
  }
  set max_loads $::env(ECO_SE_LOADS)
  set leaf_span [expr {round($::env(ECO_SE_SPAN) * $dbu)}]
  set trunk_span [expr {round($::env(ECO_SE_TRUNK_SPAN) * $dbu)}]
  set ::se_split_count 0
  set compact 0
  foreach name $chosen {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "scan-enable split: no net $name"
    }
    set loads [se_loads $net]
    if {[llength $loads] <= $max_loads && [se_span $loads] <= $leaf_span} {
      # Already one group: grouping cannot shorten its wires
      incr compact
      puts "Scan-enable split: $name is one group of [llength $loads] loads already"
      continue
    }
    # Leaf groups, then groups of the group buffers until the net fits
    set added [se_buffer_groups $net [se_groups $loads $max_loads $leaf_span] $master]
    while {$added} {
      set loads [se_loads $net]
      if {[llength $loads] <= $max_loads && [se_span $loads] <= $trunk_span} {
        break
      }
      set added [se_buffer_groups $net [se_groups $loads $max_loads $trunk_span] $master]
    }
  }
  set line [format "%s; %d split with %d buffers (%s), %d left whole as one group" \
    $::se_select_line [expr {[llength $chosen] - $compact}] $::se_split_count $::env(ECO_SE_BUFFER) $compact]
  puts $line
  return $line
}
