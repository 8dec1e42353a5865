# ============================================================================
# rc_fit.tcl    Per-layer wire RC fitted to extraction
# ============================================================================

# Usage: tclsh scripts/rc_fit.tcl
# RCX_CORNER selects the rules (default max, the rules of the slow sign-off
# view). The proposed table is printed, and layer_rc.tcl is left as it is.
source [file join [file dirname [info script]] stage_runs.tcl]

set stage [env_or FIT_STAGE 6_final]
set tables [stage_tables $stage extracted]

# The fit is repeated on the lengths of the global-route guides where that
# database exists, to show what the estimate at that stage would need.
set guides {}
if {[file readable [file join $results_dir 6_2_grt.odb]]} {
  set guides [list --guides [stage_tables 6_2_grt global_routing]/guides.txt]
}

# Nets of 50 um or less are left out, because pin access sets their
# capacitance more than the wire does.
exit [figures fit \
  --wires  $tables/wires.txt \
  --spef   $tables/parasitics.spef \
  --table  flow/platform/layer_rc.tcl \
  --stage  $stage \
  --rules  $rcx_corner \
  --min-length 50 \
  {*}$guides]
