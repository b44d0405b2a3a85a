#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# memory_peak.sh  Peak memory of the machine during a command
# ----------------------------------------------------------------------------
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: memory_peak.sh REPORT COMMAND [ARGUMENTS]" >&2
  exit 2
fi
report=$1
shift

# Memory in use is MemTotal less MemAvailable, sampled every 5 s
used_mb() {
  awk '$1 == "MemTotal:" { total = $2 } $1 == "MemAvailable:" { free = $2 }
       END { if (total == "" || free == "") exit 1; printf "%d\n", (total - free) / 1024 }' /proc/meminfo
}

oom_count() {
  dmesg 2>/dev/null | grep -c -i 'out of memory' || true
}

start=$(date +%s)
oom_before=$(oom_count)
base=$(used_mb) || { echo "memory_peak: /proc/meminfo not readable" >&2; exit 2; }
"$@" &
command=$!
peak=$base
peak_at=0
samples=0
while kill -0 $command 2>/dev/null; do
  now=$(used_mb) || { echo "memory_peak: /proc/meminfo not readable" >&2; kill $command; exit 2; }
  samples=$((samples + 1))
  if [ "$now" -gt "$peak" ]; then
    peak=$now
    peak_at=$(( $(date +%s) - start ))
  fi
  sleep 5
done
wait $command
status=$?
total=$(awk '$1 == "MemTotal:" { printf "%d\n", $2 / 1024 }' /proc/meminfo)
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
