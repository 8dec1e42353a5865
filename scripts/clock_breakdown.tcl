# ============================================================================
# clock_breakdown.tcl    Clock tree capacitance and power by level
# ============================================================================

# DATABASE is the database under study. SPEF_TT names its parasitics at tt;
# without it they are estimated, from the global route where the database
# has one. ACTIVITY names a Tcl activity script of the workload, as the
# power sign-off reads it; without it the timer propagates its own. Where
# SIGNED_POWER names the sign-off table of instance power, the computed
# power of the tree is checked against it.
source [file join [file dirname [info script]] .. flow scripts settings.tcl]

set database     [setting DATABASE     $results_dir/6_final.odb]
set spef         [setting SPEF_TT      ""]
set activity     [setting ACTIVITY     ""]
set signed_power [setting SIGNED_POWER ""]

foreach path [list $database $liberty(tt) {*}$sram_libs $rc_script $spef $activity $signed_power] {
  if {$path ne "" && ![file readable $path]} {
    error "clock_breakdown: $path is missing"
  }
}

# ----------------------------------------------------------------------------
# Views at tt
# ----------------------------------------------------------------------------

read_liberty $liberty(tt)
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# Constraints and wire model
set ::clock_tree_built 1
read_sdc $flow_sdc
source $rc_script

