# Scan chain restitching by clock leaf

# Read the clock tree database when run on its own
set restitch_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$restitch_alone} {
  source $::env(SCRIPTS_DIR)/settings.tcl
  read_db $::env(BUILD)/5_cts.odb
}
set block [ord::get_db_block]

# Trace a clock net back through buffers and clock gates to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Tell synchroniser flops by their name or the nets they drive, one inverter deep
proc is_synchroniser {inst} {
  if {[regexp -nocase $::scan_sync_pattern [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[regexp -nocase $::scan_sync_pattern [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      continue
    }
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [regexp -nocase $::scan_sync_pattern [[$output getNet] getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Keep synchronisers and flops that drive ports off the end of a chain
proc usable_last {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return [expr {![is_synchroniser $inst]}]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Collect the scan inputs and scan_out ports that a net reaches through buffers
# Placement repair and hold repair leave buffers between a flop and the next scan input.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Follow a chain from its scan_in port to its scan_out port, and return its flops
proc trace_chain {index} {
  set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$index\] is missing or not connected"
  }
  set net [$port getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
      error "chain $index: [llength $loads] scan loads after $after"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        error "chain $index ends on [$load getName]"
      }
      return $flops
    }
    set flop [$load getInst]
    if {[dict exists $seen $flop]} {
      error "chain $index passes [$flop getName] twice"
    }
    dict set seen $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index breaks after [$flop getName]"
    }
  }
}

# Return the centre of an instance pin or a port
proc pin_xy {pin} {
  if {[string match *dbBTerm $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$pin getAvgXY] 1 2]
}

# Sum the Manhattan distance of each hop from a driver to the next scan input, in um
proc hop_length {start flops end} {
  set total 0
  set longest 0
  set from [pin_xy $start]
  foreach flop $flops {
    lassign $from from_x from_y
    lassign [pin_xy [$flop findITerm SI]] to_x to_y
    set hop [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set total [expr {$total + $hop}]
    set longest [expr {max($longest, $hop)}]
    set from [pin_xy [$flop findITerm QN]]
  }
  lassign $from from_x from_y
  lassign [pin_xy $end] to_x to_y
  set hop [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($total + $hop) / $dbu}] [expr {double(max($longest, $hop)) / $dbu}]]
}

# Count the hops between flops on different clock nets
proc clock_net_changes {flops} {
  set changes 0
  set previous ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr changes
    }
    set previous $net
  }
  return $changes
}

# Order the clock nets of a chain north in its west half and back south in its east half,
# and the flops on each net by nearest neighbour from the previous flop
proc order_by_leaf {flops x y} {
  set groups [dict create]
  foreach flop $flops {
    lassign [pin_xy [$flop findITerm SI]] flop_x flop_y
    dict lappend groups [[$flop findITerm CLK] getNet] [list $flop $flop_x $flop_y]
  }
  set centres {}
  dict for {net entries} $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $entries {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set count [llength $entries]
    lappend centres [list $net [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
  }
  set centres [lsort -real -index 1 $centres]
  set half [expr {[llength $centres] / 2}]
  set west [lsort -real -index 2 [lrange $centres 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $centres $half end]]

  set order {}
  foreach centre [concat $west $east] {
    set entries [dict get $groups [lindex $centre 0]]
    while {[llength $entries]} {
      set best ""
      set index 0
      foreach entry $entries {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set best_index $index
        }
        incr index
      }
      lassign [lindex $entries $best_index] flop x y
      lappend order $flop
      set entries [lreplace $entries $best_index $best_index]
    }
  }
  return $order
}

# Move a pin to a net, and return the name of the net it leaves
proc reconnect {pin net} {
  set current [$pin getNet]
  if {$current eq $net} {
    return ""
  }
  set name ""
  if {$current ne "NULL"} {
    set name [$current getName]
    $pin disconnect
  }
  $pin connect $net
  return $name
}

# Remove a net left without loads, and the buffers that fed only it
proc remove_unloaded {net} {
  set removed 0
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return $removed
      }
    }
    set driver [driver_pin $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $removed
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input eq "NULL"} {
      return $removed
    }
    set net $input
  }
  return $removed
}

# Read the chain report
set report_path $::env(BUILD)/reports/scan_chains.rpt
if {![file exists $report_path]} {
  error "no chain report $report_path"
}
set handle [open $report_path]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {![string match chain* [lindex $lines 0]]} {
  error "$report_path has no header line"
}
set chains [dict create]
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\d+)\s+(\w+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+\S+\s*$} $line -> \
      index clock count scan_in scan_out]} {
    error "unparsed line in $report_path: $line"
  }
  if {$scan_in != $index || $scan_out != $index || [dict exists $chains $index]} {
    error "chain $index in $report_path runs from scan_in\[$scan_in\] to scan_out\[$scan_out\] or is listed twice"
  }
  dict set chains $index [list $clock $count]
}
set chain_count [expr {$scan_core_chains + $scan_fabric_chains}]
for {set index 0} {$index < $chain_count} {incr index} {
  if {![dict exists $chains $index]} {
    error "chain $index missing from $report_path"
  }
}
if {[dict size $chains] != $chain_count} {
  error "$report_path lists [dict size $chains] chains, expected $chain_count"
}
puts "scan restitch: $chain_count chains in $report_path"

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  error "no scan flops in the database"
}

