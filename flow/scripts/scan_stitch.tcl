# ============================================================================
# scan_stitch.tcl    Scan chains stitched by placement
# ============================================================================

# Sourced by place.tcl after global placement, with the functional
# constraints loaded, so that every flip-flop has its clock and a place.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------------

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}

# Keyed by the database name, whose escapes differ from the timer's. The
# chain plan of the design configuration names the clocks.
set scan_clocks [dict keys $scan_chains]
set domain_of [dict create]
foreach clock $scan_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells -edge_triggered] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set members [dict create]
foreach clock $scan_clocks {
  dict set members $clock {}
}
foreach inst $scan_flops {
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    error "scan: $name is clocked by none of $scan_clocks"
  }
  dict lappend members [dict get $domain_of $name] $inst
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A chain that ended on the first stage of a synchronizer would carry its
# possibly metastable output to a port. The first stages are the registers
# that capture from the other clock and the reset synchronizer stages whose
# data input is tied.
set first_stages [dict create]
set clock_pairs {}
foreach launch $scan_clocks {
  foreach capture $scan_clocks {
    if {$launch ne $capture} {
      lappend clock_pairs $launch $capture
    }
  }
}
foreach {launch capture} $clock_pairs {
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {![$endpoint is_top_level_port]} {
      dict set first_stages [[sta::sta_to_db_inst [$endpoint instance]] getName] 1
    }
  }
}
foreach inst $scan_flops {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $tie_cell]} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A chain runs up the west half of its strip and down the east half, so it
# starts and ends near the scan ports on the south edge. Each half is cut
# into bands that are walked west and east in turn.
proc serpentine {insts band} {
  set placed [lmap inst $insts { list $inst {*}[centre $inst] }]
  set placed [lsort -integer -index 1 $placed]
  set half   [expr {[llength $placed] / 2}]
  set order  {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
    set bands [dict create]
    foreach entry $part {
      dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap entry $row { lindex $entry 0 }]
      set east [expr {!$east}]
    }
  }
  return $order
}

set band [expr {round(20.0 * $dbu)}]

# Each clock's flip-flops go to its chains in strips of equal count from
# west to east, and the chains are numbered in the plan's order.
set chains {}
set chain 0
dict for {clock count} $scan_chains {
  set flops [lmap entry [lsort -integer -index 1 [lmap inst [dict get $members $clock] { list $inst {*}[centre $inst] }]] { lindex $entry 0 }]
  set strip [expr {int(ceil([llength $flops] / double($count)))}]
  if {$strip > $scan_chain_limit} {
    error "scan: $strip $clock flip-flops a chain is over the $scan_chain_limit allowed"
  }
  for {set part 0} {$part < $count} {incr part} {
    lappend chains [list $chain $clock [serpentine [lrange $flops [expr {$part * $strip}] [expr {($part + 1) * $strip - 1}]] $band]]
    incr chain
  }
}

# Falling-edge flip-flops shift first, and the chain ends on a register
# that is no synchronizer first stage.
proc arrange {order} {
  set falling {}
  set rising  {}
  foreach inst $order {
    if {[[$inst getMaster] findMTerm CLK_N] ne "NULL"} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat $falling $rising]
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![dict exists $::first_stages [[lindex $order $last] getName]]} break
  }
  if {$last < 0} {
    error "scan: a chain holds synchronizer first stages only"
  }
  set tail [lindex $order $last]
  return [concat [lreplace $order $last $last] [list $tail]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A net that now only leaves a tie cell, and a tie cell with no signal left
proc tie_only {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      return 0
    }
  }
  return 1
}

# A port buffer at the pin, inside the core
proc beside_pin {buffer port} {
  set block  [ord::get_db_block]
  set master [$buffer getMaster]
  set pin    [[lindex [$port getBPins] 0] getBBox]
  set core   [$block getCoreArea]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set report [open [file join $reports_dir scan_chains.txt] w]
set tie_master  [[ord::get_db] findMaster $tie_cell]
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach entry $chains {
  lassign $entry chain clock order
  set order [arrange $order]

  set input_port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$input_port eq "NULL"} {
    error "scan: no port $scan_in_port\[$chain\] for chain $chain"
  }
  set port_net [$input_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $input_port connect $port_net
  }

  # The port feeds the chain through a buffer of its own beside the pin, as
  # every other input does. Without it the port met the first flip-flop
  # wherever hold repair left no delay cell on it.
  set buffer [odb::dbInst_create $block $buffer_master "${scan_in_port}_buffer_$chain"]
  set net    [odb::dbNet_create $block "${scan_in_port}_chain_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  beside_pin $buffer $input_port
  set length 0
  set previous [centre [lindex $order 0]]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set here [centre $inst]
    incr length [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
    puts $report "$chain $clock [$inst getName]"
  }

  # The port was tied low until now. Its tie goes once nothing else uses it.
  set output_port [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$output_port eq "NULL"} {
    error "scan: no port $scan_out_port\[$chain\] for chain $chain"
  }
  set tie_net  [$output_port getNet]
  $output_port disconnect
  if {$tie_net ne "NULL" && [tie_only $tie_net]} {
    foreach iterm [$tie_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[$tie getMaster] eq $tie_master && [unused $tie]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $tie_net
  }

  # The chain drives the port through a buffer of its own beside the pin,
  # as every other output does.
  set port_net [$block findNet "$scan_out_port\[$chain\]"]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "$scan_out_port\[$chain\]"]
  } else {
    set port_net [odb::dbNet_create $block "${scan_out_port}_port_$chain"]
  }
  $output_port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "${scan_out_port}_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  beside_pin $buffer $output_port

  puts [format "scan: chain %d on %-8s %5d flip-flops, %8.0f um, ends on %s" $chain $clock [llength $order] \
    [expr {$length / double($dbu)}] [[lindex $order end] getName]]
}
close $report