# The activity script fills an array in a namespace that it does not
# create itself.
if {$activity ne ""} {
  set file [open $activity]
  set text [read $file]
  close $file
  if {[regexp {set "::(\w+)::} $text -> space]} {
    namespace eval ::$space {}
  }
  eval $text
  unset text
}

# The release SPEF uses | as its divider, because the flat instance names
# hold slashes. It is read with the divider of its own header, or its
# names would not be found.
if {$spef ne ""} {
  set file [open $spef]
  set divider /
  while {[gets $file line] >= 0 && ![regexp {^\*NAME_MAP} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "SPEF at tt"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc plain {name} {
  string map {\\ {}} $name
}

proc short_name {master} {
  regsub {^sky130_fd_sc_hd__} $master {}
}

proc center {object} {
  set box [$object getBBox]
  list [$box xCenter] [$box yCenter]
}

proc mw {watts} {
  format %.4f [expr {$watts * 1e3}]
}

proc pf {farads} {
  format %.4f [expr {$farads * 1e12}]
}

# Flat net names that hold a slash are not found by name, so the timing
# net is taken through a pin of the net.
proc sta_net {net} {
  foreach iterm [$net getITerms] {
    set instance [sta::find_instance [[$iterm getInst] getName]]
    if {$instance eq "NULL"} {
      continue
    }
    set pin [$instance find_pin [[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [$pin net] ne "NULL" && [sta::sta_to_db_net [$pin net]] eq $net} {
      return [$pin net]
    }
  }
  error "clock_breakdown: net [$net getName] is not in the timing network"
}

# Instance power at tt in W
proc power_of {instance} {
  set found [sta::find_instance [$instance getName]]
  if {$found eq "NULL"} {
    error "clock_breakdown: instance [$instance getName] is not in the timing network"
  }
  sta::instance_power $found $::scene
}

proc input_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  set key [$master getName]/[[$iterm getMTerm] getName]
  if {![info exists ::liberty_cap($key)]} {
    set cell [sta::find_liberty_cell [$master getName]]
    set port NULL
    if {$cell ne "NULL"} {
      set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    }
    if {$port eq "NULL"} {
      error "clock_breakdown: no Liberty pin $key"
    }
    set ::liberty_cap($key) [$port capacitance $::scene max]
  }
  return $::liberty_cap($key)
}

# Routed length in dbu
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                         $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {[llength $last]} {
        incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return $length
}

# Rectilinear spanning tree length, Prim's algorithm
proc spanning_length {xs ys} {
  if {[llength $xs] < 2} {
    return 0
  }
  set bx [lindex $xs 0]
  set by [lindex $ys 0]
  set xs [lrange $xs 1 end]
  set ys [lrange $ys 1 end]
  set reach [lmap x $xs y $ys {expr {abs($x - $bx) + abs($y - $by)}}]
  set total 0
  while {[llength $xs]} {
    set i 0
    set best 0
    set best_reach [lindex $reach 0]
    set reach [lmap d $reach x $xs y $ys {
      set e [expr {abs($x - $bx) + abs($y - $by)}]
      if {$e < $d} {
        set d $e
      }
      if {$d < $best_reach} {
        set best_reach $d
        set best $i
      }
      incr i
      set d
    }]
    incr total $best_reach
    set bx [lindex $xs $best]
    set by [lindex $ys $best]
    set xs    [lreplace $xs[set xs {}] $best $best]
    set ys    [lreplace $ys[set ys {}] $best $best]
    set reach [lreplace $reach[set reach {}] $best $best]
  }
  return $total
}

# Sums by clock and branch
set totals [dict create]
proc add_to {name key value} {
  if {[dict exists $::totals $name $key]} {
    set value [expr {[dict get $::totals $name $key] + $value}]
  }
  dict set ::totals $name $key $value
}

proc add_total {clock key value} {
  add_to $clock $key $value
  add_to all $key $value
}

proc total {clock key} {
  if {![dict exists $::totals $clock $key]} {
    return 0.0
  }
  dict get $::totals $clock $key
}

# ----------------------------------------------------------------------------
# Walk of the clock trees
# ----------------------------------------------------------------------------

# Register clock pins
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}

# Kind of load
proc stage_kind {master} {
  if {[$master isBlock]} {
    return sram
  }
  if {[string match *lclkp* [$master getName]]} {
    return gate
  }
  set cell [sta::find_liberty_cell [$master getName]]
  if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
    return buffer
  }
  return other
}

# One record per net. A branch is named by its clock gate, or "free" for
# the ungated tree, and its sink list starts with its root.
set records {}
set tree_instances {}
set sinks [dict create]
set routed_nets 0

foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]
  foreach source [$clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock_breakdown: clock $clock_name has no net at its source [get_full_name $source]"
    }
    dict lappend sinks [list $clock_name free] {*}[center $port]

    set pending [list [list [$port getNet] 0 free port]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net level branch driver

      # Loads
      set fanout   [dict create register 0 buffer 0 gate 0 sram 0 other 0]
      set pin_caps [dict create register 0.0 buffer 0.0 gate 0.0 sram 0.0 other 0.0]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set instance [$iterm getInst]
        set kind [stage_kind [$instance getMaster]]
        if {$kind eq "other" && [dict exists $register_pins $iterm]} {
          set kind register
        }
        if {$kind eq "gate" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          set kind other
        }
        dict incr fanout $kind
        dict set pin_caps $kind [expr {[dict get $pin_caps $kind] + [input_cap $iterm]}]
        if {$kind in {register sram gate}} {
          dict lappend sinks [list $clock_name $branch] {*}[center $iterm]
        }
        if {$kind ni {buffer gate}} {
          continue
        }
        set output [$instance getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set next_branch $branch
        if {$kind eq "gate"} {
          set next_branch [plain [$instance getName]]
          dict lappend sinks [list $clock_name $next_branch] {*}[center $output]
        }
        lappend pending [list [$output getNet] [expr {$level + 1}] $next_branch $instance]
        lappend tree_instances $instance
      }

      # Wire and capacitance
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        set length [routed_length $wire]
        incr routed_nets
      } else {
        set box [$net getTermBBox]
        set length [expr {[$box dx] + [$box dy]}]
      }

      set timing_net [sta_net $net]
      lappend records [dict create \
        clock    $clock_name \
        branch   $branch \
        level    $level \
        driver   $driver \
        fanout   $fanout \
        pin_caps $pin_caps \
        length   [expr {double($length) / $dbu}] \
        pin_cap  [$timing_net pin_capacitance $scene max] \
        wire_cap [$timing_net wire_capacitance $scene max]]
    }
  }
}

