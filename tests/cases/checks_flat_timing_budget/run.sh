# the west inputs' budget cut from 600 to 100 ps, and a bus of one net that
# the netlist lacks
sed 's/-max 600 \$west_inputs/-max 100 $west_inputs/' constraints/erc_slice_func.sdc > $OUT/erc_slice_func.sdc
printf 'descriptor_near\tno_such_net\n' > $OUT/bus_nets.tsv
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(for vt in L R SL; do for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
  OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
  echo $lib_dir/asap7sc7p5t_$group; done; done)
FLAT_MODE=func FLAT_ROLE=slow FLAT_CORNER=SS FLAT_VARS= FLAT_SDC=build/signoff/erc_top/timing/func/SS/effective.sdc \
  FLAT_SLICE_SDC=$OUT/erc_slice_func.sdc FLAT_LIBS="$libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib" \
  FLAT_SLICE_NETLIST=build/signoff/erc_slice/layout/final.v FLAT_TOP_NETLIST=build/signoff/erc_top/layout/final.v \
  FLAT_SLICE_SPEF=build/signoff/erc_slice/parasitics/SS.spef FLAT_TOP_SPEF=build/signoff/erc_top/parasitics/SS.spef \
  FLAT_BUS_NETS=$OUT/bus_nets.tsv FLAT_REPORT=$OUT/func.SS.txt \
  sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
