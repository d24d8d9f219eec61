# a top report without its ir check, and no bench log
make --no-print-directory check-targets TOP_SIGNOFF=$CASE
