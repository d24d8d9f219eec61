# the route table, but no flat timing
printf 'bus\tnets\ttotal\n' > $OUT/bus_routes.tsv
python3 scripts/bus_table.py --routes $OUT/bus_routes.tsv --flat $OUT --out $OUT/bus_table.inc
