# ============================================================================
# spare_reach.tcl    Spare-cell islands, tie-off and reach of a layout
# ============================================================================

# DATABASE names the placed or routed database under study.
source flow/scripts/settings.tcl

set database [setting DATABASE ""]

# SPARE_MODE=after reads the database of a metal change, in which some
# spares serve the change and the rest stay in reserve.
set spare_mode [setting SPARE_MODE built]
if {$spare_mode ni {built after}} {
  puts "SPARES: FAIL SPARE_MODE is '$spare_mode', neither built nor after"
  exit 1
}

if {$database eq "" || ![file readable $database]} {
  puts "SPARES: FAIL no database to read (DATABASE is '$database')"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "SPARES: FAIL cannot read $database: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {round($spare_reach * $dbu)}]

proc um {value} { expr {$value / double($::dbu)} }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Signal input pins of a master, cached by name
proc input_pins {master} {
  set name [$master getName]
  if {![info exists ::input_pins($name)]} {
    set ::input_pins($name) {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend ::input_pins($name) [$mterm getName]
      }
    }
  }
  return $::input_pins($name)
}

proc sequential {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

puts "SPARES database: $database"
if {$spare_mode eq "after"} {
  puts "SPARES mode: after a change"
}
puts [format "SPARES provision: %s; tie fanout %d, reach %.1f um, pitch %.1f um" \
  [join [lmap {function master} $spare_mix { string cat "$function $master" }] {, }] \
  $spare_tie_fanout $spare_reach $spare_pitch]

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

# A check body adds its faults with fault and returns its detail line. A
# body that stops on an error fails as well. A report prints its detail
# without a verdict but fails the same way.
set failed {}

proc fault {message} {
  lappend ::faults $message
}

proc check {name body {verdict 1}} {
  set ::faults {}
  if {[catch {uplevel #0 $body} detail]} {
    fault "cannot run: $detail"
    set detail ""
  }
  if {![llength $::faults]} {
    puts "SPARES $name: [expr {$verdict ? "PASS " : ""}]$detail"
    return
  }
  set shown [lrange $::faults 0 4]
  if {[llength $::faults] > 5} {
    lappend shown "[expr {[llength $::faults] - 5}] more"
  }
  if {$detail ne ""} {
    lappend shown "measured: $detail"
  }
  puts "SPARES $name: FAIL [join $shown {; }]"
  lappend ::failed "$name: [lindex $::faults 0][expr {[llength $::faults] > 1 ? " (and [expr {[llength $::faults] - 1}] more)" : ""}]"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Island numbers may be zero padded, so a name is parsed and not matched
# as a whole.
set functions [dict keys $spare_mix]
set islands   {}
set placed    {PLACED FIRM LOCKED}

check count {
  set prefix ${spare_prefix}_
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$prefix*" $name]} continue
    set rest [string range $name [string length $prefix] end]
    if {![regexp {^([0-9]+)_(.+)$} $rest -> digits role]} {
      fault "$name is no spare or tie name"
      continue
    }
    scan $digits %d island
    if {[regexp {^tie[0-9]+$} $role]} {
      lappend ties($island) $inst
      set tie_of($name) $island
    } elseif {$role in $functions} {
      lappend spares($island,$role) $inst
      set island_of($name) $island
    } else {
      fault "$name is of no function of the mix"
      continue
    }
    lappend islands $island
  }
  set islands [lsort -integer -unique $islands]
  if {![llength $islands]} {
    error "no instance named ${prefix}*"
  }

  foreach function $functions {
    set by_function($function) 0
  }
  set spare_count 0
  set tie_count   0
  foreach island $islands {
    set inputs 0
    foreach function $functions {
      set held [expr {[info exists spares($island,$function)] ? $spares($island,$function) : {}}]
      if {[llength $held] != 1} {
        fault "island $island holds [llength $held] $function"
      }
      foreach inst $held {
        set master [[$inst getMaster] getName]
        if {$master ne [dict get $spare_mix $function]} {
          fault "[$inst getName] is a $master"
        }
        if {[$inst getPlacementStatus] ni $placed} {
          fault "[$inst getName] is [$inst getPlacementStatus]"
        }
        incr inputs [llength [input_pins [$inst getMaster]]]
        incr by_function($function)
        incr spare_count
      }
    }
    if {![info exists ties($island)]} {
      set ties($island) {}
    }
    set needed [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    if {[llength $ties($island)] < $needed} {
      fault "island $island has [llength $ties($island)] ties for $inputs inputs"
    }
    foreach inst $ties($island) {
      if {[[$inst getMaster] getName] ne $tie_cell} {
        fault "[$inst getName] is a [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ni $placed} {
        fault "[$inst getName] is [$inst getPlacementStatus]"
      }
      incr tie_count
    }
  }

  format "%d islands (numbers %d to %d), %d spares (%s), %d ties" \
    [llength $islands] [lindex $islands 0] [lindex $islands end] $spare_count \
    [join [lmap function $functions { string cat "$function $by_function($function)" }] {, }] \
    $tie_count
}

# ----------------------------------------------------------------------------
# Use
# ----------------------------------------------------------------------------

# Drivers and loads of a net, ports included
proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {OUTPUT INOUT}} {
      lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] in {INPUT INOUT} && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# After a change a spare is in use when an input has left its own island's
# tie nets or its output drives a load. Inputs that the change leaves alone
# stay tied, so only a pin on no net, on an undriven net or on another
# island's tie net is a fault.
set used [dict create]

if {$spare_mode eq "after"} {
  check use {
    set rows {}
    foreach island $islands {
      foreach function $functions {
        if {![info exists spares($island,$function)]} continue
        foreach inst $spares($island,$function) {
          set name     [$inst getName]
          set wired    {}
          set problems {}
          foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[$mterm getIoType] ne "INPUT"} {
              if {$net ne "NULL" && [llength [loads $net]]} {
                lappend wired "$pin [$net getName]"
              }
              continue
            }
            if {$net eq "NULL"} {
              lappend problems "$name/$pin is on no net"
              continue
            }
            set driven [drivers $net]
            lassign [lindex $driven 0] driver driver_pin
            set tie ""
            if {[llength $driven] == 1 && $driver ne "port" && [info exists tie_of([$driver getName])]} {
              set tie $tie_of([$driver getName])
            }
            if {$tie eq $island} continue
            if {$tie ne ""} {
              lappend problems "$name/$pin is on [$net getName], a tie net of island $tie"
            } elseif {![llength $driven]} {
              lappend problems "$name/$pin is on [$net getName], which has no driver"
            }
            lappend wired "$pin [$net getName]"
          }

          # A spare with an open input and nothing wired is left to the
          # tie-off check.
          if {![llength $wired]} continue
          dict set used $name $function
          foreach problem $problems {
            fault $problem
          }
          lappend rows [list $name $function $island [join $wired {, }]]
        }
      }
    }

    puts "SPARES spares in use:"
    puts [format "  %-16s  %-8s  %6s  %s" spare function island "pins on signal nets"]
    foreach row $rows {
      lassign $row name function island pins
      puts [format "  %-16s  %-8s  %6d  %s" $name $function $island $pins]
    }
    set in_use [dict create]
    dict for {name function} $used {
      dict incr in_use $function
    }
    set spare_total 0
    foreach key [array names spares] {
      incr spare_total [llength $spares($key)]
    }
    format "%d spares in use (%s), %d free" [dict size $used] \
      [expr {[dict size $used] ? [join [lmap {function count} $in_use { string cat "$function $count" }] {, }] : "none"}] \
      [expr {$spare_total - [dict size $used]}]
  }
}

# ----------------------------------------------------------------------------
# Tie-off
# ----------------------------------------------------------------------------

# Every spare and tie carries dont_touch apart from the spare flop, which
# must not, because a dont_touch flop stops the clock tree builder.
check tie-off {
  set tied    0
  set largest 0
  foreach island $islands {
    set island_ties [lmap inst $ties($island) { $inst getName }]
    foreach function $functions {
      if {![info exists spares($island,$function)]} continue
      foreach inst $spares($island,$function) {
        set name [$inst getName]
        if {[dict exists $used $name]} continue
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          set pin [$mterm getName]
          set net [$iterm getNet]
          if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} {
              fault "$name/$pin is unconnected"
              continue
            }
            set driven [drivers $net]
            lassign [lindex $driven 0] driver driver_pin
            if {[llength $driven] != 1 || $driver eq "port" ||
                [$driver getName] ni $island_ties || $driver_pin ni {LO HI}} {
              fault "$name/$pin is on [$net getName], not on a tie output of island $island"
              continue
            }
            incr tied
          } elseif {$net ne "NULL" && [llength [loads $net]]} {
            fault "$name/$pin drives loads on [$net getName] ([llength [loads $net]])"
          }
        }
        set fixed [$inst isDoNotTouch]
        if {[sequential [$inst getMaster]]} {
          if {$fixed} {
            fault "$name is a dont_touch flop"
          }
        } elseif {!$fixed} {
          fault "$name is not dont_touch"
        }
      }
    }

    foreach inst $ties($island) {
      if {![$inst isDoNotTouch]} {
        fault "[$inst getName] is not dont_touch"
      }
      foreach pin {LO HI} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set driven [loads [$iterm getNet]]
        set largest [expr {max($largest, [llength $driven])}]
        if {[llength $driven] > $spare_tie_fanout} {
          fault "[$inst getName]/$pin drives [llength $driven] inputs"
        }
        foreach load $driven {
          lassign $load load_inst load_pin
          if {$load_inst eq "port"} {
            fault "[$inst getName]/$pin drives port $load_pin"
            continue
          }
          set load_name [$load_inst getName]
          if {![info exists island_of($load_name)] || $island_of($load_name) != $island} {
            fault "[$inst getName]/$pin drives $load_name/$load_pin, no spare of island $island"
          }
        }
      }
    }
  }
  if {!$tied} {
    fault "no spare input is tied"
  }

  # Supply pins on the rails, since dont_touch cells are passed over by
  # global_connect
  set supplied 0
  foreach island $islands {
    set members $ties($island)
    foreach function $functions {
      if {[info exists spares($island,$function)]} {
        lappend members {*}$spares($island,$function)
      }
    }
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
          fault "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net"
          continue
        }
        incr supplied
      }
    }
  }

  set detail [format "%d spare inputs on ties of their own island, largest tie fanout %d of %d, %d supply pins on the rails" \
    $tied $largest $spare_tie_fanout $supplied]
  if {$spare_mode eq "after"} {
    append detail ", [dict size $used] spares in use passed over"
  }
  set detail
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Logic cells are the standard cells with a signal input, apart from the
# spares and every tie cell. Taps, fillers, decaps and diodes are left out.
proc logic_master {master} {
  set name [$master getName]
  if {![info exists ::logic_master($name)]} {
    set ::logic_master($name) [expr {
      [string match CORE* [$master getType]] &&
      [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} &&
      $name ni [list $::tie_cell $::tap_cell $::diode_cell {*}$::filler_cells] &&
      [llength [input_pins $master]] > 0}]
  }
  return $::logic_master($name)
}

