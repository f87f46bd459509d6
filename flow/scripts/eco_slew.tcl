# Slew stage (5_3_slew): the judgement of the routed block and the repair of the nets over a limit
# and of hold misses. eco.tcl sources this file when ECO_MOVES=slew, so that the ECO's other stages do
# not depend on it.

# Judge the routed block's slew, capacitance and hold before any change
# The count is of pins over their Liberty limits, and of hold endpoints under zero slack, at any
# corner, on the extracted parasitics of the routes as they stand. The ECO route stage repairs hold
# to a margin on estimated wires, and its route can still leave an endpoint short (r26: -2.8 ps at
# FF). With nothing over and no hold miss, the block is written unchanged and the session ends.
proc slew_judge {} {
  global block corners summary slew_nets hold_misses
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
  set hold_misses 0
  set hold_lines {}
  foreach corner $corners {
    set failing [find_timing_paths -scenes $corner -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst ""
    foreach path [find_timing_paths -scenes $corner -path_delay min] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    incr hold_misses [llength $failing]
    lappend hold_lines [format "hold at %s: WNS %s ps, %d endpoints under zero" $corner \
      [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [llength $failing]]
  }
  set line "Routed block: $slew_over pins over the slew limit, $cap_over over the capacitance limit, $hold_misses hold misses ([join $hold_lines {; }])"
  puts $line
  puts $text
  set stream [open $summary a]
  puts $stream $line
  puts $stream $text
  close $stream
  if {$slew_over == 0 && $cap_over == 0 && $hold_misses == 0} {
    write_db $::env(ECO_OUTPUT)
    puts "No pin over its limit and no hold miss: the block is written unchanged"
    exit 0
  }
  if {!$::env(ECO_SLEW_REPAIR)} {
    error "$slew_over pins over the slew limit, $cap_over over the capacitance limit and $hold_misses hold misses after the last repair round"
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
  if {($slew_over || $cap_over) && ![dict size $slew_nets]} {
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
  global block slew_nets hold_misses
  if {$hold_misses} {
    # Hold first, on every endpoint under zero at any corner, to ECO_HOLD_MARGIN ps
    repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) \
      -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
  }
  if {![dict size $slew_nets]} {
    return
  }

  # Give each input port whose net is over a limit a buffer beside its pin
  # repair_design leaves a net that an input port drives as it is, and buffer_ports skips an input
  # under case analysis (r26: test_mode, 372 ps at three reset-bypass loads). The buffer takes every
  # load of the port's net, and its own net joins the nets that repair_design may buffer further.
  set master [[ord::get_db] findMaster $::env(ECO_SLEW_PORT_BUFFER)]
  if {$master eq "NULL"} {
    error "slew stage: no master $::env(ECO_SLEW_PORT_BUFFER)"
  }
  set port_count 0
  foreach name [dict keys $slew_nets] {
    set net [$block findNet $name]
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      }
    }
    if {$port eq ""} {
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $master slew_port_buffer_[incr port_count]]
    $buffer setSourceType TIMING
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block [$buffer getName]_net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    dict set slew_nets [$output getName] 1
    puts "Port [$port getName]: loads moved behind [$buffer getName] ($::env(ECO_SLEW_PORT_BUFFER))"
  }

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
