# ============================================================================
# db_content.tcl    Content of a database as text, for comparing two builds
# ============================================================================
# DATABASE names the .odb, OUT the text file written. Writes the DEF of the
# database (components, pins, special and routed nets) and, after it, every
# net's global-route guides, one line each. scripts/db_content.sh sorts and
# compares two such files.
read_db $::env(DATABASE)
set block [ord::get_db_block]
write_def $::env(OUT).def
set f [open $::env(OUT).guides w]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $f "GUIDE [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $f
