#!/usr/bin/env bash
# ============================================================================
# check_views_faults.sh    The port-timing check of the views, on bad inputs
# ============================================================================
#
# Usage: scripts/check_views_faults.sh VIEWS_DIR REPORTS_DIR
#
# Runs the model side of scripts/check_views.tcl at ss on copies of the
# abstract, the ss timing model and the netlist figures that make
# check-views wrote (REPORTS_DIR/check_views_ss.txt): once unchanged, where
# it must pass, and once on each bad input below, where it must stop with
# status 1 and give the expected cause. This script exits 1 if any case
# ends otherwise, or if an input is missing.
#
#   arc       the first data input's setup arc (rise) raised by 0.1 ns
#   no-model  the ss timing model removed
#   value     a table value of the ss model made unreadable
#   line      a netlist figure made unreadable
#   no-figures the netlist figures removed
set -uo pipefail

views=${1:?usage: check_views_faults.sh VIEWS_DIR REPORTS_DIR}
reports=${2:?usage: check_views_faults.sh VIEWS_DIR REPORTS_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

if ! design=$(cd "$root" && python3 -c 'import json; print(json.load(open("design.json"))["top"])'); then
  echo "check_views_faults: FAIL, design.json gives no top module"
  exit 1
fi
abstract=$design.lef
model=${design}_ss.lib

for file in "$views/$abstract" "$views/$model" "$reports/check_views_ss.txt"; do
  if [[ ! -s $file ]]; then
    echo "check_views_faults: FAIL, $file is missing or empty"
    exit 1
  fi
done

# The planted arc goes on the model's first input that is no clock and has
# a setup arc.
port=$(python3 - "$views/$model" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
pins = list(re.finditer(r'\b(pin|bus)\("([^"]+)"\)\s*\{', text))
for index, pin in enumerate(pins):
    end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
    body = text[pin.end():end]
    if pin.group(1) == "pin" and re.match(r"\s*direction\s*:\s*input\s*;", body) \
            and not re.search(r"\bclock\s*:\s*true\b", body) and "timing_type : setup_rising;" in body:
        print(pin.group(2))
        break
PY
)
if [[ -z $port ]]; then
  echo "check_views_faults: FAIL, $views/$model has no data input with a setup arc"
  exit 1
fi

failures=0

# One case: a fresh copy of the inputs, an edit, the model side of the
# check, and its exit status and message against the expected ones.
run_case() {
  local name=$1 want_status=$2 want_text=$3 edit=$4
  local dir=$scratch/$name
  mkdir -p "$dir/views" "$dir/reports"
  cp "$views/$abstract" "$views/$model" "$dir/views/"
  cp "$reports/check_views_ss.txt" "$dir/reports/"
  if ! (cd "$dir" && eval "$edit"); then
    echo "check_views_faults: FAIL, the edit of case $name did not apply"
    failures=$((failures + 1))
    return
  fi
  (cd "$root" && CHECK_SIDE=model CHECK_CORNER=ss VIEWS_DIR=$dir/views REPORTS_DIR=$dir/reports \
    openroad -exit -no_init -threads 4 scripts/check_views.tcl) > "$dir/log" 2>&1
  local status=$?
  local said
  said=$(grep -m1 -E '^check_views( ss)?: ' "$dir/log" | grep -E 'FAIL|compared' || true)
  if [[ $status -eq $want_status ]] && grep -q -- "$want_text" "$dir/log"; then
    echo "case $name: status $status as expected: $said"
  else
    echo "case $name: FAIL, status $status (expected $want_status, with '$want_text'): $said"
    tail -5 "$dir/log"
    failures=$((failures + 1))
  fi
}

# The edits. Each checks that it changed the file.
arc_edit='python3 - <<EOF
import re
path = "views/$model"
text = open(path).read()
start = text.index("pin(\"$port\")")
setup = text.index("timing_type : setup_rising;", start)
m = re.compile(r"rise_constraint\(scalar\) \{\s*values\(\"(-?[0-9.]+)\"\)").search(text, setup)
old = m.group(1)
new = "%.5f" % (float(old) + 0.1)
text = text[:m.start(1)] + new + text[m.end(1):]
open(path, "w").write(text)
print("$port setup rise at ss raised from", old, "to", new)
EOF'
value_edit='python3 - <<EOF
import re
path = "views/$model"
text = open(path).read()
m = re.compile(r"values\(\"(-?[0-9]+\.)([0-9]+)\"\)").search(text, text.index("pin(\"$port\")"))
text = text[:m.start(1)] + m.group(1) + "x" + m.group(2) + text[m.end(2):]
open(path, "w").write(text)
EOF'
line_edit='sed -i "1s/ [0-9.-]*$/ 3.6x/" reports/check_views_ss.txt && grep -q "3.6x" reports/check_views_ss.txt'

run_case unchanged  0 "port slacks compared"        "true"
run_case arc        1 "figures differ"              "$arc_edit"
run_case no-model   1 "is missing or empty"         "rm views/$model"
run_case value      1 "unparsed value"              "$value_edit"
run_case line       1 "unparsed line"               "$line_edit"
run_case no-figures 1 "the netlist side must run first" "rm reports/check_views_ss.txt"

if [[ $failures -gt 0 ]]; then
  echo "check_views_faults: FAIL, $failures cases ended otherwise than expected"
  exit 1
fi
echo "check_views_faults: all 6 cases ended as expected"
