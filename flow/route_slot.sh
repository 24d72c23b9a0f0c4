#!/bin/sh
# Runs a command while holding one of $ROUTE_SLOTS slots (2 unless set) that
# every flow on the machine shares, so that no more detailed routes run at
# once than memory holds: one of the packet buffer's takes about 20 GB
# (runs/pktbuf-release.md), and make pktbuf-all, pktbuf-drop-all and
# parser-all side by side would start up to six. A slot is a lock file under
# $ROUTE_SLOT_DIR (/tmp/lulua-route-slots unless set), held by flock for as
# long as the command runs and let go when it ends, however it ends. Exit
# code 75 of flock means a taken slot, so a command that itself ends with 75
# would be started again.
dir=${ROUTE_SLOT_DIR:-/tmp/lulua-route-slots}
slots=${ROUTE_SLOTS:-2}
[ $# -gt 0 ] || { echo "route_slot.sh: no command" >&2; exit 1; }
command -v flock >/dev/null || { echo "route_slot.sh: flock is not on PATH" >&2; exit 1; }
mkdir -p "$dir" || exit 1
waited=0
while :; do
  slot=1
  while [ "$slot" -le "$slots" ]; do
    flock -n -E 75 "$dir/slot$slot" sh -c 'echo "route_slot.sh: slot $0 after $1 s of waiting"; shift; exec "$@"' \
      "$slot" "$waited" "$@"
    code=$?
    [ "$code" -ne 75 ] && exit "$code"
    slot=$((slot + 1))
  done
  [ "$waited" -eq 0 ] && echo "route_slot.sh: all $slots slots under $dir are taken; waiting"
  sleep 30
  waited=$((waited + 30))
done
