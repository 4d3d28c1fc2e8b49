Coniston-LFU verification
=========================

The top-level testbench ``coniston_lfu_tb`` drives every port of
``coniston_lfu`` and checks what comes out against a reference model written
from *Coniston-LFU interface*. The model sees only the pins, so it checks the
block as the switch sees it and never looks inside. It is built with Verilator
(``--binary --timing``) and run by sign-off, once for each entry of
``bench.plusargs`` in ``design.json``. A run ends with ``BENCH PASS``, or
stops at its first error with ``BENCH FAIL`` and ``$error``.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/lfu_tb_pkg.sv``
     - TLP type and flit contents, the knobs of the drivers, one random stream
       per driver so that a seed gives the same run in any build
   * - ``tb/lfu_xbar_driver.sv``
     - Crossbar model of one port: TLPs of 1 to 258 flits with consistent
       Fmt, Type and Length, idle cycles inside TLPs, ``valid`` held until
       taken, the non-posted reservation rule (or a broken rule on request)
   * - ``tb/lfu_egress_port.sv``
     - Egress port model: ready patterns, keeps wholly accepted TLPs,
       discards a TLP cut by a freeze or reset, returns credits and
       acknowledges after a delay, reloads and syncs after every core reset
   * - ``tb/lfu_ahb_master.sv``
     - AHB-Lite master with pipelined transfers that follows the bus ready
   * - ``model/lfu_ref_model.sv``
     - Reference model and checker of every port, the completion stream, the
       registers and the pass-through bus
   * - ``tb/coniston_lfu_tb.sv``
     - Clocks, resets, link pins, completion sink, pass-through source and the
       runs

The clocks follow the interface: ``core_clk`` at ``+period_ns``, ``hclk`` at a
quarter of it with rising edges aligned, and ``ft_clk`` at the core period with
its edges 0.3 of a period later. Link pins move at a chosen fraction of the
period after a ``core_clk`` edge. Everything else the bench drives changes just
after an edge, since a non-blocking assignment made from an ``initial`` process
at the edge can reach the design's flops in that same edge under Verilator.

What the model checks
---------------------

Each TLP that the unit accepts from the crossbar must end exactly once, in
crossbar order: wholly accepted by the egress port, dropped by an abort
(posted and completions), answered by one UR completion (non-posted), or lost
to a core reset. A late TLP, whose start flit the crossbar hands over three
edges or more after the pin rose with the link still up, is never aborted in
that ABORT, and neither is any TLP behind it, even after the link drops again.
A UR for such a request is reported as such. Each egress flit is compared with
the flit the crossbar sent, with ``class`` and ``poison`` on every flit and
``last_dw`` on the end flit. A UR completion is compared field by field with
*Unsupported Request completions* in the interface. Its Type, Byte Count and
Lower Address are worked out from the whole request header, and its Completer
ID is the port's ``COMPLETER_ID``.

Every cycle the model also checks:

* the credit rule at each start flit, and consumed counts and the next transmit
  sequence number advanced at each whole acceptance;
* ``xbar{p}_nph_avail`` and ``xbar{p}_npd_avail`` exactly, from the limit,
  consumed count and held cost after the previous edge;
* ``xbar{p}_ready`` low during a core reset and while unsynced, and not low
  for 40 cycles while the queue has room, the head TLP has credits and the
  port has not held ``egr{p}_ready`` low on a flit in the last 8 cycles;
* ``egr{p}_valid`` held with a stable flit until taken, low after a reset edge,
  while unsynced, and from the sixth edge of a freeze until the resume, and
  never idle for 40 cycles while a TLP is ready with credits, or in ABORT with
  the link up while a late TLP with credits has only TLPs that the walk drops
  ahead of it;
* the snapshot registers after every freeze, with a TLP whose end flit is
  taken on the load edge already out of the SNAP_QUEUE head pointer and TLP
  count;
* freeze cycles at most 5 on every freeze, and resume cycles at most 7, or 9
  after a one- or two-cycle pulse or a start flit taken in the 8 cycles before
  the registered link-up;
* the timeout window: no UR before ``U * TIMEOUT`` cycles of FROZEN time
  have been counted, and the state out of FROZEN by ``U * TIMEOUT + 70``, with
  ``U`` 64, or 4,096 when ``SCALE`` is 1;
* ``xbar_cpl_*`` held until taken, and no UR without an aborted non-posted
  TLP waiting;
* every AHB transfer: response, wait states (none on writes, at least one on
  reads), the two-cycle ERROR, ``ahb_hrdata`` at 0 outside a read's last cycle,
  ``ahb_hreadyout`` low during ``hrst_n``, and the value of every register read;
* ``fte_ctrl`` two edges behind ``ftw_ctrl``, ``fte_data`` on valid beats and
  held otherwise.

The FROZEN time is counted over every spell in FROZEN, from the edge that
enters it to the edge that leaves it. The count starts again at a freeze from
RUN, at the hand-over from ABORT to REPLAY and at a freeze from a REPLAY in
which a TLP was wholly accepted, and a drop in a REPLAY that got no TLP
through carries it on. The model sees the hand-over when the first late TLP's
start flit reaches egress, taken or held, or when PORT_STATUS reads REPLAY.
Time in REPLAY is not counted, so the count is zero whichever edge the unit
handed over on. A UR presented by a port that is surely FROZEN and past the
start of its timeout window shows the abort, and the model puts the port in
ABORT at once, even while the crossbar refuses the completion.

A registered drop in ABORT with a late TLP queued keeps the late TLPs. The walk
aborts the TLPs ahead of the first of them, and the port then hands over to
REPLAY and enters FROZEN on the next edge, or it has handed over already with
nothing yet at egress. Neither shows at the pins, so the model works out a
range. The earliest hand-over is the first edge where only TLPs that the walk
drops, or that may themselves be late, are left ahead of the first late TLP.
The latest is 40 edges after only posted TLPs and completions are left ahead,
and there the model drops them and holds the port FROZEN. Its FROZEN time is
counted from the earliest hand-over for the upper end and from the latest for
the lower end, so the late TLPs may be aborted no sooner than a whole timeout
after the earliest edge, and the port must be in ABORT within 70 cycles of
a whole timeout after the latest. A PORT_STATUS read of FROZEN in between ends the range at
the read. If the link returns first, the late TLPs must reach egress as they
do with the link up, whether the port resumes from FROZEN or hands over.
A request ahead that may itself be late leaves the latest edge open. The model
then keeps the port in ABORT and allows the late TLPs to be aborted from a
whole timeout after the earliest hand-over on.

