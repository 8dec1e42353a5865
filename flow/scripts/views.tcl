# ============================================================================
# views.tcl    Hand-off views of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A session makes one step: the parasitics of a corner (VIEW_STEP parasitics
# with VIEW_CORNER), the timing model of a corner (model), or the
# constraints of a mode (constraints with VIEW_MODE). The later steps read
# what the parasitics step wrote.
set step      [setting VIEW_STEP   ""]
set corner    [setting VIEW_CORNER ss]
set mode      [setting VIEW_MODE   $flow_mode]
set stage     [setting FINAL_STAGE 6_final]
set views_dir [setting VIEWS_DIR   $results_dir/views]
file mkdir $views_dir

set rc_rules(ss) rules.openrcx.sky130A.max.calibre
set rc_rules(tt) rules.openrcx.sky130A.nom.calibre
set rc_rules(ff) rules.openrcx.sky130A.min.calibre

array set sdc $mode_constraints

if {$step ni {parasitics model constraints}} {
  error "views.tcl: VIEW_STEP must be parasitics, model or constraints"
}
if {[lsearch -exact $view_corners $corner] < 0} {
  error "views.tcl: no corner $corner"
}
if {![info exists sdc($mode)]} {
  error "views.tcl: no mode $mode"
}

set spef        $views_dir/${design_name}_$corner.spef
set transitions $reports_dir/views_transitions_$corner.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Every corner has a session of its own. With several corners loaded, the
# fast model would get the slow clock-to-output and hide hold misses at the
# chip level.
if {$step eq "parasitics"} {
  foreach lib [list $liberty($corner) {*}$sram_libs] {
    read_liberty $lib
  }
  read_db $results_dir/$stage.odb

  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform_dir/rcx/$rc_rules($corner)
  write_spef $spef
  read_spef $spef

  # The transition that the specification's driver gives at each input, for
  # the timing model, which has no driver of its own
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set output [open $transitions w]
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      puts $output [format "set_input_transition -%s %.4f \[get_ports {%s}\]" \
        $edge [get_property $port slew_max_$edge] [get_full_name $port]]
    }
  }
  close $output

  source [file join $scripts_dir .. .. scripts clock_figures.tcl]
  exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

if {$step eq "model"} {
  foreach path [list $spef $transitions] {
    if {![file exists $path]} {
      error "views.tcl: $path is missing, so the parasitics step must come first"
    }
  }
  foreach lib [list $liberty($corner) {*}$sram_libs] {
    read_liberty $lib
  }
  read_db $results_dir/$stage.odb
  read_spef $spef

  # The model's arcs start at the block's pins, so the constraints' driving
  # cell is kept out and each input gets its measured transition instead.
  # set_drive does not remove a driving cell once set. The output load is
  # kept out because write_timing_model left it in the clock-to-output, to
  # which the model's tables then add the chip's own load. The exceptions
  # are kept out as well, because the arcs count from the clock pin with
  # the tree's latency, which the reset ports' bound ignores.
  set kept_out {set_driving_cell set_load set_max_delay set_false_path}
  foreach command $kept_out {
    rename $command constraints_$command
    proc $command {args} {}
  }
  set ::clock_tree_built 1
  set ::flow_scan_free 1
  read_sdc $sdc($view_model_mode)
  foreach command $kept_out {
    rename $command ""
    rename constraints_$command $command
  }
  source $transitions

  # The scan enable and test mode are left free, as the flow times the
  # block, so the model holds the scan ports' arcs and the worse of both
  # modes on the rest.
  # It takes out the port delays and derates itself.
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $views_dir/${design_name}_$corner.lib
  exit
}

# ----------------------------------------------------------------------------
# Mode views: constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the port registers,
# which the constraints find through the sign-off command's helper. Its
# answer is a reference pin, so write_sdc gives plain commands. Every
# corner is loaded with its parasitics, so that the pin serves them all.
define_corners {*}$view_corners
foreach view_corner $view_corners {
  read_liberty -corner $view_corner $liberty($view_corner)
  foreach lib $sram_libs {
    read_liberty -corner $view_corner $lib
  }
}
read_db $results_dir/$stage.odb
foreach view_corner $view_corners {
  set spef $views_dir/${design_name}_$view_corner.spef
  if {![file exists $spef]} {
    error "views.tcl: $spef is missing, so the parasitics step must come first"
  }
  read_spef -corner $view_corner $spef
}

set ::clock_tree_built 1
read_sdc $sdc($mode)
write_sdc -no_timestamp -digits 4 $views_dir/${design_name}_$mode.sdc

if {$mode ne $flow_mode} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# met1 to met4 carry signals over the whole block and met5 its grid, so each
# layer is one obstruction over the outline. The met5 straps stay pins.
set abstract $views_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $abstract

# Antenna areas of the cells (and SRAMs) on each port's net, from the LEF
# that the layout was built with
proc read_antenna_areas {lef_file} {
  set file [open $lef_file]
  set macro ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([-0-9.eE+]+)} $line -> kind value]} {
      if {$macro eq "" || $pin eq ""} {
        error "views.tcl: $kind outside a pin in $lef_file"
      }
      set key $kind,$macro,$pin
      set ::antenna($key) [expr {[info exists ::antenna($key)] ? $::antenna($key) + $value : $value}]
    }
  }
  close $file
}
foreach lef [list $cell_lef {*}$sram_lefs] {
  read_antenna_areas $lef
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate_area 0.0
  set diff_area 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    set key [[$mterm getMaster] getName],[$mterm getName]
    if {[info exists antenna(ANTENNAGATEAREA,$key)]} {
      set gate_area [expr {$gate_area + $antenna(ANTENNAGATEAREA,$key)}]
    }
    if {[info exists antenna(ANTENNADIFFAREA,$key)]} {
      set diff_area [expr {$diff_area + $antenna(ANTENNADIFFAREA,$key)}]
    }
  }
  set port_antenna([$bterm getName]) [list $gate_area $diff_area]
}

# The areas go into each PIN ahead of its geometry.
set file [open $abstract]
set text [split [read $file] "\n"]
close $file
set output [open $abstract w]
set pin ""
foreach line $text {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s*PORT\s*$} $line] && [info exists port_antenna($pin)]} {
    lassign $port_antenna($pin) gate_area diff_area
    if {$gate_area > 0} {
      puts $output [format "    ANTENNAGATEAREA %.4f ;" $gate_area]
    }
    if {$diff_area > 0} {
      puts $output [format "    ANTENNADIFFAREA %.4f ;" $diff_area]
    }
    unset port_antenna($pin)
  }
  puts $output $line
}
close $output
if {[array size port_antenna]} {
  error "views.tcl: no PIN in $abstract for [lsort [array names port_antenna]]"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Filler cells hold no devices, so both netlists leave them out. The one
# with supply pins serves LVS and power-aware simulation at the chip level.
write_verilog -remove_cells $filler_cells $views_dir/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $views_dir/${design_name}_pwr.v
