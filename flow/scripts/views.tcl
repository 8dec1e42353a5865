# ============================================================================
# views.tcl    Hand-off views of the final layout at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner    [setting VIEW_CORNER ss]
set stage     [setting FINAL_STAGE 6_final]
set views_dir [setting VIEWS_DIR $results_dir/views]
file mkdir $views_dir

# Each corner is written in a session of its own. With both corners loaded,
# the fast view would get the slow corner's clock-to-output and hide hold
# misses at the chip level.
set liberty(tt) $platform_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [list $liberty($corner) {*}$sram_libs] {
  read_liberty $lib
}
read_db $results_dir/$stage.odb

# The constraints as sign-off reads them, in the functional mode. The clock
# ports are then left undriven, because the timing model would count their
# driving cell into every arc.
set ::clock_tree_built 1
read_sdc $func_sdc
set_drive 0 [get_ports {clk ring_clk}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Slow views take the maximum RC rules and fast views the minimum.
set rc_rules(ss) rules.openrcx.sky130A.max.calibre
set rc_rules(tt) rules.openrcx.sky130A.nom.calibre
set rc_rules(ff) rules.openrcx.sky130A.min.calibre

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx/$rc_rules($corner)
write_spef $views_dir/${design_name}_$corner.spef
read_spef $views_dir/${design_name}_$corner.spef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib

# The views that do not depend on the corner come with the slow one.
if {$corner eq "ss"} {
  write_abstract_lef $views_dir/$design_name.lef

  # Filler cells hold no devices, so the netlist leaves them out.
  write_verilog -remove_cells $filler_cells $views_dir/$design_name.v
  write_sdc -no_timestamp $views_dir/$design_name.sdc
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
source [file join $scripts_dir .. .. scripts clock_figures.tcl]
