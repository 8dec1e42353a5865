# ============================================================================
# rc_correlation.tcl    Global-route parasitics and slack against sign-off
# ============================================================================

# Usage: tclsh scripts/rc_correlation.tcl
# Exits with 1 when a figure misses its limit or an input is missing.
source [file join [file dirname [info script]] stage_runs.tcl]

# The global route compared is the one that the detailed router follows,
# saved by the antenna stage. The antenna stage repairs the global route
# stage's own database again, which on run r08 changed the pins of 7% of
# the nets over 50 um. The estimate is the Steiner one that those stages
# time with. GLOBAL_STAGE and GLOBAL_PARASITICS select another stage or
# estimate.
set global_stage      [env_or GLOBAL_STAGE      6_3_antenna]
set global_parasitics [env_or GLOBAL_PARASITICS placement]
set routed    [stage_tables $global_stage $global_parasitics]
set extracted [stage_tables 6_final extracted]

# Pin capacitance per net, for the whole-net figure, from the final
# database at the slow corner
set pin_caps [file join $extracted pin_caps.txt]
set final_db [file join $results_dir 6_final.odb]
if {![file readable $pin_caps] || [file mtime $pin_caps] < [file mtime $final_db]} {
  set ::env(PIN_CAPS)    $pin_caps
  set ::env(RESULTS_DIR) $results_dir
  set ::env(STAGE)       6_final
  if {[catch {exec openroad -exit -no_init -threads $threads scripts/pin_caps.tcl 2>@1} message]} {
    fail "pin capacitance session failed: $message"
  }
}

set guides {}
if {$global_parasitics eq "global_routing"} {
  set guides [list --guides $routed/guides.txt]
}

# Capacitance limit on nets over 50 um, slack limit as a share of each
# endpoint's clock period
exit [figures correlate \
  --wires         $extracted/wires.txt \
  --estimated     $routed/parasitics.spef \
  --extracted     $extracted/parasitics.spef \
  --early-pins    $routed/pins.txt \
  --late-pins     $extracted/pins.txt \
  --early-slack   $routed/slack.txt \
  --late-slack    $extracted/slack.txt \
  --min-length    50 \
  --min-nets      1000 \
  --min-same      90 \
  --cap-tolerance 10 \
  --cap-share     90 \
  --endpoints     500 \
  --slack-share   5 \
  --pin-caps      $pin_caps \
  {*}$guides]
