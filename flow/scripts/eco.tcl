# Post-route timing ECO

# Time each step
set step_start [clock seconds]
set step_times {}
proc step_done {name} {
  set now [clock seconds]
  set seconds [expr {$now - $::step_start}]
  set ::step_start $now
  lappend ::step_times [format "%-40s %6d s" $name $seconds]
  puts "eco: $name took $seconds s"
}

source $::env(SCRIPTS_DIR)/settings.tcl

# ECO_MOVES=all repairs slew, capacitance, setup and hold with every move, reroutes what
# changed and writes ECO_OUTPUT (the stage 5_2_eco_route). ECO_MOVES=vt_swap repairs setup by
# threshold swaps alone: a swapped cell keeps its size, pins and place, so no wire changes.
# This session then only lists the swaps, and eco_swap.tcl applies them to the routed block in a
# session of its own, with no global or detailed routing, and swaps the drivers of slow pins to a
# faster threshold (the stage 5_2_eco). Both modes read the parasitics ECO_SPEF, extracted from
# ECO_INPUT in a session of its own.
#
# ECO_MOVES=slew repairs slew and capacitance alone, on every net of the block that is released,
# and reroutes only the nets that it changed (the stage 5_3_slew). It reads the last routed
# block's parasitics first, and when no pin is over its slew or capacitance limit at any corner
# it writes the block unchanged and exits 0. Otherwise, with ECO_SLEW_REPAIR=1 it repairs,
# reroutes and exits 4, so that make extracts the result and judges it again; with
# ECO_SLEW_REPAIR=0 (the last judgement) it stops with an error.
set eco_moves $::env(ECO_MOVES)
if {$eco_moves ni {all vt_swap slew}} {
  error "ECO_MOVES must be all, vt_swap or slew, not $eco_moves"
}
puts "ECO moves: $eco_moves"
read_db $::env(ECO_INPUT)
set corners $::env(ECO_CORNERS)
source $::env(SCRIPTS_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
step_done "read the database and libraries"

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
# The stage's name prefixes its route reports and logs
set stage $::env(ECO_STAGE)
set summary $::env(ECO_SUMMARY)
file delete $summary

# The slew stage judges the routed block before any change (eco_slew.tcl)
if {$eco_moves eq "slew"} {
  source $::env(SCRIPTS_DIR)/eco_slew.tcl
  slew_judge
}

source $::env(SCRIPTS_DIR)/eco_common.tcl
source $::env(SCRIPTS_DIR)/eco_split.tcl
set routed_cells [dict create]
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_state $inst]
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}
set routed_nets [dict create]
set wired_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      lappend wired_nets $net
    }
  }
}

# Take out fill and decap to free the rows for new cells
remove_fillers
set cells_before [llength [$block getInsts]]

# Run the placer once on the unchanged rows
# repair_tie_fanout, below, stops with signal 8 in the placer unless it has run in the session.
detailed_placement
step_done "note the routed block, remove fill"

# Read the routed block's parasitics at every corner
# The SPEF comes from a session of its own (extract.tcl), since extraction in this session
# dropped the router's patch wires from the database that the stage writes (r09: lvs failed
# on the ECO's block, and its detailed route rose to millions of violations).
# Estimating every net first and reading the SPEF over it left the estimate in force
# (setup -91 ps and fast hold -62 ps on r07, where sign-off has -153 and -9). Only the nets
# that the repairs change are estimated: from placement in repair_design, and on the
# incremental global routes in repair_timing, which switches to them on a routed block.
# The kit has one set of extraction rules, so every corner reads the same SPEF.
if {![file exists $::env(ECO_SPEF)]} {
  error "no extracted parasitics in $::env(ECO_SPEF)"
}
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
step_done "read the parasitics"

report_eco "before the ECO"
step_done "report before the ECO"

# Choose the nets to split, on the routed parasitics (eco_split.tcl)
if {$eco_moves eq "all"} {
  set se_chosen [split_select]
  step_done "choose the nets to split"
}

# Route changed nets globally as they change
# repair_timing needs the incremental global route on a routed block. Inside it, a threshold swap's nets lose their
# detailed wires too (r10: 118 nets of 51 swapped cells left open, r11), so vt_swap only
# lists its swaps in this session.
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $::env(GRT_ADJUSTMENT)
global_route -start_incremental
est::set_parasitics_src placement
step_done "start the incremental global route"

# Keep the repairs off the tie nets
# A constant net needs a tie cell beside each load, not buffers, so repair_tie_fanout splits it after the repairs.
set tie_masters [lmap port $::env(ECO_TIE_PORTS) {lindex [split $port /] 0}]
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $tie_masters} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend tie_nets [$net getName]
      }
    }
  }
}
puts "Tie nets held from repair: [llength $tie_nets]"
if {[llength $tie_nets]} {
  set_dont_touch [get_nets $tie_nets]
}

