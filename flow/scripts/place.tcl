# ============================================================================
# place.tcl    Placement, scan stitching and electrical repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 4_pdn

# ----------------------------------------------------------------------------
# Ties, buffers and ports
# ----------------------------------------------------------------------------

# Each constant input gets a tie cell of its own beside it, so that no tie
# net runs across the die (the SRAM write masks are tied).
repair_tie_fanout -separation 0 [get_lib_pins */$tie_cell/LO]
repair_tie_fanout -separation 0 [get_lib_pins */$tie_cell/HI]

# Synthesis buffers are removed, and the timing-driven placer buffers again
# where the placement needs it.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# High-fanout nets such as the scan enable and a synchronized reset, with
# over 5,000 pins each, are buffered as trees before placement. Unbuffered,
# they made every repair pass of the placer re-reduce their wires, for most
# of an hour.
repair_design -pre_placement

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability-driven placement inflated the cells of a flat block with
# SRAMs and packed the rest, so it is left off. The density of the design
# configuration leaves room for the buffers of repair and of the clock tree.
global_placement -timing_driven -density $place_density
save_stage 5_1_global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join $scripts_dir scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# After repair, so that the islands also reach the buffers of long wires
source [file join $scripts_dir spares.tcl]

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# A tie cell beside some cells breaks the n-well spacing rule, so it keeps
# a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring

# ----------------------------------------------------------------------------
# Setup repair to the placement guard band
# ----------------------------------------------------------------------------

# The band covers the slack that the placed estimate loses by sign-off,
# as derived in the specification (stage guard bands).
set setup_margin [setting PLACE_SETUP_MARGIN $place_setup_band]
set repair_margin [expr {$setup_margin + $place_band_extra}]

# Legalization takes back part of the repair, so the repair aims above the
# band and runs again on the legal placement.
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $repair_margin -repair_tns 100
  if {[remove_repair_chains]} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $repair_margin -repair_tns 100 -skip_buffering
  }
  detailed_placement
}
check_placement -verbose

# Repair and stitching added cells, whose supply pins join the rails here
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set report [file join $reports_dir 5_place_timing.rpt]
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -scenes ff -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [format "place setup ss  wns %.3f band %.2f" \
  [sta::time_sta_ui [sta::worst_slack_scene ss max]] $setup_margin]
puts "place: setup at ss, hold at ff"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -scenes ss -path_delay max -format end -group_path_count 5
report_checks -scenes ff -path_delay min -format end -group_path_count 5
report_design_area

save_stage 5_place
