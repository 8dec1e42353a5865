# ============================================================================
# floorplan.tcl    Outline, SRAM placement, pins, rows and taps
# ============================================================================

source [file join [file dirname [info script]] scripts settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_libraries
read_verilog $synth_netlist
link_design $design_name

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core holds the synthesized cells and the SRAMs at the starting
# utilization, twice as wide (west to east) as it is tall.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization $core_utilization
set aspect      $core_aspect
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

set core_area   [expr {($cell_area + $sram_area) / $utilization}]
set row_count   [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$row_count * $row_height}]
set site_count  [expr {round($core_area / $core_height / $site_width)}]
set core_width  [expr {$site_count * $site_width}]

# The margin is a whole number of sites and rows, so the rows and the
# placement grid stay aligned with the die origin.
set margin_x    [expr {22 * $site_width}]
set margin_y    [expr {4 * $row_height}]
set core_x0     $margin_x
set core_y0     $margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $margin_x}]
set die_y1      [expr {$core_y1 + $margin_y}]

# The outline was frozen with the RTL at two pulse generators. A netlist
# that no longer gives it stops the floorplan.
if {abs($die_x1 - [lindex $frozen_die 0]) > 0.005 || abs($die_y1 - [lindex $frozen_die 1]) > 0.005} {
  error [format "floorplan: derived die %.2f x %.2f um differs from the frozen %s" $die_x1 $die_y1 $frozen_die]
}

initialize_floorplan \
  -site      $site_name \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_script

puts [format "floorplan: cell area      %10.0f um2" $cell_area]
puts [format "floorplan: SRAM area      %10.0f um2" $sram_area]
puts [format "floorplan: core area      %10.0f um2 at %.0f%% utilization" [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts [format "floorplan: core           %8.2f x %8.2f um (%d rows)" $core_width $core_height $row_count]
puts [format "floorplan: die            %8.2f x %8.2f um" $die_x1 $die_y1]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The macros stand inside the core rather than flush with its edge, because
# port 0 and some port 1 address pins face the outer channel. The channel
# rows, 32 um wide at an inset of 40 um once the halo is taken off, are long
# enough for taps. The design configuration gives the inset of the west
# edge and of each row.
set inset       [dict get $macro_inset west]
# Half a site of rounding on each side still leaves 60 um between macros.
set macro_gap   60.5
set macro_halo  8.0

# Global routing cells are 6.9 um square from the die origin. A macro edge
# 0.8 um past a cell boundary leaves the cell that holds its pins almost
# free, where 2.5 um or 3.6 um overflowed. The rule is applied to the edge
# that faces the street, the top of a south macro and the bottom of a north
# one, because the read data pins stand there.
set gcell_size  6.9
set gcell_shift 0.8

# Find each SRAM of the plan (design configuration) by its hierarchical
# name, whichever separator the netlist uses.
set srams {}
foreach {path column row} $sram_plan {
  set pattern "^[join [split $path .] {[./\\]+}]$"
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $path matches [llength $found] macros"
  }
  lappend srams [list [lindex $found 0] $column $row]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -index 0 $srams $inst] < 0} {
    error "floorplan: macro [$inst getName] is not in the plan"
  }
}

# Column widths from the widest macro in each, west edges from the inset
set column_width [dict create]
foreach entry $srams {
  lassign $entry inst column row
  set width [um [[$inst getMaster] getWidth]]
  if {![dict exists $column_width $column] || [dict get $column_width $column] < $width} {
    dict set column_width $column $width
  }
}
set column_x [dict create]
set x [expr {$core_x0 + $inset}]
foreach column [lsort -integer [dict keys $column_width]] {
  dict set column_x $column $x
  set x [expr {$x + [dict get $column_width $column] + $macro_gap}]
}

