# ============================================================================
# layout_picture.tcl    Small layout picture for the README
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/layout_picture.tcl
# with PICTURE_DB and PICTURE_PNG set.
source flow/scripts/settings.tcl

set database [setting PICTURE_DB  [file join $results_dir 6_final.odb]]
set picture  [setting PICTURE_PNG doc/layout.png]

read_db $database

# Routed wires with the macros. The supply grid would hide the signal
# layers, so it is left out.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/met5" visible false
gui::set_display_controls "Layers/via4" visible false

set die [[ord::get_db_block] getDieArea]
save_image -width 600 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $picture
