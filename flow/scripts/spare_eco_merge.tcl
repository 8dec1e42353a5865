# ============================================================================
# spare_eco_merge.tcl    Wiring of a metal-only change into its database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set eco_dir [setting ECO_RESULTS ""]
set final   [setting ECO_FINAL   $eco_dir/6_final.odb]

read_db $eco_dir/eco_edit.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# Each line of eco_wires.tcl holds a net, its wire type and its wiring as
# DEF statements: a layer and its points (p X Y EXT), vias (v NAME) and
# patches (r DX1 DY1 DX2 DY2). A routed net takes the scratch session's
# wiring and a trimmed net its own, less the branches to its lost pins.
proc encode {net kind statements} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    lassign $statement layer_name items
    set layer [$::tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "net [$net getName]: no layer $layer_name"
    }
    $encoder newPath $layer $kind
    foreach item $items {
      switch [lindex $item 0] {
        p {
          lassign $item - x y ext
          if {$ext eq ""} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $ext
          }
        }
        v {
          set name [lindex $item 1]
          set via [$::tech findVia $name]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$::block findVia $name]
            if {$via eq "NULL"} {
              error "net [$net getName]: no via $name"
            }
            $encoder addVia $via
          }
        }
        r {
          lassign $item - x1 y1 x2 y2
          $encoder addRect $x1 $y1 $x2 $y2
        }
        default {
          error "net [$net getName]: unread item $item"
        }
      }
    }
  }
  $encoder end
}

set routed  0
set trimmed 0
set input [open $eco_dir/eco_wires.tcl]
while {[gets $input line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line step name kind statements
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the edited database"
  }
  encode $net $kind $statements
  if {$step eq "route"} {
    incr routed
  } else {
    incr trimmed
  }
}
close $input
puts "eco merge: $routed nets routed, $trimmed nets trimmed"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antennas [check_antennas -report_file $eco_dir/eco_antenna.rpt]
puts "eco merge antennas $antennas"
write_db $final
if {$antennas > 0} {
  error "the change's wiring breaks antenna rules on $antennas nets"
}
