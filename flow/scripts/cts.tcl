# ============================================================================
# cts.tcl    Clock trees and post-tree timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 5_2_macro_buffers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set clock_buffers [lsearch -all -inline -regexp $clock_cells {__clkbuf_(2|4|8|16)$}]
set block [ord::get_db_block]

repair_clock_inverters

# The tree builder would give the SRAM clock pins a tree of their own, whose
# few leaf buffers each drive pins up to a millimetre apart, and would then
# delay the register tree to meet it. The pins are taken off the clock net
# here and hung on the register tree once it is built.
set sram_clock_pins {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend sram_clock_pins [get_name $clock] $iterm
      $iterm disconnect
    }
  }
}

# Dummy loads stop the tree builder with CTS-0118 once two corners are
# loaded, so it balances without them.
set root_buffer      [setting CTS_ROOT_BUFFER           $cts_root_buffer]
set tree_buffers     [setting CTS_TREE_BUFFERS          $cts_tree_buffers]
set leaf_buffers     [setting CTS_LEAF_BUFFERS          $cts_leaf_buffers]
set cluster_size     [setting CTS_CLUSTER_SIZE          $cts_cluster_size]
set cluster_diameter [setting CTS_CLUSTER_DIAMETER      $cts_cluster_diameter]
set gate_size        [setting CTS_GATE_CLUSTER_SIZE     $cts_gate_cluster_size]
set gate_diameter    [setting CTS_GATE_CLUSTER_DIAMETER $cts_gate_cluster_diameter]

clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffers \
  -sink_clustering_buffer $leaf_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -macro_clustering_size $gate_size \
  -macro_clustering_max_diameter $gate_diameter \
  -repair_clock_nets \
  -dont_use_dummy_load

