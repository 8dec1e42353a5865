#!/usr/bin/env bash
# ============================================================================
# spare_reach_fault.sh    The spare check on a layout missing one island
# ============================================================================
#
# Usage: scripts/spare_reach_fault.sh DATABASE [ISLAND]
#
# Removes every instance of one island (the one nearest the core's centre
# unless given) from a copy of
# DATABASE and runs scripts/spare_reach.tcl on the original and on the copy.
# The script exits 0 only if the check fails on the copy and counts more
# logic cells beyond reach there than on the original.
set -uo pipefail

database=${1:-${DATABASE:-}}
island=${2:-centre}
root=$(cd "$(dirname "$0")/.." && pwd)

if [[ -z $database || ! -r $database ]]; then
  echo "spare_reach_fault: FAIL, no database to read ('$database')"
  exit 1
fi
if [[ ! $island =~ ^([0-9]+|centre)$ ]]; then
  echo "spare_reach_fault: FAIL, island '$island' is no number"
  exit 1
fi
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
scratch=$(mktemp -d "${TMPDIR:-/tmp}/spare_reach_fault.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# ----------------------------------------------------------------------------
# Copy without the island
# ----------------------------------------------------------------------------

# The island's instances and nets lose dont_touch first, because odb
# refuses to destroy a dont_touch instance or to disconnect a pin from a
# dont_touch net. Nets left without pins go as well.
cat > "$scratch/remove.tcl" <<'EOF'
source flow/scripts/settings.tcl
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set prefix ${spare_prefix}_

# By default the island nearest the core's centre, whose cells no other
# island reaches; an island in a corner of the core may cover no cell.
set island $::env(ISLAND)
if {$island eq "centre"} {
  set core [$block getCoreArea]
  set cx [expr {([$core xMin] + [$core xMax]) / 2}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2}]
  set nearest inf
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$prefix*" $name] ||
        ![regexp {^([0-9]+)_} [string range $name [string length $prefix] end] -> digits]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx) + abs(([$box yMin] + [$box yMax]) / 2 - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set island [scan $digits %d]
    }
  }
}

set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "$prefix*" $name] &&
      [regexp {^([0-9]+)_} [string range $name [string length $prefix] end] -> digits] &&
      [scan $digits %d] == $island} {
    lappend removed $inst
  }
}
if {![llength $removed]} {
  puts "REMOVED none: no instance of island $island"
  exit 1
}

set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
set nets {}
foreach inst $removed {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst $removed {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
set freed 0
foreach net $nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr freed
  }
}
write_db $::env(TARGET_DB)
puts [format "REMOVED %d instances and %d nets of island %d, centre %.2f %.2f um" \
  [llength $removed] $freed $island [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
EOF

copy=$scratch/without_island_$island.odb
(cd "$root" && SOURCE_DB=$database TARGET_DB=$copy ISLAND=$island RESULTS_DIR=$scratch \
  openroad -exit -no_init -threads 2 "$scratch/remove.tcl") > "$scratch/remove.log" 2>&1
if ! grep -q '^REMOVED [0-9]' "$scratch/remove.log" || [[ ! -s $copy ]]; then
  echo "spare_reach_fault: FAIL, island $island was not removed"
  grep -E '^REMOVED|ERROR|Error' "$scratch/remove.log"
  exit 1
fi
grep '^REMOVED' "$scratch/remove.log"

# ----------------------------------------------------------------------------
# Check on both
# ----------------------------------------------------------------------------

run_check() {
  (cd "$root" && DATABASE=$1 RESULTS_DIR=$scratch openroad -exit -no_init -threads 2 scripts/spare_reach.tcl) > "$2" 2>&1
}

# Cells beyond reach by function, one "function count" a line
beyond() {
  sed -n -E 's/^SPARES reach ([^:]+): .*(, ([0-9]+) cells beyond|, none beyond).*/\1 \3/p' "$1" |
    awk '{ print $1, ($2 == "" ? 0 : $2) }'
}

run_check "$database" "$scratch/original.log"
original_status=$?
run_check "$copy" "$scratch/copy.log"
copy_status=$?

original_last=$(grep '^SPARES: ' "$scratch/original.log" | tail -1)
copy_last=$(grep '^SPARES: ' "$scratch/copy.log" | tail -1)
echo "original (status $original_status): ${original_last:0:300}"
echo "copy     (status $copy_status): ${copy_last:0:300}"

if [[ -z $(beyond "$scratch/original.log") ]]; then
  echo "spare_reach_fault: FAIL, the check measured no reach on the original"
  grep '^SPARES' "$scratch/original.log" | tail -5
  exit 1
fi
if [[ $copy_status -ne 1 || $copy_last != "SPARES: FAIL "* ]]; then
  echo "spare_reach_fault: FAIL, the check did not fail on the copy"
  exit 1
fi

# Functions that lost coverage with the island
lost=0
while read -r function before after; do
  if [[ $after -gt $before ]]; then
    echo "lost coverage of $function: $before cells beyond reach on the original, $after on the copy"
    grep "^SPARES reach $function: " "$scratch/copy.log"
    lost=$((lost + 1))
  fi
done < <(awk 'NR == FNR { before[$1] = $2; next } $1 in before { print $1, before[$1], $2 }' \
  <(beyond "$scratch/original.log") <(beyond "$scratch/copy.log"))

if [[ $lost -eq 0 || $copy_last != *"reach: "* ]]; then
  echo "spare_reach_fault: FAIL, the check on the copy names no missing coverage"
  exit 1
fi
echo "spare_reach_fault: PASS, the check fails without island $island and names $lost functions out of reach"
