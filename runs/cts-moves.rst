cts-moves: clock tree buffers off the SRAM edges
================================================

In ``route-2`` the project's clock-pin slew check missed its 60 ps limit at SS
on 19 pins, the worst 65.3 ps at ``clkbuf_leaf_0_core_clk/A``. Every one was
the input of a leaf buffer on three nets whose driver stood 50 to 70 um from
its loads. Listing all clock nets of that tree with a load more than 35 um from
the driver showed the cause: the drivers sat at x = 95.1, 159.0, 186.1 and
222.8 um, which are the edges of the SRAM pairs with their halo. The builder
lays each tree out as an H-tree over the bounding box of its sinks, so a branch
point can fall on a pair, and the builder's obstruction handling (``5
blockages from hard placement blockages and placed macros``) pushes the buffer
to the nearer edge of the pair, which is often the side away from its loads.
``clkbuf_6_42_0_core_clk_regs`` drove six leaves at x = 232 to 243 um from
x = 186.1, across the pair of ports 2 and 3.

The tree script (``flow/cts_post.tcl`` with ``flow/cts_relocate.tcl``) now
walks each tree from its port and moves a tree buffer to the point outside the
macros, between its parent and the middle of its loads, that gives the
shortest longest wire on either side. Only buffers whose loads see more than
56 ps on the placement estimate, or whose longest wire is over 70 um, are
moved, and not when the move would stretch the parent's net. Nets over 90 um,
and the buffers hanging on them, are left to the 90 um cut that follows. An
SRAM's clock pin now goes on a leaf within 15 um when one is near the mean
arrival.

Each trial ran the clock-tree stage alone from the placed database of
``route-2`` (commit 047bc94 with the trial's ``flow/cts_post.tcl``), on 8
threads. The slew columns are the worst clock-tree pin and the pins over 60 ps
at SS on the placement estimate (``set_wire_rc -clock -layer M5``), in func,
after the tree stage. On ``route-2`` this estimate read 71.9 ps where the
routed layout read 65.3 ps, so it is on the safe side for the register leaves,
but the routed net into ``clkbuf_leaf_0_core_clk`` came out 10 ps worse than
estimated. Skew is core_clk's spread at SS from the tree stage's own report,
after timing repair. Setup and hold are the tree stage's slack at the slow and
fast corners.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Moved
     - Worst slew (ps)
     - Pins over 60
     - core_clk skew (ps)
     - ft_clk skew (ps)
     - Setup / hold (ps)
   * - ``route-2``
     - none
     - 0
     - 71.9
     - 12
     - 72.3
     - 40.9
     - +0.1 / +9.6
   * - 1
     - every buffer with a wire over 30 um
     - 91 and 7
     - -
     - -
     - 94.1
     - 24.2
     - -
   * - 2
     - slew over 56 ps or wire over 75 um
     - 12 and 2
     - 87.8
     - 4
     - 76.3
     - 38.2
     - 0.0 / +8.6
   * - 3
     - slew over 56 ps or wire over 70 um
     - 13 and 4
     - 87.8
     - 4
     - 73.0
     - 34.8
     - +0.7 / +9.8
   * - 4
     - as 3, nets over 90 um left to the cut
     - 9 and 1
     - 64.4
     - 3
     - 75.2
     - 44.7
     - +0.8 / +8.1
   * - 5
     - as 4, and drivers of nets over 56 ps sized up
     - 9 and 1
     - -
     - -
     - 83.8
     - 44.7
     - -0.4 / +8.1
   * - 6
     - as 4, SRAM clock on a leaf within 15 um
     - 9 and 1
     - 62.2
     - 2
     - 75.2
     - 44.7
     - +0.8 / +8.1
   * - 8
     - as 6, slow loads split onto a buffer of their own
     - 9 and 1
     - 62.2
     - 2
     - 75.2
     - 44.7
     - -0.1 / +9.9
   * - 10
     - as 6, loads of nets over 90 um not moved
     - 8 and 1
     - 58.9
     - 0
     - 74.0
     - 44.7
     - -0.6 / +9.6

Trial 1 moved every buffer with a long wire and cost 22 ps of skew, because the
branches it shortened arrived early. In trials 2 and 3 a move brought the top
net of the gated tree (``clknet_1_1_0_core_clk``, 110 um) under the 90 um cut,
and its far loads then saw 88 ps. In trials 4 to 8 a leaf of that net was
moved away from it, and after the cut ``wire9352/A`` and
``clkbuf_leaf_5_core_clk/A`` read 61 to 62 ps. Sizing the drivers up instead
(trial 5) sped the gated branches and took skew to 84 ps, and splitting the slow
loads onto a buffer of their own (trial 8) left the slow edge at the new
buffer's input. Trial 7 was trial 6 with a sizing threshold of 58 ps, which
sized nothing. Trial 10 is the rule in the flow. Its slack at the tree stage
is that of ``route-2`` within a picosecond; setup at SS came out 20 ps better
after routing in ``route-2``.

The routed figures of the rule are those of the release run
(``release-1.0``).
