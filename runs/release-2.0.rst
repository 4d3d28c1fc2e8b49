release-2.0: a new layout of the whole design with SCALE and the three mends
============================================================================

Release 2.0 takes the RTL of release 1.0 with the ``SCALE`` bit of ``TIMEOUT``
and the mends of the abort hand-over, the timeout count and the UR completion
fields (commits 693d602 and 9aef310) through the whole flow again. It was laid
out first at commit 9aef310, the misses of that layout were mended by the flow's
ECO stage, and the release run then rebuilt everything from a clean checkout.

First layout and its misses
---------------------------

``make flow-results`` on a clean checkout of 9aef310, on 8 threads, took 1 h 10
min to GDS. Synthesis gave 53,523 cells. Global routing had no overflow, and its
repair left setup at -14.2 ps on the new UR byte-count flops
(``u_port0.u_ur_gen.byte_count[10]``), on the path from ``core_rst_n`` through
the buffers of the reset tree. The detailed router converged in seven passes
(15,407, 1,380, 727, 16, 1, 1 and 0 violations) in 39 min, 25.9 GB at its
peak::

   5_2_route                       2334          25923 2ab2d4cd2c0ecb55761c

``signoff run`` of that database met setup and hold at every corner and mode
(setup +3.7 ps at SS in func on the same reset path) and failed three items:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 36 s
         fail listed: 19 [[allow]] names that match no finding: constant_output xbar_cpl_data[24], ...
   FAIL  electrical   11 of 13 items passed, 130 s
         fail slew/func/FF: 12 pins over; worst _54390_/B 0.324 ns (at most 0.32), _54391_/A2 0.324 ns (at most 0.32)
         fail slew/shift/FF: 12 pins over; worst _54390_/B 0.324 ns (at most 0.32), _54391_/A2 0.324 ns (at most 0.32)

and the own check ``clock_slew`` failed at SS::

   MISS: clkbuf_leaf_0_core_clk/A rise slew 61.5 ps, limit 60.0 ps
   FAIL: 3 clock pin transitions over the limit at SS in func, worst 61.5 ps at clkbuf_leaf_0_core_clk/A rise

The structure finding is the mend itself: Byte Count, Lower Address and the
CplLk bit of the completion now vary, so those 19 outputs left the
constant-output list (58 stay). The 12 slew pins are all loads of ``net9216``,
95 loads driven by ``place9219`` (``BUFx10`` in LVT), where most of the slew is
in the wire. The three clock pins are leaf buffers on ``delaynet_12_core_clk``,
which ``delaybuf_12_core_clk`` (``BUFx12`` in SLVT) drives over about 40 um.

Each fix was first timed by swapping the cell in OpenSTA on the routed database
with its parasitics:

.. list-table::
   :header-rows: 1

   * - Net, corner
     - Driver
     - Worst slew at the loads
   * - ``net9216``, FF
     - ``BUFx10`` LVT (layout) / ``BUFx10`` SLVT / ``BUFx16f`` LVT / ``BUFx24`` LVT
     - 324.0 / 321.1 / 314.2 / 310.7 ps
   * - ``delaynet_12_core_clk``, SS
     - ``BUFx12`` SLVT (layout) / ``BUFx16f`` SLVT / ``BUFx24`` SLVT / ``BUFx24`` LVT
     - 61.5 / 54.5 / 51.9 / 54.5 ps