A drop in ABORT with no late TLP queued may find the walk already over and
the port in RUN, with posted TLPs dropped that the model has not yet seen go.
The model then keeps the port in ABORT, allows a freeze in COUNTER0 and, a
timeout later, a timeout in COUNTER2, and does not move it to DOWN until such
a timeout would have ended.

Register reads that cross into ``core_clk`` are checked against the values the
model held in the cycles around the transfer. Counters are kept as a range,
because the interface leaves some events free (a COUNTER_CLEAR landing, a
replay boundary, a drop that only a later TLP shows, a late TLP that may leave
by bypass, a freeze and timeout that a drop during an abort walk may cause
unseen).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - All four ports in bypass at full rate (2000-cycle window), then all four
       frozen for 700 cycles with arrivals continuing and a replay window of
       1000 cycles while every port holds a backlog, then outages of every kind
       with the port stalling 15% of the time. Gives the figures.
   * - ``freeze_long``
     - Review R1: a freeze cuts a 258-flit posted write after 100 flits while the
       port holds ready low, non-posted TLPs queue behind it and the timeout
       aborts them. A second drop in the middle of a replayed TLP with arrivals
       continuing, and the same with the port stalling. Then on every port,
       TLPs of odd flit counts with idle cycles between them and data flits
       that read as headers of another cost, queued while frozen and replayed,
       once with every index slot filled and once queued behind a stalled
       port before the drop. Then 16 drops per port while the replay reads
       the tail of the queue and the port holds a replayed end flit. Last,
       four rounds per port that fill the queue of a frozen port to all 512
       flits and replay it, with the queue moved by one address every other
       round, so that the last flit is written alone to the odd macro while
       the head TLP's start flit sits at the next even address.
   * - ``freeze_edge``
     - S1 and S2: the end flit of a TLP taken on edge 3, 4 and 5 of a freeze at
       three pin phases; snapshot read back. On every port, the end flit taken
       on edge 3 or 4 with one or two TLPs held and no arrival near the load.
       TLPs taken after the pin falls and before the stop belong to the port.
   * - ``freeze_edge``, second part
     - Snapshot read-back on the load edge (``snap_read``, which can also run
       alone). After the first part settles, every reset is applied again on
       its own clock edge and the links come up. On every port a posted end flit
       waits at egress with another TLP queued behind it, and the port takes
       it on edge 4 of a freeze, which the bench confirms from the pins. Four
       back-to-back reads of one register are timed around each freeze, and
       the freeze moves across eight core_clk phases against hclk, so that the
       reads cover every distance from -11 to +20 edges between the load edge
       and a read's address phase. Eight freezes per port read PORT_STATUS to
       find the first distance that shows snapshot-valid, which is the read
       that samples the cycle right after the load edge. Thirty-two more read
       SNAP_CONSUMED_P, NP, CPL and SNAP_SEQ. From that distance on they must
       equal the port's own consumed counts and next transmit sequence number,
       the TLP taken on the load edge included, and before it the previous
       freeze's copy, which TLPs of every class in between make different.
   * - ``link_phase``
     - R2: the pin falls and rises at five phases of the clock on every port,
       with traffic.
   * - ``link_pulse``
     - R3: one- and two-cycle pulses right after reset, at five phases, right
       after a resume and inside a replay; a pulse after a freeze that ended in
       ABORT. Tight credits, so a stale snapshot would overrun or stall. Then
       link-ups of 1 to 10 cycles on every port at four pin phases, first on
       frozen ports (port 0 with an empty queue, the others with a backlog and
       arrivals continuing), then on ports in DOWN after an abort. After each
       one PORT_STATUS must read FROZEN, and the snapshot of one port is read
       back. Last, ``pulsed_outage`` on every port: six TLPs held with
       ``TIMEOUT`` 1 (``SCALE`` 0 on ports 1 and 2, 1 on ports 3 and 0), and
       the pin low and high in a 50-cycle period, high for 2 cycles (nothing
       leaves) or for 12 with a 40-flit head that is cut and replayed every
       time. The first UR must come within the abort window of the time spent
       low, plus a cycle per outage at either end and 40 cycles for the walk.
   * - ``abort``
     - Six non-posted TLPs aborted on every port at once behind a slow crossbar,
       with the completion grants checked for round robin; S4: a 4 KB write
       cut and aborted twice, then posted traffic; TIMEOUT of 0, and TIMEOUT
       written during an outage; arrivals in DOWN; link-up during ABORT; a
       non-posted TLP cut in the middle; the timeout window read while it runs.
       Then on every port, non-posted TLPs of two and three flits whose data
       flits read as headers, aborted between other TLPs, every index slot
       filled before the timeout with a non-posted TLP at the head, and the
       same TLPs replayed after a short outage. ``ur_fields``: 31 requests with
       3DW and 4DW headers, aborted on port 1 and answered: MRd, MRdLk, the
       three AtomicOps, I/O and configuration requests, and eight more of
       Types 5'b01111, 5'b01011, 5'b01000, 5'b00011, 5'b00111 and 5'b11100
       sent as non-posted with Lengths of 2 to 8, which the interface answers
       as every other non-posted request. ``late_stream`` on port 3: four posted TLPs time out and the
       port goes to DOWN, posted writes from the crossbar move it to ABORT,
       and the link comes back 20 cycles later with a read request among the
       writes. It runs with one-flit writes in every cycle, four-flit writes,
       and one-flit writes at 95% load. A flit must reach egress within 230
       cycles, PORT_STATUS must be out of ABORT 1,500 cycles on, and COUNTER1
       must have counted the late TLPs (not checked at 95% load).
       ``late_refreeze`` on port 3 with ``TIMEOUT`` 4: after an outage that
       times out, a read request held in ABORT by a crossbar that refuses its
       UR, three late TLPs queued behind it while ``egr3_ready`` is low, the
       hand-over, and a second drop with the first late TLP waiting at egress.
       PORT_STATUS must read FROZEN 24 cycles before 256 cycles in FROZEN and
       not FROZEN 71 cycles after, and the first UR must come 256 to 366
       cycles after the freeze. ``late_redrop`` runs with ``TIMEOUT`` 1 and
       plentiful credits. Two one-flit reads time out in FROZEN and the
       crossbar refuses the first UR, the link comes back, and 10 cycles
       later a two-flit posted write, a one-flit read and a one-flit posted
       write arrive late. The link is up for 318 cycles on port 3, 78 on port
       0 and 18 on port 1, and on the first two a PORT_STATUS read issued 24
       cycles before the link drops again must return 0x0006053B. The crossbar then
       takes completions, the reads must be answered, and PORT_STATUS must
       read 0x00040331 (FROZEN, new snapshot, 3 TLPs and 4 flits) with
       SNAP_QUEUE holding the 3 late TLPs. The link returns 40 cycles after
       the second drop, and the late TLPs must then reach egress in crossbar
       order, with no UR for the late read, COUNTER3 unchanged and COUNTER1
       up by 3. On port 2 (318 cycles up) the second outage lasts 400 cycles,
       and the UR for the late read must come at least 64 cycles after the
       crossbar took the last UR ahead of it, with both writes dropped and a
       second timeout in COUNTER2. Last, the ``SCALE`` part (`The SCALE bit
       of TIMEOUT`_).
   * - ``credits``
     - S3: non-posted credits exhausted while posted TLPs and completions flow,
       then a crossbar that breaks the reservation rule; the last posted header
       credit with back-to-back TLPs; S4: a limit granted after the freeze edge
       survives the resume; reload kinds and reserved kind sent while synced.
       Last, every port in RUN holds ``egr{p}_ready`` low for 1500 cycles
       while its crossbar keeps sending, and must pass TLPs again afterwards.
   * - ``resets``
     - R4, S5, S6: link pins that fall in the first cycle after a core reset,
       with the sync taken on the first edge, so that every port stays in DOWN;
       each reset alone in the middle of traffic with every interface
       busy and an access in the first cycle after; core reset with the link up
       and the sync held back across a link drop; ``hrst_n`` in a write data
       phase, in a read wait state and with an address phase taken during it;
       all three resets together. Last, the checks of ``late_stream`` after a
       core reset that finds port 2's link down, with the crossbar sending
       one-flit writes in every cycle and the link up 100 cycles after the
       reset.
   * - ``reset_min``
     - From a random state (seeded), each reset alone and all together at the
       minimum length, then ``core_rst_n`` asserted in each of 12 cycles after
       a COUNTER_CLEAR or TIMEOUT address phase.
   * - ``ahb``
     - Reset value of every register, RW patterns, RO and WO behaviour, every
       ERROR case (size, alignment, unmapped), upper address bits, back-to-back
       and SEQ transfers, counter clear, core-side accesses during a core reset,
       pass-through resets.
   * - ``random``
     - Seeds 1 and 2: random classes, lengths, gaps, ready patterns, finite or
       infinite credits, reserved and ignored update kinds, pulses and outages
       clear of the timeout window, register reads and counter clears. Some
       outages run past the timeout, and the link then comes back for 4 to 80
       cycles and drops again for 10 to 600, so that the second drop often
       finds late TLPs queued behind an abort walk.

