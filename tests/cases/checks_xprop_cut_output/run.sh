# the driver of desc_ready cut from its port
sed 's/\.Y(desc_ready)/.Y(desc_ready_cut)/' build/signoff/erc_top/layout/final.v > $OUT/final.v
grep -q desc_ready_cut $OUT/final.v
make --no-print-directory xprop-sim-netlist CHECKS=$OUT TOP_NETLIST=$OUT/final.v