# The tree's root stands near the middle of its sinks, far from the clock
# pin, and that wire overloads the port's driver. A clock buffer beside each
# clock pin takes the wire instead.
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  set box  [$port getBBox]
  insert_buffer \
    -net         [[$port getNet] getName] \
    -buffer_cell [lsearch -inline $clock_buffers *clkbuf_16] \
    -buffer_name clock_port_[get_name $clock] \
    -location    [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# ----------------------------------------------------------------------------
# Sinks on upper levels of the tree
# ----------------------------------------------------------------------------

# The builder leaves some registers on a net that also drives the next level
# of buffers. Run r10 had 67 such sinks, one buffer delay (0.15 to 0.35 ns at
# ss) ahead of the leaves, which set the early end of the skew. Each moves to
# the nearest leaf net below its own net, found through clock buffers only,
# so that it stays behind the same clock gate.
proc is_clock_buffer {instance} {
  return [regexp {__clkbuf_[0-9]+$} [[$instance getMaster] getName]]
}

proc leaf_nets_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set instance [$iterm getInst]
      if {[is_clock_buffer $instance]} {
        set out [[$instance getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf && $current ne $net} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc iterm_distance {a b} {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr {abs([$box_a xCenter] - [$box_b xCenter]) + abs([$box_a yCenter] - [$box_b yCenter])}]
}

set moved_sinks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    if {[is_clock_buffer $instance]} {
      incr buffers
    } elseif {![[$instance getMaster] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"
              && ![string match *lclkp* [[$instance getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {!$buffers || ![llength $sinks]} {
    continue
  }
  set leaves [leaf_nets_below $net]
  if {![llength $leaves]} {
    continue
  }
  foreach sink $sinks {
    set best_distance inf
    foreach leaf $leaves {
      foreach other [$leaf getITerms] {
        if {[$other isInputSignal]} {
          set distance [iterm_distance $sink $other]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best_leaf $leaf
          }
        }
      }
    }
    $sink disconnect
    $sink connect $best_leaf
    incr moved_sinks
  }
}
puts "cts: $moved_sinks sinks moved from upper levels to leaf nets"

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM clock pin joins the leaf net of its clock that passes nearest to
# it. Leaf nets are found from the clock pin through the tree's buffers only,
# so that no SRAM lands behind a clock gate.
set sram_buffer_distance $cts_sram_reach
dict for {clock pins} $sram_clock_pins {
  set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
  set pending [list [$port getNet]]
  set leaf_nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[[$instance getMaster] getName] in $clock_cells} {
        lappend pending [[$instance getFirstOutput] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaf_nets $net
    }
  }

  foreach iterm $pins {
    set box [$iterm getBBox]
    set best_distance inf
    foreach net $leaf_nets {
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          continue
        }
        set other_box [$other getBBox]
        set distance [expr {abs([$other_box xCenter] - [$box xCenter]) + abs([$other_box yCenter] - [$box yCenter])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_net $net
        }
      }
    }
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "%s on %s, %.0f um from its nearest pin" \
      $pin_name [$best_net getName] [ord::dbu_to_microns $best_distance]]

    # A pin far from every leaf gets a leaf buffer of its own, beside the
    # leaf's driver and fed like it, which drives the long wire with a sharp
    # edge at the same arrival. (Placed 150 um from the pin instead, on
    # trial t27, it moved 200 um of wire to the net that feeds it, which
    # read 0.486 ns at ss once extracted against 0.261 on the estimate: the
    # route to an SRAM's channel is longer than the estimate's.)
    set leaf_driver [[$best_net getFirstOutput] getInst]
    if {[ord::dbu_to_microns $best_distance] > $sram_buffer_distance} {
      foreach input [$leaf_driver getITerms] {
        if {[$input isInputSignal]} {
          $iterm connect [$input getNet]
        }
      }
      lassign [$leaf_driver getLocation] x y
      insert_buffer \
        -load_pins   [get_pins $pin_name] \
        -buffer_cell [[$leaf_driver getMaster] getName] \
        -buffer_name sram_clock \
        -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    } else {
      $iterm connect $best_net
    }
  }
}

# ----------------------------------------------------------------------------
# Overloaded tree nets
# ----------------------------------------------------------------------------

# The placement estimate made again, and the timing brought up to date with
# it. Without the timing update the timer kept transitions from before the
# last edits (on trial t22 a net split in two read its old value on both
# halves).
proc estimate_clock_nets {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Worst transition on a net
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A tree net whose loads lie partly far from its driver can reach the 0.5 ns
# transition limit at ss: in r10 a level net to two north-edge leaves, 450 um
# away, carried 0.32 pF and reached 0.52 ns at global route. Such a net keeps
# its near loads, and a copy of its driver, fed from the same net and placed
# among the far loads, takes the others at the same depth of the tree.
set clock_slew_target [setting CTS_CLOCK_SLEW_TARGET $cts_clock_slew_target]
set clone_distance    [setting CTS_CLONE_DISTANCE    $cts_clone_distance]
estimate_clock_nets
set clones 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
    continue
  }
  set worst [net_slew $net]
  if {$worst <= $clock_slew_target} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [ord::dbu_to_microns [iterm_distance $driver $iterm]] $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set far {}
  foreach load $loads {
    if {[lindex $load 0] > $clone_distance} {
      lappend far [lindex $load 1]
    }
  }
  # Without far loads the farther half moves.
  if {![llength $far] || [llength $far] == [llength $loads]} {
    set far {}
    foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
      lappend far [lindex $load 1]
    }
  }
  if {![llength $far] || [llength $far] == [llength $loads]} {
    puts [format "cts: %s at %.3f ns has no loads to move" [$net getName] $worst]
    continue
  }
  set original [$driver getInst]
  set input {}
  foreach iterm [$original getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }

  # A clock port's buffer is never copied, because the copy would hang on
  # the port's own net and give the outside driver the far wire.
  if {[llength [[$input getNet] getBTerms]]} {
    puts [format "cts: %s at %.3f ns is driven from a port and keeps its loads" [$net getName] $worst]
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $far {
    set box [$iterm getBBox]
    incr sx [$box xCenter]
    incr sy [$box yCenter]
  }
  set name [$original getName]_copy
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block [$net getName]_copy]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy getFirstOutput] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  global_connect
  incr clones
  puts [format "cts: %s at %.3f ns: %d of %d loads moved to %s" \
    [$net getName] $worst [llength $far] [llength $loads] $name]
}
puts "cts: $clones tree drivers copied"

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The builder balances a clock gate's subtree against the free tree only
# coarsely. On run r11 two gated branches arrived 0.41 and 0.27 ns before
# the mean of the free tree at this stage (ss, placement estimate), and
# set the early end of a skew of 0.659 ns. A gated branch whose mean
# arrival at ss lies more than the gate balance of the design configuration
# before the mean of its clock's free tree gets a clock buffer on the
# gate's output, beside the gate, which takes all the gate's loads. This
# repeats until the branch lies within that distance, four buffers at most.
set gate_balance    [setting CTS_GATE_BALANCE $cts_gate_balance]
set balance_buffer  [lsearch -inline $clock_buffers *clkbuf_8]