``+max_errors=N`` lets a run go on past its first error, and ``+watchdog=N``
sets its limit in cycles (200,000 by default).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Result at 95f82c4
   * - ``bypass_gbps``
     - Flits taken by all four ports in 2000 cycles of bypass, times 128 bits
     - 512
   * - ``replay_gbps``
     - The same over 1000 cycles of replay with every port holding at least 64
       flits
     - 512
   * - ``freeze_cycles``
     - Worst freeze in the run, counted as the interface defines it
     - 4
   * - ``resume_cycles``
     - Worst resume under the 7-cycle limit's conditions
     - 6

The figures and the results below come from ``make bench`` (``signoff run
signoff/coniston_lfu.toml --only lock,design,bench,coverage,mutants -j 6``)
on the tree of commit 95f82c4, whose bench holds the 31 requests of
``ur_fields``. Its bench check passed 17 of 17 items in 289 s, with no run over
0.34 s, and the mutant check took 624 s. ``make scale-long`` ran on 8f08410,
whose RTL and ``scale_long`` case are those of 95f82c4.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - Runs passed
     - 12 of 12
     - every run
   * - Line coverage
     - 99.76% (820 of 822)
     - 90%
   * - Branch coverage
     - 99.75% (403 of 404)
     - 90%
   * - Mutants caught, all modules
     - 30 of 30 (100%)
     - 26
   * - Mutants caught, control logic
     - 19 of 20 (95%), survivor 93
     - 14
   * - ``make scale-long``
     - BENCH PASS, 6 of 6 items in 238 s
     - BENCH PASS

The line and branch not reached are the case default of the port controller
(``lfu_port_ctrl.sv`` lines 155 and 156). Four points in constant functions or
in code that constants switch off are not counted.

The cases for late TLPs, the carried timeout count and the UR fields were also
run on the RTL before its mends (commit 693d602 with the present bench):

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case
     - 693d602
     - 2d8fdfa
   * - ``ur_fields``
     - Fails at the first UR of a read, Lower Address 0x00 where 0x78 is due
       (Byte Count 4) for a Length 1 MRd with First DW BE 1101b
     - Passes
   * - ``pulsed_outage``, ports 1, 2, 3 and 0
     - Fails on all four, no abort after 183, 185, 4,391 and 4,441
       cycles in FROZEN over 4, 5, 92 and 117 outages
     - First UR after 76, 75, 4,108 and 4,103 cycles over 2, 2, 86 and 108
       outages
   * - ``late_stream``, ``late_check``
     - Fail, the port still in ABORT 40 cycles after a late TLP could be sent,
       a UR for a late read, PORT_STATUS 0002023b (0007072b after the core
       reset)
     - Pass

Where the bench reads the specification
---------------------------------------

* Egress may be idle inside a TLP, as the crossbar stream may. A TLP counts as
  unfinished only when a freeze or a core reset cut it, and the port sees that
  when the next flit is a start flit.
* A port leaves DOWN for RUN only once it is synced, as the plan and the
  protocol model state.
* The SNAP_QUEUE tail pointer may name the last flit written or the next free
  one.
* An egress port whose consumed counts and next transmit sequence number are
  still zero may send the sync update alone and its limits after it, since
  every load would write the value that the reset left.
* A posted TLP that is not late and sits complete at the head of a port in
  ABORT with its link up, credits available and egress idle for 64 cycles is
  taken as dropped.
* A start flit taken on the edge after the pin rose or on either of the two
  that follow may make a late TLP or an aborted one, as *Where requests meet*
  allows for edges ``e`` to ``e + 2``. A late TLP leaves in REPLAY, or by
  bypass when the queue empties ahead of it and the port hands over to RUN on
  the edge that takes it.
* The interface makes a TLP late when its start flit enters the queue with
  the registered link up. One taken on the edge of a registered drop or on
  the three edges before it may still be on its way into the queue, so the
  model takes it, and the TLPs behind it, as late or not.
