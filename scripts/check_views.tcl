# ============================================================================
# check_views.tcl    Timing model against the netlist at the ports
# ============================================================================

# CHECK_SIDE=netlist times the netlist view with its SPEF and writes the port
# figures. CHECK_SIDE=model times the LEF and Liberty views as a macro in a
# wrapper under the same conditions and compares. CHECK_SIDE=constraints
# reads a mode's SDC view (CHECK_MODE) on the netlist. VIEWS_DIR names the
# views, CHECK_CORNER the corner.
source [file join [file dirname [info script]] .. flow scripts settings.tcl]

set side      [setting CHECK_SIDE   ""]
set corner    [setting CHECK_CORNER ss]
set views_dir [setting VIEWS_DIR    $results_dir/views]
set tolerance [setting CHECK_TOLERANCE 0.010]
set figures   $reports_dir/check_views_$corner.txt

proc view {name} {
  set path [file join $::views_dir $name]
  if {![file exists $path] || [file size $path] == 0} {
    puts "check_views: FAIL, $path is missing or empty"
    exit 1
  }
  return $path
}

proc fail {message} {
  puts "check_views $::corner: FAIL, $message"
  exit 1
}

if {![info exists liberty($corner)]} {
  fail "no corner $corner"
}

# ----------------------------------------------------------------------------
# Port conditions
# ----------------------------------------------------------------------------

# Functional clocks of design.json, each named after its port
set clock_periods {}
foreach clock [dict get $description clocks] {
  dict set clock_periods [dict get $clock port] [dict get $clock period_ns]
}
if {![dict size $clock_periods]} {
  fail "design.json names no clock"
}

