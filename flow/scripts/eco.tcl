# ============================================================================
# eco.tcl    Electrical and timing ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
open_stage [setting ECO_STAGE 6_4_route]
set_thread_count [setting ROUTE_THREADS 8]
set block [ord::get_db_block]

set slew_target  [setting ECO_SLEW_TARGET   $eco_slew_target]
set setup_margin [setting ECO_SETUP_MARGIN  $eco_setup_margin]
set hold_margin  [setting ECO_HOLD_MARGIN   $eco_hold_margin]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The slow corner is extracted with the kit's maximum rules and the fast one
# with its minimum rules, as the sign-off extraction does, so that the repair
# sees the wires as routed and not as estimated. The database as it stands
# is extracted in a session of its own (extract.tcl), whose parasitics this
# session then reads.
proc extract_corners {tag} {
  set database [file join $::results_dir eco_$tag.odb]
  set prefix   [file join $::results_dir eco_$tag]
  write_db $database
  exec env EXTRACT_DB=$database EXTRACT_PREFIX=$prefix \
    openroad -exit -no_init -threads [setting ROUTE_THREADS 8] \
    [file join $::scripts_dir extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner ${prefix}_$corner.spef
    file delete ${prefix}_$corner.spef
  }
  file delete $database
}

proc report_figures {tag} {
  puts [format "eco %s setup ss  wns %.3f tns %.3f" $tag \
    [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]]]
  puts [format "eco %s hold  ff  wns %.3f tns %.3f" $tag \
    [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ff min]]]
  set report $::reports_dir/eco_${tag}_electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  # SRAM pins are counted apart: sign-off holds the listed SRAM inputs to
  # the constraints' transition limit, and no repair round here changes an
  # SRAM net; a data output over its own capacitance limit (27.56 fF at ss)
  # is left to the SRAM output round at the end of the stage.
  set count 0
  set sram_pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      continue
    }
    set instance_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set instance [$::block findInst $instance_name]
    if {$instance eq "NULL"} {
      set instance [$::block findInst [string map {[ \\[ ] \\]} $instance_name]]
    }
    if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
      incr sram_pins
    } else {
      incr count
    }
  }
  puts "eco $tag electrical violators $count, and $sram_pins on SRAM pins (in $report)"
  return $count
}

extract_corners before
set violators_before [report_figures before]

# ----------------------------------------------------------------------------
# Net signatures
# ----------------------------------------------------------------------------

# Each net as its pins, their cells and places, so that the nets that the
# round touches can be found by comparison.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      lappend pins [list [$instance getName] [[$iterm getMTerm] getName] \
        [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# ----------------------------------------------------------------------------
# Split of overloaded buffered nets
# ----------------------------------------------------------------------------

# Worst transition at the slow corner over a net's pins
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Centre of an instance terminal's pin shapes, in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of a list of terminals, on the placement grid
proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $iterms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Buffers among the given cells whose output net is over the target: the
# driver's own pins are A and X, the net is not dont_touch and has at least
# two loads.
proc split_candidates {instances target} {
  set found {}
  foreach inst $instances {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(clkbuf|buf)_[0-9]+$} [$master getName]]} {
      continue
    }
    set out [$inst findITerm X]
    set net [$out getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[llength [$net getITerms]] < 3} {
      continue
    }
    # The SRAM pin nets and the nets into the SRAM buffers are dont_touch,
    # and a split beside the SRAM pins left shorts on r10 that the router
    # could not clear.
    set in_net [[$inst findITerm A] getNet]
    if {$in_net eq "NULL" || [$in_net isDoNotTouch]} {
      continue
    }
    set at_sram 0
    foreach iterm [concat [$net getITerms] [$in_net getITerms]] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set at_sram 1
      }
    }
    if {$at_sram} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      continue
    }
    set slew [net_slew $sta_net]
    if {$slew > $target} {
      lappend found [list $inst $net $slew]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

# A round notes the nets and cells as they stand before any change, and
# ends by legalizing the changed cells and routing the changed nets again.
proc begin_round {} {
  set ::before [net_signatures]
  array unset ::master_before
  foreach instance [$::block getInsts] {
    set ::master_before([$instance getName]) [$instance getMaster]
  }
  set ::moved {}
  global_route -start_incremental
}

# Detailed route of the nets whose wiring was removed. A pin can be left
# without an access point (DRT-1231) where its own net was rerouted and the
# wires of its neighbours, routed around the old access, now cover it. The
# wiring of every net of the cells within 5 um of that pin is then removed
# and the route tried again, five times at most.
proc route_eco {route_args} {
  set reach [ord::microns_to_dbu 5.0]
  set tries [setting ECO_ROUTE_TRIES 8]
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$try > $tries || ![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set instance [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$instance eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set box [$instance getBBox]
      set cleared 0
      foreach other [$::block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
            [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
      }
      puts "eco: no access point on $pin, $cleared nets around it routed afresh"
    }
  }
}

# Cells that stand within a tie cell's padding of one site on either side.
# The route stage's antenna repair legalizes its diodes without that
# padding, and on the derivative's routed database diodes abut tie cells,
# which the placement check fails once the padding is set here.
proc tie_padding_neighbours {} {
  set site [[lindex [$::block getRows] 0] getSite]
  set pad [$site getWidth]
  set rows {}
  foreach instance [$::block getInsts] {
    if {![$instance isPlaced]} {
      continue
    }
    set box [$instance getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $instance]
  }
  set found {}
  foreach tie [$::block getInsts] {
    if {[[$tie getMaster] getName] ne $::tie_cell || ![$tie isPlaced]} {
      continue
    }
    set box [$tie getBBox]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other eq $tie || [$other getPlacementStatus] ne "PLACED"} {
        continue
      }
      # A tie cell beside another keeps both paddings apart.
      set reach [expr {[[$other getMaster] getName] eq $::tie_cell ? 2 * $pad : $pad}]
      if {$x0 < [$box xMax] + $reach && $x1 > [$box xMin] - $reach} {
        lappend found [$other getName]
      }
    }
  }
  return [lsort -unique $found]
}

