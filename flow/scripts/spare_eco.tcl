# ============================================================================
# spare_eco.tcl    Metal-only change on spare cells, netlist edit
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set base_db    [setting ECO_BASE   $results_dir/6_final.odb]
set gate_list  [setting ECO_GATES  ""]
set eco_dir    [setting ECO_RESULTS ""]
set held       [setting ECO_HELD_LAYERS "via3 met4 via4 met5"]

if {$gate_list eq "" || $eco_dir eq ""} {
  error "ECO_GATES and ECO_RESULTS must name the gate list and the change's folder"
}
file mkdir $eco_dir

read_db $base_db
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The gate list gives names as the netlist prints them; the database keeps
# brackets, and slashes inside a flat name, escaped.
proc name_forms {name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  list $name $escaped [string map {/ \\/} $escaped]
}

proc find_net {name} {
  foreach form [name_forms $name] {
    set net [$::block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_instance {name} {
  foreach form [name_forms $name] {
    set inst [$::block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the base"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while every input is on a tie net of its island and no
# output drives a net.
set spare_masters [dict create]
foreach {function master} $spare_mix {
  dict set spare_masters $master $function
}

proc tie_net {net} {
  expr {$net ne "NULL" && [regexp "^${::spare_prefix}_\\d+_lo\\d+\$" [$net getName]]}
}

proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {![tie_net $net]} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}_(\\d+)_" $name -> island]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $spare_masters $master] || ![free_spare $inst]} {
    continue
  }
  dict lappend free [dict get $spare_masters $master] $inst
}
puts "eco: free spares [join [lmap {function insts} $free { string cat "$function [llength $insts]" }] {, }]"

# ----------------------------------------------------------------------------
# Gate list
# ----------------------------------------------------------------------------

set gates      {}
set reconnects {}

proc spare_gate {name function pins near} {
  lappend ::gates [list $name $function $pins $near]
}

proc reconnect {instance pin net} {
  lappend ::reconnects [list $instance $pin $net]
}

set reroutes {}
proc reroute {net} {
  lappend ::reroutes $net
}

source $gate_list

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every net that gains or loses a pin is recorded, with the pins it loses
# and their shapes, for the routing step.
set gained [dict create]
set lost   [dict create]

proc net_named {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {[regexp {[\[\]/\\]} $name]} {
      error "new net $name: new nets take plain names"
    }
    set net [odb::dbNet_create $::block $name]
    puts "eco: new net $name"
    dict set ::gained $name 1
  }
  return $net
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set box [$iterm getBBox]
  set boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend ::lost [$net getName] \
    [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $boxes]
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $touch
}

proc attach {iterm name} {
  set net [net_named $name]
  $iterm connect $net
  dict set ::gained [$net getName] 1
}

set used {}
foreach gate $gates {
  lassign $gate name function pins near
  if {![dict exists $free $function] || [llength [dict get $free $function]] == 0} {
    error "gate $name: no free $function spare is left"
  }

  # Nearest free spare to the centre of the named instances
  set sum_x 0
  set sum_y 0
  foreach inst_name $near {
    lassign [centre [find_instance $inst_name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $near]}]
  set target_y [expr {$sum_y / [llength $near]}]
  set best ""
  foreach inst [dict get $free $function] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
  $best setDoNotTouch 0

  dict for {pin net} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} {
      error "gate $name: [$best getName] has no pin $pin"
    }
    detach $iterm
    attach $iterm $net
  }
  lappend used [list $name $function [$best getName] [expr {$best_distance / double($dbu)}]]
  puts [format "eco: gate %-20s %-6s on %-18s %7.1f um from its target" \
    $name $function [$best getName] [expr {$best_distance / double($dbu)}]]
}

foreach move $reconnects {
  lassign $move inst_name pin net
  set iterm [[find_instance $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "reconnect: $inst_name has no pin $pin"
  }
  detach $iterm
  attach $iterm $net
}

# ----------------------------------------------------------------------------
# Nets to route and nets to trim
# ----------------------------------------------------------------------------

# A net that gains a pin is routed again in full, below the held layers, so
# its old wiring must lie below them too. A net that only loses pins keeps
# its wiring less the branches to those pins, and so keeps the pin vias of
# the pins that stay; the DEF step routes it again where that wiring would
# pass over a lost pin.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set layers [$layer getName] 1
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [dict keys $layers]
}

