#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh    Sign off several configurations, as many at a time as
#                   the machine's memory and cores allow
# ============================================================================
#   scripts/signoff_all.sh CONFIG:LOG [CONFIG:LOG ...]
#
# Each configuration is signed off by `$SIGNOFF_RUN CONFIG -j SHARE
# $SIGNOFF_FLAGS`, its output written to LOG, in the order given. At most
# AT_ONCE run side by side:
#
#   AT_ONCE = min(configurations, available GB / SIGNOFF_MEM_GB, cores / 4)
#
# and at least 1, where the available memory is MemAvailable of
# /proc/meminfo when the script starts and the cores are nproc's. Each run
# gets SHARE = cores / AT_ONCE cores. SIGNOFF_MEM_GB is the memory set
# aside for one sign-off run: the block's sign-off on 5 cores peaked at
# 18.2 GB summed over its processes (run d27), of which 10.4 GB for one
# tile of its routing check, whose tiles run one at a time.
# SIGNOFF_AT_ONCE overrides the count. The script fails if any run failed,
# and prints each run's last line.
#
# Environment: SIGNOFF_RUN (default "signoff run"), SIGNOFF_FLAGS,
# SIGNOFF_MEM_GB (default 22), SIGNOFF_AT_ONCE, SIGNOFF_MEMINFO (default
# /proc/meminfo), SIGNOFF_NPROC (default nproc's count).
set -uo pipefail

[ $# -ge 1 ] || { echo "signoff_all.sh: no configuration given" >&2; exit 2; }
run=${SIGNOFF_RUN:-signoff run}
flags=${SIGNOFF_FLAGS:-}
mem_gb=${SIGNOFF_MEM_GB:-22}
meminfo=${SIGNOFF_MEMINFO:-/proc/meminfo}
cores=${SIGNOFF_NPROC:-$(nproc)}

for job in "$@"; do
    case $job in
        *?:?*) ;;
        *) echo "signoff_all.sh: '$job' is not CONFIG:LOG" >&2; exit 2 ;;
    esac
done
[[ $mem_gb =~ ^[0-9]+$ && $mem_gb -ge 1 ]] ||
    { echo "signoff_all.sh: SIGNOFF_MEM_GB '$mem_gb' is not a whole number of GB" >&2; exit 2; }
[[ $cores =~ ^[0-9]+$ && $cores -ge 1 ]] ||
    { echo "signoff_all.sh: core count '$cores' is not a whole number" >&2; exit 2; }
avail_kb=$(awk '$1 == "MemAvailable:" { print $2 }' "$meminfo" 2>/dev/null)
[[ $avail_kb =~ ^[0-9]+$ ]] ||
    { echo "signoff_all.sh: no MemAvailable line in $meminfo" >&2; exit 2; }
avail_gb=$(( avail_kb / 1048576 ))

if [ -n "${SIGNOFF_AT_ONCE:-}" ]; then
    [[ $SIGNOFF_AT_ONCE =~ ^[0-9]+$ && $SIGNOFF_AT_ONCE -ge 1 ]] ||
        { echo "signoff_all.sh: SIGNOFF_AT_ONCE '$SIGNOFF_AT_ONCE' is not a count" >&2; exit 2; }
    at_once=$SIGNOFF_AT_ONCE
else
    at_once=$#
    (( avail_gb / mem_gb < at_once )) && at_once=$(( avail_gb / mem_gb ))
    (( cores / 4 < at_once )) && at_once=$(( cores / 4 ))
    (( at_once < 1 )) && at_once=1
fi
(( at_once > $# )) && at_once=$#
share=$(( cores / at_once ))
(( share < 1 )) && share=1

echo "signoff: $# configurations, $at_once at a time on $share cores each" \
     "($avail_gb GB available, $mem_gb GB set aside for each, $cores cores)"
if (( avail_gb < mem_gb )); then
    echo "signoff: warning: $avail_gb GB available is less than one run's $mem_gb GB"
fi

status=0
declare -A job_of=()
finish_one() {
    local pid rc
    wait -n -p pid
    rc=$?
    echo "signoff: ${job_of[$pid]%%:*} ended with exit $rc at $(date +%T)"
    (( rc == 0 )) || status=1
    unset "job_of[$pid]"
}
for job in "$@"; do
    while (( ${#job_of[@]} >= at_once )); do finish_one; done
    config=${job%%:*}
    log=${job#*:}
    echo "signoff: $config started at $(date +%T), output in $log"
    $run "$config" -j "$share" $flags > "$log" 2>&1 &
    job_of[$!]=$job
done
while (( ${#job_of[@]} > 0 )); do finish_one; done

for job in "$@"; do
    log=${job#*:}
    echo "signoff: ${job%%:*}: $(tail -n 1 "$log" 2>/dev/null || echo 'no output')"
done
exit $status
