#!/bin/bash
# Judge at each corner given, one session at a time; before each session
# wait until free -g shows at least 10 GB available.
for corner in "$@"; do
  while true; do
    avail=$(free -g | awk '/^Mem:/ {print $7}')
    if [ "$avail" -ge 10 ]; then break; fi
    echo "$(date -u +%H:%M:%S) $avail GB available, waiting"
    sleep 60
  done
  echo "$(date -u +%H:%M:%S) $avail GB available, judging $corner"
  ./run_report.sh $corner
done
