route-1: clock tree and first routing
=====================================

Commit f055acd, from the placement of ``place-2``. The SRAM clock pins were
taken off before the tree and hung back on register-tree leaves within -20 to
+5 ps of core_clk's mean arrival (leaves behind clock gates skipped), the hclk
root was given nine SLVT buffers to match core_clk's mean, and timing was
repaired at SS and FF after the SDC was read against the built tree.

Four tree runs were needed. The first hung two SRAMs behind clock gates and
was stopped. With LVT tree buffers core_clk's mean was 341 ps at SS, too close
to the 350 ps insertion limit, so the tree moved to SLVT ``BUFx12``. With a
15 ps hold margin, hold repair added 14,867 ``BUFx2``, far over the 8% budget.
The run kept allows the HB delay cells in that repair and uses a 10 ps margin.

``scripts/clock_tree.tcl`` on the tree, with parasitics estimated from
placement (not extracted):

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew SS / TT / FF (ps)
     - Insertion SS / TT / FF (ps)
     - hclk offset (ps)
   * - core_clk with the SRAMs
     - 68.1 / 51.1 / 45.0
     - 326.6 / 245.3 / 206.2
     -
   * - hclk
     - 11.2 / 9.9 / 9.3
     - 310.1 / 238.4 / 198.5
     - 8.2 / 8.2 / 6.6
   * - ft_clk
     - 29.6 / 26.0 / 24.5
     - 285.9 / 219.2 / 183.9
     -

Clock-pin slew misses its 60 ps limit: 35 pins at SS, worst 112 ps at
``clkbuf_leaf_9_core_clk/A``, on the nets from the core_clk and ft_clk ports,
one core_clk branch feeding clock gates and the ft_clk control-flop leaves.
``repair_clock_nets -max_wire_length 80`` on a copy brought every pin under
56.7 ps but moved the latest core_clk register to 350.4 ps; it is not in the
flow yet.

After global route (one corner per session, func SDC, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +4.7
     - +25.4
   * - TT
     - +134.7
     - +16.2
   * - FF
     - +179.3
     - +9.9

Global routing had no overflow (M2 28.4%, M3 28.1%, M4 21.7%, M5 12.5%, M6
25.4%, M7 0.6%; 626,517 um). Cell area 9,049 um2, utilization 53.95%. Hold
buffers 5,631 cells, 569.7 um2, 6.30% of cell area at every corner; SLVT 8.84%
of instances.

Detailed routing took about 30 minutes a pass on 8 threads and about 24 GB.
It left 18,072 violations after its first pass and was at 4,670 at 90% of the
second when it was stopped for lack of time. Nothing after it (fill, final
report, GDS, sign-off) has run.
