#!/bin/bash
# runs in a copy of the project with one planted fault; signoff's early run
# judges the constraints of every mode on the reduced start
set -uo pipefail

start=$LULUA_ROOT/build/pktbuf_reduced/results/asap7/pktbuf_reduced/start/3_1_place_gp_skip_io.odb
[ -f "$start" ] || { echo "catch: the reduced start is missing"; exit 3; }
command -v signoff >/dev/null || { echo "catch: signoff is missing"; exit 3; }

signoff run signoff/pktbuf.toml --early "$start" --out build/early > early.log 2>&1
status=$?
tail -3 early.log
grep -q "^SIGNOFF PARTIAL" early.log || exit $(( status ? status : 1 ))
grep -qE "^(FAIL|ERROR)" early.log && exit 1
exit 0
