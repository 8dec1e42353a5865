#!/usr/bin/env bash
# ============================================================================
# bench_generators.sh    Bench runs at 3 and 4 pulse generators
# ============================================================================
# Builds the testbench on a copy of the project whose top parameter is set to
# each count, with that count's workload case in place of the standard one.
# The directed runs take the count from +generators, since the bench cannot
# read the design's parameter.
set -euo pipefail

cd "$(dirname "$0")/.."

bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
work=build/bench_generators
status=0

for count in 3 4; do
  copy=$work/g$count
  rm -rf "$copy"
  mkdir -p "$copy/tests/cases"
  cp -r rtl tb sim design.json "$copy/"
  for kind in setup input expect counts; do
    cp "tests/cases/workload_g$count.$kind.hex" "$copy/tests/cases/workload.$kind.hex"
  done

  # Top parameter of the copy
  sed -i "s/parameter int *PULSE_GENERATORS *= *2/parameter int PULSE_GENERATORS = $count/" "$copy/rtl/percale_cfr.sv"
  if ! grep -q "PULSE_GENERATORS = $count" "$copy/rtl/percale_cfr.sv"; then
    echo "bench_generators: could not set PULSE_GENERATORS in the copy" >&2
    exit 1
  fi

  files=$(python3 -c "import json; d=json.load(open('$copy/design.json')); print(' '.join(d['files'] + d['bench']['files']))")
  (
    cd "$copy"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "$bench_top" -Mdir obj $files sim/models/*.v \
      --x-initial unique > build.log 2>&1
  )

  for test in workload ring reset_clk; do
    log=$copy/$test.log
    (cd "$copy" && "./obj/V$bench_top" +test=$test +generators=$count +period_ns=12 > $test.log 2>&1) || true

    grep FIGURE "$log" | sed "s/^/generators=$count /" || true
    # Verilator's own report follows the bench's last line
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "generators=$count $test: BENCH PASS"
    else
      echo "generators=$count $test: BENCH FAIL (see $log)"
      status=1
    fi
  done
done

exit $status
