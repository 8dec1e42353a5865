# ============================================================================
# macro_buffers.tcl    Buffers beside every SRAM signal pin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

open_stage 5_place
estimate_parasitics -placement
set block [ord::get_db_block]

# Every SRAM signal pin gets a buffer in the first rows outside the macro's
# halo. The wires from the logic in the street to the pins of the outer
# channels are hundreds of microns long. Ending them on an SRAM input left a
# gate area too small for any number of diodes to meet the antenna rule, and
# starting them on an SRAM output loaded it beyond its 0.028 pF limit.
# Clock pins are left to the clock tree, and the master's Liberty view
# names them.
set buffer_cell  $sram_pin_buffer
set pin_distance $sram_pin_reach

set clock_pins [dict create]
foreach master $macro_masters {
  foreach lib_pin [get_lib_pins */$master/*] {
    if {[get_property $lib_pin is_register_clock]} {
      dict set clock_pins $master,[get_full_name $lib_pin] 1
    }
  }
}
if {![dict size $clock_pins]} {
  error "macro_buffers: no SRAM clock pin found in the Liberty views"
}

set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[dict exists $clock_pins [[$inst getMaster] getName],[[$iterm getMTerm] getName]]} continue

    # Nets held by a tie cell beside the pin need no buffer
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_cell} continue

    # Outward from the edge that the pin stands on
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [$pin xCenter]]
    set y [ord::dbu_to_microns [$pin yCenter]]
    set edges [list \
      south [expr {[$pin yCenter] - [$macro yMin]}] \
      north [expr {[$macro yMax] - [$pin yCenter]}] \
      west  [expr {[$pin xCenter] - [$macro xMin]}] \
      east  [expr {[$macro xMax] - [$pin xCenter]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
    switch $edge {
      south { set y [expr {[ord::dbu_to_microns [$macro yMin]] - $pin_distance}] }
      north { set y [expr {[ord::dbu_to_microns [$macro yMax]] + $pin_distance}] }
      west  { set x [expr {[ord::dbu_to_microns [$macro xMin]] - $pin_distance}] }
      east  { set x [expr {[ord::dbu_to_microns [$macro xMax]] + $pin_distance}] }
    }

    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $buffer_cell \
        -buffer_name sram_input -location [list $x $y]
    } else {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -buffer_name sram_output -location [list $x $y]
    }

    # Repair must not buffer or remove the short net again
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    incr buffered
  }
}
puts "macro_buffers: $buffered SRAM pins buffered"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Distance of each buffer from its pin after legalization
set worst 0.0
foreach inst [$block getInsts] {
  if {![string match *sram_input* [$inst getName]] && ![string match *sram_output* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} continue
      set a [$iterm getBBox]
      set b [$other getBBox]
      set distance [ord::dbu_to_microns [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]]
      if {$distance > $worst} {
        set worst $distance
        set worst_pin [[$other getInst] getName]/[[$other getMTerm] getName]
      }
    }
  }
}
puts [format "macro_buffers: farthest buffer %.1f um from %s" $worst $worst_pin]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 5_2_macro_buffers
