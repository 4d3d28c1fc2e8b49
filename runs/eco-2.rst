eco-2: routed ECO with the held nets made special
=================================================

The routed ECO now reaches 0 violations in about six minutes of detailed
routing on 4 threads, and the held nets keep their wiring unchanged. We ran
``flow/eco.tcl`` the way ``make eco`` does (ORFS ``run`` in the ``eco`` flow
variant), but with ``NUM_CORES=4``, on a copy of route-2's ``6_final.odb``,
with this change list in ``ECO_CHANGES``::

   swap u_passthru.fte_data[470]$_DFF_P_ SDFHx1_ASAP7_75t_R
   buffer u_passthru.fte_data[470]$_DFF_P_/SI BUFx2_ASAP7_75t_R eco_hold
   size clkbuf_1_0_0_core_clk BUFx24_ASAP7_75t_SL

The list was only a test. ``flow/eco_changes.txt`` still holds the swap alone.

Cause
-----

``detailed_route`` works on every regular net in the block, routed or not.
The previous script cleared the guides of the held nets. That cut track
assignment down to the changed nets. Pin access still covered 210,112 pins and took 11:57, and
the first pass still ran at the pace of a whole-block route (20% in 9:51, with
20 GB of memory).

Fix
---

After ``global_route -end_incremental``, ``flow/eco.tcl`` turns each net that
still has a wire into a special net for the length of the route. Its shapes
are copied into a special wire (``dbSBox`` per segment and via). Its own
``dbWire`` is detached, and its guides are saved and cleared. To the router
those nets are fixed shapes only, so it handles 48 regular nets, of which 4
need routing. Afterwards the special wires are destroyed, the special flag is
cleared, and the original wire is attached again. The script then compares
each held net's list of shapes with the list taken before the route, and puts
the guides back.

The router crashed the first time, after it had reached 0 violations, when it
wrote the access points back into the database::

   [INFO DRT-0198] Complete detail routing.
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The script therefore deletes the access points stored in the database
(22,359) before it routes. Afterwards the database holds the 215 points that
the router computed, for the pins that it reached. Any later route computes
the others again.

The previous script's check of the held nets compared ``[$wire getLength]``. The Tcl
binding returns that value as a pointer (``_a0cd2aa1e2550000_p_uint64_t``),
so the check would have flagged every held net. In our first run it flagged
all 62,429. The script now compares the full list of shapes.

The router's lines from the run of ``flow/eco.tcl``::

   ECO reroute: 4 nets (scan_chain_14_in, clknet_1_0_0_core_clk, clknet_0_core_clk, eco_hold_net14881), 62429 held with 1046552 shapes
   Number of snets:          62431
   Number of nets:           48
   #stdCellPinCnt         = 1712
   [INFO DRT-0267] cpu time = 00:00:01, elapsed time = 00:00:01, memory = 3961.45 (MB), peak = 4038.83 (MB)
   [INFO DRT-0184] Done with 26 vertical wires in 10 frboxes and 21 horizontal wires in 5 frboxes.
   [INFO DRT-0199]   Number of violations = 8.
   Viol/Layer          M3     V3     M4     V4
   CutSpcTbl            0      1      0      1
   Metal Spacing        2      0      3      0
   Short                0      0      1      0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:22:13, elapsed time = 00:05:52, memory = 6750.13 (MB), peak = 7415.25 (MB)
   ECO route: 4 nets, 0 violations, held nets unchanged, 425 s

Figures
-------

All runs used 4 threads on a copy of route-2's database.

.. list-table::
   :header-rows: 1

   * - Step
     - Held nets without guides (previous script)
     - Held nets special
   * - load, swap, incremental global route, placement
     - not timed
     - 35 s
   * - copy of the held wires into special wires
     - -
     - 29 s (62,429 nets, 1,046,552 shapes)
   * - pin access
     - 11:57 (210,112 pins)
     - 0:01 (1,712 pins)
   * - track assignment
     - 0:09 (26 and 21 wires)
     - 0:14 (26 and 21 wires)
   * - pass 0
     - 20% in 9:51, stopped
     - 2:42, 8 violations
   * - pass 1
     - -
     - 3:09, 0 violations
   * - wires back, guides back and checks
     - -
     - 23 s
   * - fill and write
     - -
     - 8 s
   * - whole ECO run
     - stopped after about 22 min
     - 7 min 37 s
   * - peak memory
     - 20.1 GB at 20% of pass 0
     - 7.4 GB (whole process)

In the special-net column, the router's figures and the whole run come from
the run of ``flow/eco.tcl``. The other step times come from a copy of it with time
stamps added, whose two passes took 2:32 and 3:29.

