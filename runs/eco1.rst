eco1: ECO 1 on the release database, and its sign-off as routed
=============================================================

This run took the committed change list of ECO 1 (``eco/eco1_changes.txt`` of
commit 8cb6609: 721 cells, 10 pin moves, the LVT mapping) through the ECO
stage on a copy of the ``release-1.0`` database, on 8 threads, with the steps of
``make eco1`` run one by one outside make (the build folder of the checkout
holds an older flow, whose stamps would have rebuilt it). It did not reach a
clean check: the repair routes were stopped for lack of time, and the database
after the first route was filled, reported and signed off as it was, to give
every other figure of the ECO.

Stage
-----

The script's own lines::

   ECO cells: 721 added, 721 new nets
   max displacement            5.9 u
   ECO fillers: 102736 of 103607 put back
   ECO reroute: 869 nets and 416 cleared over new cells, 61922 held with 1023030 shapes
   [INFO DRT-0199]   Number of violations = 1283.
   [INFO DRT-0199]   Number of violations = 371.
   [INFO DRT-0199]   Number of violations = 367.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 869 nets, 0 violations, held nets unchanged, 144 of 416 cleared nets changed: ...

The edits, placement and first route took 2,593 s (43 min), 16.4 GB at the
peak. The check that followed, in its own session, found markers on the
rerouted wires::

   ECO check: 89 markers on rerouted or repaired nets (237 between held nets only) in 24 areas of 11200 um2 around 869 rerouted and 144 repaired nets, 444 s

A first check over one box around all the wires had been stopped by the kernel
at 27.7 GB; the 10 um tiles of the committed script fit. The repair route was
then tried three ways, none to the end:

* With the markers' 143 nets routed afresh and every other net held, as in run
  ``eco1-trial`` (where the next check still found 60 markers). This repair
  reached 0 violations with 85 held neighbours changed, but stopped on a Tcl
  error before writing its database: its script file had been replaced while
  it ran.
* With every held net inside the markers' guides read as a regular net: 18,035
  nets, over 10 minutes to a pass. Stopped.
* With held nets within 1 um of a marker read as regular nets (2,895), leaving
  out those of earlier markers: 1,363 violations after the first pass and about
  1,010 well into the second, at some 10 minutes a pass. Stopped at 12:11, since
  12 passes would not end before the session did.

The router reads the release's wiring with hundreds of violations that
sign-off passes (237 of them in the checked tiles alone), and with those wires
regular it spends every pass on them. A repair that converges is still open.

Sign-off of the first-route database
-------------------------------------

``signoff run signoff/coniston_lfu_eco1.toml -j 8``, with its own output folder,
on the database after the first route with filler cells added, the final report
and the GDS:

It took 52 min beside ``make eco1-checks`` and ended::

   FAIL  slack        35 of 36 items passed, 305 s
           fail setup/func/SS: -0.045247 ns (at least 0), u_port0.u_port_ctrl.state[1]$_SDFFE_PN0P_/QN to u_port0.u_egress.u_gate_stage.u_icg/ENA; 18 of 24565 endpoints miss, by 0.3254 ns in all
   PASS  frozen       5 of 5 items passed, 328 s
   PASS  bench        17 of 17 items passed, 1369 s
   FAIL  routing      5 of 11 items passed, 2042 s
           fail rules/Corner_Spacing/M2: 11 in .../routing/violations.txt: _00057_ and eco1_p2_080 at 141.144 121.671 um, ...
           fail rules/Corner_Spacing/M3: 55 in .../routing/violations.txt: _00019_ and net662 at 133.443 133.242 um, ...
           fail rules/Corner_Spacing/M4: 5 ...
           fail rules/Corner_Spacing/M5: 1 ...
           fail rules/Lef58EolKeepOut/M4: 3 ...
           fail rules/Lef58SpacingEndOfLine/M4: 1 ...
   PASS  equiv        6 of 6 items passed, 2073 s
   PASS  gatesim      24 of 24 items passed, 2150 s
   FAIL  drc          3 of 5 items passed, 2425 s
           fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 23 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   PASS  mutants      2 of 2 items passed, 2462 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 527 s
   SIGNOFF FAIL coniston_lfu_eco1 (not signed off): 27 passed; failed: routing, drc, slack, record; not applicable: antenna, rebuilt, levels

``record`` fails because ``runs/signoff.csv`` has no row for the ECO's
configuration yet; the figures of a database that is not final were not
recorded. ``frozen`` gave ``cells_added=721 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=1080``, within the goals set from the list (721
cells, 869 nets and 300 more). The nets beyond the list are named in
``runs/eco1-nets.txt`` (``make eco1-nets``, which compares every net's wire in
the two databases and finds 194 of the 211; it sorts each wire's shapes, so a
wire written again in another order counts as unchanged there). Of those 194,
127 are held nets with M1 or M2 wires over a new cell that the first route took
up; the other 67 were not traced for this record. ``equiv`` proved the routed netlist, register by register,
against the patched RTL synthesised by ``make eco1-synth``.

