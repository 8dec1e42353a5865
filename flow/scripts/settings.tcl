# ============================================================================
# settings.tcl    Paths and views shared by the flow stages
# ============================================================================

# An environment variable of the same name overrides each path, so that the
# Makefile can move the stages between platforms and build folders.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------

# The block's own values: its design configuration, and its top module and
# SRAM masters from design.json
set design_config [setting DESIGN_TCL flow/design.tcl]
set design_json   [setting DESIGN_JSON   design.json]
source $design_config

package require json
set design_file [open $design_json]
set description [json::json2dict [read $design_file]]
close $design_file
set design_name   [dict get $description top]
set macro_masters [dict get $description macros]
set platform      [dict get $description platform]

set flow_sdc      [setting FLOW_SDC [dict get $mode_constraints $flow_mode]]
set scripts_dir   [file dirname [file normalize [info script]]]
set platform_dir  [setting PLATFORM_DIR  build/platform]
set results_dir   [setting RESULTS_DIR   build/$design_name]
set reports_dir   [setting REPORTS_DIR   $results_dir/reports]
set synth_netlist [setting SYNTH_NETLIST build/synth/results/$platform/$design_name/base/1_2_yosys.v]

file mkdir $results_dir $reports_dir

# ----------------------------------------------------------------------------
# Platform views
# ----------------------------------------------------------------------------

set tech_lef      [setting TECH_LEF      $platform_dir/lef/sky130_fd_sc_hd.tlef]
set cell_lef      [setting CELL_LEF      $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
set tracks_script [setting TRACKS_SCRIPT $platform_dir/make_tracks.tcl]
set rc_script     [setting RC_SCRIPT     $platform_dir/setRC.tcl]

# The SRAMs have a typical view only, which serves every corner.
set sram_lefs {}
set sram_libs {}
foreach master $macro_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $platform_dir/lib/${master}_TT_1p8V_25C.lib
}

set corners      {ss ff}
set liberty(ss)  $platform_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set liberty(ff)  $platform_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set liberty(tt)  $platform_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# Cell lists of the platform, one name a line
proc read_cell_list {name} {
  set path [file join $::platform_dir $name]
  set file [open $path]
  set cells {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*([A-Za-z]\S*)} $line -> cell]} {
      lappend cells $cell
    }
  }
  close $file
  if {![llength $cells]} {
    error "$path lists no cell"
  }
  return $cells
}

set production_cells [read_cell_list cells_production.txt]
set hold_cells       [read_cell_list cells_hold.txt]
set clock_cells      [read_cell_list cells_clock.txt]

set tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell      sky130_fd_sc_hd__conb_1
set diode_cell    sky130_fd_sc_hd__diode_2
set filler_cells  {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set site_name     unithd

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves every corner. The
# constraints derate it.
proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    read_liberty -corner $corner $::liberty($corner)
    foreach lib $::sram_libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Repair takes production cells only, and the delay cells are kept for
# hold repair after the clock tree.
proc restrict_cells {} {
  set allowed [dict create]
  foreach cell $::production_cells {
    dict set allowed $cell 1
  }
  foreach cell $::hold_cells {
    dict unset allowed $cell
  }
  set barred {}
  foreach lib_cell [get_lib_cells sky130_fd_sc_hd__*] {
    set name [get_name $lib_cell]
    if {![dict exists $allowed $name]} {
      lappend barred $name
    }
  }
  set_dont_use [lsort -unique $barred]
}

# Every later stage starts from the database of the one before, with the
# timing views, the functional constraints and the wire model.
proc open_stage {name} {
  read_libraries
  read_db [file join $::results_dir $name.odb]
  set ::flow_scan_free 1
  read_sdc $::flow_sdc
  source $::rc_script
  restrict_cells
}

proc save_stage {name} {
  write_db [file join $::results_dir $name.odb]
  puts "saved [file join $::results_dir $name.odb]"
}

# repair_timing can string its own buffers in series, each driving the next
# alone, on one path and then fail on it. A chain of at least
# repair_chain_limit of them (0 for none) is removed, and the caller
# repairs again without buffering.
proc remove_repair_chains {} {
  if {$::repair_chain_limit <= 0} {
    return 0
  }
  set next [dict create]
  set fed  [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set removed {}
  set chains 0
  dict for {head following} $next {
    if {[dict exists $fed $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $::repair_chain_limit} {
      lappend removed {*}$chain
      incr chains
    }
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "repair chains: $chains chains of at least $::repair_chain_limit buffers, [llength $removed] buffers removed"
  return [llength $removed]
}