* The late mark holds only in the ABORT that set it. Once the port has handed
  over, a later timeout in FROZEN aborts the late TLPs like any other.
* In RUN the stream waits for egress, so a port that holds ``egr{p}_ready``
  low may stop the crossbar for as long as it likes. ``xbar{p}_ready`` is
  judged for liveness only while egress moves.
* While ``egr{p}_ready`` is held low, the last two flits taken from the
  crossbar wait in the ingress capture and skid registers. The held counts of
  PORT_STATUS may then leave them out, along with the TLPs that they start.
* A registered link-up acts however short it is, as *Link status* in the
  interface gives it. The model moves a frozen port to REPLAY and a synced,
  empty port in DOWN to RUN on the edge where it sees the registered
  link-up, before it looks at the pin falling again.

What is not checked
-------------------

* The scan chains and ``scan_out``, which a script of their own covers.
* That ``xbar{p}_ready`` falls exactly two cycles before the queue is full,
  since it may also fall at any time.
* The cycle at which ABORT starts inside its 70-cycle window, other than
  through the state read back.
* The held counts of PORT_STATUS when TLPs arrive or leave near the read, the
  SNAP_QUEUE tail pointer and TLP count when a start flit arrives near the
  freeze, and ``ahb_hrdata`` in the last cycle of an ERROR.
* Counter wrap at 2^32.
* Round robin of completions outside the directed case where every port holds
  several non-posted TLPs behind a slow crossbar.

Mutants that survive
--------------------

Two survivors of the first landing's draw are now caught:

* The synchroniser's first stage without reset. The plan gives every register
  a synchronous reset, so after a core reset the registered link-up can rise
  only two edges after the first stage sees the pin. In ``resets`` the pins
  stay high through a core reset and fall in the first cycle after it, and
  the egress port sends the sync update alone on the first edge (its totals
  are still zero, so the reload has nothing to load). Without the reset the
  first stage carries the high pin out of the reset, and the second stage
  shows one cycle of link-up while the port is synced. The mutant's port
  leaves DOWN and freezes, where the interface keeps it in DOWN, and the
  PORT_STATUS read finds it FROZEN with its snapshot valid.
* One bit of the index's count of held TLPs forced high on the path taken
  when the head slot is released. The count is right again one edge later,
  so PORT_STATUS never shows it, but the snapshot loads the count of the
  load edge itself. ``freeze_edge`` now takes the end flit on edge 3 or 4
  with one or two TLPs held on every port, and SNAP_QUEUE then reads 2 or 3
  TLPs where 0 or 1 is right. The model used to leave the count free whenever
  a TLP left near the freeze. It is exact now unless a start flit arrives
  near the load, because the interface puts a TLP wholly accepted on the
  load edge outside the snapshot.

The two survivors of the control draw are now settled:

* An extra write to the even macro when a lone odd flit is written
  (``lfu_hold_queue.sv`` line 106, ``!pending_addr[0]`` stuck at 1). The extra
  write goes to the even address after the odd flit, with the even flit
  written before it. That address is free unless the queue holds all 512
  flits, so the runs never saw it. ``freeze_long`` now fills a frozen queue
  to 512 flits with the last flit on the odd macro, and the mutant overwrites
  the head TLP's start flit. The replay then starts with a flit that is not
  the next TLP, and the run stops. Each round of the section fills the queue
  to 510, 511 or 512 flits.
* The index writing a TLP's cost on every flit rather than on the start flit
  alone (``lfu_index.sv`` line 86). No test can catch it, because the ingress
  gives every data flit the cost that it registered from the start flit, and
  the index writes the slot of that same TLP. The proof in
  ``formal/index_cost.sby`` (``make -C formal``) shows this in two parts, each
  from a start of zeros with every input free. The ingress writes a data flit
  only after the start flit of its TLP and with that flit's cost. Given that,
  the mutated index has the same outputs as the index in every cycle. Both
  parts pass with ``abc pdr``. The mutant is built from ``rtl/lfu_index.sv``
  by the makefile, and each part has a control task that must fail: an
  ingress that parses a cost from every flit breaks the first, and the second
  without the ingress rule stops on ``cursor_cost`` after 3 steps.

.. list-table::
   :header-rows: 1

   * - Task of ``formal/index_cost.sby``
     - Result
     - Time
   * - ``ingress``
     - PASS
     - under 1 s
   * - ``index``
     - PASS
     - 222 s
   * - ``ingress_control``
     - FAIL as expected, at step 3
     - under 1 s
   * - ``index_control``
     - FAIL as expected, at step 3
     - 3 s

An earlier draw also left the counter-clear pulse held for four ``core_clk``
cycles instead of one. The interface does not fix the cycle on which a clear
lands, so nothing at the ports tells the two apart.

While the bench was written, the only RTL bodies read were those of the three
wrappers (``lfu_sync``, ``lfu_clock_gate`` and ``lfu_sram_256x128``). The two
control survivors above were then worked out from ``lfu_index``,
``lfu_ingress`` and ``lfu_hold_queue``, and the pipeline model was brought up
to the abort walk of ``lfu_port_ctrl``. The checks of the bench still come
from the interface alone.

Random seed 9
-------------

``+test=random +seed=9`` stopped at 5764.5 ns on a PORT_STATUS read of port 0
that returned 0x00040230: RUN, registered link-up 0, snapshot valid 1,
synced. The port had left its previous outage through ABORT, so its
snapshot-valid bit was still 1, and the read landed on the one edge where a
one-cycle pulse had the registered link-up low. The unit then went to FROZEN
with valid 0, loaded the snapshot, and started REPLAY on the next edge, as the
interface requires.

The model was wrong. The interface clears snapshot valid on entry to FROZEN
and to REPLAY, which is edge 3 of the freeze and of the resume timeline. The
model cleared it on edge 2, where it sees the registered link change, so its
history never held RUN, link-up 0 and valid 1 together. The same slip hid a
second window of one edge at every resume, and after a short pulse the model
also expected REPLAY on the load edge, where the unit is still in FROZEN.

The model now clears the bit on the edge that enters FROZEN and on the edge
that starts REPLAY, and it expects FROZEN in the state field until REPLAY
starts. Seed 9 passes, and so do random seeds 1 to 60 and reset_min seeds 1 to
10 with no other failure.

Power-up from a random state
----------------------------

