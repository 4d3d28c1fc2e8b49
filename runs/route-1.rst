route-1: clock tree and first routing
=====================================

Commit f055acd, from the placement of ``place-2``. The SRAM clock pins were
taken off before the tree and hung back on the register tree at its mean
arrival, the hclk root was delayed to core_clk's mean, and timing was repaired
at SS and FF after the SDC was read against the built tree (hold margin 10 ps).
The flow's clock report, on placement parasitics (ps)::

    after timing repair
    clock        sinks slow_mean slow_skew fast_mean fast_skew
    core_clk     10371     294.4      72.4     163.0      43.1
    hclk           208     301.6      12.0     170.2       8.6
    ft_clk        1040     266.1      32.0     146.3      23.7

A first attempt with a 15 ps hold margin inserted 8,126 hold buffers (+5.4%
area), many on SRAM write-data pins and skid registers; the run that went on
inserted 1,440 in its post-tree repair. Global routing had no overflow (M2
28.4%, M3 28.1%, M4 21.7%, M5 12.5%, M6 25.4%, M7 0.6%; 626,517 um).

Detailed routing took 43 minutes for its first pass on 8 threads and about
24 GB, and was at 4,670 violations at 80% of the next pass when the session's
time ran out. Nothing after it (fill, final report, GDS, sign-off) has run,
and the project's own clock, hold and share scripts have not been run on this
database.