# Trace each chain and hold it to the report
set clock_cache [dict create]
set chained [dict create]
set old_order [dict create]
dict for {index entry} $chains {
  lassign $entry clock count
  set flops [trace_chain $index]
  if {[llength $flops] != $count} {
    error "chain $index: $count flops in $report_path, [llength $flops] in the database"
  }
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $clock_cache $net]} {
      dict set clock_cache $net [clock_source $net]
    }
    if {[dict get $clock_cache $net] ne $clock} {
      error "chain $index on $clock holds [$flop getName], clocked by '[dict get $clock_cache $net]'"
    }
    if {[dict exists $chained $flop]} {
      error "[$flop getName] is on chains [dict get $chained $flop] and $index"
    }
    dict set chained $flop $index
  }
  dict set old_order $index $flops
}
if {[dict size $chained] != $scan_flops} {
  error "the chains hold [dict size $chained] of $scan_flops scan flops"
}
puts "scan restitch: traced $scan_flops scan flops on $chain_count chains, as reported"

# Restitch each chain by clock leaf
# The buffers that placement repair put between a port and the chain stay. Each flop's scan
# input moves to the previous flop's output net, and buffers that fed only old scan inputs
# are removed.
set removed 0
set new_order [dict create]
set report_lines {}
dict for {index entry} $chains {
  lassign $entry clock count
  set flops [dict get $old_order $index]

  # Keep the buffers from the scan_in port up to the first scan input
  set port [$block findBTerm "scan_in\[$index\]"]
  set start $port
  set start_net [$port getNet]
  while {1} {
    set loads {}
    foreach iterm [$start_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set start [[[lindex $loads 0] getInst] findITerm Y]
    set start_net [$start getNet]
  }

  # Keep the buffers from the last scan output up to the scan_out port
  set end [$block findBTerm "scan_out\[$index\]"]
  while {1} {
    set net [$end getNet]
    set driver [driver_pin $net]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$driver eq "" || ![is_buffer [$driver getInst]] || $pins != 2} {
      break
    }
    set end [[$driver getInst] findITerm A]
  }

  # Order by clock leaf from the scan_in side
  lassign [pin_xy $start] x y
  set order [order_by_leaf $flops $x $y]

  # Move the last flop that may end a chain to the end
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && ![usable_last [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $index has no flop that may end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Report the old and new hops
  lassign [hop_length $start $flops $end] old_length old_longest
  lassign [hop_length $start $order $end] new_length new_longest
  set old_changes [clock_net_changes $flops]
  set new_changes [clock_net_changes $order]
  puts [format "scan restitch: chain %d on %s, %d flops, clock net changes %d -> %d, hops %.0f -> %.0f um,\
    longest %.1f -> %.1f um" $index $clock [llength $order] $old_changes $new_changes \
    $old_length $new_length $old_longest $new_longest]

  # Stitch the new order
  set old_nets {}
  set net $start_net
  foreach flop $order {
    lappend old_nets [reconnect [$flop findITerm SI] $net]
    set net [[$flop findITerm QN] getNet]
  }
  lappend old_nets [reconnect $end $net]

  # Remove the buffers left on the old scan paths
  foreach name $old_nets {
    if {$name eq ""} {
      continue
    }
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      incr removed [remove_unloaded $old]
    }
  }
  dict set new_order $index $order
  lappend report_lines [format "%-6d %-9s %6d  %-12s %-12s %s" $index $clock [llength $order] \
    "scan_in\[$index\]" "scan_out\[$index\]" [[lindex $order end] getName]]
}
puts "scan restitch: buffers removed from the old scan paths: $removed"

# Trace the new chains again and hold them to the order
dict for {index order} $new_order {
  if {[trace_chain $index] ne $order} {
    error "chain $index does not trace as stitched"
  }
}
puts "scan restitch: every chain traces as stitched"

# Write the chain report
set report [open $report_path w]
puts $report [format "%-6s %-9s %6s  %-12s %-12s %s" chain clock flops "scan in" "scan out" "last flop"]
puts $report [join $report_lines "\n"]
close $report
puts [exec cat $report_path]

# Write the database back when run on its own
if {$restitch_alone} {
  write_db $::env(BUILD)/5_cts.odb
}
