# Global route

source $::env(SCRIPTS_DIR)/settings.tcl
read_db $::env(BUILD)/5_cts.odb
source $::env(SCRIPTS_DIR)/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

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

# Count the overflowing global cells in a congestion report
# Entries on a routing layer are overflow of the final routes. Entries without a layer
# ("on Layer -") come from the two-dimensional stage and are reported but not counted,
# since the router's final congestion table showed no overflow beside them.
proc report_overflow {stage file} {
  set layered 0
  set planar 0
  if {[file exists $file]} {
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {[regexp {on Layer (\S+)} $line -> layer]} {
        if {$layer eq "-"} {
          incr planar
        } else {
          incr layered
        }
      }
    }
    close $stream
  }
  puts "Global route $stage: $layered overflowing cells on routing layers, $planar without a layer, in [file tail $file]"
  return $layered
}

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}
set_global_routing_layer_adjustment ${min_routing_layer}-${max_routing_layer} $::env(GRT_ADJUSTMENT)

set reports $::env(BUILD)/reports
set congestion $reports/5_1_grt_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $congestion -verbose
set overflow [report_overflow "first pass" $congestion]

# Time on the routes
estimate_parasitics -global_routing
report_timing_summary "after global route"

# Hold the clock tree in place
# In r06, legalising the repair moved cells by up to 11 um, and after the reroute the worst
# hold went from -4 ps on the repaired estimate to -56 ps, mostly on gated branches.
proc hold_clock_tree {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clock_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  puts "Clock tree cells held in place: $count"
}
hold_clock_tree

# Repair on the global routes
global_route -start_incremental
# Repair to a slew margin, since the routed clone enable nets read slower than their estimate (r10)
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose
# Go on to the database and reports when the cap is reached (RSZ-0060), so the miss can be
# examined. The error stays in the log, and make fails the stage on it.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
  puts "Hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
set repaired_congestion $reports/5_1_grt_congestion_repair.rpt
file delete $repaired_congestion
global_route -end_incremental -congestion_report_file $repaired_congestion
set overflow [report_overflow "after repair" $repaired_congestion]

# Repair hold on the current global routes, legalise, reroute what changed and count the overflow
# Reaching the buffer cap (RSZ-0060) is reported and the stage goes on; the error stays in the log.
proc repair_hold_rerouted {stage congestion} {
  global_route -start_incremental
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "Hold repair stopped: $message"
  }
  detailed_placement
  check_placement -verbose
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  return [report_overflow $stage $congestion]
}

# Repair hold once more on the rerouted nets
estimate_parasitics -global_routing
report_timing_summary "after global route and the first repair"
set overflow [repair_hold_rerouted "after the second repair" $repaired_congestion]

# Route the whole block globally once more
# The incremental reroutes after repair left long detours on nets such as the clock-gate
# clones' SE nets (512 ps of slew at SS on r12's global routes) and test_mode (750 ps),
# where a fresh global route of the same database gave at most 328 ps. The detailed router
# follows these guides, so they are made afresh.
file delete $repaired_congestion
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $repaired_congestion
set overflow [report_overflow "afresh after repair" $repaired_congestion]

# Repair hold on the fresh routes, which moved the worst to -5.2 ps at FF (trial on r12's tree)
estimate_parasitics -global_routing
set overflow [repair_hold_rerouted "after the hold repair on the fresh routes" $repaired_congestion]

# Picture the congestion
save_image -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $reports/5_1_grt_congestion.png

estimate_parasitics -global_routing
report_timing_summary "after global route and repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 > $reports/5_1_grt_hold_fast.rpt
report_design_area

# Keep a congested result under another name, so that make does not take it as done
if {$overflow} {
  write_db $::env(BUILD)/5_1_grt_congested.odb
  error "global route leaves $overflow congested areas, see $repaired_congestion"
}
write_db $::env(BUILD)/5_1_grt.odb
