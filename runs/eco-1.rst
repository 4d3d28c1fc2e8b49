eco-1: why the routed ECO did not converge
==========================================

The routed ECO recorded in ``route-2`` (a hold buffer and three clock drivers
upsized to ``BUFx24``) spent 27 minutes on its first detailed-route pass and
left 569 violations. We repeated it on a copy of the route-2 database
(``6_final.odb``), on 4 threads, with a smaller change: one ``BUFx2_ASAP7_75t_R``
ahead of ``u_passthru.fte_data[470]$_DFF_P_/SI``, ``clkbuf_1_0_0_core_clk``
upsized from ``BUFx12_ASAP7_75t_SL`` to ``BUFx24_ASAP7_75t_SL`` and the RVT swap
of the same flop.

Cause
-----

The router was asked to route the whole block again. Every routed net in
``6_final.odb`` still carries its global-route guides (600,920 guides on 62,432
nets), and ``detailed_route`` builds track assignment and routes on every net
that has guides, routed or not. ``global_route -end_incremental`` did its part
correctly. It gave new guides to the three changed nets and the new one and
left the others alone. But track assignment in the ECO run worked on as many
wires as in the flow's own route::

   flow, 5_2_route:  [INFO DRT-0184] Done with 271762 vertical wires in 10 frboxes and 201802 horizontal wires in 5 frboxes.
   ECO, all guides:  [INFO DRT-0184] Done with 271763 vertical wires in 10 frboxes and 201801 horizontal wires in 5 frboxes.

So the first pass was a pass over the whole block, and the violations are
those that one pass of a whole-block route leaves.

A second fault added nets. The swap of the flop was made inside the
``-start_incremental`` / ``-end_incremental`` window, and afterwards every
other net on that flop had lost its wire as well: its D and QN nets, the
pass-through scan enable ``net9270`` (183 guides) and the clock leaf
``clknet_leaf_1_u_passthru.stage2_clk``. The same swap made outside the window
keeps every wire. The layer adjustments were not the cause, because the old
script sourced the platform's ``fastroute.tcl`` and ``grt_pre.tcl`` as the flow
does.

What was changed
----------------

``flow/eco.tcl`` now reads a change list (``flow/eco_changes.txt``, with the
keywords ``swap``, ``size`` and ``buffer``). Swaps are made first and need no
routing. If the list has only swaps, the script writes the database as before.
Otherwise it removes the fillers, runs ``global_route -start_incremental``,
inserts the buffers and resizes the cells, and runs ``detailed_placement`` with
every other cell locked. It then destroys the wires of the touched nets and
runs ``global_route -end_incremental``. Before ``detailed_route`` it saves and
clears the guides of every net that still has a wire. After routing it stops
if the violation report is not empty, if a changed net is still open, or if
the length or shape count of any held net has changed. It then puts the saved
guides back, places fillers and writes ``6_1_fill.odb``.

Trials
------

.. list-table::
   :header-rows: 1

   * - Figure
     - All guides kept (old method)
     - Held nets without guides
   * - nets without a wire before detailed route
     - 8
     - 4
   * - guides read by the router (DRT-0157)
     - 600,914
     - 54
   * - track assignment, vertical and horizontal wires
     - 271,763 and 201,801
     - 26 and 21
   * - pin access, 4 threads
     - 11:00
     - 11:57
   * - first pass, time to 10% and 20%
     - 5:12, stopped
     - 4:53 and 9:51, 0 violations
   * - router memory at 10% and 20% of the first pass
     - 14.4 GB, stopped
     - 12.0 and 20.1 GB

The four nets handed to the router in the second trial were ``scan_chain_14_in``,
``eco_hold_net_014881``, ``clknet_0_core_clk`` and ``clknet_1_0_0_core_clk``.
``insert_buffer`` appended numbers to the names that it was given
(``eco_hold_014885``).

Clearing the guides took the track assignment down to the changed nets. It did
not shorten the first pass, which still visits every region of the die: 10% of
it took 4:53, the same pace as with all guides. With the pin access of every
run on top, the ECO costs about as much as the whole-block first pass.

Running with ``-no_pin_access`` to save the 12 minutes failed on the resized
driver, whose stored access points belong to the old cell::

   [WARNING DRT-0215] Pin clkbuf_1_0_0_core_clk/A not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net clknet_0_core_clk

Clearing the preferred access points of its pins did not help.

The swap-only list (``flow/eco_changes.txt`` as it stands) was run through the
new script. It wrote a ``6_1_fill.odb`` of the same size as that of the present
``make eco``, with no open net. A malformed line (``size`` with no master)
stopped the script with ``cannot read 'size clkbuf_1_0_0_core_clk'``.

Not done
--------

The second trial was stopped at 20% of its first pass, when the router had
reached 20 GB, so we have no final violation count. The held-net check,
timing after the change and the final report were not run on a routed ECO,
and the ``buffer NET`` form of the list was never tried. The ``make eco``
target with the proposed change was not run. To bring the routed ECO down to minutes, the router must
not see the held nets as nets to route. One untried way is a scratch session
in which the held nets are special nets with fixed shapes. Only the changed
nets are routed there, and their wires are copied back into the database.