Both were listed as ``size ... BUFx24_ASAP7_75t_L`` in ``flow/eco_changes.txt``
(commit d7d2a4e). The ECO stage legalised the larger ``delaybuf_12_core_clk``
3.6 um further from its leaves and rerouted the net, which left 61.6 ps (timed
by hand on that database, run ``release-2.0, ECO in LVT``); the
SLVT cell on that same placement and route gives 59.0 ps, and leaves those six
leaf buffers 5 ps earlier, which took core_clk skew at SS from 76.6 to 72.9 ps.
Commit 2feb6a7 lists it in SLVT. ``net9216`` came out at 221 ps at FF after its
reroute. The ECO stage routed the four nets of the two cells, patched eight line
ends against held wires, rerouted two neighbours (``net8881``, ``net9741``) and
ended with no marker::

   ECO check: 0 markers on rerouted or repaired nets (72 between held nets only) in 17 areas of 4500 um2 around 4 rerouted and 2 repaired nets, 96 s
   ECO nets changed: 4 routed by the list, 2 neighbours repaired: net8881, net9741

The release run
---------------

Commit 2feb6a7 was cloned into an empty checkout with ``build/`` an empty link
under ``/var/cache``, and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
ran in one go on 8 threads from 11:03 UTC, with an empty HOME. The flow reached
GDS in 63 min, the router's passes and its database equal to those of the first
layout (``2ab2d4cd2c0ecb55761c``, 25.7 GB at its peak), and the ECO stage took
10 min with the same nets and patches as above. ``signoff run`` and ``make
checks`` then ran side by side::

   PASS  faults       10 of 10 items passed, 398 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS coniston_lfu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

   checks: 8 passed, failed: none
   views: written to build/views and read back in 274 s
   signoff: command, own checks and views passed
   make signoff exit 0 after 6231 s at Sun Dec 27 12:47:36 UTC 2026

``make views-compare`` and ``make ndr-spacing`` ran afterwards on the same
checkout. An earlier run of the same commit on the first layout's checkout
(its flow stages built at 9aef310 and d7d2a4e, which content hashes showed
unchanged) gave the same figures in every own check and in every figure of
the command's report but the simulation time.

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
     - +5.6
     - +18.9
   * - func
     - TT
     - +135.6
     - +11.1
   * - func
     - FF
     - +183.0
     - +6.3
   * - shift
     - SS
     - +125.2
     - +17.4
   * - shift
     - TT
     - +163.5
     - +11.1
   * - shift
     - FF
     - +183.0
     - +4.2

The worst setup path is ``core_rst_n`` to ``u_port1.u_ur_gen.byte_count[9]``,
an input budget of 200 ps and the buffers of the reset tree, and the worst
hold paths are ``xbar1_data`` inputs into the ingress skid register at FF.
Power is 75.6 mW on the workload at TT (SRAMs 46.8 mW), IR drop 0.82% on VDD
and 0.77% on VSS, the router and the deck report no violation (the deck on 87
of 435 windows), LVS traces clean, and every planted fault fails the bench.

Own checks and views
--------------------

``make checks`` passed 8 of 8: hold buffers 6.13% at each corner (5,599),
TT hold +11.1 ps in func and in shift with every clock gate passing the clock
(26,132 timed endpoints in each), SLVT 8.45%, utilisation 54.52%, core_clk skew
72.9 ps and insertion 318.3 ps at SS, clock-pin slew 59.2 / 54.8 / 54.9 ps at
SS / TT / FF, 928 reset checks with no unknown, and 881 cycles of scan shift
through all 16 chains (814 to 817 flops on the core_clk chains) with no error.
``make views`` read every view back, and ``make views-compare`` matched each
Liberty pair to flat timing within 0.005 ps on 2,463 ports with no timed port
left without an arc (102 ports in shift are untimed on both sides, against
2,182 in the shift views of release 1.0).

What did not run or is not judged
---------------------------------

* ``make ndr-spacing`` fails with 28 places where another wire stands nearer
  to a clock net than its non-default rule: 25 on M2 in the flow's routing and
  3 from the ECO stage's reroute of ``net9216`` and ``delaynet_12_core_clk``.
  The command's routing check holds those nets to the LEF's spacing (pending
  row ``routing_ndr_spacing``).
* ``signoff run --release`` was not run, since that row is open.
* The DRC deck ran on 87 of 435 windows, as the command samples them.
