# Post-route timing ECO, second session: apply the threshold swaps to the routed block

# eco.tcl lists the swaps that repair_timing chose (reports/5_2_eco_swaps.txt, one
# "instance master" a line). This session reads the routed block afresh, with no global
# route started, swaps each cell's master, and writes the ECO's database. A swap must keep
# the cell's size, pins and routing obstructions, and every wire must stay as routed.

source $::env(SCRIPTS_DIR)/settings.tcl
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports
set summary $reports/5_2_eco.rpt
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
set line "Threshold swaps applied to the routed block: $swapped, every wire as routed"
puts $line
set stream [open $summary a]
puts $stream $line
close $stream
write_db $::env(BUILD)/5_2_eco.odb

# Report on the routed parasitics, which the swaps leave as they are
set corners $::env(ECO_CORNERS)
source $::env(SCRIPTS_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/5_route.spef
}
report_eco "after the ECO"
