# ============================================================================
# spares.tcl    Spare-cell islands for metal-only changes
# ============================================================================

# Sourced by place.tcl after global placement and scan stitching, so that no
# spare flop joins a chain, and ahead of detailed placement, which
# legalizes the islands.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

set pitch       $spare_pitch
set reach       $spare_reach
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width  [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------

set tie_master [$db findMaster $tie_cell]
set contents {}
set inputs   0
dict for {function master_name} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name for $function"
  }
  if {[lsearch -exact $production_cells $master_name] < 0} {
    error "spares: $master_name is not on the production list"
  }
  lappend contents $function $master
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# Width of the island's cells, tie cells with their site of padding on each
# side, and the rows they take at the island width
set island_width 0.0
dict for {function master} $contents {
  set island_width [expr {$island_width + [$master getWidth] / double($dbu)}]
}
set tie_width [expr {[$tie_master getWidth] / double($dbu) + 2 * $site_width}]
set island_width [expr {$island_width + $ties * $tie_width}]
set island_rows  [expr {int(ceil($island_width / $spare_island_width))}]
set half_x [expr {$spare_island_width / 2.0}]
set half_y [expr {$island_rows * $row_height / 2.0}]
puts [format "spares: island of %d cells and %d tie cells, %d inputs, %.1f um of cells in %d rows" \
  [dict size $contents] $ties $inputs $island_width $island_rows]

# ----------------------------------------------------------------------------
# Core and keep-outs
# ----------------------------------------------------------------------------

proc um {value} { expr {$value / double($::dbu)} }

set core [$block getCoreArea]
set core_x0 [expr {[um [$core xMin]] + $half_x}]
set core_y0 [expr {[um [$core yMin]] + $half_y}]
set core_x1 [expr {[um [$core xMax]] - $half_x}]
set core_y1 [expr {[um [$core yMax]] - $half_y}]

# An island centre keeps its half size and the macro halo from every macro.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[um [$box xMin]] - $spare_macro_halo - $half_x - $site_width}] \
      [expr {[um [$box yMin]] - $spare_macro_halo - $half_y - $row_height}] \
      [expr {[um [$box xMax]] + $spare_macro_halo + $half_x + $site_width}] \
      [expr {[um [$box yMax]] + $spare_macro_halo + $half_y + $row_height}]]
  }
}

# Nearest point to (x, y) inside the core and outside every keep-out. A
# point inside a keep-out goes to the nearest of its edges that lies in the
# core; moves repeat for keep-outs that touch.
proc free_point {x y} {
  for {set round 0} {$round < 8} {incr round} {
    set x [expr {min(max($x, $::core_x0), $::core_x1)}]
    set y [expr {min(max($y, $::core_y0), $::core_y1)}]
    set moved 0
    foreach box $::keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best {}
      foreach {distance point} [list \
          [expr {$x - $x0}] [list $x0 $y] [expr {$x1 - $x}] [list $x1 $y] \
          [expr {$y - $y0}] [list $x $y0] [expr {$y1 - $y}] [list $x $y1]] {
        lassign $point px py
        if {$px < $::core_x0 || $px > $::core_x1 || $py < $::core_y0 || $py > $::core_y1} continue
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $px $py]
        }
      }
      lassign $best distance x y
      set moved 1
      break
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  error "spares: no free point near ($x, $y)"
}

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------

# Repair places new buffers on its wires before legalization, some of them
# over an SRAM. Such a cell counts at the nearest edge of the SRAM's halo,
# where legalization will put it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {[um [$box xMin]] - $spare_macro_halo}] [expr {[um [$box yMin]] - $spare_macro_halo}] \
      [expr {[um [$box xMax]] + $spare_macro_halo}] [expr {[um [$box yMax]] + $spare_macro_halo}]]
  }
}

proc legal_point {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set edges [lsort -real -index 0 [list \
      [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    return [lrange [lindex $edges 0] 1 2]
  }
  list $x $y
}

# Every placed cell with a signal input counts: logic, buffers and flops.
# Taps and tie cells have none.
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set has_input 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      set has_input 1
      break
    }
  }
  if {!$has_input} continue
  set box [$inst getBBox]
  lappend logic_cells {*}[legal_point \
    [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}] \
    [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]]
}
set logic_count [expr {[llength $logic_cells] / 2}]

# Later stages put cells where none stood at global placement: SRAM pin
# buffers beside the SRAM edges, repair buffers in the channels and the
# margins. The rows are therefore covered whole, as if full of cells, at
# points 5 um apart on every second row.
set row_points 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [um [$box yMin]]
  if {round(($y - [um [$core yMin]]) / $row_height) % 2} continue
  set y [expr {$y + $row_height / 2.0}]
  for {set x [expr {[um [$box xMin]] + 2.5}]} {$x < [um [$box xMax]]} {set x [expr {$x + 5.0}]} {
    lappend logic_cells $x $y
    incr row_points
  }
}

# ----------------------------------------------------------------------------
# Islands on the lattice
# ----------------------------------------------------------------------------

