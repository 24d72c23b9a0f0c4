#!/bin/sh
# seed_variant.sh RESULTS VARIANT: give a variant the start's synthesis and floorplan results
set -eu
results=$1
variant=$2
mkdir -p "$results/$variant"
for file in "$results"/start/1_* "$results"/start/2_*; do
  cp -p "$file" "$results/$variant/"
done