Sign-off also runs the bench on the synthesised and the final netlist, each
from three random register start states and from all ones. The table below was
taken before the first routed database existed, with the globally routed
database of ``route-1`` standing in for the final netlist. The full sign-off
run repeats the check on the routed layout. Every reset of the
unit is synchronous, so until the first clock edge of a reset the outputs show
whatever the start state gave them. *Coniston-LFU interface* allows for this in
*Port TLPs out*: a flit presented before the first edge of a core reset may be
transferred on that edge.

The model used to treat the first ``core_clk`` edge as if a reset edge had
already passed, and stopped at 0.50 ns on an ``egr{p}_valid`` left high by the
start state. It now judges no ``core_clk`` output before the first edge with
``core_rst_n`` low. From the edge after it every rule applies, as after any
later core reset. ``xbar{p}_ready`` is ANDed with ``core_rst_n`` and is still
checked low on that first edge. On the ``hclk`` side ``ahb_hreadyout`` and
``ahb_hrdata`` are gated by ``hrst_n``, and the pass-through checks already
start on the first ``ft_rst_n`` edge.

The next failure was on the bus. The slave's pending-transfer flag is not
cleared by ``hrst_n`` and follows only the edges where ``ahb_hready`` is high.
*AHB-Lite slave* has the interconnect drive ``ahb_hready`` high during
``hrst_n`` while no data phase of the slave is open, but the bench returned
``ahb_hreadyout`` as the bus ready, and that is low throughout ``hrst_n``. A
flag that powered up set was therefore answered with ERROR after the power-on
reset, and the model found ``ahb_hreadyout`` low with no transfer open. The
bench's bus now keeps ``ahb_hready`` high whenever no data phase of the slave
is open. Two cases in ``resets`` were adjusted to it. The address phase that
must be performed is issued so that it is taken on the first edge after
``hrst_n`` rises, and the address phase taken during ``hrst_n`` no longer
needs another slave's ready to get in.

.. list-table::
   :header-rows: 1

   * - Bench
     - Synthesised netlist
     - Final netlist
     - First failure
   * - Before
     - 0 of 12
     - 0 of 12
     - 0.50 ns, ``egr_valid high in state 4`` (port 2, port 1 on the final
       netlist)
   * - Model judges from the first reset edge
     - 0 of 12
     - 0 of 12
     - 16.50 ns, ``ahb_hreadyout low with no transfer in progress``
       (synthesised from every start, final from seed 2 and all ones)
   * - Bus keeps ``ahb_hready`` high, run at commit f39a8f4
     - 12 of 12
     - 12 of 12
     - none

A run counts only if it passes from all four start states. With a scratch
force on ``egr1_valid`` or ``xbar_cpl_valid`` over the second edge the run
still stops at 1.50 ns, and the same force on ``xbar_cpl_valid`` over the
first edge alone passes.

Short link-ups
--------------

A link that came up for less than the resume time and dropped again was not
specified, and the model disagreed with the unit on it. With a one-cycle
link-up on a frozen port, the model saw the pin fall one edge before it moved
the port to REPLAY, so it never froze the port again. It then reported no
replayed flit 7 cycles after the registered link-up and egress idle for 40
cycles. In DOWN the model needed two edges of registered link-up to leave
DOWN, so it missed the freeze that followed. The unit read FROZEN (0x31 in
PORT_STATUS) where the model expected DOWN (0x30), along with a new snapshot.

*Link status* in the interface now gives the rule. The unit acts on every
change of the registered link-up, so a short link-up is a resume or a move to
RUN followed by an ordinary freeze. The model follows it, and the sweep in
``link_pulse`` passes on the RTL with no change to it. The same sweep with the
previous model stops at the first pulse with the two errors above. The flits
that left each port during the link-up were:

.. list-table::
   :header-rows: 1

   * - Link-up, cycles
     - Flits out, ports 0 to 3
     - One TLP cut and later replayed whole on
   * - 1, 2, 3
     - 0, 0, 0, 0
     - none
   * - 4
     - 0, 0, 1, 0
     - port 2
   * - 5
     - 0, 1, 2, 1
     - ports 1, 2 and 3
   * - 6
     - 0, 2, 3, 2
     - ports 1, 2 and 3
   * - 7
     - 0, 3, 4, 3
     - ports 1, 2 and 3
   * - 8
     - 0, 4, 5, 4
     - ports 1, 2 and 3
   * - 9
     - 0, 5, 6, 5
     - ports 1, 2 and 3
   * - 10
     - 0, 6, 7, 6
     - ports 1, 2 and 3

Port 0 holds no TLP in this part, so no flit leaves it.

Long egress stalls
------------------

In RUN a port held not-ready stops the crossbar after a few flits, since
every TLP goes out through the bypass and the queue is read only in REPLAY and
ABORT. The interface allows ``xbar{p}_ready`` to fall at any time, but the
model used to call the crossbar stuck after 40 cycles, so the runs kept such
stalls short. The model now judges the ready only while egress moves. In the
new part of ``credits`` each port holds ``egr{p}_ready`` low for 1500 cycles,
and the crossbar waited for 1496 to 1498 of them. A PORT_STATUS read in the
middle of the stall showed 2 TLPs and 3 flits held where the model counted 3
and 5, which is the ingress rule in *Where the bench reads the
specification*. With the previous model the run stops 40 cycles into the
stall on every port.

Pipeline model and the abort walk
---------------------------------

Commit 5cd282d changed the timing of the abort walk. The cursor now moves past
a non-posted TLP when its UR completion is loaded, while the head slot is
released only when the crossbar takes the completion, and the TLP behind it is
acted on only after that release. The pipeline model in ``murphi/`` walked the
head slot directly and built the completion from the slot. It now has the
cursor (its slot, the count of slots ahead, and the open flag that follows a
TLP still arriving), the busy flag of the walk, and the read of the header
through the replay read path on a read cycle. It checks that a dropped TLP is
the head, that the completion is built from the head TLP's start flit, and
that the completion taken by the crossbar answers the head. The constant
``WALK_WAITS_FOR_RELEASE`` turns the wait for the release off, and ``make
model`` expects that to fail. The timeout can no longer expire on the edge
that loads the snapshot, since the unit registers the expiry from the state of
the previous edge and the port enters FROZEN one edge before the load.