# The lattice points (i, j) * pitch with i + j even lie within one pitch of
# every point (their Manhattan cells are diamonds that tile the plane). Of
# the two even corners of the lattice square round a cell, the nearer is its
# own point; a point stands only where it owns a logic cell.
set origin_x [um [$core xMin]]
set origin_y [um [$core yMin]]
set owners [dict create]
foreach {x y} $logic_cells {
  set u [expr {($x - $origin_x) / $pitch}]
  set v [expr {($y - $origin_y) / $pitch}]
  set i [expr {int(floor($u))}]
  set j [expr {int(floor($v))}]
  if {($i + $j) % 2 == 0} {
    set corners [list $i $j [expr {$i + 1}] [expr {$j + 1}]]
  } else {
    set corners [list [expr {$i + 1}] $j $i [expr {$j + 1}]]
  }
  lassign $corners ai aj bi bj
  if {abs($u - $ai) + abs($v - $aj) <= abs($u - $bi) + abs($v - $bj)} {
    dict incr owners [list $ai $aj]
  } else {
    dict incr owners [list $bi $bj]
  }
}

set islands {}
foreach key [lsort -dictionary [dict keys $owners]] {
  lassign $key i j
  lappend islands [free_point [expr {$origin_x + $i * $pitch}] [expr {$origin_y + $j * $pitch}]]
}
set lattice_islands [llength $islands]

# ----------------------------------------------------------------------------
# Islands for the cells left out
# ----------------------------------------------------------------------------

# A point moved off a macro no longer reaches the far side of its diamond.
# Cells still beyond one pitch of every island get an island of their own,
# in the order of the database, so the result repeats. Islands are kept in
# buckets of one pitch, and every island within a pitch of a cell lies in
# the cell's bucket or a neighbouring one.
proc bucket_of {x y} {
  list [expr {int(floor(($x - $::origin_x) / $::pitch))}] [expr {int(floor(($y - $::origin_y) / $::pitch))}]
}

set buckets [dict create]
foreach point $islands {
  dict lappend buckets [bucket_of {*}$point] $point
}

proc nearest_island {x y} {
  lassign [bucket_of $x $y] bx by
  set nearest inf
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $::buckets $key]} continue
      foreach point [dict get $::buckets $key] {
        lassign $point px py
        set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
      }
    }
  }
  return $nearest
}

foreach {x y} $logic_cells {
  if {[nearest_island $x $y] <= $pitch} continue
  set point [free_point $x $y]
  lappend islands $point
  dict lappend buckets [bucket_of {*}$point] $point
}

# Planned reach to the island centres
set planned 0.0
foreach {x y} $logic_cells {
  set planned [expr {max($planned, [nearest_island $x $y])}]
}
puts [format "spares: %d islands, %d on the lattice of %.0f um and %d added, %d logic cells and %d row points within %.1f um of an island centre" \
  [llength $islands] $lattice_islands $pitch [expr {[llength $islands] - $lattice_islands}] \
  $logic_count $row_points $planned]
if {$planned > $pitch} {
  error "spares: a logic cell lies $planned um from every island"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Islands are numbered west to east, then south to north. Each island's
# cells stand in rows from its south-west corner, snapped to the site grid;
# detailed placement legalizes them.
set islands [lsort -real -index 0 [lsort -real -index 1 $islands]]
set digits  [string length [llength $islands]]

proc snap {value step} { expr {round($value / $step) * $step} }

proc spare_cell {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set number 0
set held {}
set spares_made 0
set ties_made   0
foreach point $islands {
  incr number
  lassign $point cx cy
  set prefix [format "%s_%0*d" $spare_prefix $digits $number]
  set x0 [snap [expr {$cx - $half_x}] $site_width]
  set y0 [expr {[snap [expr {$cy - $half_y - $origin_y}] $row_height] + $origin_y}]
  set x $x0
  set y $y0

  # Spares, with their tied inputs collected
  set tied {}
  set placed {}
  dict for {function master} $contents {
    set width [um [$master getWidth]]
    if {$x > $x0 && $x + $width > $x0 + $spare_island_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    set inst [spare_cell ${prefix}_$function $master $x $y]
    set x [expr {$x + $width}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend tied $iterm
      }
    }
    lappend placed $inst $function
    incr spares_made
  }

  # Tie cells, each driving its share of the inputs from LO
  for {set tie 1} {$tie <= $ties} {incr tie} {
    if {$x > $x0 && $x + $tie_width > $x0 + $spare_island_width} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    set inst [spare_cell ${prefix}_tie$tie $tie_master [expr {$x + $site_width}] $y]
    set x [expr {$x + $tie_width}]
    set net [odb::dbNet_create $block ${prefix}_lo$tie]
    [$inst findITerm LO] connect $net
    foreach iterm [lrange $tied [expr {($tie - 1) * $spare_tie_fanout}] [expr {$tie * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend held $net $inst
    incr ties_made
  }

  # A dont_touch flop stops the tree builder, so the flop stays free. Its
  # clock, data and scan pins are tied, which keeps it off the tree and off
  # every chain.
  foreach {inst function} $placed {
    set clocked 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend held $inst
    }
  }
}

# global_connect passes over dont_touch cells, so the supply pins are
# joined before the spares are held (trial t30 left them open).
global_connect
foreach object $held {
  $object setDoNotTouch 1
}

puts [format "spares: %d spare cells and %d tie cells in %d islands" $spares_made $ties_made [llength $islands]]