# Spares of each function that can be nearest to some point of a bin: those
# no farther from the bin than the smallest distance within which one spare
# covers the whole bin
proc bin_candidates {x0 y0 x1 y1} {
  set lists {}
  foreach function $::reach_functions {
    set bound inf
    foreach {sx sy} $::spare_points($function) {
      set far [expr {max(abs($sx - $x0), abs($sx - $x1)) + max(abs($sy - $y0), abs($sy - $y1))}]
      set bound [expr {min($bound, $far)}]
    }
    set kept {}
    foreach {sx sy} $::spare_points($function) {
      set near [expr {max(0, $x0 - $sx, $sx - $x1) + max(0, $y0 - $sy, $sy - $y1)}]
      if {$near <= $bound} {
        lappend kept $sx $sy
      }
    }
    lappend lists $kept
  }
  return $lists
}

# Distance from every logic cell to the nearest spare of each function.
# Cells are binned at half the island pitch, and each bin keeps its own
# short list of candidate spares, because a scan of every island from every
# cell takes over a minute in Tcl.
proc measure_reach {cells} {
  upvar #0 distances distances farthest farthest farthest_cell farthest_cell beyond beyond beyond_box beyond_box
  set size [expr {max(1, round($::spare_pitch * $::dbu / 2))}]
  set die  [$::block getDieArea]
  set x0   [$die xMin]
  set y0   [$die yMin]
  set count [llength $::reach_functions]
  for {set f 0} {$f < $count} {incr f} {
    set distances($f)     {}
    set farthest($f)      -1
    set farthest_cell($f) ""
    set beyond($f)        0
    set beyond_box($f)    {}
  }
  foreach {inst cx cy} $cells {
    set bx [expr {($cx - $x0) / $size}]
    set by [expr {($cy - $y0) / $size}]
    if {![info exists candidates($bx,$by)]} {
      set candidates($bx,$by) [bin_candidates [expr {$x0 + $bx * $size}] [expr {$y0 + $by * $size}] \
        [expr {$x0 + ($bx + 1) * $size}] [expr {$y0 + ($by + 1) * $size}]]
    }
    set f 0
    foreach points $candidates($bx,$by) {
      set best [expr {1 << 62}]
      foreach {sx sy} $points {
        set distance [expr {abs($cx - $sx) + abs($cy - $sy)}]
        if {$distance < $best} {
          set best $distance
        }
      }
      lappend distances($f) $best
      if {$best > $farthest($f)} {
        set farthest($f)      $best
        set farthest_cell($f) $inst
      }
      if {$best > $::limit} {
        incr beyond($f)
        if {$beyond_box($f) eq ""} {
          set beyond_box($f) [list $cx $cy $cx $cy]
        } else {
          lassign $beyond_box($f) bx0 by0 bx1 by1
          set beyond_box($f) [list [expr {min($bx0, $cx)}] [expr {min($by0, $cy)}] \
            [expr {max($bx1, $cx)}] [expr {max($by1, $cy)}]]
        }
      }
      incr f
    }
  }
}