The other change of 5cd282d is in the model too. The consumed counts and the
next transmit sequence number follow a registered copy of the acceptance, so
they take an accepted end flit one edge late, and every reader adds the pending
acceptance back. Their snapshot bank loads one edge after the snapshot load
edge, and a resume or a read-back in that cycle takes the live values. A new
invariant checks that a frozen port's snapshot, as read back, equals its own
consumed counts and sequence number, and an assertion checks that a resume
never restores a bank that the present freeze has not loaded. The constants
``CONSUMED_BANK_LATE`` and ``LIVE_WHILE_LOADING`` turn the two timings off.
With the first off and the new invariant removed, the model still fails on
"unit mirrors the port": a one-flit posted TLP sits in the egress register as
the link drops, the port takes its end flit on the load edge, and the bank
holds consumed 0 and sequence 0 while the port has 1 and 1.

``make model`` was run on 4 threads (``make -C murphi THREADS=4``). It passed
in 4 min 22 s in all, with about 135 MB at its peak:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``lfu_port``
     - 2,248,428
     - 8,756,494
     - 13 s
     - no error (unchanged model)
   * - ``lfu_pipeline``
     - 1,292,942
     - 5,375,508
     - 140 s
     - no error
   * - ``lfu_pipeline``, ``WALK_WAITS_FOR_RELEASE`` off
     - 52,134 to the error
     - 112,512
     - 3 s
     - walk drops a TLP behind the head
   * - ``lfu_pipeline``, ``CLEAR_VALID_AT_FREEZE`` off
     - 107,185 to the error
     - 289,741
     - 6 s
     - frozen snapshot holds the port's counts
   * - ``lfu_pipeline``, ``CHECK_NEXT_CONSUMED`` off
     - 11,282 to the error
     - 19,261
     - under 1 s
     - credits consumed beyond the limit
   * - ``lfu_pipeline``, ``HOLD_INGRESS_AT_HANDOVER`` off
     - 181 to the error
     - 255
     - under 1 s
     - egress register holds the head TLP
   * - ``lfu_pipeline``, ``CONSUMED_BANK_LATE`` off
     - 1,976 to the error
     - 3,756
     - under 1 s
     - frozen snapshot holds the port's counts
   * - ``lfu_pipeline``, ``LIVE_WHILE_LOADING`` off
     - 229 to the error
     - 375
     - under 1 s
     - frozen snapshot holds the port's counts

The states counted to an error depend on the order in which the threads find
it. What the pipeline model still leaves out (the issued counts and the
registered credit flag, the registered held cost behind the exported
non-posted credits, the other snapshot banks) is listed in *Protocol models of
the port controller*, What the models leave out.

Each of the three rules of the late bank was then turned off in a copy of the
RTL and the bench was run on it. With the bank loaded on the snapshot load
edge, ``freeze_edge``, ``link_phase``, ``link_pulse``, ``resets``,
``reset_min`` and ``random`` seed 2 fail. With a resume in the load cycle
restoring the bank, ``workload``, ``link_pulse``, ``resets``, ``reset_min``,
``ahb`` and both ``random`` runs fail. With the read-back showing the bank in
the load cycle, every run passed, so ``snap_read`` was added to the
``freeze_edge`` run (the command takes at most 12 runs). On that copy it
fails on 16 reads, the four snapshot registers of each port read in the cycle
right after the load edge, and only there (run alone)::

   TB ERROR: port 0: read of 0x14c with its address phase -2 edges from the
   load edge returned 0046001b, expected 0056001d (after the load), previous
   snapshot 0046001b, new 0056001d

In the ``freeze_edge`` run it stops at the first such read, at 9,696 ns.

Known weaknesses
----------------

* ``snap_read`` finds the read that samples the cycle after the load edge from
  PORT_STATUS and applies it to the snapshot registers. That every core-side
  register is sampled at the same point of an AHB read is an assumption of the
  bench, not a sentence of the interface. The acknowledged field of SNAP_SEQ is
  left to the reference model there, and the end flit is always taken on edge 4.

* The interface does not say whether the held counts of PORT_STATUS include
  the flits in the ingress capture and skid registers. The unit leaves them
  out, and the model allows either while egress is held.
* The index proof starts from zeros, as the sign-off mutant check defines
  equivalence. Slot storage has no reset, and a start where it holds other
  values (the same in both copies) is not covered by a proof, although the
  argument is the same.
* The model allows the unit one cycle more or less of FROZEN time at either
  end of every spell in FROZEN. The slack adds up over the outages of one
  timeout (about 90 in the ``SCALE`` 1 cases of ``pulsed_outage``), so the
  model alone would not catch a count that restarts at every drop. The
  bench's own check of the first UR in ``pulsed_outage`` does.
* The model takes the count as carried over a drop in REPLAY only while more
  than 8 flits of the TLPs held at the resume are still unsent, since with
  fewer the unit may already be in RUN. Otherwise it also accepts a restart.
* After a link-up in the timeout window the model accepts either REPLAY or
  ABORT until a flit at egress or the next drop tells them apart.
* The snapshot-valid bit and the snapshot registers are not checked after a
  late TLP arrives, nor after a drop that may or may not have frozen the port,
  until the next certain freeze.
* COUNTER1 is checked exactly for a late TLP only when the queue surely held a
  TLP as it arrived. Otherwise the TLP may have left by bypass, and the count
  is a range.
* The 40 cycles within which a port in ABORT must send a late TLP that has
  only dropped TLPs ahead of it are the bench's own bound. The interface gives
  none.
* The generator makes no request longer than one DW with a First or Last DW
  BE of 0000, whose byte count is undefined, so no UR of such a request is
  checked.
* Only ``ur_fields`` sends a non-posted request whose Type is none of MRd,
  MRdLk, the three AtomicOps, I/O and configuration, and it sends six such
  Types (5'b01111, 5'b01011, 5'b01000, 5'b00011, 5'b00111, 5'b11100) on port
  1 only. The random stimulus draws non-posted TLPs from MRd, CfgWr, IOWr and
  FetchAdd alone. A fault in the UR fields that shows only for the other Types
  sent as non-posted is not looked for.
* After a drop that keeps late TLPs, the 40 edges within which the port must
  hand over once only posted TLPs and completions are left ahead are the
  bench's own bound. ``late_redrop`` reads FROZEN within about 20 cycles
  after the crossbar takes the last UR ahead, which takes the hand-over to
  follow the release of the head within a few edges.
* The FROZEN time after such a hand-over is known to the model only within
  the range from the earliest to the latest hand-over, up to 41 cycles wide,
  so the model alone would not catch a count started a few dozen cycles off.
  ``late_redrop`` checks the first UR for a late read from below only.
* With a request ahead of the first late TLP that may itself be late, the
  model leaves the hand-over open. It then checks neither the FROZEN state
  nor the latest abort of the late TLPs.
