python3 scripts/slice_budgets.py --flat $CASE --out $OUT/slice_budgets.inc
