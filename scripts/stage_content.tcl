# ============================================================================
# stage_content.tcl    DEF and routing guides of a stage database
# ============================================================================

# Usage: DATABASE=stage.odb OUTPUT=prefix openroad -exit -no_init stage_content.tcl
# Writes prefix.def (cells, nets and routed wires) and prefix.guides (every
# global-route guide of every net, with its layer and box), so that two
# databases whose bytes differ can be compared by what they hold.
foreach name {DATABASE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "stage_content: FAIL, $name is not set"
    exit 1
  }
}

read_db $::env(DATABASE)
write_def $::env(OUTPUT).def

set block [ord::get_db_block]
set file  [open $::env(OUTPUT).guides w]
set count 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $file [format "%s %s %d %d %d %d" [$net getName] [[$guide getLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr count
  }
}
close $file
puts "stage_content: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $count guides"
