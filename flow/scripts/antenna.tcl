# ============================================================================
# antenna.tcl    Antenna diodes and repair with them in place
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage 6_2_grt
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The same resources as the global route stage, which is routed again here
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Where the configuration lets the repair's own routes end congested, the
# first route also reports its congestion.
set route_report {}
set repair_congestion {}
if {$antenna_allow_congestion} {
  set route_report [list -congestion_report_file $reports_dir/congestion_antenna.rpt -verbose]
  set repair_congestion -allow_congestion
}

pin_access
global_route -congestion_iterations 30 -allow_congestion {*}$route_report
puts "antenna: [check_antennas] nets before repair"

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# The short nets at the SRAM pins are dont_touch, which the diode insertion
# refuses, so the flag is lifted around it.
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
      lappend sram_nets [$net getName]
    }
  }
}
unset_dont_touch [get_nets $sram_nets]
repair_antennas -iterations 5 -ratio_margin 30 {*}$repair_congestion
set_dont_touch [get_nets $sram_nets]

# ----------------------------------------------------------------------------
# Repair with the diodes
# ----------------------------------------------------------------------------

# The diodes load their nets, so slew, setup and hold are repaired again.
set setup_margin [setting GRT_SETUP_MARGIN $grt_setup_band]
set hold_margin  [setting HOLD_MARGIN      $hold_margin]

set_placement_padding -masters $tie_cell -left 1 -right 1
# Slew and capacitance on the global-route estimate, timing on the Steiner
# estimate, as in the global-route stage.
#
# Each call of global_route sets the router's permission to end with congestion
# from its own flags, and the router holds no routes for the estimate while
# its route is congested without that permission. The incremental calls
# therefore repeat -allow_congestion of the first route: on release run
# r16, whose first route here ended with congestion, the incremental start
# without it left no routes for the estimate (EST-0005). The router also
# starts afresh when a net has detailed wires, so any wires that the antenna
# check leaves are removed first (none on r16 or r17). Should the routes
# still be missing, the stage stops: routing the nets again would drop the
# jumpers of the diode rounds (235 nets over the ratio on r16's database,
# against 6 with the routes kept).
set left_wires 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr left_wires
  }
}
puts "antenna: $left_wires nets with wires left by the repair, removed"
global_route -start_incremental -allow_congestion
if {![grt::have_routes]} {
  error "antenna: the router holds no global routes after the diode rounds"
}
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports_dir/congestion_antenna.rpt
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts "antenna: [check_antennas -report_file $reports_dir/antenna_grt.rpt] nets after repair"
estimate_parasitics -placement
puts [format "antenna setup ss  wns %.3f tns %.3f band %.2f" \
  [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]] $setup_margin]
puts [format "antenna hold  ff  wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ff min]]]
report_checks -scenes ss -path_delay max -group_path_count 500 -format end \
  > $reports_dir/timing_antenna_setup.rpt
report_checks -scenes ff -path_delay min -group_path_count 500 -format end \
  > $reports_dir/timing_antenna_hold.rpt

# Electrical misses on the estimate that the repair used
estimate_parasitics -global_routing
puts "antenna electrical on the global-route estimate"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 6_3_antenna