* After a drop in ABORT with no late TLP queued, PORT_STATUS may read any
  state until the link returns, and the freeze and timeout counts are ranges.
  The second outages of the ``random`` runs are not kept clear of the
  timeout window, since the hand-over edge does not show, so they lean on
  these ranges.
* No run drops the link before the hand-over with ``FREEZE_ENABLE[p]`` at 0,
  where the late TLPs leave from REPLAY with the link down.

The SCALE bit of TIMEOUT
------------------------

``SCALE``, bit 16 of each port's ``TIMEOUT``, makes the freeze timeout count
in units of 4,096 ``core_clk`` cycles instead of 64 (*Port states* and *Where
requests meet* in *Coniston-LFU interface*). It came in as ECO 1 on release
1.0 and is now part of ``rtl/``, ``tb/`` and ``model/``. The files of ECO 1
in ``eco/`` are its record on release 1.0 and take no part in the build. The
``SCALE`` cases were written from the interface alone, and
``lfu_port_ctrl.sv`` and ``lfu_ahb_regs.sv`` were read only afterwards, to
write the planted faults.

The model keeps ``SCALE`` per port. It is written from ``ahb_hwdata[16]``
with ``TIMEOUT``, read back as bit 16 and cleared by ``hrst_n``, and a core
reset leaves it alone. Every cycle the model takes the FROZEN time counted
(`What the model checks`_) against ``TIMEOUT`` in the unit then in force, so a
write during an outage moves the window at once. A UR or a PORT_STATUS read of
ABORT is an error up to 2 cycles before ``U * TIMEOUT``, and the port counts
as aborted 70 cycles after the later of ``U * TIMEOUT`` and the last write or
``hrst_n``. Because ``hrst_n`` brings ``TIMEOUT`` back to 0x400, the model
also takes the reset as a write.

Directed part
~~~~~~~~~~~~~

The command takes at most 12 runs, so the directed part (``test_scale``) is
the second part of the ``abort`` run, after ``settle()``, ``defaults()`` and
``restart()``, as ``snap_read`` is for ``freeze_edge``. ``+test=scale`` runs
it alone.

Each outage queues one read request and one posted write behind the freeze,
so the first UR of the port marks its abort. The bench takes the freeze edge
(the edge that enters FROZEN) from the model and checks each window from the
pins in three ways. A PORT_STATUS read issued 24 cycles before the window
opens must show FROZEN. One issued a cycle after it closes (71 cycles after
it opens) must not, since its address phase comes at least 5 cycles later and
no core-side read samples more than 3 cycles before its address phase. The
first UR must come at or after ``U * TIMEOUT``.

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Port
     - Outage
     - What must happen
   * - 0
     - ``SCALE`` 1, ``TIMEOUT`` 1
     - Abort between 4,096 and 4,166 cycles after the freeze edge.
   * - 1
     - ``SCALE`` 1, ``TIMEOUT`` 2
     - Abort between 8,192 and 8,262 cycles.
   * - 2
     - ``SCALE`` 0 and ``TIMEOUT`` 0x400 at the freeze, then ``SCALE`` 1
       and ``TIMEOUT`` 2 written after 20 units of 64 cycles
     - Abort between 8,192 and 8,262 cycles after the freeze edge. A timer
       that carries its count of 20 into the new unit aborts at once, and
       one that restarts at the write aborts 1,280 cycles late.
   * - 3
     - ``SCALE`` 1 and ``TIMEOUT`` 2, then ``SCALE`` 0 and ``TIMEOUT`` 20
       (1,280 cycles) written after 2,000 cycles
     - Abort within 70 cycles of the write.

Port 2 is the example of *Port states* scaled down in time. The interface
example writes ``TIMEOUT`` 5,860 after 40 us and aborts at 24.0 ms, and the
bench writes ``TIMEOUT`` 2 after 1,280 cycles, which still tells a timer that
carries its count or restarts from one that counts from the freeze edge. The
freezes are 200 cycles apart, so the reads around the windows never overlap.

Then ``SCALE`` is written on every port and read back, a core reset
alone is applied, and bit 16 must still read 1. Ports 0 to 2 freeze again,
and ``hrst_n`` alone is applied 1,500 cycles into the outage. ``TIMEOUT`` must
then read 0x400 with bit 16 at 0 on every port. The timers run on through the
reset. After 3,000 cycles port 0 gets ``SCALE`` 0 and ``TIMEOUT`` 60 and must
abort at 3,840 cycles from its freeze edge, and port 1 gets ``SCALE`` 1 and
``TIMEOUT`` 1 and must abort at 4,096. A timer restarted by the reset or by the
write would abort at least 1,500 cycles late. Port 2 holds ``TIMEOUT`` 0 with
``SCALE`` 1 (written again after the reset), must still be FROZEN at the end,
and replays its TLPs on link-up.

The part takes about 15,000 cycles. The whole ``abort`` run took 32,092 core
cycles at 95f82c4, the longest of the twelve runs, against 29,024 for
``freeze_edge``.

Outages past 4.19 ms
~~~~~~~~~~~~~~~~~~~~

Two outages only show a fault once they pass 65,535 units of 64 cycles
(4,194,240 cycles), where a 16-bit count of 64-cycle units would wrap or
saturate. They cannot be scaled down, since the bound is the width of the
count. They are ``+test=scale_long``, with all four ports frozen on the same
edge and a watchdog of 4,400,000 cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 38 52

   * - Port
     - Outage
     - What must happen
   * - 0
     - ``TIMEOUT`` 0 until 4,196,000 cycles, then ``SCALE`` 1 and
       ``TIMEOUT`` 1,025
     - No abort at the write. Abort between 4,198,400 and 4,198,470 cycles.
   * - 1
     - ``SCALE`` 1 and ``TIMEOUT`` 0xFFFF until 4,196,000 cycles, then
       ``SCALE`` 0 and ``TIMEOUT`` 0xFFFF
     - Abort within 70 cycles of the write.
   * - 2
     - ``SCALE`` 0 and ``TIMEOUT`` 0xFFFF, the longest timeout of that scale
     - Abort between 4,194,240 and 4,194,310 cycles.
   * - 3
     - ``SCALE`` 1 and ``TIMEOUT`` 0xFFFF until ``hrst_n`` alone at
       4,199,000 cycles
     - Abort within 70 cycles of the reset, since 1,024 units of 64 cycles
       have passed.

