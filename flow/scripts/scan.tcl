# ============================================================================
# scan.tcl    Scan flip-flop replacement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 2_floorplan.odb]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flip-flop swap
# ----------------------------------------------------------------------------

# Every flip-flop becomes its scan twin of the same drive (dfxtp_1 to
# sdfxtp_1, edfxtp_1 to sedfxtp_1), with the same name and connections.
# The test enable joins the scan enable port, and the scan inputs stay
# open until the chains are stitched by placement. OpenROAD's scan_replace
# finds no twin in these libraries, and the masters differ in pin count, so
# each instance is created anew.
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  error "scan: no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  error "scan: $scan_enable drives nothing"
}

set swapped [dict create]
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} [$master getName] -> prefix base drive]} {
    if {[$master findMTerm SCD] ne "NULL"} {
      incr kept
    }
    continue
  }
  set twin_name ${prefix}s${base}_$drive
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: [$inst getName] ([$master getName]) has no scan twin $twin_name"
  }

  set name        [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  dict incr swapped "[$master getName] -> $twin_name"
}

set total 0
dict for {swap count} $swapped {
  puts [format "scan: %6d  %s" $count $swap]
  incr total $count
}
puts [format "scan: %6d  flip-flops replaced, %d already scan flip-flops" $total $kept]
if {$total == 0} {
  error "scan: no flip-flop was replaced"
}

save_stage 3_scan
