# ============================================================================
# spare_eco_timing.tcl    Timing and electrical check of a metal change
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set eco_dir  [setting ECO_RESULTS ""]
set database [setting ECO_TIMING_DB $eco_dir/eco_edit.odb]
set wiring   [setting ECO_WIRING estimated]
set tag      [file rootname [file tail $database]]

set ::clock_tree_built 1
read_libraries
read_db $database
set ::flow_scan_free 1
read_sdc $flow_sdc
source $rc_script

# Before routing the change's nets are estimated from placement; after it
# the whole database is extracted, as sign-off does.
if {$wiring eq "estimated"} {
  estimate_parasitics -placement
} else {
  set prefix $eco_dir/${tag}_rc
  exec env EXTRACT_DB=$database EXTRACT_PREFIX=$prefix \
    openroad -exit -no_init -threads [setting ROUTE_THREADS 8] \
    [file join $scripts_dir extract.tcl] >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

set report $eco_dir/${tag}_timing.rpt
set output [open $report w]
set setup [sta::time_sta_ui [sta::worst_slack_scene ss max]]
set hold  [sta::time_sta_ui [sta::worst_slack_scene ff min]]
puts $output [format "setup ss wns %.3f tns %.3f" $setup \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]]
puts $output [format "hold  ff wns %.3f tns %.3f" $hold \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ff min]]]
close $output

# ----------------------------------------------------------------------------
# The change's cells and nets
# ----------------------------------------------------------------------------

set gates {}
set input [open $eco_dir/eco_gates.txt]
while {[gets $input line] >= 0} {
  if {[llength $line] >= 3} {
    lappend gates [lindex $line 2]
  }
}
close $input

foreach gate $gates {
  set output [open $report a]
  puts $output "== $gate"
  close $output
  report_checks -through [get_pins $gate/*] -path_delay max -corner ss \
    -format end -no_line_splits >> $report
  report_checks -through [get_pins $gate/*] -path_delay min -corner ff \
    -format end -no_line_splits >> $report
}
set violators_file $eco_dir/${tag}_violators.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $violators_file
set input [open $violators_file]
set violators [read $input]
close $input
set output [open $report a]
puts $output $violators
close $output
# Macro pins are held to the constraints' limit by sign-off, in place of
# their own (0.04 ns on the SRAMs), so they are left out here.
set count 0
set block [ord::get_db_block]
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)/[^/\s]+\s.*VIOLATED} $line -> instance_name]} {
    continue
  }
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    set instance [$block findInst [string map {[ \\[ ] \\]} $instance_name]]
  }
  if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
    continue
  }
  incr count
}
puts [format "eco timing (%s, %s wiring): setup ss %.3f ns, hold ff %.3f ns, %d slew, capacitance or fanout violations" \
  $tag $wiring $setup $hold $count]
puts "eco timing report $report"
if {$count > 0 || $setup < 0 || $hold < 0} {
  error "the change misses timing or electrical limits ($report)"
}
