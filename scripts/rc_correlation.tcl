# ============================================================================
# rc_correlation.tcl    Global-route parasitics and slack against sign-off
# ============================================================================

# Usage: tclsh scripts/rc_correlation.tcl
# Exits with 1 when a figure misses its limit or an input is missing.
source [file join [file dirname [info script]] stage_runs.tcl]

# Global route as saved by its stage, and the signed database extracted
# with the rules of the slow view
set routed    [stage_tables 6_2_grt global_routing]
set extracted [stage_tables 6_final extracted]

# Capacitance limit on nets over 50 um, slack limit as a share of each
# endpoint's clock period
exit [figures correlate \
  --wires         $extracted/wires.txt \
  --estimated     $routed/parasitics.spef \
  --extracted     $extracted/parasitics.spef \
  --guides        $routed/guides.txt \
  --early-slack   $routed/slack.txt \
  --late-slack    $extracted/slack.txt \
  --min-length    50 \
  --min-nets      1000 \
  --cap-tolerance 10 \
  --cap-share     90 \
  --endpoints     500 \
  --slack-share   5]
