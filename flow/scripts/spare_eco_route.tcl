# ============================================================================
# spare_eco_route.tcl    Routing of a change's nets below held layers
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set eco_dir  [setting ECO_RESULTS ""]
set top      [setting ECO_TOP_LAYER met3]
set_thread_count [setting ROUTE_THREADS 8]

# Every other net is special wiring in this DEF, so the routers see it as
# fixed metal and change none of it. The odb reader stops on this DEF, so
# the session starts from LEF and DEF.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $eco_dir/eco_held.def

# A pin via must lie inside its pin on li1, so that the li1 mask stays as
# it is.
set_routing_layers -signal met1-$top -clock met1-$top
set via_in_pin [list -via_in_pin_bottom_layer li1 -via_in_pin_top_layer li1]
pin_access {*}$via_in_pin
global_route -congestion_iterations 30
detailed_route -output_drc $eco_dir/eco_route_drc.rpt -verbose 1 {*}$via_in_pin \
  -droute_end_iter [setting ECO_ROUTE_ITERATIONS 64]

set violations [drt::detailed_route_num_drvs]
puts "eco route drc $violations"
write_def $eco_dir/eco_routed.def
if {$violations > 0} {
  error "routing of the change's nets left $violations violations"
}
