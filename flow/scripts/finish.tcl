# ============================================================================
# finish.tcl    GDS stream of the final layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The DEF is written again from the database, so that the GDS always
# matches the database that sign-off reads beside it.
set stage    [setting FINAL_STAGE 6_final]
set def_file [file normalize $results_dir/$stage.def]
set gds_file [file normalize $results_dir/$stage.gds]

read_db $results_dir/$stage.odb
set top_cell [[ord::get_db_block] getName]
write_def $def_file

# ----------------------------------------------------------------------------
# Stream technology
# ----------------------------------------------------------------------------

set template [open $platform_dir/sky130hd.lyt]
set technology [read $template]
close $template

# KLayout reads the LEF paths of the technology relative to the DEF's folder,
# and a LEF that it does not find costs the GDS its vias with a warning only.
# The paths are therefore written in full.
set lef_entries ""
foreach lef [list $tech_lef $cell_lef {*}$sram_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
if {![regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology]} {
  error "no LEF entry in $platform_dir/sky130hd.lyt"
}

# Metal fill in the DEF would otherwise land on the drawing layers' numbers.
# The kit draws fill on its own layers, with datatype 28.
set fill_map ";'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28'"
append fill_map ";'met4.FILL : 51/28';'met5.FILL : 59/28'"
if {![regsub {('via\.pin : 68/58')} $technology "\\1$fill_map" technology]} {
  error "no DEF layer map in $platform_dir/sky130hd.lyt"
}

set technology_file [file normalize $results_dir/klayout.lyt]
set output [open $technology_file w]
puts -nonewline $output $technology
close $output

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# Cell layouts come from the kit itself, because the flow's copies of some
# cells break licon.8a.
set layouts [list \
  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach master $macro_masters {
  lappend layouts $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds
}

set log [exec klayout -zz \
  -rd design_name=$top_cell \
  -rd in_def=$def_file \
  -rd in_files=[join $layouts] \
  -rd seal_file= \
  -rd out_file=$gds_file \
  -rd tech_file=$technology_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
puts $log

# A missing LEF or via shows in the stream's log as a warning only.
if {[regexp -nocase -line {^.*warning.*$} $log line]} {
  error "GDS stream warned: $line"
}
puts "streamed $gds_file"
