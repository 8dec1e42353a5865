#!/usr/bin/env bash
# ============================================================================
# reset_xcheck.sh    Four-state reset simulation in Icarus
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "reset_xcheck ($label): FAIL, $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Design files
# ----------------------------------------------------------------------------

label=rtl
rtl_dir=rtl
netlist=
case "${1:-}" in
  "")    ;;
  --rtl) rtl_dir=${2:?--rtl needs a directory}; label=rtl:$rtl_dir ;;
  -*)    echo "usage: $0 [--rtl DIR | NETLIST.v]" >&2; exit 2 ;;
  *)     netlist=$1; label=netlist:$netlist ;;
esac

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  design=("$netlist")
elif [ -f design.json ]; then
  mapfile -t design < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$rtl_dir") || fail "design.json cannot be read"
else
  design=("$rtl_dir"/*.sv)
fi

masters=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') \
  || fail "design.json gives no SRAM list"
macros=()
for master in $masters; do
  macros+=("sim/models/$master.v")
done

for file in "${design[@]}" "${macros[@]}"; do
  [ -f "$file" ] || fail "missing design file $file"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "no cell models under $cells"

# Named by the netlist's path, so that the layouts' runs, which make
# signoff starts side by side, each have their own
work=build/reset_xcheck/$(echo "$label" | tr '/:.' '___')
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# The testbench comes first so that its timescale also covers the design
# files, which carry none.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= \
  -s reset_xcheck_tb \
  -o "$work/reset_xcheck.vvp" \
  tests/reset_xcheck_tb.sv \
  "${design[@]}" \
  "${macros[@]}" \
  "$cells/primitives.v" \
  "$cells/sky130_fd_sc_hd.v" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -E "error|sorry" "$work/compile.log" | head -20
  fail "Icarus could not compile the design, see $work/compile.log"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------

timeout 3600 vvp -n "$work/reset_xcheck.vvp" > "$work/simulation.log" 2>&1
status=$?
grep -vE '^(VCD|WARNING: .*timescale)' "$work/simulation.log" | tail -20
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $work/simulation.log"

if grep -q "^XCHECK PASS" "$work/simulation.log"; then
  echo "reset_xcheck ($label): PASS"
  exit 0
fi
fail "see $work/simulation.log"