Each pass still walks the whole die, and took 2:30 to 3:30 on 4 threads
here. The held shapes do not set that time. In one trial only the 18,119 held
nets whose wires lie within 10 um of a changed net's guides were given
shapes (374,234 shapes), and pass 0 kept the same pace (60% in 1:06, against
1:02). That trial was stopped and the variant dropped.

Held nets
---------

We wrote a DEF of the result and compared the NETS section with route-2's
``6_final.def``, net by net. Every one of the 62,473 nets outside the change
has the same routing statement, connections included. The comparison script
flagged a copy of the DEF in which one coordinate of ``_00001_`` had been
altered.

.. list-table::
   :header-rows: 1

   * - Nets outside the change (62,473)
     - Wire length
     - Segments
     - Vias
     - Patches
   * - route-2
     - 519,129.693 um
     - 457,075
     - 589,477
     - 99,760
   * - after the ECO
     - 519,129.693 um
     - 457,075
     - 589,477
     - 99,760

.. list-table::
   :header-rows: 1

   * - Rerouted net
     - Length before
     - Length after
     - Segments and vias after
   * - ``scan_chain_14_in``
     - 118.6 um
     - 121.0 um
     - 84, 86
   * - ``eco_hold_net14881`` (new)
     - -
     - 0.3 um
     - 2, 3
   * - ``clknet_0_core_clk``
     - 69.8 um
     - 71.8 um
     - 21, 24
   * - ``clknet_1_0_0_core_clk``
     - 95.4 um
     - 97.6 um
     - 25, 29

Timing of the touched paths
---------------------------

This is the flow's OpenSTA with OpenRCX parasitics, extracted before and
after the change. It is not sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - route-2
     - After the ECO
   * - ``u_passthru.fte_data[470]/SI`` hold from ``scan_in[14]``, fast
     - -8.9 ps
     - +26.2 ps
   * - the same pin, setup, slow
     - +340.7 ps
     - +261.6 ps
   * - worst setup slack, all groups
     - +10.0 ps
     - +10.8 ps
   * - worst hold slack, all groups
     - -8.9 ps (the SI pin above)
     - -1.5 ps (``u_port0.u_ingress.skid_data[45]/D``)
   * - core_clk network delay to ``u_port0.u_egress.u_gate_stage.u_icg``, fast
     - 104.5 ps
     - 107.1 ps
   * - wire capacitance of ``clknet_1_0_0_core_clk``
     - 20.9 fF
     - 21.4 fF

The buffer adds 61 ps at the fast corner. Upsizing ``clkbuf_1_0_0_core_clk``
made its branch 2.6 ps later at the fast corner, not earlier. We did not break
that down by stage. Two core_clk hold endpoints in port 0 went short.
``u_port0.u_ingress.skid_data[45]/D`` moved from +1.8 to -1.5 ps, with its
capture clock 3.3 ps later, and ``u_port0.u_hold_queue.write_data_odd[23]/SI``
went to -0.3 ps. Don't add that size line to a real change list as it
stands.

Checks and what was not run
---------------------------

The violation and held-net checks each failed once on a bad input. In both
runs a stand-in for ``detailed_route`` wired the open nets. In the first it
also gave a wire to the held net ``_00000_``, and the script stopped with
``detailed_route changed 1 held nets: _00000_``. In the second it wrote one
violation into the report, and the script stopped with ``detailed_route left
1 violations``.

We ran the swap-only list (``flow/eco_changes.txt``) through both the old
and the new script. The two ``6_1_fill.odb`` files are identical byte for
byte.

The ECO database then went through the ORFS steps that ``make eco`` runs
after ``flow/eco.tcl`` (``do-6_final.sdc do-6_report do-gds``), on 4 threads.
The final report with extraction and IR analysis took 5:41 and 2.75 GB, and the
GDS merge 0:17. Both ended without an error and wrote ``6_final.gds``
(82.6 MB).

Special wires carry no non-default rule. While the route runs, the router
does not see the double spacing of the held clock nets that have a
``CTS_NDR_*`` rule (130 nets in route-2). A new wire may therefore pass a held
clock net at the default spacing. This run was not checked for such a case.

Not run: ``make eco`` itself (it uses 8 threads), ``signoff`` on the ECO
layout (so DRC and LVS of the new wires were not checked by the deck), a
second ECO round on a database whose access points were rebuilt this way, and
the ``buffer NET`` form of the change list. The result database is 8 MB
larger than the input (129.9 against 121.9 MB). We did not look into why.
