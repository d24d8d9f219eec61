make --no-print-directory flat-timing TOP_SIGNOFF=$CASE FLAT_TIMING=$OUT