set logic_count 0

# After a change the reach is measured to the free spares alone, and the
# spares in use count as logic cells. It is then a report of the provision
# left and fails only when it cannot be measured.
set reach_functions $functions
set exhausted       {}
set short           {}

check reach {
  set started [clock milliseconds]
  set cells {}
  foreach inst [$block getInsts] {
    if {([string match "${spare_prefix}_*" [$inst getName]] && ![dict exists $used [$inst getName]]) ||
        ![logic_master [$inst getMaster]]} continue
    lappend cells $inst {*}[centre $inst]
  }
  set logic_count [expr {[llength $cells] / 3}]
  if {!$logic_count} {
    error "no logic cell"
  }

  set reach_functions {}
  foreach function $functions {
    set spare_points($function) {}
    foreach island $islands {
      if {![info exists spares($island,$function)]} continue
      foreach inst $spares($island,$function) {
        if {[dict exists $used [$inst getName]]} continue
        lappend spare_points($function) {*}[centre $inst]
      }
    }
    if {[llength $spare_points($function)]} {
      lappend reach_functions $function
    } elseif {$spare_mode eq "after"} {
      puts "SPARES reach $function: no free spare left"
      lappend exhausted $function
    } else {
      error "no spare of function $function"
    }
  }
  if {![llength $reach_functions]} {
    error "no free spare of any function"
  }
  measure_reach $cells

  set worst      0
  set worst_name ""
  set index [expr {int(ceil(0.95 * $logic_count)) - 1}]
  for {set f 0} {$f < [llength $reach_functions]} {incr f} {
    set function [lindex $reach_functions $f]
    set p95 [lindex [lsort -integer $distances($f)] $index]
    set cell $farthest_cell($f)
    lassign [centre $cell] cx cy
    set line [format "SPARES reach %s: max %.1f um (cell %s at %.1f %.1f) p95 %.1f um" \
      $function [um $farthest($f)] [$cell getName] [um $cx] [um $cy] [um $p95]]
    if {$beyond($f)} {
      lassign $beyond_box($f) bx0 by0 bx1 by1
      append line [format ", %d cells beyond %.1f um in (%.1f %.1f) to (%.1f %.1f)" \
        $beyond($f) $spare_reach [um $bx0] [um $by0] [um $bx1] [um $by1]]
      if {$spare_mode eq "after"} {
        lappend short $function
      } else {
        fault [format "%s %.1f um from %s, %d cells beyond %.1f um" \
          $function [um $farthest($f)] [$cell getName] $beyond($f) $spare_reach]
      }
    } else {
      append line [format ", none beyond %.1f um" $spare_reach]
    }
    puts $line
    if {$farthest($f) > $worst} {
      set worst      $farthest($f)
      set worst_name $function
    }
  }

  set measured measured
  if {$spare_mode eq "after"} {
    set measured "measured against the free spares, [dict size $used] spares in use among them"
  }
  format "%d logic cells %s, largest distance %.1f um (%s) of %.1f um, %.1f s" \
    $logic_count $measured [um $worst] $worst_name $spare_reach [expr {([clock milliseconds] - $started) / 1000.0}]
} [expr {$spare_mode ne "after"}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# Macro rows are the groups of macros whose y ranges overlap, south to
# north. West and east take the side strips of each row as well as the
# strips beyond every macro.
proc macro_rows {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows {}
  foreach box [lsort -integer -index 1 $boxes] {
    lassign $box x0 y0 x1 y1
    if {[llength $rows] && $y0 < [lindex $rows end 1]} {
      lassign [lindex $rows end] low high members
      set rows [lreplace $rows end end [list $low [expr {max($high, $y1)}] [lappend members $box]]]
    } else {
      lappend rows [list $y0 $y1 [list $box]]
    }
  }
  return [lmap row $rows {
    lassign $row low high members
    list $low $high [lsort -integer -index 0 $members]
  }]
}

proc region {x y rows} {
  if {![llength $rows]} {
    return open
  }
  set west inf
  set east -inf
  foreach row $rows {
    foreach box [lindex $row 2] {
      set west [expr {min($west, [lindex $box 0])}]
      set east [expr {max($east, [lindex $box 2])}]
    }
  }
  if {$x < $west} {
    return west
  }
  if {$x > $east} {
    return east
  }
  set below 0
  set above 0
  foreach row $rows {
    lassign $row low high members
    if {$y >= $low && $y <= $high} {
      if {$x < [lindex $members 0 0]} {
        return west
      }
      if {$x > [lindex $members end 2]} {
        return east
      }
      foreach box $members {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          return macro
        }
      }
      return channel
    }
    if {$high < $y} {
      incr below
    } else {
      incr above
    }
  }
  if {!$below} {
    return south
  }
  if {!$above} {
    return north
  }
  return street
}

