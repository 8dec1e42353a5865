#!/usr/bin/env bash
# ============================================================================
# db_content.sh    Compare the content of two databases
# ============================================================================
#   scripts/db_content.sh A.odb B.odb
#
# Two builds' databases can differ in their bytes while holding the same
# design. This writes each as DEF and guide lines (scripts/db_content.tcl),
# drops the DEF's date line, sorts the lines and compares them. It prints
# "same content" and exits 0, or prints the count of differing lines and
# the first of them and exits 1; it exits 2 when a database can't be read.
set -uo pipefail
[ $# -eq 2 ] || { echo "usage: $0 A.odb B.odb" >&2; exit 2; }
here=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for side in a b; do
  db=$1; shift
  [ -f "$db" ] || { echo "db_content: no database $db" >&2; exit 2; }
  if ! DATABASE=$db OUT=$work/$side openroad -exit -no_init -threads 1 \
        "$here/scripts/db_content.tcl" > "$work/$side.log" 2>&1 ||
     [ ! -s "$work/$side.def" ] || [ ! -f "$work/$side.guides" ]; then
    echo "db_content: could not read $db" >&2; tail -5 "$work/$side.log" >&2; exit 2
  fi
  grep -v '^DATE\|^# ' "$work/$side.def" | cat - "$work/$side.guides" | LC_ALL=C sort > "$work/$side.txt"
done
lines=$(wc -l < "$work/a.txt")
if cmp -s "$work/a.txt" "$work/b.txt"; then
  echo "db_content: same content ($lines lines of DEF and guides)"
  exit 0
fi
count=$(diff "$work/a.txt" "$work/b.txt" | grep -c '^[<>]')
echo "db_content: $count lines differ (of $lines)"
diff "$work/a.txt" "$work/b.txt" | grep '^[<>]' | head -10
exit 1
