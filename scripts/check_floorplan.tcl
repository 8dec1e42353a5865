# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets of the placed block
# ============================================================================

source flow/scripts/settings.tcl

set placed_db [setting PLACED_DB [file join $results_dir 5_place.odb]]

# SPARE_MODE=after reads the database of a metal change, whose spare
# flip-flops in use are registers like any other.
set spare_mode [setting SPARE_MODE built]
if {$spare_mode ni {built after}} {
  puts "CHECK mode: FAIL SPARE_MODE is '$spare_mode', neither built nor after"
  exit 1
}

if {[catch {read_db $placed_db} message]} {
  puts "CHECK database: FAIL $placed_db: $message"
  exit 1
}

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }

# Distance between two boxes, the wider of the x and y gaps
proc gap {a b} {
  set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
  set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
  um [expr {max($dx, $dy)}]
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

# A check body adds its faults with fault and returns its detail line. A
# body that stops on an error fails as well.
set failed 0

proc fault {message} {
  lappend ::faults $message
}

proc check {name body} {
  set ::faults {}
  if {[catch {uplevel #0 $body} detail]} {
    fault "cannot run: $detail"
    set detail ""
  }
  if {![llength $::faults]} {
    puts "CHECK $name: PASS $detail"
    return
  }
  set shown [lrange $::faults 0 4]
  if {[llength $::faults] > 5} {
    lappend shown "[expr {[llength $::faults] - 5}] more"
  }
  if {$detail ne ""} {
    lappend shown "measured: $detail"
  }
  puts "CHECK $name: FAIL [join $shown {; }]"
  incr ::failed
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The floorplan figure is taken from the floorplan database of the same run,
# because placement removes, resizes and swaps netlist cells. The placed
# figure then counts the netlist cells apart from the repair buffers, the
# clock tree, taps and fillers. Repair and the clock tree both mark their
# cells as timing cells, and only those of the clock tree drive clock nets.
set floorplan_db [setting FLOORPLAN_DB [file join [file dirname $placed_db] 2_floorplan.odb]]

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

check utilization {
  if {![file exists $floorplan_db]} {
    error "$floorplan_db does not exist"
  }
  set floorplan_database [odb::dbDatabase_create]
  odb::read_db $floorplan_database $floorplan_db
  set floorplan_block [[$floorplan_database getChip] getBlock]

  # At the floorplan
  set cells 0.0
  set srams 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set srams [expr {$srams + [master_area $master]}]
    } elseif {[$inst getSourceType] ne "DIST" && [$master getName] ne $tap_cell} {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set core [$floorplan_block getCoreArea]
  set core_width  [um [$core dx]]
  set core_height [um [$core dy]]
  set core_area   [expr {$core_width * $core_height}]
  if {$cells == 0 || $srams == 0 || $core_area == 0} {
    fault "no cells, SRAMs or core area at the floorplan"
  }
  set floorplan [expr {100.0 * ($cells + $srams) / $core_area}]
  set aspect    [expr {$core_width / $core_height}]
  if {abs($floorplan - 100.0 * $core_utilization) > 1.0} {
    fault [format "floorplan utilization %.2f%% is not %g%% within 1 point" $floorplan [expr {100.0 * $core_utilization}]]
  }
  if {abs($aspect / $core_aspect - 1.0) > 0.01} {
    fault [format "core %.2f x %.2f um has an aspect of %.3f, not %g within 1%%" $core_width $core_height $aspect $core_aspect]
  }
  if {[$core dx] != [[$block getCoreArea] dx] || [$core dy] != [[$block getCoreArea] dy]} {
    fault "the placed core differs from the floorplan"
  }
  odb::dbDatabase_destroy $floorplan_database

  # Placed, by origin
  foreach part {netlist repair clock spares taps fillers} {
    set area($part) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      continue
    } elseif {$name in $filler_cells} {
      set part fillers
    } elseif {$name eq $tap_cell || [$inst getSourceType] eq "DIST"} {
      set part taps
    } elseif {[string match ${spare_prefix}_* [$inst getName]]} {
      set part spares
    } elseif {[$inst getSourceType] eq "TIMING"} {
      set part repair
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set part clock
        }
      }
    } else {
      set part netlist
    }
    set area($part) [expr {$area($part) + [master_area $master]}]
  }
  set total $srams
  set parts {}
  # Filler cells hold no devices, so utilization leaves them out
  foreach part {netlist repair clock spares taps fillers} {
    if {$part ne "fillers"} {
      set total [expr {$total + $area($part)}]
    }
    lappend parts [format "%s %.0f" $part $area($part)]
  }
  set placed [expr {100.0 * $total / $core_area}]

  format "floorplan %.2f%% (cells %.0f, SRAM %.0f um2), placed %.2f%% (%s um2), core %.2f x %.2f um, aspect %.3f" \
    $floorplan $cells $srams $placed [join $parts {, }] $core_width $core_height $aspect
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The SRAM plan of the design configuration numbers its columns west to
# east and mirrors the north row (MX).
proc plan_pattern {path} {
  return "^[join [split $path .] {[./\\]+}]$"
}

check macros {
  set core [$block getCoreArea]
  set core_centre [expr {([$core yMin] + [$core yMax]) / 2}]

  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ni $macro_masters} {
      fault "[$inst getName] is a [$master getName], which design.json does not list"
    }
    set in_plan 0
    foreach {path column row} $sram_plan {
      if {[regexp [plan_pattern $path] [$inst getName]]} {
        set in_plan 1
      }
    }
    if {$in_plan} {
      lappend srams $inst
    } else {
      fault "[$inst getName] is a macro outside the plan"
    }
  }
  if {[llength $srams] != [llength $sram_plan] / 3} {
    fault "[llength $srams] SRAMs found, [expr {[llength $sram_plan] / 3}] planned"
  }

  # Each planned SRAM by name, whichever separator the netlist uses
  set placed [dict create]
  foreach {path column row} $sram_plan {
    set found [lsearch -all -inline -regexp [lmap inst $srams { $inst getName }] [plan_pattern $path]]
    if {[llength $found] != 1} {
      fault "$path matches [llength $found] SRAMs"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box  [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set orient [dict get {north MX south R0} $row]
    if {[$inst getOrient] ne $orient} {
      fault "$path is [$inst getOrient], not $orient"
    }
    if {($row eq "north") != ($centre_y > $core_centre)} {
      fault "$path is not in the $row row"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "$path is not inside the core"
    }
    dict set placed $path [list $column $row $box $inst]
  }

  # Column order west to east in each row, and one column above the other
  foreach row {north south} {
    set planned {}
    set actual  {}
    dict for {path entry} $placed {
      lassign $entry column side box
      if {$side eq $row} {
        lappend planned [list $path $column]
        lappend actual  [list $path [$box xMin]]
      }
    }
    set planned [lmap entry [lsort -integer -index 1 $planned] { lindex $entry 0 }]
    set actual  [lmap entry [lsort -integer -index 1 $actual] { lindex $entry 0 }]
    if {$planned ne $actual} {
      fault "$row row runs $actual west to east"
    }
  }
  dict for {north entry} $placed {
    lassign $entry column row north_box
    dict for {south other} $placed {
      lassign $other other_column other_row south_box
      if {$row eq "north" && $other_row eq "south" && $column == $other_column &&
          ([$north_box xMax] <= [$south_box xMin] || [$south_box xMax] <= [$north_box xMin])} {
        fault "$north and $south are not in one column"
      }
    }
  }

  set smallest inf
  set paths [dict keys $placed]
  for {set i 0} {$i < [llength $paths]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $paths]} {incr j} {
      set first  [lindex $paths $i]
      set second [lindex $paths $j]
      set distance [gap [lindex [dict get $placed $first] 2] [lindex [dict get $placed $second] 2]]
      set smallest [expr {min($smallest, $distance)}]
      if {$distance < $macro_gap_min} {
        fault [format "%s and %s are %.2f um apart" $first $second $distance]
      }
    }
  }

  format "%d SRAMs placed, smallest gap %.2f um" [dict size $placed] $smallest
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The channel between neighbouring columns of a row must lie under a soft
# blockage. The flow keeps its halo as a gap in the rows, so the rows are
# measured as well as any instance halo.
check keepouts {
  set channels 0
  foreach row {north south} {
    set columns [dict create]
    dict for {path entry} $placed {
      lassign $entry column side box
      if {$side eq $row} {
        dict set columns $column $box
      }
    }
    dict for {column west} $columns {
      if {![dict exists $columns [expr {$column + 1}]]} continue
      set east [dict get $columns [expr {$column + 1}]]
      set x0 [$west xMax]
      set x1 [$east xMin]
      set y0 [expr {max([$west yMin], [$east yMin])}]
      set y1 [expr {min([$west yMax], [$east yMax])}]
      set covered 0
      foreach blockage [$block getBlockages] {
        set region [$blockage getBBox]
        if {[$blockage isSoft] && [$region xMin] <= $x0 && [$region xMax] >= $x1 && [$region yMin] <= $y0 && [$region yMax] >= $y1} {
          set covered 1
        }
      }
      if {!$covered} {
        fault [format "%s channel of columns %d-%d (%.2f %.2f) to (%.2f %.2f) has no soft blockage" \
          $row $column [expr {$column + 1}] [um $x0] [um $y0] [um $x1] [um $y1]]
      }
      incr channels
    }
  }
  if {$channels == 0} {
    fault "no channel between neighbouring macros"
  }

  set halos 0
  set clearance inf
  dict for {path entry} $placed {
    lassign $entry column row box inst
    if {[$inst getHalo] ne "NULL"} {
      incr halos
    }
    foreach site_row [$block getRows] {
      set clearance [expr {min($clearance, [gap [$site_row getBBox] $box])}]
    }
  }
  if {$halos != 0 && $halos != [dict size $placed]} {
    fault "$halos of [dict size $placed] SRAMs have a halo"
  }
  if {$clearance <= 0} {
    fault "rows run under an SRAM"
  }

  format "%d channels between columns, rows %.2f um clear of the SRAMs, %d instance halos" $channels $clearance $halos
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# Each port takes the edge of the first pattern of the plan that it matches.
proc planned_edge {name} {
  foreach {pattern side} $::pin_edges {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return ""
}

check pins {
  set die [$block getDieArea]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [planned_edge $name]
    if {$edge eq ""} {
      fault "$name has no planned edge"
      continue
    }
    if {![llength [$bterm getBPins]]} {
      fault "$name has no pin"
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "$name reaches outside the die"
      }
      set sides {}
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {$sides ne $edge} {
        fault "$name is on the [expr {[llength $sides] ? [join $sides { and }] : {inside}}] edge, not $edge"
      }
    }
    incr ports
  }

  # Clock port, measured along its edge
  set clock_term [$block findBTerm $clock_port]
  if {$clock_term eq "NULL" || ![llength [$clock_term getBPins]]} {
    error "clock port $clock_port has no pin"
  }
  set clock_box  [[lindex [$clock_term getBPins] 0] getBBox]
  set clock_edge [planned_edge $clock_port]
  if {$clock_edge in {west east}} {
    set offset [expr {abs([$clock_box yCenter] - ([$die yMin] + [$die yMax]) / 2.0) / [$die dy]}]
  } else {
    set offset [expr {abs([$clock_box xCenter] - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
  }
  if {$offset > $clock_pin_offset} {
    fault [format "%s is %.1f%% of the edge from the %s centre" $clock_port [expr {100.0 * $offset}] $clock_edge]
  }

  format "%d signal ports, %s %.1f%% of the edge from the %s centre" $ports $clock_port [expr {100.0 * $offset}] $clock_edge
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is no routing layer"
  }
  $layer getRoutingLevel
}

check layers {
  lassign [split $signal_layers -] signal_bottom signal_top
  set bottom [level $signal_bottom]
  set top    [level $signal_top]

  lassign [split $clock_layers -] clock_bottom clock_top
  if {[level $clock_bottom] < $bottom || [level $clock_top] > $top} {
    fault "clock layers $clock_layers reach beyond $signal_layers"
  }

  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} {
          fault "[$bterm getName] is on [$layer getName]"
        }
      }
    }
    incr ports
  }
  if {$ports == 0} {
    fault "no signal port"
  }

  # Wires down to li1 serve pin access, so only the upper limit is held
  set wired 0
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk  [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {[$layer getRoutingLevel] > $top} {
          fault "[$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
  }

  format "signal layers %s, clock layers %s, %d signal ports, %d routed nets" $signal_layers $clock_layers $ports $wired
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Buffers that repair or the clock tree may insert, and the cells a clock
# passes on its way from the port
set buffer_pattern {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_[0-9]+$}
set clock_pattern  {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|s?dlclkp)\w*_[0-9]+$}

