release-2.1: a new layout with late TLPs held over a new drop in ABORT
======================================================================

Release 2.1 takes release 2.0's RTL with one mend in the port controller
(commit fddd574): the late mark in ABORT holds until the port leaves ABORT and
is set only while the registered link is up, and the hand-over to REPLAY no
longer waits on the link. A TLP taken after the link came back is then held
over a new drop like the TLPs of any outage. The change list of release 2.0's
ECO stage named cells of that layout, so it moved to
``eco/release-2.0_changes.txt`` and the new layout started with an empty one.

First layout
------------

``make flow-results`` on a clone of fddd574, on 8 threads, took 54 min to GDS.
Synthesis gave 53,436 cells (53,523 in release 2.0). After the clock tree the
flow's own report read +0.5 ps of setup and +9.4 ps of hold at its fast
corner with 5,427 hold buffers. Global routing had no overflow (22% of the
resources used, 640,271 um), and the detailed router converged in seven
passes (15,219, 1,340, 678, 7, 1, 1 and 0 violations) in 35 min, 25.7 GB at
its peak.

``signoff run --only logic,layout,decks,timing`` on that database met setup
and hold in both modes at every corner (setup +14.5 ps at SS in func, hold
+2.4 ps at FF) and failed one check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 95 s
         fail slew/func/SS: 44 pins over; worst _57946_/A1 0.3356 ns (at most 0.32), _57960_/A1 0.3354 ns (at most 0.32)
         fail slew/func/FF: 52 pins over; worst _57946_/A1 0.3469 ns (at most 0.32), _57960_/A1 0.3468 ns (at most 0.32)

and ``make checks`` failed ``clock_slew``::

   FAIL: 6 clock pin transitions over the limit at SS in func, worst 73.9 ps at clkbuf_leaf_9_core_clk/A rise

The slew pins lie on three nets. ``_23421_`` has 77 loads over 50 um below
an ``INVx8``, ``net9582`` is the scan enable of 57 credit and snapshot flops
of port 3 east of its ``BUFx10``, and ``_00843_`` runs 109 um from the last
flop of chain 1 to ``scan_out_buffer_1``. On the first two most of the slew
is in the wire, since a larger driver, timed by swapping it in OpenSTA on the
routed database with its parasitics, left them over the limit (``INVx13`` in
SLVT 337 ps, ``BUFx24`` 320.5 ps at FF). The clock pins are
``clkbuf_leaf_9_core_clk``, 80 um from its driver ``wire9726`` across the
port 2 and port 3 macro pair (a ``BUFx24`` driver left 68 ps), and four tree
buffers below the root of port 1's even write clock, a ``BUFx12`` driving 16
of them (62.1 ps; a ``BUFx24`` gave 56.0 ps on the same route).

ECO stage
---------

``flow/eco_changes.txt`` (commits 419d887 and 144d9a7) sizes the clock root,
puts a buffer ahead of ``clkbuf_leaf_9_core_clk`` at the macro pair's west
edge, moves the 42 loads of ``_23421_`` south of y = 47 um and the 27 enable
pins of ``net9582`` east of x = 228 um to new buffers at their centres, and
puts a buffer halfway along ``_00843_``. The moved data loads each had at
least 76 ps of setup slack at SS, and the scan enable is held in func and has
3 ns in shift. A first round without the ``_00843_`` buffer left
``scan_out_buffer_1/A`` at 325.3 ps at SS, the one pin that the first list
had missed. The second round routed 10 nets by the list, repaired 7
neighbours and ended with no marker::

   ECO check: 0 markers on rerouted or repaired nets (132 between held nets only) in 17 areas of 5000 um2 around 10 rerouted and 7 repaired nets, 97 s
   ECO nets changed: 10 routed by the list, 7 neighbours repaired: _00281_, _01053_, _38974_, _41980_, clknet_4_1__leaf_u_port1.u_ingress.skid_clk, net7125, net9434

.. list-table::
   :header-rows: 1

   * - Pins
     - First layout
     - After the ECO stage
   * - ``clkbuf_leaf_9_core_clk/A``, SS
     - 73.9 ps
     - 22.8 ps
   * - Tree buffers below port 1's even write clock root, SS
     - 62.1 ps
     - 51.5 ps
   * - Loads of ``_23421_``, FF
     - 346.9 ps
     - 146.5 ps (north), 40.7 ps (moved)
   * - Enable pins of ``net9582``, FF
     - 331.3 ps
     - 143.6 ps (west), 55.8 ps (moved)
   * - ``scan_out_buffer_1/A``, SS
     - 325.3 ps
     - 62.3 ps

