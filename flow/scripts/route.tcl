# ============================================================================
# route.tcl    Detailed route and fill
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 6_3_antenna
set_thread_count [setting ROUTE_THREADS 8]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_args [list -output_drc $reports_dir/route_drc.rpt -verbose 1]

detailed_route {*}$route_args

# Rerouted nets can break the antenna rule again, so each round of diodes is
# routed afresh.
set repair_congestion [expr {$antenna_allow_congestion ? "-allow_congestion" : ""}]
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas {*}$repair_congestion
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "route drc [drt::detailed_route_num_drvs]"
puts "route antennas [check_antennas -report_file $reports_dir/antenna_route.rpt]"

# Timing here rests on the Steiner estimate that the global-route stages
# time with. The estimate from the global route adds a met1 wire at every pin
# and read r10's routed block 1.2 ns slower than that (-0.710 ns at ss). The
# ECO stage extracts the wiring.
estimate_parasitics -placement
puts [format "route setup ss  wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]]
puts [format "route hold  ff  wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ff min]]]

save_stage 6_4_route