# Returns the round's count of electrical misses, -1 where no net changed,
# or -2 where the placement check failed after legalization (the round is
# then rejected before any routing).
proc end_round {tag} {
  # Unchanged cells are locked, so that legalization moves only new,
  # resized and moved cells, and the cells in a tie cell's padding.
  set free [tie_padding_neighbours]
  puts "eco $tag: [llength $free] cells within a tie cell's padding are free to move[expr {[llength $free] ? ": [join $free {, }]" : ""}]"
  set locked {}
  foreach instance [$::block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED"
        && [info exists ::master_before($name)]
        && $::master_before($name) eq [$instance getMaster]
        && $name ni $::moved && $name ni $free} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    puts "eco $tag: placement check failed after legalization ($message)"
    global_route -end_incremental
    return -2
  }

  # Nets whose pins changed or moved get a new global and detailed route.
  # Every other net keeps its wiring.
  set after [net_signatures]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $::before $name] || [dict get $::before $name] ne $pins} {
      lappend changed $name
    }
  }
  global_route -end_incremental
  if {![llength $changed]} {
    puts "eco $tag: no net changed, nothing routed again"
    return -1
  }
  foreach name $changed {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco $tag: [llength $changed] nets changed and routed again"

  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set route_args [list -output_drc $::reports_dir/eco_${tag}_drc.rpt -verbose 1]
  route_eco $route_args
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    if {[catch {repair_antennas} message]} {
      puts "eco $tag: repair_antennas stopped ($message); the round is rejected"
      set ::antenna_repair_failed 1
      break
    }
    route_eco $route_args
  }
  puts "eco $tag drc [drt::detailed_route_num_drvs]"

  extract_corners $tag
  return [report_figures $tag]
}

# ----------------------------------------------------------------------------
# Splits of overloaded data nets
# ----------------------------------------------------------------------------

