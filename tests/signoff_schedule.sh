#!/usr/bin/env bash
# ============================================================================
# signoff_schedule.sh    Test of scripts/signoff_all.sh with a stand-in for
#                        the sign-off command
# ============================================================================
# The stand-in records when each run starts and ends and the cores it was
# given, sleeps, and fails for a configuration whose name holds "bad". The
# test checks the number of runs side by side and their share of cores for
# a given memory and core count, that a failed run fails the whole and
# stops none of the others, and that unreadable memory figures stop the
# script before any run.
set -uo pipefail
unset SIGNOFF_FLAGS SIGNOFF_AT_ONCE
# SCHEDULE_FAULT_AT_ONCE=N runs every case with the count forced to N: with
# 3, the first case must fail (three runs side by side in 47 GB)
[ -n "${SCHEDULE_FAULT_AT_ONCE:-}" ] && export SIGNOFF_AT_ONCE=$SCHEDULE_FAULT_AT_ONCE
here=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fails=0

cat > "$work/fake_signoff" <<'FAKE'
#!/usr/bin/env bash
config=$1; shift
[ "$1" = "-j" ] || { echo "no -j"; exit 3; }
cores=$2
echo "start $(date +%s%N) $config $cores" >> "$FAKE_TRACE"
sleep 1
echo "end $(date +%s%N) $config $cores" >> "$FAKE_TRACE"
case $config in *bad*) echo "SIGNOFF FAIL"; exit 1 ;; esac
echo "SIGNOFF PASS"
FAKE
chmod +x "$work/fake_signoff"

meminfo() { printf 'MemTotal: %d kB\nMemAvailable: %d kB\n' $(( $1 * 1048576 )) $(( $1 * 1048576 )) > "$work/meminfo"; }

# most runs side by side seen in the trace, and the set of core shares
overlap() { sort -k2,2n "$work/trace" | awk '$1 == "start" { n++; if (n > m) m = n } $1 == "end" { n-- } END { print m }'; }
shares()  { awk '$1 == "start" { print $4 }' "$work/trace" | sort -u | tr '\n' ' '; }

# case NAME AVAIL_GB CORES EXPECT_RC EXPECT_AT_ONCE EXPECT_SHARE CONFIGS...
case_() {
    local name=$1 avail=$2 cores=$3 want_rc=$4 want_once=$5 want_share=$6; shift 6
    local jobs=() c
    for c in "$@"; do jobs+=("$c:$work/$c.log"); done
    meminfo "$avail"; : > "$work/trace"
    FAKE_TRACE=$work/trace SIGNOFF_RUN=$work/fake_signoff SIGNOFF_MEMINFO=$work/meminfo \
        SIGNOFF_NPROC=$cores SIGNOFF_MEM_GB=22 "$here/scripts/signoff_all.sh" "${jobs[@]}" > "$work/out" 2>&1
    local rc=$? once share runs
    once=$(overlap); share=$(shares); runs=$(grep -c '^start' "$work/trace")
    if [ "$rc" = "$want_rc" ] && [ "$once" = "$want_once" ] && [ "$share" = "$want_share " ] && [ "$runs" = "$#" ]; then
        echo "PASS $name: exit $rc, $once at a time, $share cores, $runs runs"
    else
        echo "FAIL $name: exit $rc (want $want_rc), $once at a time (want $want_once)," \
             "cores '$share' (want '$want_share '), $runs runs (want $#)"
        sed 's/^/    /' "$work/out"
        fails=$((fails + 1))
    fi
}

case_ "47 GB, 15 cores"          47 15 0 2 7  base mute compact
case_ "100 GB, 15 cores"        100 15 0 3 5  base mute compact
case_ "30 GB, 15 cores"          30 15 0 1 15 base mute compact
case_ "10 GB, below one run"     10 15 0 1 15 base mute
case_ "100 GB, 8 cores"         100  8 0 2 4  base mute compact
case_ "a failed run"             47 15 1 2 7  base bad_mute compact

# unreadable memory figures stop the script before any run
printf 'MemTotal: 1 kB\n' > "$work/meminfo"; : > "$work/trace"
FAKE_TRACE=$work/trace SIGNOFF_RUN=$work/fake_signoff SIGNOFF_MEMINFO=$work/meminfo \
    "$here/scripts/signoff_all.sh" "base:$work/base.log" > "$work/out" 2>&1
rc=$?
if [ $rc -eq 2 ] && [ ! -s "$work/trace" ]; then
    echo "PASS no MemAvailable line: exit 2, no run"
else
    echo "FAIL no MemAvailable line: exit $rc, $(wc -l < "$work/trace") runs"; fails=$((fails + 1))
fi

if [ $fails -eq 0 ]; then echo "signoff schedule: all cases passed"; else echo "signoff schedule: $fails cases failed"; exit 1; fi