# A narrower macro stands at the east side of its column, so the gap to the
# next column stays at the planned width.
foreach entry $srams {
  lassign $entry inst column row
  set master [$inst getMaster]
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  set x [expr {[dict get $column_x $column] + [dict get $column_width $column] - $width}]
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  if {$row eq "south"} {
    set orient R0
    set top    [expr {$core_y0 + [dict get $macro_inset south] + $height}]
    set top    [expr {round(($top - $gcell_shift) / $gcell_size) * $gcell_size + $gcell_shift}]
    set y      [expr {$top - $height}]
  } else {
    set orient MX
    set bottom [expr {$core_y1 - [dict get $macro_inset north] - $height}]
    set y      [expr {round(($bottom + $gcell_shift) / $gcell_size) * $gcell_size - $gcell_shift}]
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  set box [$inst getBBox]
  lassign [$inst getLocation] origin_x origin_y
  $inst setLocation [expr {$origin_x + [dbu $x] - [$box xMin]}] [expr {$origin_y + [dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-24s %-3s column %d %-5s at (%8.2f %8.2f) to (%8.2f %8.2f)" [$inst getName] $orient $column $row \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The street runs between the rows, west to east
set street_y0 $core_y0
set street_y1 $core_y1
foreach entry $srams {
  lassign $entry inst column row
  set box [$inst getBBox]
  if {$row eq "south"} {
    set street_y0 [expr {max($street_y0, [um [$box yMax]])}]
  } else {
    set street_y1 [expr {min($street_y1, [um [$box yMin]])}]
  }
}
set street_centre [expr {($street_y0 + $street_y1) / 2.0}]
puts [format "floorplan: street         %8.2f to %8.2f um (%.0f um high)" $street_y0 $street_y1 [expr {$street_y1 - $street_y0}]]

# ----------------------------------------------------------------------------
# Rows, channels and taps
# ----------------------------------------------------------------------------

# Rows stop a halo short of every macro. Row pieces under 14 um would get no
# tap, so they are removed.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# The placer would fill the channels between neighbouring macros of a row,
# where the SRAM pins and the routes to the outer channels need the room.
# Soft blockages keep global placement out and still let repair buffers in.
foreach row {north south} {
  set placed {}
  foreach entry $srams {
    lassign $entry inst column side
    if {$side eq $row} {
      lappend placed [list $column $inst]
    }
  }
  set placed [lsort -integer -index 0 $placed]
  for {set i 1} {$i < [llength $placed]} {incr i} {
    lassign [lindex $placed [expr {$i - 1}]] west_column west
    lassign [lindex $placed $i] east_column east
    if {$east_column != $west_column + 1} continue
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set x0 [um [$west_box xMax]]
    set x1 [um [$east_box xMin]]
    set y0 [um [expr {min([$west_box yMin], [$east_box yMin])}]]
    set y1 [um [expr {max([$west_box yMax], [$east_box yMax])}]]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
    puts [format "floorplan: soft blockage  %-5s columns %d-%d (%8.2f %8.2f) to (%8.2f %8.2f)" $row $west_column $east_column $x0 $y0 $x1 $y1]
  }
}

tapcell -distance 14 -tapcell_master $tap_cell

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc edge_span {low high count pitch} {
  set centre [expr {($low + $high) / 2.0}]
  set half   [expr {min(($high - $low) / 2.0, $count * $pitch / 2.0)}]
  return [format "%.2f-%.2f" [expr {$centre - $half}] [expr {$centre + $half}]]
}

# West and east ends of a span of the design configuration: the free east
# end beyond the last column, a column (with its channels, if so named), or
# a channel between two columns, whose span is as wide as its ports need
proc span_ends {span count} {
  global column_x column_width macro_gap core_x1 pin_pitch
  lassign $span kind first second
  switch -- $kind {
    east_end {
      set last [lindex [lsort -integer [dict keys $column_width]] end]
      set x0   [expr {[dict get $column_x $last] + [dict get $column_width $last] + $macro_gap}]
      return [list $x0 $core_x1]
    }
    column {
      set x0 [dict get $column_x $first]
      set x1 [expr {$x0 + [dict get $column_width $first]}]
      if {$second eq "channels"} {
        return [list [expr {$x0 - $macro_gap}] [expr {$x1 + $macro_gap}]]
      }
      return [list $x0 $x1]
    }
    channel {
      set centre [expr {([dict get $column_x $first] + [dict get $column_width $first] + [dict get $column_x $second]) / 2.0}]
      set half   [expr {$count * $pin_pitch / 2.0}]
      return [list [expr {$centre - $half}] [expr {$centre + $half}]]
    }
  }
  error "floorplan: unknown span $span"
}

set pin_pitch 4.0

# Carrier input on the west edge and composite output on the east edge,
# each centred on the street
set car_ports [concat [ports_matching car_valid] [ports_matching car_index*] [ports_matching car_data*]]
set dac_ports [concat [ports_matching dac_valid] [ports_matching dac_data*]]
set_io_pin_constraint -pin_names $car_ports -region left:[edge_span $street_y0 $street_y1 [llength $car_ports] $pin_pitch]
set_io_pin_constraint -pin_names $dac_ports -region right:[edge_span $street_y0 $street_y1 [llength $dac_ports] $pin_pitch]

# Register ring on the north edge above the ring interface
set ring_ports [concat ring_clk ring_rst_n [ports_matching ring_in_*] [ports_matching ring_out_*]]
set ring_span  [span_ends $ring_pin_span [llength $ring_ports]]
set_io_pin_constraint -pin_names $ring_ports -region top:[edge_span {*}$ring_span [llength $ring_ports] $pin_pitch]
puts [format "floorplan: ring pins      %8.2f to %8.2f um (%s)" {*}$ring_span $ring_pin_span]

# Clock, reset and test ports on the south edge, clk where the tree
# starts
set test_ports [concat rst_n scan_en test_mode [ports_matching scan_in*] [ports_matching scan_out*]]
set test_span  [span_ends $test_pin_span [llength $test_ports]]
if {$clock_pin_at eq "centre"} {
  set clk_x [expr {$die_x1 / 2.0}]
} else {
  set clk_x [expr {[tcl::mathop::+ {*}[span_ends $clock_pin_at 0]] / 2.0}]
}
set clk_x [expr {round($clk_x / $site_width) * $site_width}]
# The location is the pin's centre, so it stands half its length inside.
place_pin -pin_name clk -layer $pin_layer_ver -location [list $clk_x 1.0] -pin_size {0.28 2.0}
set_io_pin_constraint -pin_names $test_ports -region bottom:[edge_span {*}$test_span [llength $test_ports] $pin_pitch]
puts [format "floorplan: test pins      %8.2f to %8.2f um (%s)" {*}$test_span $test_pin_span]

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 20 -min_distance 2

foreach name {clk rst_n ring_clk car_valid dac_valid} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts [format "floorplan: pin %-10s at (%8.2f %8.2f)" $name [um [$box xCenter]] [um [$box yCenter]]]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

save_stage 2_floorplan
