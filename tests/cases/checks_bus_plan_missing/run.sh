# the route table, but no flat timing, and a layout that the sign-off run did not read
printf 'bus\tnets\ttotal\n' > $OUT/bus_routes.tsv
printf 'DESIGN erc_top ;\n' > $OUT/final.def
printf 'database\t%s\ndie\terc_top\t-\t-\t0\t0\t453\t181\n' $OUT/final.def > $OUT/placement.tsv
for slice in 0 1 2 3; do
  printf 'block\tu_slice%d\terc_slice\tR0\t%d\t71\t%d\t180\n' $slice $((80 + 76 * slice)) $((145 + 76 * slice)) >> $OUT/placement.tsv
done
printf '{"name": "erc_top", "verdict": "FAIL", "inputs": {"build/top/final.def": "0"}}\n' > $OUT/report.json
python3 scripts/bus_table.py --routes $OUT/bus_routes.tsv --flat $OUT --out $OUT/bus_table.inc \
  --placement $OUT/placement.tsv --report $OUT/report.json --commit HEAD --floorplan-out $OUT/bus_floorplan.inc
