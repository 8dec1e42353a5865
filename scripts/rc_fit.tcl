# ============================================================================
# rc_fit.tcl    Per-layer wire RC fitted to extraction
# ============================================================================

# Usage: tclsh scripts/rc_fit.tcl
# RCX_CORNER selects the rules (default max, the rules of the slow sign-off
# view) and FIT_RUN names the run in the table's heading. The proposed table
# is printed, and layer_rc.tcl is left as it is.
source [file join [file dirname [info script]] stage_runs.tcl]

set stage        [env_or FIT_STAGE    6_final]
set global_stage [env_or GLOBAL_STAGE 6_3_antenna]
set tables [stage_tables $stage extracted]

# The fit is repeated on the lengths of the global-route guides, pin stubs
# included, to show what the estimate at that stage would need. Only nets
# whose pins are the same at both stages enter it.
set guides {}
if {[file readable [file join $results_dir $global_stage.odb]]} {
  set routed [stage_tables $global_stage global_routing]
  set guides [list --guides $routed/guides.txt --guide-pins $routed/pins.txt --guide-stage $global_stage]
}

# Nets of 50 um or less are left out, because pin access sets their
# capacitance more than the wire does.
exit [figures fit \
  --wires  $tables/wires.txt \
  --spef   $tables/parasitics.spef \
  --pins   $tables/pins.txt \
  --table  flow/platform/layer_rc.tcl \
  --stage  $stage \
  --run    [env_or FIT_RUN "this build"] \
  --rules  $rcx_corner \
  --min-length 50 \
  {*}$guides]