The run simulated 4,200,724 core cycles in 55 s to 85 s at RTL, in three
runs on this machine with ECO 1 on release 1.0. At the gate-level speed of the
release runs (about 1,500 cycles per second on the final netlist) it would take
close to an hour for each of the eight netlist runs. It therefore cannot be one
of the command's runs, whose limit is 40 s each. ``make scale-long`` runs it on
``rtl/`` as the only run of a sign-off bench check with a limit of 180 s, and
``make ci`` runs that target.

Planted faults
~~~~~~~~~~~~~~

The four faults of ``SCALE`` in ``tests/faults/`` are patches of ``rtl/``
(`Other planted faults`_ lists the rest). The sign-off
configuration lists each as a ``[[fault]]`` with ``fails = "bench"``, so the
``faults`` check of every ``signoff run`` of ``signoff/coniston_lfu.toml``
applies it and requires the bench to fail. When the faults were written they
were applied to release 1.0 with ECO 1, and the twelve runs and
``+test=scale`` gave the failures below. Without a fault every run passed.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Patch
     - Fault
     - Runs that failed with ECO 1 on release 1.0, and the first error
   * - ``scale_ignored.patch``
     - The timer ignores ``SCALE``
     - ``abort`` and ``scale``: UR completion for port 1 with no aborted
       non-posted TLP waiting
   * - ``scale_no_reset.patch``
     - ``hrst_n`` does not clear ``SCALE``
     - ``abort`` and ``scale``: ``TIMEOUT`` reads 0x00010400 after the
       reset, expected 0x00000400
   * - ``scale_not_read.patch``
     - Bit 16 missing from the read-back
     - ``abort``, ``ahb`` and ``scale``: ``TIMEOUT`` reads 0x0000FFFF,
       expected 0x0001FFFF
   * - ``scale_stuck.patch``
     - ``SCALE`` stuck at 1
     - 9 of the 12 runs and ``scale``

Four more timers were built in scratch copies of the same RTL to check that
each case catches the fault it is meant for. They are not kept as faults.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Timer
     - Result with ECO 1 on release 1.0
   * - One count that goes on in the unit in force
     - ``abort`` and ``scale`` fail, port 2 sends its UR right after the write
   * - Both counts restart when ``SCALE`` changes
     - ``abort`` and ``scale`` fail, port 2 still FROZEN at 8,263 cycles
   * - Count of 4,096-cycle units taken from a saturating 16-bit count of
       64-cycle units
     - the 12 runs and ``scale`` pass, ``scale_long`` fails on port 0
   * - 16-bit count of 64-cycle units that wraps
     - the 12 runs and ``scale`` pass, ``scale_long`` fails on port 1

The results of the ``SCALE`` cases are those of the twelve runs at 95f82c4
and of ``make scale-long`` under `Figures`_.

Known weaknesses of the SCALE cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outages past 4.19 ms are outside the sign-off command, so neither the
  bench check nor gatesim, coverage or mutants run them. ``make scale-long``
  runs them on RTL only.
* The late edge of each window is checked through a PORT_STATUS read, whose
  sampling point inside the read is not given by the interface. The bench
  assumes that no core-side read samples more than 3 cycles before its
  address phase, as the model does for every register read.
* The ABORT entry cycle is not seen at the pins. In the ``abort`` run at
  95f82c4 the first UR came 8 cycles after ``U * TIMEOUT`` in every outage
  that ran to its timeout, but the interface does not bound the time from
  ABORT to the first UR, so the bench checks only that it is not early.
* The timeouts with ``SCALE`` 1 in the twelve runs are 1 and 2 units. Larger
  values are only in ``scale_long``.
* The ``random`` runs keep ``SCALE`` at 0.

Other planted faults
--------------------

Nine more faults in ``tests/faults/`` are patches of ``rtl/`` that undo a rule
of the abort walk, the timeout count or the UR completion fields. Like those
of ``SCALE`` (`Planted faults`_), each is a ``[[fault]]`` with ``fails =
"bench"`` in ``signoff/coniston_lfu.toml``. The table gives the runs that
failed, and the first error, in ``signoff run --only faults`` on the tree of
commit 95f82c4 (13 of 13 faults caught, 1,213 s on 6 threads); the twelve
runs passed on the same tree without a fault.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Patch
     - Fault
     - Runs that failed at 95f82c4, and the first error
   * - ``late_walked.patch``
     - The abort walk ignores the late mark, so TLPs taken after the link-up
       are aborted
     - ``abort``, ``random`` seeds 1 and 2, ``resets``: a counter read in
       ``abort`` returns 0x020F3F28 where 0x38 is due
   * - ``count_restarts.patch``
     - Every freeze restarts the timeout count, a drop during REPLAY included
     - ``link_pulse``: port 1 not aborted after 183 cycles in FROZEN over 4
       outages, timeout 64 cycles
   * - ``handover_keeps_count.patch``
     - The hand-over from ABORT to REPLAY keeps the old timeout count
     - ``abort`` and ``random`` seed 1: a UR for port 3 10 cycles into
       FROZEN, before the timeout
   * - ``late_mark_cleared_on_drop.patch``
     - A registered link drop in ABORT clears the late mark, and the hand-over
       waits on the link
     - ``abort``: a UR for a late read after a drop before the hand-over
   * - ``handover_waits_on_link.patch``
     - The hand-over to REPLAY waits on the registered link, so late TLPs
       held over a new drop stay in ABORT
     - ``abort``: PORT_STATUS reads 0x00040333 (ABORT) where 0x00040331
       (FROZEN) is due
   * - ``ur_byte_count.patch``
     - Every UR has Byte Count 4
     - 8 of the 12 runs; in ``abort``, Byte Count 4 where 2,332 is due for a
       read of Length 583
   * - ``ur_lower_address.patch``
     - Every UR has Lower Address 0
     - 8 of the 12 runs; in ``abort``, Lower Address 0x00 where 0x50 is due
   * - ``ur_cpllk.patch``
     - A locked read is answered with Cpl
     - ``abort`` (``ur_fields``): Type 5'b01010 where 5'b01011 is due for an
       MRdLk
   * - ``ur_atomic_reserved.patch``
     - The AtomicOp decode compares ``request_type[1:1]`` with ``2'b11``, so
       Type 5'b01111 counts as an AtomicOp and its UR has Byte Count
       ``4 * Length``
     - ``abort`` (``ur_fields``): Byte Count 8 where 4 is due for a request
       of Fmt 3'b010, Type 5'b01111 and Length 2

With a Length of 1 the decode fault above gives the right Byte Count, which
is why ``ur_fields`` sends the other Types with Lengths of 2 to 8.
