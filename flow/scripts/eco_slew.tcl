# Slew stage (5_3_slew): the judgement of the routed block and the repair of the nets over a limit
# eco.tcl sources this file when ECO_MOVES=slew, so that the ECO's other stages do not depend on it.

# Judge the routed block's slew and capacitance before any change
# The count is of pins over their Liberty limits at any corner, on the extracted parasitics of the
# routes as they stand. With none over, the block is written unchanged and the session ends.
proc slew_judge {} {
  global block corners summary slew_nets
  if {![file exists $::env(ECO_SPEF)]} {
    error "no extracted parasitics in $::env(ECO_SPEF)"
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set slew_over [sta::max_slew_violation_count]
  set cap_over [sta::max_capacitance_violation_count]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 20 -no_line_splits
  set text [sta::redirect_string_end]
  set line "Routed block: $slew_over pins over the slew limit, $cap_over over the capacitance limit"
  puts $line
  puts $text
  set stream [open $summary a]
  puts $stream $line
  puts $stream $text
  close $stream
  if {$slew_over == 0 && $cap_over == 0} {
    write_db $::env(ECO_OUTPUT)
    puts "No pin over its limit: the block is written unchanged"
    exit 0
  }
  if {!$::env(ECO_SLEW_REPAIR)} {
    error "$slew_over pins over the slew limit and $cap_over over the capacitance limit after the last repair round"
  }

  # Note the nets of the pins over a limit at any corner, for the repair below
  set slew_nets [dict create]
  foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -scenes $corner -violators -max_count 1000000 -no_line_splits
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
          error "slew stage: no pin $pin_name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
          error "slew stage: pin $pin_name is on no net"
        }
        dict set slew_nets [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  if {![dict size $slew_nets]} {
    error "slew stage: pins over a limit were counted, but none was listed"
  }
  puts "Nets with a pin over a limit: [join [dict keys $slew_nets] {, }]"
}

# Repair the nets that have a pin over a limit on the released routes, and no other
# repair_design judges a net on a placement estimate of its wire once the estimate is the
# parasitics source, so it left a 110 um net that read 361 ps on its routes as it was (r25's
# block, where the estimate of that net was under the limit). Every other net is held here, and
# the nets judged over a limit are buffered wherever their wire is longer than ECO_SLEW_WIRE_UM
# and sized to ECO_SLEW_REPAIR_MARGIN percent inside the limits on the estimate.
proc slew_repair {} {
  global block slew_nets
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $slew_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "Nets held from the repair: [llength $held_nets]"
  repair_design -max_wire_length $::env(ECO_SLEW_WIRE_UM) -slew_margin $::env(ECO_SLEW_REPAIR_MARGIN) \
    -cap_margin $::env(ECO_SLEW_REPAIR_MARGIN) -verbose
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
