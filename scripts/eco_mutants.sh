#!/usr/bin/env bash
# ============================================================================
# eco_mutants.sh    Hand mutants of an ECO against its patched bench
# ============================================================================
#
# Usage: scripts/eco_mutants.sh ECO_FOLDER CONFIG [EXPECTED]
#
# Each mutant in ECO_FOLDER/mutants is applied to a copy of the patched
# sources (make eco-sources) and run through the sign-off command's design
# and bench checks with CONFIG's limits. The bench's verdict must be the
# one that EXPECTED (default ECO_FOLDER/mutants/expected) gives.
set -uo pipefail

if [[ $# -lt 2 || $# -gt 3 ]]; then
  echo "usage: scripts/eco_mutants.sh ECO_FOLDER CONFIG [EXPECTED]" >&2
  exit 2
fi

eco=${1%/}
config=$2
expected=${3:-$eco/mutants/expected}
name=$(basename "$eco")
sources=build/eco_$name/src
work=build/eco_$name/mutants
jobs=${MUTANT_JOBS:-4}

cd "$(dirname "$0")/.."

for needed in "$sources/design.json" "$config" "$expected"; do
  if [[ ! -f $needed ]]; then
    echo "eco_mutants: FAIL, $needed is missing" >&2
    exit 1
  fi
done
command -v signoff > /dev/null || { echo "eco_mutants: FAIL, no signoff command" >&2; exit 1; }

rm -rf "$work"
mkdir -p "$work"
misses=0
count=0

while read -r mutant verdict rest; do
  [[ -z $mutant || $mutant == \#* ]] && continue
  count=$((count + 1))
  if [[ -n $rest || ( $verdict != caught && $verdict != passes ) ]]; then
    echo "eco_mutants: FAIL, unparsed line for $mutant in $expected"
    misses=$((misses + 1))
    continue
  fi

  # Patched copy
  patch_file=$eco/mutants/$mutant.patch
  copy=$work/$mutant
  mkdir -p "$copy"
  cp -a "$sources/." "$copy/"
  if ! patch -d "$copy" -p1 --batch --fuzz=0 < "$patch_file" > "$copy/patch.log" 2>&1; then
    printf '%-32s %-7s %-7s MISS (patch does not apply)\n' "$mutant" "$verdict" "-"
    misses=$((misses + 1))
    continue
  fi
  sed "s|$sources/|$copy/|g" "$sources/design.json" > "$copy/design.json"
  # Only the configuration's own name and design; macros have names too
  sed -e "0,/^name *=/s|^name *=.*|name     = \"${name}_$mutant\"|" \
      -e "0,/^design *=/s|^design *=.*|design   = \"$copy/design.json\"|" "$config" > "$copy/config.toml"

  # Design and bench checks
  signoff run "$copy/config.toml" --only design,bench -j "$jobs" --out "$copy/signoff" > "$copy/signoff.log" 2>&1
  design=$(awk '$2 == "design" {print $1}' "$copy/signoff.log")
  bench=$(awk '$2 == "bench" {print $1}' "$copy/signoff.log")
  case "$design/$bench" in
    PASS/FAIL) result=caught ;;
    PASS/PASS) result=passes ;;
    *)         result="unread (design ${design:-none}, bench ${bench:-none})" ;;
  esac

  if [[ $result == "$verdict" ]]; then
    printf '%-32s %-7s %-7s ok\n' "$mutant" "$verdict" "$result"
  else
    printf '%-32s %-7s %-7s MISS\n' "$mutant" "$verdict" "$result"
    misses=$((misses + 1))
  fi
done < "$expected"

if [[ $count -eq 0 ]]; then
  echo "eco_mutants: FAIL, $expected lists no mutant"
  exit 1
fi
if [[ $misses -ne 0 ]]; then
  echo "eco_mutants: FAIL, $misses of $count mutants not as expected"
  exit 1
fi
echo "eco_mutants: PASS, $count of $count mutants as expected"