# The clock gate above a register clock pin, through clock buffers only:
# the gate's instance, "free" for the free tree, or "other" where another
# cell stands in the way.
proc branch_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return free
    }
    set instance [$driver getInst]
    if {[string match *lclkp* [[$instance getMaster] getName]]} {
      return $instance
    }
    if {![is_clock_buffer $instance]} {
      return other
    }
    set net [[$instance findITerm A] getNet]
  }
  return free
}

# Late rising arrival at ss of each register clock pin, by clock and branch
proc branch_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if {[string match *lclkp* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} {
      continue
    }
    set branch [branch_gate [sta::sta_to_db_pin $pin]]
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend found [list $clock $branch] [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set balance_buffers 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set arrivals [branch_arrivals]
  set late {}
  dict for {key times} $arrivals {
    lassign $key clock branch
    if {$branch eq "free"} {
      set free_mean($clock) [mean $times]
    }
  }
  dict for {key times} $arrivals {
    lassign $key clock branch
    if {$branch in {free other} || ![info exists free_mean($clock)]} {
      continue
    }
    set early [expr {$free_mean($clock) - [mean $times]}]
    puts [format "cts: %s behind %s, %d registers, mean %.3f ns at ss, %.3f before the free tree" \
      $clock [$branch getName] [llength $times] [mean $times] $early]
    if {$early > $gate_balance} {
      lappend late $branch
    }
  }
  if {![llength $late]} {
    break
  }
  foreach gate $late {
    set output [$gate getFirstOutput]
    lassign [$gate getLocation] x y
    insert_buffer \
      -net         [[$output getNet] getName] \
      -buffer_cell $balance_buffer \
      -buffer_name gate_balance \
      -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr balance_buffers
  }
}
puts "cts: $balance_buffers clock buffers put behind early clock gates"

# ----------------------------------------------------------------------------
# Leaf sizing
# ----------------------------------------------------------------------------

# The builder's levels differ in wire, so whole leaf clusters arrive early or
# late. A leaf buffer whose registers arrive at ss more than the leaf balance
# of the design configuration before its clock's mean is made one size
# smaller, which also saves power, and one that arrives that much after the
# mean one size larger. A smaller buffer is kept only where its net stays
# within the clock transition target.
set leaf_balance     [setting CTS_LEAF_BALANCE     $cts_leaf_balance]
set leaf_slew_target [setting CTS_LEAF_SLEW_TARGET $cts_leaf_slew_target]
set leaf_sizes   [lsort -dictionary $clock_buffers]

proc leaf_arrivals {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if {[string match *lclkp* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ ss \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend found $clock [$driver getInst] [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  return $found
}


# Mean arrival of each leaf's registers less its clock's mean
proc leaf_offsets {} {
  set offsets {}
  dict for {clock pairs} [leaf_arrivals] {
    set by_leaf {}
    set times   {}
    foreach {leaf time} $pairs {
      dict lappend by_leaf $leaf $time
      lappend times $time
    }
    set clock_mean [mean $times]
    dict for {leaf leaf_times} $by_leaf {
      dict set offsets $leaf [expr {[mean $leaf_times] - $clock_mean}]
    }
  }
  return $offsets
}

set resized_down 0
set resized_up   0
set smaller      {}
dict for {leaf offset} [leaf_offsets] {
  set master [[$leaf getMaster] getName]
  set index  [lsearch $leaf_sizes $master]
  if {$index < 0} {
    continue
  }
  if {$offset < -$leaf_balance && $index > 0} {
    replace_cell [$leaf getName] [lindex $leaf_sizes [expr {$index - 1}]]
    lappend smaller $leaf $master
  } elseif {$offset > $leaf_balance && $index < [llength $leaf_sizes] - 1} {
    replace_cell [$leaf getName] [lindex $leaf_sizes [expr {$index + 1}]]
    incr resized_up
  }
}

estimate_clock_nets
foreach {leaf master} $smaller {
  if {[net_slew [[$leaf getFirstOutput] getNet]] > $leaf_slew_target} {
    replace_cell [$leaf getName] $master
  } else {
    incr resized_down
  }
}
puts "cts: $resized_down leaf buffers made smaller, $resized_up larger"

# A leaf still more than twice the leaf balance early after sizing gets a
# small clock buffer beside it, ahead of its input.
set delay_buffer [lsearch -inline $clock_buffers *clkbuf_4]
set delayed 0
dict for {leaf offset} [leaf_offsets] {
  if {$offset >= -2 * $leaf_balance} {
    continue
  }
  lassign [$leaf getLocation] x y
  insert_buffer \
    -load_pins   [get_pins [$leaf getName]/A] \
    -buffer_cell $delay_buffer \
    -buffer_name leaf_delay \
    -location    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr delayed
}
puts "cts: $delayed early leaves delayed"

# The delay buffers sharpen nothing: a leaf behind one sees a slower input
# edge, and on t13 such a leaf read 0.268 ns at ss on the estimate, 165 ps
# at tt once extracted. On r15 and t13 the extracted transition at tt was at
# most 0.70 times this estimate at ss on every leaf net. Every net that the
# tree's buffers drive is therefore checked last against its target: the
# leaf target where it reaches a register, a clock gate or an SRAM, the tree
# target where it reaches only clock buffers.
proc slow_clock_nets {leaf_target tree_target} {
  estimate_clock_nets
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    set target $tree_target
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} {
        set target $leaf_target
        break
      }
    }
    set worst [net_slew $net]
    if {$worst > $target} {
      lappend slow $net $worst $target
    }
  }
  return $slow
}

# First the driver is made one size larger, pass by pass.
set resized_last 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  foreach {net worst target} [slow_clock_nets $leaf_slew_target $clock_slew_target] {
    set instance [[$net getFirstOutput] getInst]
    set index [lsearch $leaf_sizes [[$instance getMaster] getName]]
    if {$index >= 0 && $index < [llength $leaf_sizes] - 1} {
      replace_cell [$instance getName] [lindex $leaf_sizes [expr {$index + 1}]]
      incr changed
    }
  }
  incr resized_last $changed
  if {!$changed} {
    break
  }
}
puts "cts: $resized_last clock buffers made larger for the transition targets"

