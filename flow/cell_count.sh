#!/bin/sh
set -eu

if [ $# -ne 3 ]; then
  echo "usage: $0 CASE_DIR PARAMS_FILE OUT_DIR (PARAMS_FILE /dev/null for the full configuration)" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$(cd "$1" && pwd)
params=$2
out=$(realpath -m "$3")
for path in "$(realpath -m -s "$3")/:$root" "$out/:$(realpath "$root")"; do
  case "${path%%:*}" in
    "${path#*:}"/*)
      echo "$0: $3 is inside the repository" >&2
      exit 2
      ;;
  esac
done
if [ ! -f "$case_dir/rtl_files.txt" ] || [ ! -f "$case_dir/design.json" ]; then
  echo "$0: $case_dir has no rtl_files.txt or design.json" >&2
  exit 2
fi
if [ ! -r "$params" ]; then
  echo "$0: cannot read $params" >&2
  exit 2
fi
: "${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow}"
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"

# design
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$case_dir/design.json")
files=$(sed "s|^|$root/|" "$case_dir/rtl_files.txt" | tr '\n' ' ')
overrides=$(xargs -r -n 2 printf -- '-G %s=%s ' < "$params")

# RVT TT libraries, with DFFHQx4 and the platform's dont-use cells barred
seq_lib="$lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
comb_libs=""
for group in AO_RVT_TT_nldm_211120 INVBUF_RVT_TT_nldm_220122 OA_RVT_TT_nldm_211120 SIMPLE_RVT_TT_nldm_211120; do
  comb_libs="$comb_libs $lib/asap7sc7p5t_$group.lib.gz"
done
sram_lib="$lib/fakeram7_256x32.lib"
dont_use=""
for pattern in 'DFFHQx4_ASAP7_75t_*' '*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*'; do
  dont_use="$dont_use -dont_use $pattern"
done
liberty=""
for file in $seq_lib $comb_libs; do
  liberty="$liberty -liberty $file"
done

# the clock mux instantiates library cells by name, so they are read as black boxes too
mkdir -p "$out"
cat > "$out/cell_count.ys" <<EOF
read_liberty -lib $sram_lib $seq_lib $comb_libs
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top $overrides $files
hierarchy -check -top $top
synth -flatten -top $top
dfflibmap -liberty $seq_lib $dont_use
abc $liberty $dont_use
opt_clean
tee -o $out/stat.txt stat $liberty
write_verilog -noattr $out/netlist.v
EOF
yosys -q -l "$out/yosys.log" -s "$out/cell_count.ys"

grep -E 'cells$|DFF|fakeram|Chip area' "$out/stat.txt"