# Scan inputs and scan output ports that a net reaches through buffers
proc scan_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$::scan_out_port*" [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp $::buffer_pattern [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    }
  }
  return $loads
}

# Clock port of a flip-flop, back through buffers, inverters and gates
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  for {set depth 0} {$iterm ne "NULL" && $depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "no clock"
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp $::clock_pattern [[$driver getMaster] getName]]} {
      return "no clock port"
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
  }
  return "no clock port"
}

# A spare is in use when an input is on a net that no tie cell of its own
# island drives, or its output drives a load.
proc spare_in_use {inst} {
  if {![regexp {_0*([0-9]+)_[^_]+$} [$inst getName] -> island]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net   [$iterm getNet]
    if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          return 1
        }
      }
      if {[llength [$net getBTerms]]} {
        return 1
      }
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] &&
          [regexp "^${::spare_prefix}_0*(\\d+)_tie\\d+\$" [[$driver getInst] getName] -> tie_island] &&
          $tie_island == $island} {
        set tied 1
      }
    }
    if {!$tied} {
      return 1
    }
  }
  return 0
}

check scan {
  set flops {}
  set first_stages 0
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
      lappend flops $inst
      if {[regexp $first_stage_pattern [$inst getName]]} {
        incr first_stages
      }
    }
  }
  if {![llength $flops] || !$first_stages} {
    fault "[llength $flops] flip-flops, $first_stages synchronizer first stages found"
  }

  # Chains are numbered in the order of the chain plan, whose clocks are
  # named after their ports.
  set chain_clocks {}
  dict for {clock count} $scan_chains {
    if {[$block findBTerm $clock] eq "NULL"} {
      fault "scan clock $clock is no port"
    }
    lappend chain_clocks {*}[lrepeat $count $clock]
  }

  set on_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set domain [lindex $chain_clocks $chain]
    set chain_input "$scan_in_port\[$chain\]"
    set input_term [$block findBTerm $chain_input]
    if {$input_term eq "NULL"} {
      fault "$chain_input does not exist"
      continue
    }

    set length 0
    set last   ""
    set loads  [scan_loads [$input_term getNet]]
    while {1} {
      if {[llength $loads] != 1} {
        set where [expr {$last eq "" ? $chain_input : [$last getName]}]
        fault "chain $chain has [llength $loads] scan loads after $where"
        break
      }
      lassign [lindex $loads 0] kind inst
      if {$kind eq "port"} {
        if {$inst ne "$scan_out_port\[$chain\]"} {
          fault "chain $chain ends on $inst"
        }
        break
      }
      if {[dict exists $on_chain [$inst getName]]} {
        fault "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set clock [clock_source $inst]
      if {$clock ne $domain} {
        fault "chain $chain holds [$inst getName] on $clock"
      }
      set last  $inst
      set loads [scan_loads [[$inst findITerm Q] getNet]]
    }

    if {$length > $scan_chain_limit} {
      fault "chain $chain holds $length flip-flops"
    }
    if {$last ne "" && [regexp $first_stage_pattern [$last getName]]} {
      fault "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    lappend lengths $length
  }

  # Spare flip-flops belong on no chain, unless a change has put them in use
  set off_chain {}
  set spares 0
  set used   0
  foreach inst $flops {
    set spare [string match ${::spare_prefix}_* [$inst getName]]
    incr spares $spare
    if {$spare && $spare_mode eq "after" && [spare_in_use $inst]} {
      set spare 0
      incr used
    }
    if {$spare && [dict exists $on_chain [$inst getName]]} {
      fault "spare flip-flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
    }
    if {!$spare && ![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
  if {[llength $off_chain]} {
    fault "[llength $off_chain] flip-flops on no chain ([join [lrange $off_chain 0 4] {, }] ...)"
  }

  if {$spare_mode eq "after"} {
    format "%d chains of %s flip-flops, %d of %d flip-flops on a chain, %d spare flip-flops (%d in use and counted as registers, %d free), %d synchronizer first stages" \
      [llength $lengths] [join $lengths /] [dict size $on_chain] [expr {[llength $flops] - $spares + $used}] \
      $spares $used [expr {$spares - $used}] $first_stages
  } else {
    format "%d chains of %s flip-flops, %d of %d flip-flops on a chain, %d spare flip-flops, %d synchronizer first stages" \
      [llength $lengths] [join $lengths /] [dict size $on_chain] [expr {[llength $flops] - $spares}] $spares $first_stages
  }
}

if {$failed} {
  exit 1
}
