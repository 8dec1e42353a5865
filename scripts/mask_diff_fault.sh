#!/usr/bin/env bash
# ============================================================================
# mask_diff_fault.sh    The mask report on a layout with one cell moved
# ============================================================================
#
# Usage: scripts/mask_diff_fault.sh BASE_GDS [SCRATCH_DIR]
#
# Moves one logic cell of the top cell by 5 um in a copy of BASE_GDS and
# compares the copy with BASE_GDS. The script exits 0 only if the report
# fails and shows diffusion, poly, licon1 and li1 as changed.
set -uo pipefail

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: $0 BASE_GDS [SCRATCH_DIR]" >&2
  exit 2
fi
base=$1
root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}

if [[ ! -r $base ]]; then
  echo "mask_diff_fault: FAIL, cannot read '$base'"
  exit 1
fi
if [[ $# -eq 2 ]]; then
  scratch=$2
  mkdir -p "$scratch" || exit 1
else
  scratch=$(mktemp -d "${TMPDIR:-/tmp}/mask_diff_fault.XXXXXX")
  trap 'rm -rf "$scratch"' EXIT
fi

# ----------------------------------------------------------------------------
# Move one cell
# ----------------------------------------------------------------------------
"$python" - "$base" "$scratch/moved.gds" <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

# Physical-only cells are passed over, because fill, tap and diode cells hold no poly.
physical = ("fill", "decap", "tapvpwrvgnd", "diode")
for inst in top.each_inst():
    name = inst.cell.name
    if name.startswith("sky130_fd_sc_hd__") and not any(word in name for word in physical):
        before = inst.dcplx_trans.disp
        inst.transform(db.Trans(round(5.0 / layout.dbu), 0))
        print(f"moved {name} of {top.name} from {before} to {inst.dcplx_trans.disp} um")
        break
else:
    sys.exit("no standard cell in the top cell")
layout.write(sys.argv[2])
EOF
if [[ $? -ne 0 ]]; then
  echo "mask_diff_fault: FAIL, no moved copy was written"
  exit 1
fi

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
"$python" "$root/scripts/mask_diff.py" "$base" "$scratch/moved.gds" \
  --report "$scratch/moved.rpt" > "$scratch/moved.log" 2>&1
status=$?
echo "mask_diff.py exit code $status"
grep -E "^(run time|window)" "$scratch/moved.rpt"
grep "changed (" "$scratch/moved.rpt"
tail -1 "$scratch/moved.rpt"

if [[ $status -ne 1 ]]; then
  echo "mask_diff_fault: FAIL, the report should fail with exit code 1"
  exit 1
fi
for layer in diff.drawing poly.drawing licon1.drawing li1.drawing; do
  if ! grep -qE "^$layer .*changed \(held, fail\)$" "$scratch/moved.rpt"; then
    echo "mask_diff_fault: FAIL, $layer is not reported as a changed held layer"
    exit 1
  fi
done
echo "mask_diff_fault: PASS, the moved cell fails the mask report"