if {![llength $records]} {
  error "clock_breakdown: no clock net found"
}
if {$routed_nets == [llength $records]} {
  set wire_kind "length of the detailed route"
} elseif {$routed_nets == 0} {
  set wire_kind "half perimeter of the pins, as there is no detailed route"
} else {
  error "clock_breakdown: $routed_nets of [llength $records] clock nets are routed"
}

# ----------------------------------------------------------------------------
# Power of the tree at tt
# ----------------------------------------------------------------------------

set computed [dict create]
set masters  [dict create]
foreach instance $tree_instances {
  set name [plain [$instance getName]]
  dict set computed $name [power_of $instance]
  dict set masters  $name [[$instance getMaster] getName]
}

# Switching power per farad of each branch, as the timer counts it, is the
# drivers' switching power over the capacitance that they drive.
set net_ratios [dict create]
foreach record $records {
  set driver [dict get $record driver]
  if {$driver eq "port"} {
    continue
  }
  set key [list [dict get $record clock] [dict get $record branch]]
  set cap [expr {[dict get $record pin_cap] + [dict get $record wire_cap]}]
  set switching [lindex [dict get $computed [plain [$driver getName]]] 1]
  add_to $key driven_cap $cap
  add_to $key driven_switching $switching
  if {[dict get $record branch] eq "free" && $cap > 0} {
    dict lappend net_ratios [dict get $record clock] [expr {$switching / $cap}]
  }
}

proc branch_ratio {clock branch} {
  set cap [total [list $clock $branch] driven_cap]
  if {$cap <= 0} {
    error "clock_breakdown: branch $branch of $clock drives no capacitance to measure its switching power by"
  }
  expr {[total [list $clock $branch] driven_switching] / $cap}
}

# ----------------------------------------------------------------------------
# Table per clock and level
# ----------------------------------------------------------------------------

# Header
set branch_width 6
foreach record $records {
  set branch_width [expr {max($branch_width, [string length [dict get $record branch]])}]
}
set row_format "%-${branch_width}s %5s %5s %5s %5s %5s %5s %5s %10s %8s %8s %8s %8s  %s"

puts "clock_breakdown: [file tail $database], parasitics $parasitics"
puts "clock_breakdown: activity [expr {$activity eq "" ? "propagated by the timer" : "from [file tail $activity]"}]"
puts "clock_breakdown: wire length is the $wire_kind"

