#!/usr/bin/env bash
# ============================================================================
# stage_md5.sh    MD5 of every stage result of two builds
# ============================================================================
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 BUILD_A BUILD_B" >&2
  exit 2
fi

cd "$(dirname "$0")/.."
design=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")
platform=$(python3 -c "import json; print(json.load(open('design.json'))['platform'])")

stages="synth/results/$platform/$design/base/1_2_yosys.v"
for stage in 2_floorplan 3_scan 4_pdn 5_1_global_place 5_place 5_2_macro_buffers \
             6_1_cts 6_2_grt 6_3_antenna 6_4_route 6_final; do
  stages="$stages $design/$stage.odb"
done
stages="$stages $design/6_final.gds"

# A result missing from either build fails the comparison.
status=0
printf "%-22s %-32s %-32s %s\n" stage "$1" "$2" result
for path in $stages; do
  row=()
  for build in "$1" "$2"; do
    if [ -f "$build/$path" ]; then
      row+=("$(md5sum < "$build/$path" | cut -d' ' -f1)")
    else
      row+=(missing)
    fi
  done
  if [ "${row[0]}" = missing ] || [ "${row[1]}" = missing ]; then
    result=missing
    status=1
  elif [ "${row[0]}" = "${row[1]}" ]; then
    result=same
  elif [[ $path == *.gds ]] && strmcmp "$1/$path" "$2/$path" > /dev/null 2>&1; then
    # A stream carries the dates it was written, so KLayout compares the
    # layouts themselves.
    result="same layout, dates differ"
  else
    result=differs
    status=1
  fi
  printf "%-22s %-32s %-32s %s\n" "$(basename "$path")" "${row[0]}" "${row[1]}" "$result"
done
exit $status
