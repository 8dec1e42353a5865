# ============================================================================
# stage_runs.tcl    Stage timing sessions for the RC studies
# ============================================================================

# Sourced by rc_fit.tcl, rc_correlation.tcl and stage_drift.tcl, which run
# in tclsh or OpenROAD. Each stage is timed in an OpenROAD session of its
# own, because one session holds one database.
set repo_dir   [file dirname [file dirname [file normalize [info script]]]]
cd $repo_dir

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Top module of design.json
package require json
set design_file [open [env_or DESIGN_JSON design.json]]
set design_name [dict get [json::json2dict [read $design_file]] top]
close $design_file

set rc_dir      [env_or RC_DIR      build/rc]
set results_dir [env_or RESULTS_DIR build/$design_name]
set rc_script   [env_or RC_SCRIPT   build/platform/setRC.tcl]
set rcx_corner  [env_or RCX_CORNER  max]
set rc_tag      [env_or RC_TAG      ""]
set threads     [env_or THREADS     4]
file mkdir $rc_dir

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Tables of one stage, from a new session unless the folder already holds
# them for the same database, RC table and rules. Extraction does not read
# the RC table, so one extraction serves every tag.
proc stage_tables {stage parasitics} {
  if {![file readable $::rc_script]} {
    fail "no RC script $::rc_script"
  }
  set name $stage-$parasitics
  set rc_hash [lindex [exec sha256sum $::rc_script] 0]
  if {$parasitics eq "extracted"} {
    append name -$::rcx_corner
    set rc_hash none
  } elseif {$::rc_tag ne ""} {
    append name -$::rc_tag
  }
  set out_dir [file join $::rc_dir $name]
  set db_file [file join $::results_dir $stage.odb]
  if {![file readable $db_file]} {
    fail "no database $db_file"
  }

  set inputs [list \
    database  [file normalize $db_file] [file mtime $db_file] [file size $db_file] \
    rc_script $rc_hash \
    rules     $::rcx_corner \
    session   [lindex [exec sha256sum [file join $::repo_dir scripts stage_timing.tcl]] 0]]
  set stamp [file join $out_dir inputs.txt]
  set tables [list slack.txt pins.txt parasitics.spef]
  if {$parasitics eq "extracted"} {
    lappend tables wires.txt
  }
  if {$parasitics eq "global_routing"} {
    lappend tables guides.txt pin_wires.txt
  }
  if {$parasitics eq "placement"} {
    lappend tables steiner.txt
  }

  set complete [file readable $stamp]
  foreach table $tables {
    if {![file readable [file join $out_dir $table]]} {
      set complete 0
    }
  }
  if {$complete} {
    set file [open $stamp]
    set previous [read -nonewline $file]
    close $file
    if {$previous eq $inputs} {
      puts "stage_runs: $name reused from [clock format [file mtime $stamp] -format {%Y-%m-%d %H:%M}]"
      return $out_dir
    }
  }

  file delete -force $out_dir
  file mkdir $out_dir
  set log [file join $out_dir session.log]
  set start [clock seconds]
  puts "stage_runs: $name from $db_file, [clock format [file mtime $db_file] -format {%Y-%m-%d %H:%M}]"
  set ::env(STAGE)       $stage
  set ::env(PARASITICS)  $parasitics
  set ::env(RC_OUT)      $out_dir
  set ::env(RC_SCRIPT)   $::rc_script
  set ::env(RCX_CORNER)  $::rcx_corner
  set ::env(RESULTS_DIR) $::results_dir
  if {[catch {exec openroad -exit -no_init -threads $::threads scripts/stage_timing.tcl > $log 2>@1} message]} {
    puts [exec tail -n 20 $log]
    fail "$name session failed, log in $log"
  }
  foreach table $tables {
    if {![file readable [file join $out_dir $table]]} {
      fail "$name session wrote no $table, log in $log"
    }
  }
  if {[catch {exec grep {^stage_timing:} $log} lines]} {
    fail "$name session printed no figures, log in $log"
  }
  foreach line [split $lines "\n"] {
    puts "  $line"
  }
  puts [format "stage_runs: %s took %.1f min" $name [expr {([clock seconds] - $start) / 60.0}]]

  set file [open $stamp w]
  puts $file $inputs
  close $file
  return $out_dir
}

# Helper of the figures, whose output is shown and whose status is kept
proc figures {args} {
  set status [catch {exec python3 scripts/rc_figures.py {*}$args 2>@1} output options]
  regsub {\nchild process exited abnormally$} $output "" output
  puts $output
  if {$status} {
    set code [lindex [dict get $options -errorcode] 0]
    if {$code ne "CHILDSTATUS"} {
      fail "rc_figures.py did not run: $output"
    }
    return 1
  }
  return 0
}
