# ============================================================================
# layout_picture.tcl    Small layout picture for the README
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/layout_picture.tcl
# with PICTURE_DB and PICTURE_PNG set, PICTURE_CLOCK=1 for the clock nets alone
# PICTURE_SPARES=1 for the spare cells over the placement, and PICTURE_CHANGE
# naming an ECO folder for that change's spares and nets.
source flow/scripts/settings.tcl

set database [setting PICTURE_DB  [file join $results_dir 6_final.odb]]
set picture  [setting PICTURE_PNG doc/layout.png]
set clock    [setting PICTURE_CLOCK 0]
set width    [setting PICTURE_WIDTH 600]
set spares   [setting PICTURE_SPARES 0]
set change   [setting PICTURE_CHANGE ""]

read_db $database

# Routed wires with the macros. The supply grid would hide the signal
# layers, so it is left out.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via4" visible false

# Clock nets alone
if {$clock} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
}

# Spare cells in the first highlight colour, with the wiring hidden so
# that the islands show
if {$spares} {
  gui::set_display_controls "Nets/*" visible false
  select -type Inst -name ${spare_prefix}_* -highlight 0
}

# A change's spares in one colour and its routed nets in another, read
# from the ECO stage's gate and net lists in PICTURE_CHANGE
if {$change ne ""} {
  gui::set_display_controls "Nets/*" visible false
  set input [open [file join $change eco_gates.txt]]
  while {[gets $input line] >= 0} {
    if {[llength $line] >= 3} {
      select -type Inst -name [lindex $line 2] -highlight 0
    }
  }
  close $input
  set input [open [file join $change eco_nets.txt]]
  while {[gets $input line] >= 0} {
    if {[lindex $line 0] in {route trim}} {
      select -type Net -name [lindex $line 1] -highlight 1
    }
  }
  close $input
}

set die [[ord::get_db_block] getDieArea]
save_image -width $width \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $picture
