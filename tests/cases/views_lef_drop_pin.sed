# Drops xbar0_ready from the block abstract; make views-check VIEWS_LEF=<edited copy> must fail on it
/^  PIN xbar0_ready$/,/^  END xbar0_ready$/d