# One split: the driver keeps the near half of the loads and a clone on the
# same input net takes the far half. Returns the driver of the input net.
proc split_net {driver net slew} {
  set in_net [[$driver findITerm A] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne [$driver findITerm X]} {
      lappend loads $iterm
    }
  }

  # Loads sorted along the longer side of their bounding box, halved at the
  # median
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set axis [expr {([lindex $xs_sorted end] - [lindex $xs_sorted 0]) >=
                  ([lindex $ys_sorted end] - [lindex $ys_sorted 0]) ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [iterm_centre $iterm] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set near {}
  set far {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
    lappend near [lindex $entry 1]
  }
  foreach entry [lrange $keyed $half end] {
    lappend far [lindex $entry 1]
  }

  # The clone and its net, named after the driver and the net. The netlist
  # is flat (no module nets), so the database's own edits serve, and the
  # timer follows them.
  set master    [$driver getMaster]
  set net_name  [$net getName]
  set clone_name eco_split_[string map {/ _} [$driver getName]]
  set split_name eco_split_[string map {/ _} $net_name]
  while {[$::block findInst $clone_name] ne "NULL" || [$::block findNet $split_name] ne "NULL"} {
    append clone_name _b
    append split_name _b
  }
  set clone [odb::dbInst_create $::block $master $clone_name]
  set split_net [odb::dbNet_create $::block $split_name]
  $split_net setSigType [$net getSigType]
  [$clone findITerm A] connect $in_net
  [$clone findITerm X] connect $split_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $split_net
  }

  # Each driver goes to the middle of its half; legalization finds the site
  lassign [centroid $near] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  lassign [centroid $far] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend ::moved [$driver getName] $clone_name

  puts [format "eco split %s (%s, %d loads, %.3f ns at ss) into %d and %d" \
    $net_name [$master getName] [llength $loads] $slew [llength $near] [llength $far]]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Slew, capacitance, setup and hold are repaired before detailed route, so a
# round runs only where the extraction still misses, two rounds at most. The
# clock tree is never edited here. A data net whose transition at ss is over
# the target is split by a clone of its buffer before repair_design, which
# left such nets alone on run r09.
proc timing_wns {} {
  list [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
       [sta::time_sta_ui [sta::worst_slack_scene ff min]]
}

# A round is kept only if it routes without a DRC violation and leaves no
# more electrical misses and no worse slack than it found. Otherwise the
# stage ends there and the final database is the last accepted one: the
# routed database if no round was kept. On r10 a round of 147 splits and
# repair_design around the SRAM pins ended its detailed route with 5,793
# shorts that 64 iterations did not reduce.
set violators $violators_before
set ::antenna_repair_failed 0
set rounds_run 0
set rejected ""
lassign [timing_wns] setup_wns hold_wns
for {set round 1} {$round <= 2} {incr round} {
  if {$violators == 0 && $setup_wns >= 0 && $hold_wns >= 0} {
    puts "eco: nothing to repair before round $round"
    break
  }
  set accepted_db [file join $results_dir eco_accepted.odb]
  if {$round == 1} {
    file copy -force [file join $results_dir [setting ECO_STAGE 6_4_route].odb] $accepted_db
  } else {
    write_db $accepted_db
  }
  set previous [list $violators $setup_wns $hold_wns]
  set violators_was_round $violators
  remove_fillers
  begin_round
  set split_count 0
  foreach candidate [split_candidates [$block getInsts] $slew_target] {
    split_net {*}$candidate
    incr split_count
  }
  puts "eco round $round: $split_count data nets split"
  repair_design
  if {$setup_wns < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }
  if {$hold_wns < $hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    restrict_cells
  }
  set violators [end_round round$round]
  if {$violators == -2} {
    set rejected "round $round rejected: the placement check failed after legalization"
    puts "eco: $rejected"
    break
  }
  if {$violators < 0} {
    # Nothing changed: the database is the one that the round started from.
    set violators $violators_was_round
    filler_placement $filler_cells
    file delete $accepted_db
    break
  }
  lassign [timing_wns] setup_wns hold_wns
  set drc [drt::detailed_route_num_drvs]
  lassign $previous violators_was setup_was hold_was
  if {$drc > 0 || $::antenna_repair_failed || $violators > $violators_was
      || ($setup_wns < $setup_was && $setup_wns < 0) || ($hold_wns < $hold_was && $hold_wns < 0)} {
    set rejected [format "round %d rejected: %d DRC violations, %d electrical misses (was %d), setup %.3f (was %.3f), hold %.3f (was %.3f)" \
      $round $drc $violators $violators_was $setup_wns $setup_was $hold_wns $hold_was]
    puts "eco: $rejected"
    break
  }
  file delete $accepted_db
  incr rounds_run
  filler_placement $filler_cells
}

# ----------------------------------------------------------------------------
# Antenna round
# ----------------------------------------------------------------------------

# The route stage repairs antennas three times. A net still over the rule
# gets diodes here, and only the nets that they join are routed again; on
# r11 one net (a scan-data input, met1 side area ratio 545 against 400) was
# left after the third round. The round is kept on the same terms as the
# others.
if {$rejected eq "" && [check_antennas] > 0} {
  set accepted_db [file join $results_dir eco_accepted.odb]
  write_db $accepted_db
  set violators_was $violators
  lassign [timing_wns] setup_was hold_was
  # repair_antennas here works from the incremental global route, which
  # read 46 violations where the routed wires have one and then reached the
  # dont_touch SRAM nets (ODB-0373), so each violating pin gets a diode of
  # its own beside its cell.
  set report $reports_dir/antenna_eco_before.rpt
  check_antennas -report_file $report
  set file [open $report]
  set net_name ""
  set pin_name ""
  set diode_pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set diode_pins $pin_name $net_name
    }
  }
  close $file
  remove_fillers
  begin_round
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set count 0
  dict for {pin_name net_name} $diode_pins {
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin_name in the antenna report"
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$count]
    [$diode findITerm DIODE] connect [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend ::moved [$diode getName]
    incr count
    puts "eco: diode on $pin_name ($net_name)"
  }
  global_connect
  set violators [end_round antenna]
  if {$violators == -2} {
    set rejected "antenna round rejected: the placement check failed after legalization"
    puts "eco: $rejected"
  } elseif {$violators < 0} {
    set violators $violators_was
    file delete $accepted_db
  } else {
    lassign [timing_wns] setup_wns hold_wns
    set drc [drt::detailed_route_num_drvs]
    if {$drc > 0 || $::antenna_repair_failed || $violators > $violators_was
        || ($setup_wns < $setup_was && $setup_wns < 0) || ($hold_wns < $hold_was && $hold_wns < 0)} {
      set rejected [format "antenna round rejected: %d DRC violations, %d electrical misses (was %d), setup %.3f (was %.3f), hold %.3f (was %.3f)" \
        $drc $violators $violators_was $setup_wns $setup_was $hold_wns $hold_was]
      puts "eco: $rejected"
    } else {
      file delete $accepted_db
      incr rounds_run
    }
  }
  if {$rejected eq ""} {
    filler_placement $filler_cells
  }
}