set clock_names [lsort -unique [lmap record $records {dict get $record clock}]]
foreach clock_name $clock_names {
  set clock [get_clocks $clock_name]
  puts ""
  puts [string repeat - 78]
  puts [format "Clock %s, %.3f ns, from port %s" $clock_name [expr {[$clock period] * 1e9}] \
    [get_full_name [$clock sources]]]
  puts [string repeat - 78]
  puts [format $row_format branch level nets regs bufs gates srams other \
    length_um pin_pF wire_pF int_mW sw_mW drivers]

  # Rows by branch, free tree first, then by level
  set rows [dict create]
  foreach record $records {
    if {[dict get $record clock] ne $clock_name} {
      continue
    }
    set branch [dict get $record branch]
    dict lappend rows [list [expr {$branch ne "free"}] $branch [dict get $record level]] $record
  }

  foreach key [lsort -dictionary [dict keys $rows]] {
    lassign $key - branch level
    set fanout      [dict create register 0 buffer 0 gate 0 sram 0 other 0]
    set length      0.0
    set pin_cap     0.0
    set wire_cap    0.0
    set internal    0.0
    set switching   0.0
    set row_masters [dict create]
    foreach record [dict get $rows $key] {
      dict for {kind count} [dict get $record fanout] {
        dict incr fanout $kind $count
      }
      dict for {kind cap} [dict get $record pin_caps] {
        add_total $clock_name ${kind}_cap $cap
        if {$kind in {register sram gate}} {
          add_to [list $clock_name $branch] sink_cap $cap
        }
      }
      set length   [expr {$length + [dict get $record length]}]
      set pin_cap  [expr {$pin_cap + [dict get $record pin_cap]}]
      set wire_cap [expr {$wire_cap + [dict get $record wire_cap]}]

      set driver [dict get $record driver]
      if {$driver eq "port"} {
        dict incr row_masters port
        add_total $clock_name port_net_cap [expr {[dict get $record pin_cap] + [dict get $record wire_cap]}]
        continue
      }
      set master [short_name [[$driver getMaster] getName]]
      dict incr row_masters $master
      lassign [dict get $computed [plain [$driver getName]]] int sw leak
      set internal  [expr {$internal + $int}]
      set switching [expr {$switching + $sw}]
      set group [expr {[string match *lclkp* $master] ? "gate" : "buffer"}]
      add_total $clock_name ${group}_internal  $int
      add_total $clock_name ${group}_switching $sw
      add_total $clock_name ${group}_leakage   $leak
    }
    add_total $clock_name wire_cap $wire_cap
    add_total $clock_name net_cap  [expr {$pin_cap + $wire_cap}]
    add_total $clock_name length   $length

    set drivers [join [lmap {master count} [lsort -stride 2 -index 0 $row_masters] {
      expr {$master eq "port" ? "port" : "$master x$count"}
    }] ", "]
    if {[dict exists $row_masters port]} {
      set int_text -
      set sw_text  -
    } else {
      set int_text [mw $internal]
      set sw_text  [mw $switching]
    }
    puts [format $row_format $branch $level [llength [dict get $rows $key]] \
      [dict get $fanout register] [dict get $fanout buffer] [dict get $fanout gate] \
      [dict get $fanout sram] [dict get $fanout other] [format %.1f $length] \
      [pf $pin_cap] [pf $wire_cap] $int_text $sw_text $drivers]
  }
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

# The net from the clock port belongs to no instance, so its switching
# power is its capacitance times the ratio of the free tree.
foreach clock_name $clock_names {
  add_total $clock_name port_switching \
    [expr {[branch_ratio $clock_name free] * [total $clock_name port_net_cap]}]
}

foreach name [list {*}$clock_names all] {
  add_to $name sink_cap [expr {[total $name register_cap] + [total $name sram_cap] \
                               + [total $name gate_cap]}]
  set group 0.0
  foreach part {buffer_internal buffer_switching buffer_leakage gate_internal gate_switching gate_leakage} {
    set group [expr {$group + [total $name $part]}]
  }
  add_to $name group $group
  add_to $name network [expr {$group + [total $name port_switching]}]
}

puts ""
puts [string repeat - 78]
puts "Totals"
puts [string repeat - 78]
set total_format "%-34s %12s %12s %12s"
puts [format $total_format "" {*}$clock_names all]
foreach {label key unit} {
  "register clock pins"             register_cap      pF
  "SRAM clock pins"                 sram_cap          pF
  "clock gate CLK pins"             gate_cap          pF
  "sink pins"                       sink_cap          pF
  "buffer inputs"                   buffer_cap        pF
  "other input pins"                other_cap         pF
  "wire"                            wire_cap          pF
  "all clock nets"                  net_cap           pF
  "wire length"                     length            um
  "buffer internal"                 buffer_internal   mW
  "buffer switching"                buffer_switching  mW
  "buffer leakage"                  buffer_leakage    uW
  "clock gate internal"             gate_internal     mW
  "clock gate switching"            gate_switching    mW
  "clock port net switching"        port_switching    mW
  "clock group (buffers and gates)" group             mW
  "clock network"                   network           mW
} {
  set row {}
  foreach name [list {*}$clock_names all] {
    set value [total $name $key]
    lappend row [switch $unit {
      pF {pf $value}
      mW {mw $value}
      uW {format %.4f [expr {$value * 1e6}]}
      um {format %.0f $value}
    }]
  }
  puts [format $total_format "$label, $unit" {*}$row]
}
puts "The clock group holds leakage as well. The clock network adds the port net."

# ----------------------------------------------------------------------------
# Floor
# ----------------------------------------------------------------------------

# The least wire of a branch is the spanning tree over its root and its
# sinks. A Steiner tree can be up to a third shorter than the spanning tree
# (Hwang), so the floor with two thirds of that wire is a strict bound.
set wire_per_um [expr {[est::wire_clk_capacitance $scene] * 1e-6}]
if {$wire_per_um <= 0} {
  error "clock_breakdown: $rc_script sets no clock wire capacitance"
}

puts ""
puts [string repeat - 78]
puts "Floor: switching power of the sink pins and the least wire"
puts [string repeat - 78]
puts [format "Wire at %.4f fF/um, the clock wire capacitance (set_wire_rc -clock) of %s" \
  [expr {$wire_per_um * 1e15}] [file tail $rc_script]]
puts [format "The clock nets have %.4f fF/um per um of the wire length above." \
  [expr {[total all wire_cap] / [total all length] * 1e15}]]
puts ""
# Spanning trees by branch
set floor_format "%-10s %-11s %6s %9s %9s %9s %9s %9s %9s"
puts [format $floor_format clock activity sinks tree_um wire_pF sink_pF floor_mW bound_mW tree_mW]
foreach clock_name $clock_names {
  set count  0
  set length 0
  set floor  0.0
  set bound  0.0
  set free   [branch_ratio $clock_name free]
  dict for {key points} $sinks {
    lassign $key sink_clock branch
    if {$sink_clock ne $clock_name} {
      continue
    }
    incr count [expr {[llength $points] / 2 - 1}]
    set xs {}
    set ys {}
    foreach {x y} $points {
      lappend xs $x
      lappend ys $y
    }
    set branch_length [spanning_length $xs $ys]
    incr length $branch_length
    set wire_cap [expr {double($branch_length) / $dbu * $wire_per_um}]
    set sink_cap [total $key sink_cap]
    set ratio    [branch_ratio $clock_name $branch]
    set floor    [expr {$floor + $ratio * ($sink_cap + $wire_cap)}]
    set bound    [expr {$bound + $ratio * ($sink_cap + 2.0 / 3.0 * $wire_cap)}]
  }
  set length_um [expr {double($length) / $dbu}]
  set wire_cap  [expr {$length_um * $wire_per_um}]
  set sink_cap  [total $clock_name sink_cap]
  set all_cap   [total $clock_name net_cap]
  set switching [expr {[total $clock_name buffer_switching] + [total $clock_name gate_switching] \
                       + [total $clock_name port_switching]}]

  puts [format $floor_format $clock_name "gates open" $count [format %.0f $length_um] \
    [pf $wire_cap] [pf $sink_cap] [mw [expr {$free * ($sink_cap + $wire_cap)}]] \
    [mw [expr {$free * ($sink_cap + 2.0 / 3.0 * $wire_cap)}]] [mw [expr {$free * $all_cap}]]]
  puts [format $floor_format "" "timed" "" "" "" "" [mw $floor] [mw $bound] [mw $switching]]
}
puts ""
puts "Gates open counts every branch at the clock's own rate, timed each branch"
puts "at the ratio of its drivers in the timer. The tree column is the switching"
puts "power of all clock nets, the port net included."

puts ""
puts "Switching power per pF at tt, in mW: the timer's ratio on the free tree"
puts "against 1.8 V squared times the clock frequency"
puts [format "%-10s %6s %9s %9s %9s %9s" clock nets V2f mean min max]
foreach clock_name $clock_names {
  set values [dict get $net_ratios $clock_name]
  set frequency [expr {1.0 / [[get_clocks $clock_name] period]}]
  puts [format "%-10s %6d %9.4f %9.4f %9.4f %9.4f" $clock_name [llength $values] \
    [expr {1.8 * 1.8 * $frequency * 1e-9}] [expr {[branch_ratio $clock_name free] * 1e-9}] \
    [expr {[tcl::mathfunc::min {*}$values] * 1e-9}] [expr {[tcl::mathfunc::max {*}$values] * 1e-9}]]
}

# ----------------------------------------------------------------------------
# Check against the sign-off table
# ----------------------------------------------------------------------------

if {$signed_power eq ""} {
  puts ""
  puts "clock_breakdown: no SIGNED_POWER table given, so the computed power is not checked"
  exit
}

# Signed table
set file [open $signed_power]
gets $file header
if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
  error "clock_breakdown: $signed_power has the header \"$header\""
}
set signed [dict create]
set by_master [dict create]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  lassign $fields name cell
  if {[dict exists $computed $name]} {
    dict set signed $name [lrange $fields 2 5]
  }
  if {[string match *clkbuf* $cell] || [string match *lclkp* $cell]} {
    dict update by_master $cell entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count power
      set entry [list [incr count] [expr {$power + [lindex $fields 5]}]]
    }
  }
}
close $file

