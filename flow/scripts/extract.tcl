# ============================================================================
# extract.tcl    OpenRCX extraction of a database per corner
# ============================================================================

# Usage: EXTRACT_DB=db.odb EXTRACT_PREFIX=path/name openroad extract.tcl
# Writes path/name_ss.spef and path/name_ff.spef. It runs in a session of its
# own because the extraction rewrites the wires' encoding in the database,
# which the detailed router then refuses (DRT-1010, non-orthogonal wire).
source [file join [file dirname [info script]] settings.tcl]

set database [setting EXTRACT_DB     ""]
set prefix   [setting EXTRACT_PREFIX ""]
if {$database eq "" || $prefix eq ""} {
  error "extract.tcl needs EXTRACT_DB and EXTRACT_PREFIX"
}

# Maximum rules at the slow corner, minimum at the fast one
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set rcx_model(ss) $rcx_rules.max.calibre
set rcx_model(ff) $rcx_rules.min.calibre

read_db $database
define_process_corner -ext_model_index 0 X
foreach corner $corners {
  extract_parasitics -ext_model_file $rcx_model($corner)
  write_spef ${prefix}_$corner.spef
}