# ----------------------------------------------------------------------------
# SRAM output round
# ----------------------------------------------------------------------------

# An SRAM data output has a capacitance limit of its own (27.6 fF at ss),
# and its net, dont_touch, ends at a buffer a few rows away. On r11 global
# route read the met4 edge out of one such pin's global-routing cell, which
# three SRAM pins share, as full, and took the net 357 um along met3 round
# the SRAM's north edge (79.5 fF), although free met4 tracks ran straight
# up to its buffer 25 um away; detailed route follows its guides. A net on
# an SRAM output pin over that limit after extraction gets guides of its
# own: met4 in the pin's column of global-routing cells from the pin to the
# row of its loads, met3 in the pin's cell, and every layer up to met3 over
# the cells of its loads. Its wiring is removed and it alone is routed
# again; the round is kept on the same terms as the others.

# Index of the global-routing cell that holds a coordinate along one axis
proc gcell_index {origins value} {
  set index 0
  for {set i 0} {$i < [llength $origins]} {incr i} {
    if {[lindex $origins $i] <= $value} {
      set index $i
    }
  }
  return $index
}

# Box of global-routing cells from column c0 to c1 and row r0 to r1
proc gcell_box {c0 c1 r0 r1} {
  set xs $::gcell_x
  set ys $::gcell_y
  set x1 [expr {$c1 + 1 < [llength $xs] ? [lindex $xs [expr {$c1 + 1}]] : [[$::block getDieArea] xMax]}]
  set y1 [expr {$r1 + 1 < [llength $ys] ? [lindex $ys [expr {$r1 + 1}]] : [[$::block getDieArea] yMax]}]
  set box [odb::Rect]
  $box init [lindex $xs $c0] [lindex $ys $r0] $x1 $y1
  return $box
}

proc add_guide {net layer_name via_name box to_term} {
  set tech [[ord::get_db] getTech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer_name] [$tech findLayer $via_name] $box 0]
  $guide setIsConnectedToTerm $to_term
}

# SRAM output pins over their capacitance limit, from the last extraction
proc sram_capacitance_pins {} {
  set report $::reports_dir/eco_sram_capacitance.rpt
  report_check_types -max_capacitance -violators > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      continue
    }
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$::block findITerm [string map {\\ ""} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "eco: pin $pin of the capacitance report not found"
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  close $file
  return $pins
}