# A net still over its target on the largest buffer is split: a second
# buffer of the same size stands beside its driver, fed from the same net,
# and takes the loads on one side of the median along the loads' longer
# span. Its arrival stays at the same depth, and the net above gains one
# pin beside the driver and no wire. (A copy placed among far loads, as the
# copy step does, moved the long wire one level up on t13, and repeating
# that step made the level nets longer with each pass.)
proc split_clock_net {net} {
  set block    [ord::get_db_block]
  set original [[$net getFirstOutput] getInst]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [$box xCenter] [$box yCenter] $iterm]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]

  set input {}
  foreach iterm [$original getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set name [$original getName]_split
  set index 1
  while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
    incr index
    set name [$original getName]_split$index
  }
  set split [odb::dbInst_create $block [$original getMaster] $name]
  lassign [$original getLocation] x y
  $split setLocation $x $y
  $split setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block ${name}_net]
  $split_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $split_net setNonDefaultRule [$net getNonDefaultRule]
  }
  [$split findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$split getFirstOutput] connect $split_net
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $split_net
  }
  return 1
}

set split_nets 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set changed 0
  foreach {net worst target} [slow_clock_nets $leaf_slew_target $clock_slew_target] {
    if {[split_clock_net $net]} {
      puts [format "cts: %s at %.3f ns over %.2f split" [$net getName] $worst $target]
      incr changed
    }
  }
  global_connect
  incr split_nets $changed
  if {!$changed} {
    break
  }
}
foreach {net worst target} [slow_clock_nets $leaf_slew_target $clock_slew_target] {
  puts [format "cts: %s still at %.3f ns over %.2f" [$net getName] $worst $target]
}
puts "cts: $split_nets clock nets split"

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# The constraints are read again, so that the port delays count from the
# mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup to the clock-tree guard band, and hold with the margin that every
# stage repairs to
set setup_margin [setting CTS_SETUP_MARGIN $cts_setup_band]
set hold_margin  [setting HOLD_MARGIN      $hold_margin]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts [format "cts setup ss  wns %.3f tns %.3f band %.2f" \
  [sta::time_sta_ui [sta::worst_slack_scene ss max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ss max]] $setup_margin]
puts [format "cts hold  ff  wns %.3f tns %.3f" \
  [sta::time_sta_ui [sta::worst_slack_scene ff min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd ff min]]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
source [file join $scripts_dir .. .. scripts clock_figures.tcl]

save_stage 6_1_cts
