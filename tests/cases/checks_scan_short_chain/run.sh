# chain 5 given one flop too few
make --no-print-directory scan-chains CHECKS=$OUT
sed -i 's/^+chain5_length=.*/+chain5_length=465/' $OUT/scan/chains.plusargs
make --no-print-directory scan-sim-run CHECKS=$OUT