if {$eco_moves eq "all"} {
  # Split the chosen nets into compact groups, ahead of the repairs
  set line [split_scan_enable $se_chosen]
  set stream [open $summary a]
  puts $stream $line
  close $stream
  step_done "split the chosen nets"

  # Repair slew and capacitance on sign-off's parasitics
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  step_done "repair_design"

  # Repair setup, then hold, at every corner
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
  step_done "repair_timing -setup"
  repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  step_done "repair_timing -hold"
} elseif {$eco_moves eq "slew"} {
  slew_repair
  step_done "repair_design on the nets over a limit"
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -sequence vt_swap -skip_last_gasp -verbose
  step_done "repair_timing -setup, threshold swaps only"

  # Write the swaps for a session of their own, and write no database here
  # In this session the incremental global route takes the wires off the swapped cells'
  # nets (r10: 118 nets of 51 cells), and repair_timing stops with signal 11 without it
  # (r11). eco_swap.tcl applies the list to a fresh read of the routed block, where a swap
  # that keeps the cell's size, pins and obstructions leaves every wire as it is.
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_masters $name]} {
      error "threshold swaps added the cell $name"
    }
    set master [[$inst getMaster] getName]
    if {[dict get $routed_masters $name] eq $master} {
      continue
    }
    if {[dict get $routed_cells $name] ne [cell_state $inst]} {
      error "threshold swaps changed the size, pins or place of $name"
    }
    lappend swaps "$name $master"
  }
  set stream [open $reports/5_2_eco_swaps.txt w]
  puts $stream [join $swaps \n]
  close $stream
  set line "Threshold swaps listed for the second session: [llength $swaps]"
  puts $line
  set stream [open $summary a]
  puts $stream $line
  close $stream
  exit 0
}

# Give each load of a tie cell its own tie cell
# The slew stage leaves the tie cells as they are: repair_tie_fanout takes out and adds again
# every tie cell of the block (105 on r25), which would reroute all their nets.
if {[llength $tie_nets]} {
  unset_dont_touch [get_nets $tie_nets]
}
if {$eco_moves ne "slew"} {
  foreach port $::env(ECO_TIE_PORTS) {
    repair_tie_fanout -verbose $port
  }
  step_done "repair_tie_fanout"
}

# Legalise new and resized cells around the unchanged ones
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name] &&
      [dict get $routed_cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "Cells held in place: [llength $held]"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done "legalise"

# Find the nets whose pins were added, removed, moved or redrawn
set touched [dict create]
set changed_cells 0
set swapped_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [cell_state $inst]} {
    if {[dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
      incr swapped_cells
    }
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] &&
      (![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set line "Cells: $cells_before before, [llength [$block getInsts]] after, $changed_cells new, resized or moved, $swapped_cells swapped in place"
puts $line
set stream [open $summary a]
puts $stream $line
close $stream

# Destroy the touched nets' wires, so that the router connects them again
proc unroute {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}
if {$::env(ECO_UNROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set unrouted 0
dict for {name net} $touched {
  incr unrouted [unroute $net]
}
puts "Nets unrouted: $unrouted of [dict size $touched] touched ($::env(ECO_UNROUTE))"

# Unroute the nets of pins that stopped an earlier route
# The router can stop with DRT-1231 on a pin of an untouched net, whose old wire no longer
# reaches an access point, ten minutes or more into the route. Those pins are kept in a list
# beside the reports, so that a rerun of the stage unroutes their nets from the start.
set no_access $reports/${stage}_no_access.txt
proc unroute_pins {pins} {
  set count 0
  foreach pin $pins {
    set iterm [$::block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      incr count [unroute [$iterm getNet]]
    }
  }
  return $count
}
if {[file exists $no_access]} {
  set stream [open $no_access]
  set more [unroute_pins [split [string trim [read $stream]] \n]]
  close $stream
  incr unrouted $more
  puts "Nets unrouted for pins that stopped an earlier route: $more"
}
step_done "find and unroute the touched nets"

# Route the touched nets globally
set congestion $reports/${stage}_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
step_done "end the incremental global route"

# Count the nets that lost their wires without being touched
set lost 0
foreach net $wired_nets {
  if {[$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr lost
  }
}
puts "Untouched nets that lost their wires, routed again below: $lost"

# Fill every gap before routing
# Decap cells carry M1, so the router must see them, as in the first detailed route.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
step_done "fill"

# Route in detail on the guides
# On DRT-1231, add the pin to the list and stop with exit code 3, so that make runs the stage
# again and the new session unroutes the pin's net from the start. A second detailed_route
# in the same session rerouted the whole block (4.1 million violations after its first
# iteration on r09).
set drc_report $reports/${stage}_drc.rpt
set route_log $::env(BUILD)/logs/${stage}_drt.log
proc route_detail {} {
  detailed_route \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -output_drc $::drc_report \
    -output_maze $::env(BUILD)/logs/${::stage}_maze.log \
    -verbose 1
}
if {![dict size $touched] && !$unrouted} {
  puts "No net changed, so the routes stand"
  close [open $drc_report w]
} elseif {[catch {tee -file $route_log route_detail} message]} {
  set stream [open $route_log]
  set pins [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]] {
    set pin
  }]
  close $stream
  if {![llength $pins]} {
    error "detailed route stopped: $message"
  }
  set stream [open $no_access a]
  puts $stream [join $pins \n]
  close $stream
  puts "Detailed route stopped with DRT-1231 on [join $pins {, }]; the stage must run again"
  exit 3
}
step_done "detailed route"

# Count the router's remaining violations
set violations 0
set stream [open $drc_report]
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type} $line]} {
    incr violations
  }
}
close $stream
set line "Detailed route: $violations violations left, $unrouted nets unrouted"
puts $line
set stream [open $summary a]
puts $stream $line
close $stream
report_design_area

# Keep a result with violations under another name, so that make does not take it as done
set output $::env(ECO_OUTPUT)
if {$violations} {
  write_db [file rootname $output]_violations.odb
  error "detailed route leaves $violations violations, see $drc_report"
}

# Write the database; the next stage extracts it in a session of its own and reports on it
write_db $output
step_done "write the database"
if {$eco_moves eq "slew"} {
  set stream [open $summary a]
  puts $stream "\nStep times"
  foreach line $step_times {
    puts $stream $line
  }
  close $stream
  exit 4
}

# Add the step times to the summary
set stream [open $summary a]
puts $stream "\nStep times"
foreach line $step_times {
  puts $stream $line
}
close $stream