The delay of the new buffer on leaf 9's branch is more than made up by the
sharper edge into the leaf: the worst hold path of the first layout ends on a
flop below it, and the worst hold at FF in func rose from +2.4 to +4.5 ps.

The release run
---------------

The clone was brought to commit 17f8e23, which adds the bench's
``late_redrop`` case and the model's new rule (merged from 7f3da53 and
dbcf327) to the RTL of fddd574 and the change list of 144d9a7, and ``make
signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran from 16:22 UTC with an
empty HOME. Every flow and ECO stage was up to date by its content hash, so
the run signed off the database of the second ECO round. ``signoff run`` and
``make checks`` then ran side by side::

   PASS  bench        17 of 17 items passed, 874 s
   PASS  gatesim      24 of 24 items passed, 1171 s
   PASS  mutants      2 of 2 items passed, 1359 s
   PASS  faults       12 of 12 items passed, 534 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coniston_lfu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   checks: 8 passed, failed: none
   views: written to build/views and read back in 288 s
   signoff: command, own checks and views passed
   make signoff exit 0 after 2191 s at Sun Dec 27 16:59:06 UTC 2026

``make views-compare`` and ``make ndr-spacing`` ran afterwards on the same
checkout.

The bench before the mend
-------------------------

The bench of 7f3da53 (``late_redrop`` in the abort run, and the model's new
rule) was run with ``signoff run --only lock,design,bench`` on a copy of the
tree with the RTL of e547a0b, from before the mend. The abort run failed at
its first variant::

   [13978.00 ns] TB ERROR: port 3: UR completion for the late read bddbfc after a drop before the hand-over, which must keep it

The same bench passed 17 of 17 items on the mended RTL. Each of the two new
planted faults, applied alone to 17f8e23, failed the abort run in a bench
run of its own before the release run counted them. ``make formal`` passed on
8f08410's RTL (each control failing as it must), and ``make scale-long`` gave
BENCH PASS, 6 of 6 items in 238 s. ``.ci/run`` passed on clean clones of
8741e89 (490 s) and 9f7f78c (486 s) with an empty HOME.

More non-posted Types in the bench
----------------------------------

Commit 95f82c4 adds eight requests to the bench's ``ur_fields`` case, of Types
5'b01111, 5'b01011, 5'b01000, 5'b00011, 5'b00111 and 5'b11100 sent as
non-posted with Lengths of 2 to 8, and a thirteenth planted fault,
``ur_atomic_reserved.patch``, which makes Type 5'b01111 count as an
AtomicOp. It changes no RTL, constraint or flow file. On its tree ``make
bench`` (``signoff run --only lock,design,bench,coverage,mutants -j 6``)
passed: bench 17 of 17 items in 289 s, lines 99.76% (820 of 822), branches
99.75% (403 of 404), mutants 30 of 30 and 19 of 20 (survivor 93). ``signoff
run --only faults -j 6`` passed 13 of 13 in 1,213 s; the new fault failed the
abort run at its first UR of such a request::

   [6280.50 ns] TB ERROR: UR completion for port 1 is 00000000215b31004cee20080a582000, expected 00000000215b31004cee20040a582000 (Type 01010, Byte Count 8, Lower Address 0x00, expected 01010, 4, 0x00) for a request of Fmt 010 Type 01111 Length 2, First DW BE 1111, Last DW BE 1111, address bits [6:2] 06

The whole sign-off of 95f82c4 is in `Clean-checkout run of 95f82c4`_. The
sign-off figures below come from 17f8e23, whose bench has the 23 requests of
``ur_fields`` before this change, and that run gave the same.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +13.2
     - +15.3
   * - func
     - TT
     - +138.5
     - +8.1
   * - func
     - FF
     - +171.2
     - +4.5
   * - shift
     - SS
     - +130.0
     - +15.3
   * - shift
     - TT
     - +167.7
     - +8.1
   * - shift
     - FF
     - +186.7
     - +2.8