.. list-table::
   :header-rows: 1

   * - Slack (ps), SS / TT / FF
     - ``release-1.0``
     - ``eco1``
   * - Setup, func
     - +14.6 / +148.4 / +179.2
     - -45.2 / +148.2 / +179.2
   * - Setup, shift
     - +110.2 / +155.3 / +179.2
     - +110.2 / +155.3 / +179.2
   * - Hold, func
     - +1.5 / +10.4 / +3.4
     - +1.4 / +10.4 / +3.4
   * - Hold, shift
     - +21.6 / +10.4 / +3.4
     - +21.7 / +10.4 / +3.4
   * - Power at TT, workload
     - 74.9 mW
     - 75.1 mW
   * - Utilization
     - 53.93%
     - 54.18%

Setup misses at SS in func on 18 release paths: the new timer logic reads the
port state flops' outputs directly, and ``u_port0.u_port_ctrl.state[1]`` now
drives 16.2 fF with a 211 ps edge, 143 ps of delay into a path to the egress
clock gate that had little margin. Taking each tapped release net through one
new buffer, so that it gains a single load, is the fix for the next list; it
has not been made.

Clock nets
----------

Slew and arrival at SS in func (``scripts/eco/clock_nets.tcl``) on the clock
nets that the ECO loaded or that the first route changed, before (release) and
after:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Worst load slew (ps)
     - Load arrival (ps)
   * - ``clknet_6_31_0_core_clk_regs`` (parent of port 0's new leaf)
     - 11 to 12
     - 31.5 to 36.1
     - 234.0-238.0 to 235.6-241.2
   * - ``clknet_6_27_0_core_clk_regs`` (port 1)
     - 8 to 9
     - 27.4 to 29.9
     - 232.9-236.5 to 234.5-238.5
   * - ``clknet_6_52_0_core_clk_regs`` (ports 2 and 3)
     - 10 to 12
     - 30.4 to 37.1
     - 238.8-243.8 to 241.5-247.7
   * - ``eco1_p0_clk`` to ``eco1_p3_clk`` (new leaves)
     - 22 each
     - 26.1 to 29.0
     - 266.9 to 283.4
   * - ``clknet_leaf_16``, ``14`` and ``12_hclk`` (one ``SCALE`` flop each, two on 12)
     - 12, 16, 16 to 13, 17, 18
     - 20.3 / 19.3 / 20.3 to 21.4 / 20.7 / 21.7
     - up by 1.0 to 1.3
   * - core_clk leaves 156, 165, 215 to 218 (held wires over new cells, routed again)
     - unchanged
     - up by 0.2 to 1.4
     - later by 1.5 to 6.8

Every new leaf arrives within the spread of the release's leaves (262 to 279
ps), and no pin comes near the 60 ps limit.

Own checks
----------

``make eco1-checks`` on the same database: ``checks: 8 passed, failed:
none``.

.. list-table::
   :header-rows: 1

   * - Check
     - ``release-1.0``
     - ``eco1``
   * - Utilization
     - 53.93%
     - 54.18%
   * - Hold buffers, each corner
     - 6.22%
     - 6.15% (the same 5,568 buffers in a larger area)
   * - TT hold, func and shift
     - +10.4 ps
     - +10.4 ps
   * - SLVT share
     - 8.86%
     - 8.76%
   * - Skew, core_clk / hclk / ft_clk, SS
     - 72.7 / 13.9 / 45.6 ps
     - 72.6 / 14.0 / 45.6 ps
   * - Insertion, core_clk / hclk / ft_clk, SS
     - 307.1 / 283.3 / 284.0 ps
     - 307.8 / 283.7 / 284.8 ps
   * - hclk offset, SS / TT / FF
     - 6.5 / 2.2 / -1.2 ps
     - 6.2 / 1.9 / -1.5 ps
   * - Clock-tree pin slew, SS / TT / FF
     - 56.7 / 52.9 / 53.2 ps, 16,593 pins
     - 56.7 / 52.9 / 53.2 ps, 16,693 pins, none over
   * - Scan shift
     - 862 cycles, 16 chains, no error
     - 950 cycles, no error; chain 6 886 flops, chain 15 212, neither inverting
   * - Four-state reset simulation (on the resynthesised netlist)
     - 928 checks, none unknown
     - 928 checks, none unknown
