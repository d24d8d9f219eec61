# the slice's parasitics without the port net of in_desc_data[28], so the
# top's net to that pin can't be joined with the slice's side
python3 - build/signoff/erc_slice/parasitics/SS.spef $OUT/slice_SS.spef <<'PY'
import re, sys
text = open(sys.argv[1]).read()
nets = text.split("*D_NET ")
kept = [nets[0]] + [net for net in nets[1:] if not re.search(r"^\*P in_desc_data\[28\] ", net, re.M)]
assert len(kept) == len(nets) - 1, "no port net of in_desc_data[28] to remove"
open(sys.argv[2], "w").write("*D_NET ".join(kept))
PY
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(for vt in L R SL; do for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
  OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
  echo $lib_dir/asap7sc7p5t_$group; done; done)
FLAT_MODE=func FLAT_ROLE=slow FLAT_CORNER=SS FLAT_VARS= FLAT_SDC=build/signoff/erc_top/timing/func/SS/effective.sdc \
  FLAT_SLICE_SDC=constraints/erc_slice_func.sdc FLAT_LIBS="$libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib" \
  FLAT_SLICE_NETLIST=build/signoff/erc_slice/layout/final.v FLAT_TOP_NETLIST=build/signoff/erc_top/layout/final.v \
  FLAT_SLICE_SPEF=$OUT/slice_SS.spef FLAT_TOP_SPEF=build/signoff/erc_top/parasitics/SS.spef \
  FLAT_BUS_NETS=build/bus_plan/bus_nets.tsv FLAT_REPORT=$OUT/func.SS.txt \
  sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