if {$rejected eq ""} {
  set sram_pins [sram_capacitance_pins]
  puts "eco: [llength $sram_pins] SRAM output pins over their capacitance limit"
}
if {$rejected eq "" && [llength $sram_pins]} {
  set accepted_db [file join $results_dir eco_accepted.odb]
  write_db $accepted_db
  set violators_was $violators
  lassign [timing_wns] setup_was hold_was
  set grid [$block getGCellGrid]
  set ::gcell_x [$grid getGridX]
  set ::gcell_y [$grid getGridY]
  foreach iterm $sram_pins {
    set net [$iterm getNet]
    set pin_layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set pin_layer [[$shape getTechLayer] getName]
      }
    }
    if {$pin_layer ne "met4"} {
      error "eco: SRAM pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on $pin_layer; the guide rule covers met4 pins only"
    }
    lassign [iterm_centre $iterm] px py
    set column [gcell_index $::gcell_x $px]
    set pin_row [gcell_index $::gcell_y $py]
    set c0 $column
    set c1 $column
    set r0 $pin_row
    set r1 $pin_row
    set load_rows {}
    set load_c0 $column
    set load_c1 $column
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      lassign [iterm_centre $load] lx ly
      set c [gcell_index $::gcell_x $lx]
      lappend load_rows [gcell_index $::gcell_y $ly]
      set load_c0 [expr {min($load_c0, $c)}]
      set load_c1 [expr {max($load_c1, $c)}]
    }
    set load_rows [lsort -integer $load_rows]
    set lr0 [lindex $load_rows 0]
    set lr1 [lindex $load_rows end]
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    add_guide $net met4 met3 [gcell_box $column $column [expr {min($pin_row, $lr0)}] [expr {max($pin_row, $lr1)}]] 1
    add_guide $net met3 met3 [gcell_box $column $column $pin_row $pin_row] 0
    foreach layer {li1 met1 met2 met3 met4} {
      add_guide $net $layer $layer [gcell_box $load_c0 $load_c1 $lr0 $lr1] [expr {$layer in {li1 met1}}]
    }
    puts "eco: [$net getName] from [[$iterm getInst] getName]/[[$iterm getMTerm] getName] guided up its column of global-routing cells and routed again"
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  route_eco [list -output_drc $reports_dir/eco_sram_drc.rpt -verbose 1]
  puts "eco sram drc [drt::detailed_route_num_drvs]"
  puts "eco sram antennas [check_antennas -report_file $reports_dir/antenna_eco_sram.rpt]"
  extract_corners sram
  set violators [report_figures sram]
  lassign [timing_wns] setup_wns hold_wns
  set drc [drt::detailed_route_num_drvs]
  set sram_left [llength [sram_capacitance_pins]]
  if {$drc > 0 || [check_antennas] > 0 || $violators > $violators_was || $sram_left >= [llength $sram_pins]
      || ($setup_wns < $setup_was && $setup_wns < 0) || ($hold_wns < $hold_was && $hold_wns < 0)} {
    set rejected [format "SRAM output round rejected: %d DRC violations, %d SRAM pins still over (was %d), %d electrical misses (was %d), setup %.3f (was %.3f), hold %.3f (was %.3f)" \
      $drc $sram_left [llength $sram_pins] $violators $violators_was $setup_wns $setup_was $hold_wns $hold_was]
    puts "eco: $rejected"
  } else {
    puts "eco: SRAM output round kept, $sram_left SRAM output pins still over their limit"
    file delete $accepted_db
    incr rounds_run
  }
}

# ----------------------------------------------------------------------------
# Fill and final database
# ----------------------------------------------------------------------------

# A rejected round leaves the last accepted database as the final one.
if {$rejected ne ""} {
  file rename -force $accepted_db [file join $results_dir 6_final.odb]
  puts "eco: the final database is the one before the rejected round ($rounds_run rounds kept)"
  puts "eco antennas on the rejected round [check_antennas -report_file $reports_dir/antenna_eco_rejected.rpt]"
  exit 0
}

global_connect
check_placement -verbose

if {$rounds_run} {
  puts "eco drc [drt::detailed_route_num_drvs] after $rounds_run rounds"
} else {
  puts "eco: no round ran, the routed wiring stands as the route stage left it"
}
puts "eco antennas [check_antennas -report_file $reports_dir/antenna_eco.rpt]"

save_stage 6_final
write_def $results_dir/6_final.def