The worst setup path runs from ``egr2_ready`` to the enable of a clock gate,
and the worst hold path from ``scan_in[0]`` to the first flop of chain 0 at
FF in shift. Power is 75.5 mW on the workload at TT (SRAMs 46.8 mW), IR drop
0.79% on VDD and 0.86% on VSS, the router and the deck report no violation
(the deck on 87 of 435 windows), LVS traces clean, coverage is 99.76% of
lines and 99.75% of branches, mutants 100% and 95% (survivor 93, as in
release 2.0), and all 12 planted faults fail the bench, the two new ones of
this mend among them.

Own checks and views
--------------------

``make checks`` passed 8 of 8: hold buffers 6.07% at each corner (5,560),
TT hold +8.1 ps in func and in shift with every clock gate passing the clock
(26,132 timed endpoints in each), SLVT 8.54%, utilisation 54.57%, core_clk
skew 63.0 ps and insertion 301.4 ps at SS, hclk offset 0.7 / -2.7 / -5.6 ps
at SS / TT / FF, clock-pin slew 55.4 / 50.6 / 50.6 ps, 928 reset checks with
no unknown, and 881 cycles of scan shift through all 16 chains (814 to 817
flops on the core_clk chains) with no error.

``make views`` read every view back, and ``make views-compare`` matched each
Liberty pair to flat timing within 0.005 ps on 2,463 ports with no timed port
left without an arc (101 ports in func and 102 in shift are untimed on both
sides). Before calibration, the nominal models of func at SS were off flat
timing by up to 43.8 ps of setup slack and 81.7 ps of hold slack.

What did not run or is not judged
---------------------------------

* ``make ndr-spacing`` fails with 36 places where another wire stands nearer
  to a clock net than its non-default rule, all on M2: 34 in the flow's
  routing (32 at 18 nm against 36, 5 of them between branches of the same
  gated clock) and 2 from the ECO stage's reroute of the resized root of port
  1's even write clock. The command's routing check holds those nets to the
  LEF's spacing and says so in its note on this run (pending row
  ``routing_ndr_spacing``).
* ``signoff run --release`` was not run, since that row is open.
* The DRC deck ran on 87 of 435 windows, as the command samples them.
* The run on 17f8e23 reused flow and ECO stages built on its clone at
  fddd574, 419d887 and 144d9a7 by their content hashes. The run below
  rebuilt them all from a clean checkout.

Clean-checkout run of 95f82c4
-----------------------------

Run ``release-2.1 clean``: ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on a clean clone of 95f82c4 with an empty build
folder, then ``make views-compare``, on a machine with 15 cores and 47 GB and
nothing else running but one ``.ci/run`` of about 9 minutes. It built
synthesis, the flow to GDS and the ECO stage of ``flow/eco_changes.txt``, ran
the command, the own checks and the views, and ended after 8,107 s (2 h 15
min); ``make views-compare`` took 84 s more.

* Synthesis gave 53,436 cells, and the detailed router took the same 7
  passes as before (15,219, 1,340, 678, 7, 1, 1 and 0 violations), to a
  wire length of 530,945 um.
* ``signoff run``: SIGNOFF PASS coniston_lfu, 28 passed (not applicable:
  lock, frozen, antenna, rebuilt, levels, record). Setup +13.2 ps and hold
  +2.8 ps worst, 52,252 timed endpoints, power 75.493 mW; bench 17 of 17,
  gatesim 24 of 24, faults 13 of 13, coverage and mutants as in `More
  non-posted Types in the bench`_. ``--record`` wrote the 17 figures of
  ``runs/signoff.csv`` and left the file unchanged.
* The routing check's note reads, as before: nets with a non-default rule
  were held to the LEF's spacing, not to that rule's. The pending row
  ``routing_ndr_spacing`` stays.
* ``make checks`` passed 8 of 8 with the figures of `Own checks and views`_
  (core_clk skew 63.0 ps and insertion 301.4 ps at SS, hclk offset
  +0.7 / -2.7 / -5.6 ps, hold buffers 6.07% at each corner, SLVT 8.54%,
  utilisation 54.57%, 881 scan cycles without an error, 928 reset checks with no unknown).
* ``make views`` and ``make views-compare`` passed; the four Liberty pairs
  (func and shift at SS and FF) match flat timing.
* ``make ndr-spacing`` on this database fails with the same 36 places
  (pending row ``clock_ndr_spacing``).
* ``.ci/run`` passed on clean clones of cbcedee (523 s) and 8fdcedc (632 s)
  with an empty HOME, the second beside no other run.
