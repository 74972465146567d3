#!/usr/bin/env bash
# =============================================================================
# route_session.sh  One routing session under the build's routing lock
# =============================================================================

# Usage: route_session.sh NAME COMMAND...
# A detailed router and its extraction hold about 20 GB, so every session
# that routes waits for the lock (ROUTE_LOCK) and keeps it until it exits.
# Start and end go to the lock's log.
set -u

lock=${ROUTE_LOCK:?ROUTE_LOCK not set}
name=$1
shift

mkdir -p "$(dirname "$lock")"
exec 9>> "$lock"
flock 9 || { echo "route_session: no lock $lock"; exit 1; }
echo "start $name $(date -u +%FT%TZ)" >> "$lock.log"
"$@"
status=$?
echo "end   $name $(date -u +%FT%TZ) exit $status" >> "$lock.log"
exit $status
