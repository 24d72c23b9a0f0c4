#!/bin/bash
# runs in a copy of the project with one planted fault; any failure is a catch
set -euo pipefail

start=$LULUA_ROOT/build/pktbuf_reduced/results/asap7/pktbuf_reduced/start/3_1_place_gp_skip_io.odb
start_netlist=$LULUA_ROOT/build/ci/start.v
config=tests/cases/pktbuf/scan.toml
[ -f "$start" ] && [ -f "$start_netlist" ] || { echo "catch: the reduced start is missing"; exit 3; }

python3 -m pytest -q -x -p no:cacheprovider tests/unit

out=build/fault
python3 -m lulua_scan.cli place --config $config --db "$start" --out $out/place
python3 -m lulua_scan.cli check --config $config --netlist $out/place/result.v --scandef $out/place/scan.def
python3 -m lulua_scan.cli check --structure --config $config --netlist $out/place/result.v --base "$start_netlist"
python3 -m lulua_scan.cli shiftsim --config $config --netlist $out/place/result.v --scandef $out/place/scan.def --out $out/shiftsim
