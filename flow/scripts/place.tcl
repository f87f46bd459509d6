# Placement

source $::env(SCRIPTS_DIR)/settings.tcl
read_db $::env(BUILD)/3_scan.odb
source $::env(SCRIPTS_DIR)/libraries.tcl
read_sdc $::env(FLOW_SDC)
source $::env(RC_TCL)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R}
set_routing_layers -signal ${min_routing_layer}-${max_routing_layer} -clock M4-${max_routing_layer}

# Place globally, timing and routing driven
global_placement -timing_driven -routability_driven -density $place_density

# Stitch scan chains on the placed flops
source $::env(SCRIPTS_DIR)/scan_stitch.tcl
write_db $::env(BUILD)/4_1_global.odb

# Give each tie load its own tie cell
# Synthesis drives every constant from one TIEHI and one TIELO cell, whose nets then span the block.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalise
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $::env(BUILD)/4_place.odb

# Report utilization and timing at the slow corner
set reports $::env(BUILD)/reports
estimate_parasitics -placement
report_design_area

# Report setup at the slow corner by clock
# The summary of r09 and earlier parsed report_checks text, matched no line, and printed an
# empty WNS; the paths are now read from the timer itself.
proc report_clock_slack {clock} {
  set paths [find_timing_paths -path_group [list $clock] -scenes slow -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst_path [find_timing_paths -path_group [list $clock] -scenes slow -path_delay max]
  if {![llength $worst_path]} {
    error "no setup path in the group $clock"
  }
  puts [format "Setup at slow corner, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock \
    [get_property $worst_path slack] $total [llength $paths]]
}
report_clock_slack clk_core
report_clock_slack clk_fab
report_tns -digits 1
report_wns -digits 1
report_checks -corner slow -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/4_place_setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 > $reports/4_place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow

# Picture the placement
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/4_place.png

# Estimate congestion by global routing, without saving the routes
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
