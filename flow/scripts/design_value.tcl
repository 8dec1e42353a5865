#!/usr/bin/env tclsh
# ============================================================================
# design_value.tcl    Prints values of the design configuration
# ============================================================================

# Usage: tclsh flow/scripts/design_value.tcl NAME
#        tclsh flow/scripts/design_value.tcl -keys NAME
#        tclsh flow/scripts/design_value.tcl -key KEY NAME
# A value prints on one line, with its white space (the line breaks of a
# table) reduced to single spaces. -keys prints the keys of a table and
# -key the entry of one key.
set config [expr {[info exists ::env(DESIGN_TCL)] && $::env(DESIGN_TCL) ne "" ? $::env(DESIGN_TCL) : "flow/design.tcl"}]

proc fail {message} {
  puts stderr "design_value: $message"
  exit 1
}

switch -- [lindex $argv 0] {
  -keys   { lassign $argv option name }
  -key    { lassign $argv option key name }
  default { lassign $argv name; set option "" }
}
if {![info exists name] || $name eq "" || [llength $argv] > ($option eq "-key" ? 3 : ($option eq "" ? 1 : 2))} {
  fail "usage: design_value.tcl \[-keys | -key KEY\] NAME"
}

if {[catch {source $config} message]} {
  fail "cannot read $config: $message"
}
if {![info exists $name]} {
  fail "$config sets no $name"
}
set value [set $name]

switch -- $option {
  -keys {
    set value [dict keys $value]
  }
  -key {
    if {![dict exists $value $key]} {
      fail "$name in $config has no entry $key"
    }
    set value [dict get $value $key]
  }
}
puts [regsub -all {\s+} [string trim $value] " "]