# Both sides see the specification's driver and load on every port, with no
# uncertainty, derate or exception, as the model was made.
proc port_conditions {} {
  dict for {port period} $::clock_periods {
    create_clock -name $port -period $period [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  lassign $::view_driver driver_cell driver_pin
  set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
  set_load $::view_load [all_outputs]
}

# Worst slack at every port for each edge of the port, with zero port delays
# against one clock at a time. A port that no path of the clock reaches
# reads "none".
proc port_figures {} {
  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]
  set rows {}
  foreach clock [dict keys $::clock_periods] {
    set_input_delay  0.0 -clock $clock $inputs
    set_output_delay 0.0 -clock $clock $outputs
    foreach port [concat $inputs $outputs] {
      foreach check {max min} {
        foreach edge {rise fall} {
          set value [get_property $port slack_${check}_$edge]
          if {$value in {INF -INF} || ([string is double -strict $value] && abs($value) > 1e20)} {
            set value none
          } elseif {![string is double -strict $value]} {
            fail "slack_${check}_$edge of [get_full_name $port] reads '$value'"
          }
          lappend rows [list [get_full_name $port] $clock $check $edge $value]
        }
      }
    }
    unset_input_delay  -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Netlist side
# ----------------------------------------------------------------------------

proc netlist_side {} {
  global tech_lef cell_lef sram_lefs sram_libs liberty corner design_name figures
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach lib [list $liberty($corner) {*}$sram_libs] {
    read_liberty $lib
  }
  read_verilog [view $design_name.v]
  link_design $design_name
  read_spef [view ${design_name}_$corner.spef]

  port_conditions
  set output [open $figures w]
  foreach row [port_figures] {
    puts $output $row
  }
  close $output
  puts "check_views $corner: netlist figures in $figures"
}

# ----------------------------------------------------------------------------
# Model side
# ----------------------------------------------------------------------------

proc model_side {} {
  global tech_lef cell_lef liberty corner design_name figures reports_dir tolerance
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef [view $design_name.lef]

  # OpenSTA reads a table value that is no number as an empty row, with a
  # warning only, so every value is read here first.
  set model_liberty [view ${design_name}_$corner.lib]
  set file [open $model_liberty]
  set tables [regexp -all -inline {values\s*\(([^)]*)\)} [read $file]]
  close $file
  if {![llength $tables]} {
    fail "$model_liberty has no table"
  }
  foreach {all table} $tables {
    foreach value [split [string map {\" "" \\ ""} $table] ,] {
      if {![string is double -strict [string trim $value]]} {
        fail "unparsed value '[string trim $value]' in $model_liberty"
      }
    }
  }

  read_liberty $liberty($corner)
  read_liberty $model_liberty

  # The wrapper's ports are the abstract's signal pins, buses whole.
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    fail "$design_name.lef holds no macro $design_name"
  }
  set buses [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base bit]} {
      dict lappend buses $base [list $bit $direction]
    } else {
      dict set buses [$mterm getName] [list [list "" $direction]]
    }
  }
  set declarations {}
  set connections {}
  dict for {base bits} $buses {
    set direction [lindex $bits 0 1]
    set indices [lmap entry $bits {lindex $entry 0}]
    if {[lindex $indices 0] eq ""} {
      lappend declarations "  $direction $base"
    } else {
      set high [tcl::mathfunc::max {*}$indices]
      set low  [tcl::mathfunc::min {*}$indices]
      if {$high - $low + 1 != [llength $indices]} {
        fail "bus $base of the abstract has gaps"
      }
      lappend declarations "  $direction \[$high:$low\] $base"
    }
    lappend connections "    .$base\($base\)"
  }
  set wrapper $reports_dir/check_views_wrapper.v
  set output [open $wrapper w]
  puts $output "module ${design_name}_wrapper (\n[join $declarations ",\n"]\n);"
  puts $output "  $design_name u_block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $output

  read_verilog $wrapper
  link_design ${design_name}_wrapper
  port_conditions
  set model_rows [port_figures]
  set output [open $reports_dir/check_views_${corner}_model.txt w]
  foreach row $model_rows {
    puts $output $row
  }
  close $output

  # Netlist figures of the same corner
  if {![file exists $figures]} {
    fail "$figures is missing, so the netlist side must run first"
  }
  set input [open $figures]
  set netlist [dict create]
  foreach line [split [string trim [read $input]] "\n"] {
    if {[llength $line] != 5 || ![regexp {^(-?[0-9.eE+-]+|none)$} [lindex $line 4]]} {
      fail "unparsed line in $figures: $line"
    }
    dict set netlist [lrange $line 0 3] [lindex $line 4]
  }
  close $input

  # Compare
  set compared 0
  set worst 0.0
  set worst_key ""
  set faults {}
  foreach row $model_rows {
    set key   [lrange $row 0 3]
    set model [lindex $row 4]
    if {![dict exists $netlist $key]} {
      lappend faults "$key: no netlist figure"
      continue
    }
    set reference [dict get $netlist $key]
    dict unset netlist $key
    if {$model eq "none" || $reference eq "none"} {
      if {$model ne $reference} {
        lappend faults "$key: model $model, netlist $reference"
      }
      continue
    }
    set difference [expr {$model - $reference}]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_key $key
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s: model %.3f, netlist %.3f ns" $key $model $reference]
    }
  }
  dict for {key value} $netlist {
    lappend faults "$key: no model figure"
  }

  puts [format "check_views %s: %d port slacks compared, worst difference %+.3f ns at %s, tolerance %.3f ns" \
    $corner $compared $worst $worst_key $tolerance]
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    fail "[llength $faults] figures differ"
  }
  if {$compared == 0} {
    fail "no figure compared"
  }
  puts "check_views $corner: PASS"
}

# ----------------------------------------------------------------------------
# Constraints side
# ----------------------------------------------------------------------------

# The SDC view must stand alone, so nothing of the sign-off command is
# sourced. It is timed at the one corner as sign-off times it.
proc constraints_side {} {
  global tech_lef cell_lef sram_lefs sram_libs liberty corner design_name
  set mode [setting CHECK_MODE $::flow_mode]
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach lib [list $liberty($corner) {*}$sram_libs] {
    read_liberty $lib
  }
  read_verilog [view $design_name.v]
  link_design $design_name
  read_spef [view ${design_name}_$corner.spef]
  read_sdc [view ${design_name}_$mode.sdc]

  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne [lsort [dict keys $::clock_periods]]} {
    fail "$mode SDC makes the clocks {$clocks}"
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      fail "$mode SDC gives no slack ($value)"
    }
  }
  puts [format "check_views %s: %s SDC alone, worst setup %+.3f ns, worst hold %+.3f ns" $corner $mode $setup $hold]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {$side ni {netlist model constraints}} {
  fail "CHECK_SIDE must be netlist, model or constraints"
}
${side}_side
