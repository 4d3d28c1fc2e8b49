place-2: placement after the ready-input fix
============================================

Commit 8aa2f4f (RTL of a6f7884, ``INDEX_SLOTS`` 16, 51,803 cells). Scan flops
swapped in after the floorplan's repair, 16 chains stitched by location after
global placement. Detailed placement completed::

    clock register_inputs wns_ps tns_ps failing
    core_clk 32185 -0.8 -1.5 2
    ft_clk 3120 192.3 0.0 0
    hclk 624 197.5 0.0 0

.. list-table::
   :header-rows: 1

   * - Clock
     - place-1 WNS (ps)
     - place-2 WNS (ps)
     - Failing endpoints
   * - core_clk
     - -269.1
     - -0.8
     - 1,240 to 2
   * - ft_clk
     - +82.9
     - +192.3
     - 0
   * - hclk
     - +116.8
     - +197.5
     - 0

The worst path is ``xbar_cpl_ready`` into ``u_port2.u_snapshot.tlps_held[4]``
(11 cells, 941.3 ps against 940.6 ps required); the worst register-to-register
path has +52.7 ps. Utilization is 51.3%. A trial global route of this
placement had no overflow after one extra iteration, with use of M2 27%, M3
26%, M4 21%, M5 12%, M6 25% and M7 0.4%, and 598 mm of wire.
``signoff run --early`` on this database passed lock, placement (taps), sdc,
constrained and exceptions in both modes, once the reset, scan and shift-mode
budgets were given in the configuration.

Not checked here: clock tree, hold, routing, and everything after them.
