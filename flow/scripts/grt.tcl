# ============================================================================
# grt.tcl    Global route and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 6_1_cts

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# The lower layers lose more capacity, because the rails, the SRAM pins and
# the pin access crowd them. These are set here and not before placement,
# since the placer reads them too and would inflate every cell.
dict for {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A few overflowing gcells are left to the detailed router, and the final
# congestion report in the log counts them.
pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $reports_dir/congestion_grt.rpt \
  -allow_congestion \
  -verbose

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------

set setup_margin [setting GRT_SETUP_MARGIN $grt_setup_band]
set hold_margin  [setting HOLD_MARGIN      $hold_margin]

set_placement_padding -masters $tie_cell -left 1 -right 1

# Timing here uses the Steiner estimate on the fitted layer table, not the
# global-route estimate, which joins every pin to its gcell centre by a met1
# wire (3.6 um a pin) and read the 500 worst endpoints 1.1 ns slow on run r08.
# Slew and capacitance are repaired on the global-route estimate instead:
# the Steiner tree ignores the detours around the SRAMs, and on r10, repaired
# on it, 1,361 pins broke the slew limit once extracted, at up to 1.0 ns where
# the Steiner estimate read 0.4 and the global route 0.9 to 1.07 (nets of
# 0.09 pF by Steiner and 0.21 to 0.24 pF as routed). The margins leave room
# for the diodes, so that the ECO stage finds little left.
# The incremental route starts before each repair, so that the router
# follows the nets that the repair creates. Started after it, with the
# Steiner estimate, legalization crashed in the router's callback on r10.
# Every incremental call repeats -allow_congestion of the first route,
# since each call resets the router's permission to hold a congested route
# and it then holds none (the antenna stage of release run r16).
global_route -start_incremental -allow_congestion
if {![grt::have_routes]} {
  error "grt: the router holds no global routes for the repair"
}
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -allow_congestion

global_route -start_incremental -allow_congestion
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/congestion_grt_repaired.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts [format "grt setup ss  wns %.3f tns %.3f band %.2f" \
  [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]] $setup_margin]
puts [format "grt hold  ff  wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ff min]]]
report_checks -scenes ss -path_delay max -group_path_count 500 -format end \
  > $reports_dir/timing_grt_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 500 -format end \
  > $reports_dir/timing_grt_hold.rpt

# Electrical misses on the estimate that the repair used
estimate_parasitics -global_routing
puts "grt electrical on the global-route estimate"
report_check_types -max_slew -max_capacitance -max_fanout -violators
estimate_parasitics -placement

# Congestion map, in a session with the GUI (openroad -gui, offscreen)
if {[gui::enabled]} {
  set die [[ord::get_db_block] getDieArea]
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::dump_heatmap Routing $reports_dir/congestion_grt.csv
  save_image -resolution 2 \
    -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    $reports_dir/congestion_grt.png
}

save_stage 6_2_grt
