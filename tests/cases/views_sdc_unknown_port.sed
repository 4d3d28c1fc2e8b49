# Renames xbar0_ready in an integrator SDC to a port the block lacks; make views-check VIEWS_SDC_DIR=<folder of the edited copy> must fail on it
s/\bxbar0_ready\b/xbar9_ready/g