# The li1 pad of a pin via that reaches out of its pin is kept as a li1
# patch, on the net that the pin now belongs to, since the li1 mask would
# lose that part with the via. The via's mcon and met1 go, and the router
# puts its own pin vias inside the pins.
proc li1_pads {iterm} {
  set pads {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] eq "li1"} {
      lappend pads [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $pads
}

proc overhanging_vias {net iterms} {
  set kept {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $kept
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {0 0}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      continue
    }
    if {$opcode != $odb::dbWireDecoder_TECH_VIA} {
      continue
    }
    set via [$decoder getTechVia]
    if {[[$via getBottomLayer] getName] ne "li1"} {
      continue
    }
    lassign $point x y
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] ne "li1"} {
        continue
      }
      set x1 [expr {$x + [$box xMin]}]
      set y1 [expr {$y + [$box yMin]}]
      set x2 [expr {$x + [$box xMax]}]
      set y2 [expr {$y + [$box yMax]}]
      foreach iterm $iterms {
        set inside 0
        set touches 0
        foreach pad [li1_pads $iterm] {
          lassign $pad px1 py1 px2 py2
          if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
            set inside 1
          }
          if {$x1 < $px2 && $x2 > $px1 && $y1 < $py2 && $y2 > $py1} {
            set touches 1
          }
        }
        if {$touches && !$inside} {
          lappend kept [list [[$iterm getNet] getName] $x $y \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $kept
}

# Every tie net of an island that the change uses is routed again, so that
# the router can clear the island's pins.
set islands {}
foreach entry $used {
  regexp "^(${spare_prefix}_\\d+)_" [lindex $entry 2] -> island
  dict set islands $island 1
}
foreach net [$block getNets] {
  if {[regexp "^(${spare_prefix}_\\d+)_lo\\d+\$" [$net getName]  -> island] && [dict exists $islands $island]} {
    dict set gained [$net getName] 1
  }
}

# Nets routed again to make room for the change's own
foreach name $reroutes {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "reroute: no net $name in the base"
  }
  dict set gained [$net getName] 1
}

set kept_vias {}
foreach name [lsort [dict keys [dict merge $gained $lost]]] {
  set net [$block findNet $name]
  set iterms [$net getITerms]
  if {[dict exists $lost $name]} {
    foreach pin [dict get $lost $name] {
      lassign $pin inst_name term
      lappend iterms [[$block findInst $inst_name] findITerm $term]
    }
  }
  lappend kept_vias {*}[overhanging_vias $net $iterms]
}
puts "eco: [llength $kept_vias] li1 pads of pin vias kept"

set route_nets {}
set trim_nets  {}
foreach name [lsort [dict keys [dict merge $gained $lost]]] {
  set net [$block findNet $name]
  if {[dict exists $gained $name]} {
    set clash [lmap layer [wire_layers $net] { expr {$layer in $held ? $layer : [continue]} }]
    if {[llength $clash] > 0} {
      error "net $name gains a pin but is wired on held layers [join $clash {, }]"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend route_nets $name
  } else {
    lappend trim_nets $name
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set output [open $eco_dir/eco_nets.txt w]
foreach name $route_nets {
  puts $output [list route $name]
}
foreach entry $kept_vias {
  puts $output [list keep {*}$entry]
}
foreach name $trim_nets {
  set kept {}
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts $output [list trim $name [dict get $lost $name] $kept]
}
close $output

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A spare flip-flop spliced into a chain takes its place in the chain
# report, ahead of the flip-flop whose scan input it now drives.
set chain_report [setting ECO_CHAINS ""]
if {$chain_report ne ""} {
  set ahead [dict create]
  foreach entry $used {
    set inst [$block findInst [lindex $entry 2]]
    set scan_pin [$inst findITerm SCD]
    set q [$inst findITerm Q]
    if {$scan_pin eq "NULL" || [tie_net [$scan_pin getNet]] || [$q getNet] eq "NULL"} {
      continue
    }
    foreach load [[$q getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        dict set ahead [[$load getInst] getName] [$inst getName]
      }
    }
  }
  set input [open $chain_report]
  set lines [split [string trimright [read $input] "\n"] "\n"]
  close $input
  file mkdir $eco_dir/reports
  set output [open $eco_dir/reports/[file tail $chain_report] w]
  set spliced 0
  foreach line $lines {
    # The names keep their escapes, as the database has them.
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> chain clock name]} {
      error "unread line in $chain_report: $line"
    }
    if {[dict exists $ahead $name]} {
      puts $output "$chain $clock [dict get $ahead $name]"
      incr spliced
    }
    puts $output $line
  }
  close $output
  if {$spliced != [dict size $ahead]} {
    error "[dict size $ahead] spare flip-flops drive a scan input, $spliced of them found in $chain_report"
  }
  puts "eco: $spliced spare flip-flops spliced into the chain report"
}

set output [open $eco_dir/eco_gates.txt w]
foreach entry $used {
  puts $output $entry
}
close $output

puts "eco: [llength $used] spares used, [llength $route_nets] nets to route, [llength $trim_nets] nets to trim"
write_db  $eco_dir/eco_edit.odb
write_def $eco_dir/eco_edit.def