# SPARE_TABLE names an island table for the integration notes.
set table_file [setting SPARE_TABLE ""]
set table      {}

proc write_table {path table} {
  set file [open $path w]
  puts $file ".. Generated by scripts/spare_reach.tcl (SPARE_TABLE) from the final database."
  puts $file ""
  puts $file ".. list-table:: Spare islands"
  puts $file "   :header-rows: 1"
  puts $file ""
  puts $file "   * - Island"
  puts $file "     - Centre x (um)"
  puts $file "     - Centre y (um)"
  puts $file "     - Region"
  foreach row $table {
    lassign $row name x y where
    puts $file "   * - ``$name``"
    puts $file [format "     - %.1f" $x]
    puts $file [format "     - %.1f" $y]
    puts $file "     - $where"
  }
  close $file
}

check regions {
  if {![llength $islands]} {
    error "no island"
  }
  set by_region [dict create]
  set rows [macro_rows]
  puts [format "SPARES island table (%d macro rows):" [llength $rows]]
  puts [format "  %6s  %6s  %4s  %9s  %9s  %s" island spares ties "x um" "y um" region]
  foreach island $islands {
    set members $ties($island)
    foreach function $functions {
      if {[info exists spares($island,$function)]} {
        lappend members {*}$spares($island,$function)
      }
    }
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst $members {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    set where [region $x $y $rows]
    dict incr by_region $where
    lappend table [list [regsub {_[^_]*$} [[lindex $members 0] getName] ""] [um $x] [um $y] $where]
    puts [format "  %6d  %6d  %4d  %9.2f  %9.2f  %s" $island \
      [expr {[llength $members] - [llength $ties($island)]}] [llength $ties($island)] [um $x] [um $y] $where]
  }
  if {$table_file ne ""} {
    write_table $table_file $table
  }
  join [lmap where {west east street channel south north macro open} {
    if {![dict exists $by_region $where]} continue
    string cat "$where [dict get $by_region $where]"
  }] {, }
} 0

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

check area {
  set spare_area 0.0
  set tie_area   0.0
  set count      0
  foreach island $islands {
    foreach function $functions {
      if {![info exists spares($island,$function)]} continue
      foreach inst $spares($island,$function) {
        set spare_area [expr {$spare_area + [area $inst]}]
        incr count
      }
    }
    foreach inst $ties($island) {
      set tie_area [expr {$tie_area + [area $inst]}]
    }
  }
  if {!$count || !$logic_count} {
    error "no spares or no logic cells counted"
  }
  format "%.1f um2 (spares %.1f, ties %.1f), %d spares for %d logic cells (%.2f%%)" \
    [expr {$spare_area + $tie_area}] $spare_area $tie_area $count $logic_count \
    [expr {100.0 * $count / $logic_count}]
} 0

if {[llength $failed]} {
  puts "SPARES: FAIL [join $failed {; }]"
  exit 1
}
if {$spare_mode ne "after"} {
  puts [format "SPARES: PASS %d islands of %d functions, every logic cell within %.1f um of a spare of each" \
    [llength $islands] [llength $functions] $spare_reach]
} elseif {[llength $short] || [llength $exhausted]} {
  puts [format "SPARES: PASS %d islands of %d functions, %d spares in use and wired, the rest tied, some logic cells farther than %.1f um from a free %s" \
    [llength $islands] [llength $functions] [dict size $used] $spare_reach [join [concat $short $exhausted] { or }]]
} else {
  puts [format "SPARES: PASS %d islands of %d functions, %d spares in use and wired, the rest tied, every logic cell within %.1f um of a free spare of each" \
    [llength $islands] [llength $functions] [dict size $used] $spare_reach]
}
