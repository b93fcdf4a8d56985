#!/bin/sh
# Runs one sign-off part in its lane:
#   signoff_lane.sh LANE_LOCK START_LOCK GAP_S LOG COMMAND...
# The part waits for its lane (one sign-off at a time in each), then for the
# start gate, which each part holds for GAP_S seconds after its start, so
# that no two sign-offs begin within GAP_S of each other. Two sign-offs that
# began in the same minute took 43.8 GB of the 47 in their first minutes,
# and the kernel killed one. LOG gets the times and the command's status,
# which is the script's.
set -u
lane=$1 start=$2 gap=$3 log=$4
shift 4
exec 8>"$lane"
flock 8
exec 9>"$start"
flock 9
# the sleeper keeps the start gate locked for the gap, then lets it go
sleep "$gap" 8>&- &
exec 9>&-
echo "sign-off started $(date -u +%H:%M:%S)" >> "$log"
"$@"
status=$?
echo "sign-off ended $(date -u +%H:%M:%S), status $status" >> "$log"
exit $status
