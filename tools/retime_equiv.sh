#!/bin/bash
# Equivalence of a retimed RTL module with the same module at an earlier
# commit: both are synthesized alone, then compared from a reset and, with
# the registers free, after power-up.
#   tools/retime_equiv.sh BASE_COMMIT RTL_FILE MODULE RESET OUT_DIR
set -euo pipefail
base=$1
file=$2
module=$3
reset=$4
out=$(mkdir -p "$5" && realpath "$5")

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for group in INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
  OA_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
  libs+=(--lib "$lib_dir/asap7sc7p5t_$group")
done

mkdir -p "$out/rtl" "$out/netlists"
git show "$base:$file" > "$out/rtl/base.sv"
cp "$file" "$out/rtl/new.sv"
for version in base new; do
  gatesyn --top "$module" "${libs[@]}" --threads 4 --same-polarity \
    -o "$out/netlists/$version.v" "$out/rtl/$version.sv" > "$out/synth_$version.log" 2>&1 \
    || { tail -n 5 "$out/synth_$version.log"; echo "FAIL retime_equiv: synthesis of $version"; exit 1; }
done

cd "$out"
status=0
eqcheck netlists/base.v netlists/new.v --top "$module" --clock clk "${libs[@]}" \
  --mode reset --reset "$reset=0" --reset-cycles 3 --wall 900 --threads 4 --log reset.log > reset.txt 2>&1 || status=1
eqcheck netlists/base.v netlists/new.v --top "$module" --clock clk "${libs[@]}" \
  --wall 900 --threads 4 --log settled.log > settled.txt 2>&1 || status=1
grep -h -E "^[A-Z-]+ \(mode" reset.txt settled.txt || status=1
if [ $status -eq 0 ]; then
  echo "PASS retime_equiv: $module at $base and in $file"
else
  echo "FAIL retime_equiv: $module at $base and in $file"
fi
exit $status
