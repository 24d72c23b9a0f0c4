#!/bin/bash
# runs in a copy of the project with one planted fault in the drop code; any failure is a catch
set -euo pipefail

earlier_start=$LULUA_ROOT/build/pktbuf_reduced/results/asap7/pktbuf_reduced/start/3_1_place_gp_skip_io.odb
earlier_netlist=$LULUA_ROOT/build/ci/start.v
start=$LULUA_ROOT/build/pktbuf_drop_reduced/results/asap7/pktbuf_drop_reduced/start/3_1_place_gp_skip_io.odb
config=tests/cases/pktbuf_drop/scan.toml
[ -f "$earlier_start" ] && [ -f "$earlier_netlist" ] && [ -f "$start" ] || { echo "catch: the reduced drop's inputs are missing"; exit 3; }

python3 -m pytest -q -x -p no:cacheprovider tests/unit/test_drop_spec.py tests/unit/test_drop_code.py

# the earlier order is the place stage's own on the reduced start
out=build/fault
python3 -m lulua_scan.cli place --config tests/cases/pktbuf/scan.toml --db "$earlier_start" --out $out/earlier
python3 -m lulua_scan.cli place --config $config --db "$start" --scandef $out/earlier/scan.def \
  --earlier-netlist "$earlier_netlist" --out $out/place
python3 -m lulua_scan.cli check --config $config --netlist $out/place/result.v --scandef $out/place/scan.def
python3 tests/ci_drop.py $out/place/report.json