set missing [lmap name [dict keys $computed] {
  if {[dict exists $signed $name]} continue
  set name
}]
if {[llength $missing]} {
  error "clock_breakdown: $signed_power lacks [llength $missing] tree instances, such as [lindex $missing 0]"
}

puts ""
puts [string repeat - 78]
puts "Check against [file tail $signed_power]"
puts [string repeat - 78]
# Tree buffers and gates
set check_format "%-24s %6s %10s %10s %10s %10s"
puts [format $check_format instances count int_mW sw_mW total_mW worst_uW]
foreach group {buffer gate} {
  set ours   {0.0 0.0 0.0 0.0}
  set theirs {0.0 0.0 0.0 0.0}
  set count  0
  set worst  0.0
  dict for {name power} $computed {
    if {[string match *lclkp* [dict get $masters $name]] != ($group eq "gate")} {
      continue
    }
    incr count
    set reference [dict get $signed $name]
    set ours   [lmap a $ours   b $power     {expr {$a + $b}}]
    set theirs [lmap a $theirs b $reference {expr {$a + $b}}]
    set worst  [expr {max($worst, abs([lindex $power 3] - [lindex $reference 3]))}]
  }
  if {!$count} {
    continue
  }
  lassign $ours   int sw leak all
  puts [format $check_format "tree ${group}s, computed" $count [mw $int] [mw $sw] [mw $all] ""]
  lassign $theirs int sw leak all
  puts [format $check_format "tree ${group}s, signed" $count [mw $int] [mw $sw] [mw $all] \
    [format %.3f [expr {$worst * 1e6}]]]
  set deviation($group) [expr {[lindex $ours 3] / [lindex $theirs 3] - 1.0}]
  puts [format $check_format "tree ${group}s, difference" "" "" "" \
    [format %.3f%% [expr {$deviation($group) * 100}]] ""]
}
puts "worst_uW is the largest difference in one instance's total."

# Clock cells by master
puts ""
puts "Clock cells of the signed table by master:"
puts [format "  %-28s %6s %10s %8s" master cells total_mW in_trees]
foreach cell [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $cell] count power
  set in_tree [llength [lmap master [dict values $masters] {
    if {$master ne $cell} continue
    set master
  }]]
  puts [format "  %-28s %6d %10s %8d" $cell $count [mw $power] $in_tree]
}

# A difference above 1% means that the table belongs to another database
# or another workload.
foreach group [array names deviation] {
  if {abs($deviation($group)) > 0.01} {
    error [format "clock_breakdown: tree %s power differs from the signed table by %.2f%%" \
      $group [expr {$deviation($group) * 100}]]
  }
}
