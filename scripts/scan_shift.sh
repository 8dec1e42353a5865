#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Scan shift through every chain of a netlist
# ============================================================================
set -euo pipefail

usage() {
  echo "usage: $0 [--break CHAIN] DATABASE.odb|NETLIST.v [CHAIN_REPORT]" >&2
  exit 2
}

label=scan_shift
fail() {
  echo "scan_shift ($label): FAIL, $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

break_chain=
while [ $# -gt 0 ]; do
  case "$1" in
    --break) [ $# -ge 2 ] || usage; break_chain=$2; shift 2 ;;
    -*)      usage ;;
    *)       break ;;
  esac
done
[ $# -ge 1 ] && [ $# -le 2 ] || usage
if [ -n "$break_chain" ] && ! [[ $break_chain =~ ^[0-9]+$ ]]; then
  usage
fi

# Paths are taken relative to the caller, then the run moves to the root
design=$(realpath -ms "$1")
report=${2:+$(realpath -ms "$2")}
cd "$(dirname "$0")/.."

top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') || fail "design.json gives no top module"
report=${report:-$PWD/build/$top/reports/scan_chains.txt}

# The work folder is named by the database's folder and file, so that the
# layouts' runs, which make signoff starts side by side, each have their own
label=$(basename "$(dirname "$design")")_$(basename "$design")
label=${label%.odb}
label=${label%.v}
[ -z "$break_chain" ] || label=${label}_break$break_chain
work=build/scan_shift/$label
case "$design" in
  "$(realpath -ms "$work")"/*) fail "$design lies in the work folder $work, which each run clears" ;;
esac
mkdir -p "$work"
rm -f "$work"/{netlist.v,netlist_broken.v,scan_shift_tb.sv,structure.txt,scan_shift.vvp,*.log}
started=$SECONDS

[ -f "$design" ] || fail "no design $design"
[ -f "$report" ] || fail "no chain report $report"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || fail "no cell model $file"
done
for tool in python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
masters=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["macros"]))') \
  || fail "design.json gives no macro list"
macros=()
for master in $masters; do
  macros+=("sim/models/$master.v")
  [ -f "sim/models/$master.v" ] || fail "no simulation model sim/models/$master.v"
done

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

case "$design" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad is not on the PATH"
    netlist=$work/netlist.v
    cat > "$work/write_netlist.tcl" <<EOF
read_db {$design}
write_verilog {$(realpath -ms "$netlist")}
EOF
    if ! openroad -exit -no_init -threads 4 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
      fail "OpenROAD could not write the netlist, see $work/write_netlist.log"
    fi
    if grep -q "^\[ERROR" "$work/write_netlist.log" || [ ! -s "$netlist" ]; then
      fail "OpenROAD could not write the netlist, see $work/write_netlist.log"
    fi
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

# ----------------------------------------------------------------------------
# Chain trace and testbench
# ----------------------------------------------------------------------------

generator=(python3 scripts/scan_shift_tb.py "$netlist" "$report"
  --models "$cells/sky130_fd_sc_hd.v" "${macros[@]}"
  --testbench "$work/scan_shift_tb.sv"
  --structure "$work/structure.txt")
if [ -n "$break_chain" ]; then
  generator+=(--break-chain "$break_chain" --broken "$work/netlist_broken.v")
  netlist=$work/netlist_broken.v
fi
if ! "${generator[@]}" 2>&1 | tee "$work/generator.log"; then
  fail "the chains could not be traced, see $work/generator.log"
fi
[ -s "$work/structure.txt" ] && [ -s "$work/scan_shift_tb.sv" ] || fail "the generator wrote no testbench"

# ----------------------------------------------------------------------------
# Compile and simulate
# ----------------------------------------------------------------------------

# The testbench comes first so that its timescale also covers the netlist.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 \
    -s scan_shift_tb \
    -o "$work/scan_shift.vvp" \
    "$work/scan_shift_tb.sv" \
    "$netlist" \
    "${macros[@]}" \
    "$cells/primitives.v" \
    "$cells/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1; then
  grep -E "error|sorry" "$work/compile.log" | head -20 || true
  fail "Icarus could not compile the netlist, see $work/compile.log"
fi

status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/simulation.log" 2>&1 || status=$?
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $work/simulation.log"
grep -q "^SHIFT END" "$work/simulation.log" || fail "the shift did not finish, see $work/simulation.log"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# A chain passes when its trace matches the report and its shift is exact
failed=()
flops=0
chains=0
while read -r chain trace clock length cycles detail; do
  [[ $chain =~ ^[0-9]+$ ]] || continue
  chains=$((chains + 1))
  flops=$((flops + length))
  shift_line=$(grep -E "^SHIFT $chain (PASS|FAIL)" "$work/simulation.log" || true)
  shift_result=$(echo "$shift_line" | awk '{ print $3 }')
  shift_detail=$(echo "$shift_line" | cut -d' ' -f4-)
  if [ "$trace" = PASS ] && [ "$shift_result" = PASS ]; then
    printf "scan_shift (%s): chain %d on %-8s %4d flops, latency %4d cycles: PASS\n" \
      "$label" "$chain" "$clock" "$length" "$cycles"
  else
    failed+=("$chain")
    [ "$trace" = PASS ] && detail="trace matches the report"
    [ -n "$shift_result" ] || shift_detail="no result from the testbench"
    printf "scan_shift (%s): chain %d on %-8s %4d flops traced: FAIL\n" "$label" "$chain" "$clock" "$length"
    printf "    trace %s: %s\n" "$trace" "$detail"
    printf "    shift %s: %s\n" "${shift_result:-FAIL}" "$shift_detail"
  fi
done < "$work/structure.txt"

global_faults=$(grep "^global FAIL" "$work/structure.txt" | cut -d' ' -f3- || true)
if [ -n "$global_faults" ]; then
  while read -r line; do
    echo "scan_shift ($label): FAIL, $line"
  done <<< "$global_faults"
fi
global_count=$(grep "^global PASS" "$work/structure.txt" | cut -d' ' -f3- || true)
[ -z "$global_count" ] || echo "scan_shift ($label): $global_count"
[ $chains -gt 0 ] || fail "no chain was traced"

elapsed=$((SECONDS - started))
if [ ${#failed[@]} -eq 0 ] && [ -z "$global_faults" ]; then
  echo "scan_shift ($label): PASS, $chains chains, $flops flops, ${elapsed} s"
  exit 0
fi
echo "scan_shift ($label): FAIL, chains failing: ${failed[*]:-none}, ${elapsed} s"
exit 1
