#!/bin/sh
# Run the final stage (flow/common/final.tcl) and, while it stops with code 3
# because the router found a pin without an access point or left markers to
# clear, route again in a fresh session from the database that it wrote
# (FINAL_PHASE=retry). Code 4 asks first for the timing of the database from
# before a marker round (FINAL_PHASE=measure).
# Usage: scripts/run_final.sh LOG THREADS   (DESIGN, BUILD_DIR, SDC_FILE set)
log=$1
threads=$2
openroad=${OPENROAD:-openroad}
attempt=0
phase=all
: > "$log"
while :; do
  FINAL_PHASE=$phase $openroad -exit -no_init -threads "$threads" flow/common/final.tcl >> "$log" 2>&1
  rc=$?
  if [ $rc -eq 4 ]; then
    echo "run_final: timing the database from before the marker round" >> "$log"
    FINAL_PHASE=measure $openroad -exit -no_init -threads "$threads" flow/common/final.tcl >> "$log" 2>&1 || exit 1
    rc=3
  fi
  if [ $rc -ne 3 ]; then
    exit $rc
  fi
  attempt=$((attempt + 1))
  if [ $attempt -gt 4 ]; then
    echo "run_final: the final stage asked for a fresh route $attempt times" >> "$log"
    exit 1
  fi
  echo "run_final: routing again in a fresh session, attempt $attempt" >> "$log"
  phase=retry
done
