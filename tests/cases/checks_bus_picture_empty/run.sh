# the die's outline, but no bus wire
printf 'die\t0\t0\t417.798\t167.13\n' > $OUT/outlines.tsv
: > $OUT/bus_segments.tsv
python3 scripts/bus_picture.py --segments $OUT/bus_segments.tsv --outlines $OUT/outlines.tsv --out $OUT/buses.png
