#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# memory_peak.sh  Peak memory of the machine during a command
# ----------------------------------------------------------------------------
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: [MEMORY_TRACE=FILE] memory_peak.sh REPORT COMMAND [ARGUMENTS]" >&2
  exit 2
fi
report=$1
shift

# MEMINFO names another file, to try the check on a bad path
meminfo=${MEMINFO:-/proc/meminfo}
trace=${MEMORY_TRACE:-}

# Memory in use is MemTotal less MemAvailable, sampled every 5 s
used_mb() {
  awk '$1 == "MemTotal:" { total = $2 } $1 == "MemAvailable:" { free = $2 }
       END { if (total == "" || free == "") exit 1; printf "%d\n", (total - free) / 1024 }' "$meminfo" 2>/dev/null
}

oom_count() {
  dmesg 2>/dev/null | grep -c -i 'out of memory' || true
}

# Each sample is appended as it is taken, so that a run cut short keeps
# its trace up to the cut
if [ -n "$trace" ]; then
  echo "# seconds used_mb" 2>/dev/null > "$trace" || { echo "memory_peak: trace $trace not writable" >&2; exit 2; }
fi

sample() {
  [ -z "$trace" ] || echo "$1 $2" 2>/dev/null >> "$trace"
}

start=$(date +%s)
oom_before=$(oom_count)
base=$(used_mb) || { echo "memory_peak: $meminfo not readable" >&2; exit 2; }
"$@" &
command=$!
peak=$base
peak_at=0
samples=0
while kill -0 $command 2>/dev/null; do
  now=$(used_mb) || { echo "memory_peak: $meminfo not readable" >&2; kill $command; exit 2; }
  elapsed=$(( $(date +%s) - start ))
  samples=$((samples + 1))
  sample "$elapsed" "$now" || { echo "memory_peak: trace $trace not writable" >&2; kill $command; exit 2; }
  if [ "$now" -gt "$peak" ]; then
    peak=$now
    peak_at=$elapsed
  fi
  sleep 5
done
wait $command
status=$?
total=$(awk '$1 == "MemTotal:" { printf "%d\n", $2 / 1024 }' "$meminfo")
{
  echo "command        $*"
  echo "exit_status    $status"
  echo "seconds        $(( $(date +%s) - start ))"
  echo "samples        $samples"
  echo "total_mb       $total"
  echo "in_use_at_start_mb $base"
  echo "peak_in_use_mb $peak"
  echo "peak_at_s      $peak_at"
  echo "oom_kills      $(( $(oom_count) - oom_before ))"
} > "$report"
cat "$report"
exit $status
