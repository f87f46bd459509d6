# Post-route timing ECO, second session: apply the threshold swaps to the routed block

# eco.tcl lists the swaps that repair_timing chose (reports/5_2_eco_swaps.txt, one
# "instance master" a line). This session reads the routed block afresh, with no global
# route started, swaps each cell's master, and writes the ECO's database. A swap must keep
# the cell's size, pins and routing obstructions, and every wire must stay as routed.
# It then swaps the drivers of pins over the slew target to a faster threshold, on the
# routed parasitics, which a swap leaves as they are.

source $::env(SCRIPTS_DIR)/settings.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports
set summary $::env(ECO_SUMMARY)
source $::env(SCRIPTS_DIR)/eco_common.tcl

# Note every signal net's wire as routed, by the number of entries in its encoding
proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return NULL
  }
  return [$wire count]
}
set routed_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_wires [$net getName] [wire_state $net]
  }
}

# Apply the swaps
set list_file $reports/5_2_eco_swaps.txt
if {![file exists $list_file]} {
  error "no list of threshold swaps in $list_file"
}
set stream [open $list_file]
set entries [split [string trim [read $stream]] \n]
close $stream
set swapped 0
foreach entry $entries {
  if {$entry eq ""} {
    continue
  }
  if {[llength $entry] != 2} {
    error "unparsed line in $list_file: $entry"
  }
  lassign $entry name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(ECO_INPUT)"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[master_shape [$inst getMaster]] ne [master_shape $master]} {
    error "$name: $master_name differs from [[$inst getMaster] getName] in size, pins or obstructions"
  }
  if {![$inst swapMaster $master]} {
    error "$name: swap to $master_name refused"
  }
  incr swapped
}

# Time the swapped block on the routed parasitics
set corners $::env(ECO_CORNERS)
source $::env(SCRIPTS_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Pins over a slew limit at any corner, parsed from the timer's report
proc slew_violators {} {
  set pins [dict create]
  foreach corner $::corners {
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $corner -violators -max_count 1000000 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
        dict set pins $pin 1
      } elseif {[regexp {VIOLATED} $line]} {
        error "unparsed slew report line: $line"
      }
    }
  }
  return [dict keys $pins]
}

# Worst hold slack through a pin over every corner, or an empty string where no path runs
proc hold_slack_through {pin} {
  set worst ""
  foreach corner $::corners {
    foreach path [find_timing_paths -through [get_pins $pin] -scenes $corner -path_delay min] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Swap the drivers of slow pins to a faster threshold
# r16's sign-off read 51 pins over the 320 ps slew limit at SS, each within 46 ps, on nets
# that no stage after detailed routing may rebuffer without a new route (the full ECO does
# not route, r14). A faster driver of the same size keeps every wire. The pass works to
# ECO_SLEW_TARGET (ps), below the limit, since a swapped driver's load pins differ in how
# much of their slew comes from the wire. Registers, clock gates and clock buffers keep
# their threshold, since the tree is balanced with it. A swap that lowers the hold slack
# through the cell below ECO_HOLD_MARGIN is undone. On r16's block, 19 swaps took SS from
# 51 pins to 34 (worst 366.1 to 350.1 ps) and FF from 30 to 18; swapping the drivers of the
# swapped drivers' inputs as well (17 more) changed no count, so the rest are wire-bound.
set slew_target $::env(ECO_SLEW_TARGET)
set_max_transition $slew_target [current_design]
set slew_swaps 0
set slew_kept {}
set slew_undone 0
set slew_skipped [dict create]
set tried [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set drivers [dict create]
  foreach pin [slew_violators] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      dict set slew_skipped $pin "no net"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      dict set slew_skipped $pin "driven by a port"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set inst [sta::sta_to_db_inst $cell]
    dict set drivers [$inst getName] [get_full_name $driver]
  }
  set swapped_round 0
  dict for {inst_name driver_name} $drivers {
    if {[dict exists $tried $inst_name]} {
      continue
    }
    dict set tried $inst_name 1
    set inst [$block findInst $inst_name]
    set old_master [$inst getMaster]
    set old_name [$old_master getName]
    if {[$old_master isSequential] || [string match ICG* $old_name] ||
        [string match clock_* $inst_name] || [string match clkbuf* $inst_name]} {
      dict set slew_skipped $inst_name "register or clock cell"
      continue
    }
    if {![regsub {_ASAP7_75t_L$} $old_name {_ASAP7_75t_SL} new_name]} {
      dict set slew_skipped $inst_name "no faster threshold than $old_name"
      continue
    }
    set new_master [$db findMaster $new_name]
    if {$new_master eq "NULL" || [master_shape $old_master] ne [master_shape $new_master]} {
      dict set slew_skipped $inst_name "no $new_name of the same shape"
      continue
    }
    set before [hold_slack_through $driver_name]
    if {![$inst swapMaster $new_master]} {
      error "$inst_name: swap to $new_name refused"
    }
    set after [hold_slack_through $driver_name]
    if {$after ne "" && $before ne "" && $after < $::env(ECO_HOLD_MARGIN) && $after < $before} {
      $inst swapMaster $old_master
      incr slew_undone
      continue
    }
    incr slew_swaps
    incr swapped_round
    lappend slew_kept "$inst_name $new_name"
  }
  puts "Slew swaps, round $round: $swapped_round"
  if {!$swapped_round} {
    break
  }
}
# Back to the Liberty limits (320 ps), which the timer takes where they are tighter
set_max_transition 1000000 [current_design]
set line "Slew swaps to a faster threshold: $slew_swaps kept, $slew_undone undone for hold, [dict size $slew_skipped] drivers or pins left"
puts $line
dict for {name reason} $slew_skipped {
  puts "  left: $name ($reason)"
}
set stream [open $summary a]
puts $stream $line
foreach swap $slew_kept {
  puts $stream "  slew swap: $swap"
}
close $stream

# Every wire must stand as routed
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $routed_wires $name] || [dict get $routed_wires $name] ne [wire_state $net]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the swaps changed the wires of [llength $changed] nets, such as [lrange $changed 0 4]"
}
set line "Threshold swaps applied to the routed block: $swapped for setup and $slew_swaps for slew, every wire as routed"
puts $line
set stream [open $summary a]
puts $stream $line
close $stream
write_db $::env(ECO_OUTPUT)

# Report on the routed parasitics, which the swaps leave as they are
report_eco "after the ECO"
