# Procedures that the ECO stage's sessions share (eco.tcl and eco_swap.tcl)

# Report slack, slew and capacitance at every corner, into the log and the summary
proc report_eco {stage} {
  set lines {}
  foreach corner $::corners {
    foreach {delay check} {max Setup min Hold} {
      set failing [find_timing_paths -scenes $corner -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst ""
      foreach path [find_timing_paths -scenes $corner -path_delay $delay] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend lines "$check at $corner, $stage: no paths"
        continue
      }
      lappend lines [format "%s at %s, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
        $check $corner $stage $worst $total [llength $failing]]
    }
    foreach {kind label unit} {max_slew "Max slew" ps max_capacitance "Max capacitance" fF} {
      sta::redirect_string_begin
      report_check_types -$kind -scenes $corner -violators -max_count 1000000 -no_line_splits
      set text [sta::redirect_string_end]
      set count 0
      set worst 0.0
      foreach line [split $text \n] {
        if {[regexp {^\S+\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> limit value]} {
          incr count
          set worst [expr {max($worst, $value)}]
        }
      }
      lappend lines [format "%s at %s, %s: %d pins over the limit, worst %.1f %s" \
        $label $corner $stage $count $worst $unit]
    }
  }
  set stream [open $::summary a]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}

# Describe a master by its size, pins and obstructions
# A cell whose new master has the same description, such as a threshold swap, keeps its place and wires.
set master_shapes [dict create]
proc master_shape {master} {
  set name [$master getName]
  if {![dict exists $::master_shapes $name]} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shape [$mterm getName] [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    # Implant layers (LVTN, SLVTN and the like) tell the threshold flavours apart and carry no
    # wire, so only routing and cut obstructions count
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] ni {ROUTING CUT}} {
        continue
      }
      lappend shape OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict set ::master_shapes $name $shape
  }
  return [dict get $::master_shapes $name]
}

# Note every cell and every net's pins as routed
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
proc cell_state {inst} {
  list [master_shape [$inst getMaster]] [$inst getLocation] [$inst getOrient]
}
