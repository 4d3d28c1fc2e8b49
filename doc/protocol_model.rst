Protocol models of the port controller
======================================

The freeze, replay and abort rules of a port are checked with two small Murphi
models before the port controller RTL is written. ``murphi/lfu_port.m`` works at
the level of messages, where one rule is one event at the port's boundary.
``murphi/lfu_pipeline.m`` works cycle by cycle: one rule firing is one core_clk edge
of a port slice, with every register of the slice that the protocol reads or writes.
Both run under rumur with ``make model`` (``make -C murphi``), which builds into
``/var/cache/coniston-lfu/build/murphi`` and fails on any model error, on a run past
five minutes, or when a fix turned off again no longer brings back its
counterexample.

Message model
-------------

The model holds one port, the crossbar that feeds it, the egress port with its data
link layer, and the link status after the synchroniser. Events are:

* crossbar start flits and continuation flits of posted, non-posted and completion
  TLPs, with the crossbar sending a non-posted TLP only when the exported non-posted
  credits cover it
* flits accepted by the port, with the port discarding an unfinished TLP when egress
  stops
* credit limit updates, acknowledge updates and the sync update of the reload
  handshake
* registered link down and link up, the freeze vector bit, and the snapshot load on
  the following edge
* timeout expiry, the abort walk, a UR completion offered to the crossbar and its
  acceptance
* a core reset, after which the unit is in DOWN and unsynced and ingress discards
  flits until the next start flit

The port keeps its own credit limits, consumed counts, transmit sequence number and
acknowledged sequence number, and the model checks that the unit's copies equal them
whenever the unit is synced. Every TLP carries a fate (unsent, held, delivered,
dropped, answered, lost), and every change of fate asserts the one before it, so a
TLP delivered twice, delivered and answered, or answered for a posted TLP stops the
run. An event that arrives in a state that doesn't expect it (a continuation flit in
DOWN, a link-up in RUN or REPLAY, a completion accepted outside ABORT) is an error.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - TLPs from the crossbar in a run
     - 3, each of any class and 1 or 2 flits
   * - Index slots
     - 2
   * - Queue
     - 3 flits
   * - Link-down events
     - 2
   * - Core resets
     - 1
   * - Header credit limit per class
     - 1 at sync, up to 3

The port returns a credit only when its class has none left. This keeps the state
space small and still lets every TLP through. Data credits follow the same rule as
header credits and are not modelled separately.

Pipeline model
--------------

The cycle model contains the link synchroniser (two stages) and the pin, the freeze
vector bit and the snapshot load on the next edge, the ingress capture register and
skid buffer as a two-entry queue behind a registered ``xbar{p}_ready``, write staging
of one 256-bit double word, the two macros with their own enables and addresses, the
write and read cycles alternating, the index slots, the replay read path (address
register, SRAM read on a read cycle, read buffer), the egress register with its
credit check, the UR completion handshake and the exported non-posted credits. A flit
is written to the macros either as a full double word or, when it is the end flit of
a TLP at an even address, alone with only the even macro enabled. The replay reads a
double word only up to the last flit already written, so a half that has not been
written yet is read again later. There are no other stalls and bypasses than these.

The consumed counts and the next transmit sequence number take an accepted end
flit one edge late, from a registered copy of the acceptance, as in the unit.
Every reader of them (the credit check, the exported non-posted credits, the
resume and the checks below) adds the pending acceptance back. Their snapshot
bank loads on the edge after the snapshot load, when that acceptance has reached
them, and a resume or a read of the snapshot in that one cycle takes the live
values.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - TLPs from the crossbar in a run
     - 3, posted or non-posted, 1 or 2 flits
   * - Index slots
     - 2
   * - Queue
     - 4 flits (two double words), so the third TLP reuses an address
   * - Ingress (capture and skid)
     - 2 flits
   * - Link pin changes
     - 4 (down, up, down, up)
   * - Header credit limit per class
     - 1 at sync, up to 2

Besides the properties of the message model, the pipeline model checks the snapshot
itself. Whenever the port is FROZEN with snapshot-valid set, the snapshot as the unit
reads it back (the bank, or the live values in the cycle the bank loads) must equal
the port's consumed counts and transmit sequence number, and a resume must never
restore a bank that the current freeze has not loaded. Together with the check that
the unit mirrors the port after the resume, this catches a credit or sequence number
counted twice or lost across the freeze, the snapshot and the resume.

The pipeline model also checks three timing bounds. Egress stops within 4 edges
after the pin changes, which is 5 cycles once the asynchronous phase of the pin is
counted. The first replayed flit is in the egress register within 7 edges of
registered link-up when the queue holds a TLP and its credits are available (see
finding 5 for the two cases where it takes longer). And no work stalls for 3 edges in
a row while the port, the crossbar and the link cooperate, which stands in for the
deadlock check because rumur's liveness check did not finish on this model within
ten minutes.

What the models leave out
-------------------------

* The pipeline model runs without core reset, which took it past five minutes (3.2
  million states at 300 s and still growing). Reset, the reload handshake and a reset
  while the link stays up are covered by the message model only.
* Completions are posted TLPs in the pipeline model, since the walk treats the two
  alike.
* Acknowledge updates appear in the message model only.
* The replay read path keeps at most one double word in each of its three registers,
  so the model says nothing about replay throughput. That is measured by the
  testbench workload run.
* The UR completion is built from the slot alone. The read of the held header from
  the macros in ABORT is not modelled.
* The freeze enable of the port is always set, and the timeout is an input that can
  expire on any edge in FROZEN after the snapshot load.
* ABORT ends only with an empty queue. The hand-over to REPLAY at the first TLP that
  starts after the link-up is not modelled.
* The credit check works on the consumed counts, with an end flit taken on the same
  edge added. The unit's issued counts and its registered plenty flag are not
  modelled.
* The exported non-posted credits are formed from the live consumed count and the
  held slots. The unit's registered held cost, which drops one edge late together
  with the consumed count, is not modelled.
* Limit and sync updates act on the edge they arrive. The unit first captures
  ``upd{p}_*`` in a register, but its readers see the new values from the same edge.
* Only the consumed and sequence bank of the snapshot is modelled. The limit, the
  acknowledged sequence number and the queue pointers are never restored, and the
  event counters are left out.
* One port only. The four ports share nothing but the completion port, whose round
  robin is not modelled.

Results
-------

.. list-table:: Runs on 4 threads, with every fix below in place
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
     - no error, every TLP resolved from every state (liveness)
   * - ``lfu_pipeline``
     - 1,292,942
     - 5,375,508
     - 140 s
     - no error

With one fix turned off at a time, each model stops on the counterexample below
within seconds. The states counted to an error depend on the order in which the
threads reach it, so they change from run to run. The figures are from one run of
``make model``, which took 4 min 22 s in all.

.. list-table:: Runs with one fix turned off
   :header-rows: 1

   * - Model and fix turned off
     - States to the error
     - Rules fired
     - Time
     - Failed check
   * - ``lfu_port``, snapshot-valid cleared at freeze
     - 209,422
     - 513,729
     - 1 s
     - unit mirrors the port
   * - ``lfu_port``, sync before RUN
     - 114,054
     - 256,705
     - under 1 s
     - unit mirrors the port
   * - ``lfu_pipeline``, snapshot-valid cleared at freeze
     - 107,185
     - 289,741
     - 6 s
     - frozen snapshot holds the port's counts
   * - ``lfu_pipeline``, credit check on next-state counts
     - 11,282
     - 19,261
     - under 1 s
     - credits consumed beyond the limit
   * - ``lfu_pipeline``, ingress held at handover
     - 181
     - 255
     - under 1 s
     - egress register holds the head TLP
   * - ``lfu_pipeline``, abort walk waits for the release
     - 52,134
     - 112,512
     - 3 s
     - walk drops a TLP behind the head
   * - ``lfu_pipeline``, consumed bank loaded one edge late
     - 1,976
     - 3,756
     - under 1 s
     - frozen snapshot holds the port's counts
   * - ``lfu_pipeline``, live values while the consumed bank loads
     - 229
     - 375
     - under 1 s
     - frozen snapshot holds the port's counts

The pipeline model follows the timing of commit 5cd282d. The abort walk waits for
the release of the TLP ahead of it, and the timeout cannot expire on the edge that
loads the snapshot, because the unit registers the expiry one edge later. The
consumed counts and the sequence number update one edge after the acceptance, and
their bank loads one edge after the snapshot load. The last two rows turn the rules
of that bank off:

* With ``CONSUMED_BANK_LATE`` off, the bank loads on the snapshot load edge and
  takes the registers before the acceptance of that edge has reached them. A 1-flit
  posted TLP is in the egress register when the link drops, and the port takes its
  end flit on the load edge. The port then has consumed 1 and sequence 1, and the
  snapshot holds 0 and 0. Without the snapshot check the run stops at the resume,
  where the unit no longer mirrors the port (8,122 states).
* With ``LIVE_WHILE_LOADING`` off, the snapshot that the unit shows in the bank's
  load cycle is the bank from before this freeze, and a resume on the next edge,
  after a link pulse of one cycle, restores it. The read check stops the run first.
  With only the resume turned back to the bank, the run stops on the assertion that
  a resume restores only a bank loaded by this freeze (3,072 states).

With snapshot-valid cleared only at REPLAY, the pipeline model now stops on the
snapshot check, which sees the old snapshot as valid from the next freeze on. With
that check removed it still fails on the unit mirroring the port (571,659 states,
54 s).

Findings
--------

1. Snapshot-valid must be cleared when the freeze vector bit sets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification sets snapshot-valid at the load and says nothing of when it clears. With
the flag cleared only when REPLAY restores the snapshot, a freeze that ends in ABORT
leaves it set, and a later link pulse restores that old copy. The message model trace
is:

#. Sync update, link up: RUN.
#. Link down: freeze bit, then snapshot S1 (posted consumed 0, sequence 0), valid set.
#. Link up, but the timeout expires first: ABORT, queue empty, RUN.
#. A 1-flit posted TLP is accepted by the port: posted consumed 1, sequence 1.
#. Link down: freeze bit set. Link up is registered before the load edge.
#. On the load edge REPLAY starts on the old valid flag and restores S1. The unit
   now has posted consumed 0 and next sequence 0 while the port has 1 and 1.

The pipeline model finds the same case at cycle level. The fix is to clear
snapshot-valid on the edge that sets the freeze vector bit, so that only the load of
this freeze can set it again. A link pulse then waits one edge for the load.

2. A port must not leave DOWN before the sync update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset with the link up, the registered link comes up two edges later and
DOWN goes to RUN while the unit is still unsynced. If the link drops before the sync
update, the snapshot is loaded from the reset values, the sync update then reloads
the live registers, and the next REPLAY restores zeros:

#. Sync, link up: RUN. A 1-flit posted TLP is accepted (consumed 1, sequence 1).
#. Core reset with the link pin held up: DOWN, unsynced.
#. Registered link up: RUN, unsynced.
#. Link down: FROZEN, snapshot of consumed 0 and sequence 0.
#. Sync update: consumed 1, sequence 1.
#. Link up: REPLAY restores consumed 0 and sequence 0.

The fix is that DOWN goes to RUN only when the port is synced and the registered link
is up (whichever comes last). While unsynced the ready is low and the queue is empty,
so nothing is lost by staying in DOWN.

3. The credit check must see the end flit accepted in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits are consumed when the port accepts an end flit, and the next start flit can
be loaded into the egress register on that same edge. A check on the registered
consumed count then passes once too often. With one posted credit, two 1-flit posted
TLPs back to back and the port ready, the first end flit is accepted on the edge that
loads the second start flit, the check sees consumed 0 against limit 1, and the
second TLP is accepted as well (consumed 2, limit 1). The fix is that the check uses
the consumed count of the next state, that is with the cost of an end flit accepted
in the same cycle added.

4. The handover to RUN must not meet a start flit entering the queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

DOWN, ABORT and REPLAY go to RUN when the queue is empty (or fully replayed) at a TLP
boundary. If a start flit leaves the skid for the queue on that same edge, it is
written under the old state's rules and not bypassed, and in RUN nothing ever sends
it. The pipeline model trace is: sync update with the link up, a 1-flit posted TLP
reaches the capture register in DOWN, and on the edge where DOWN goes to RUN the flit
is written to the queue without going to the egress register. The next TLP then
bypasses it. The fix is that the ingress holds its flit for the one cycle of the
handover, so it is bypassed on the next edge in RUN.

5. The 7-cycle resume bound needs two conditions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first replayed flit reaches the egress register within 7 edges of registered
link-up in every run where the snapshot load came before registered link-up and the
head TLP's start flit was already written to the macros. Otherwise it can take 9
edges:

* A link pulse of one or two cycles registers link-up before the snapshot load, and
  REPLAY then starts one edge later (finding 1).
* A start flit that arrived just before link-up can still sit in write staging. It
  waits for the next write cycle, and its read then waits for the next read cycle.

The model checks 7 edges under those two conditions and 9 edges without them. The
specification should state both figures, and the testbench asserts the 7-cycle
figure only when the conditions hold.

Decisions the specification must state
--------------------------------------

Writing the models needed these choices, which the specification should give as rules:

* The freeze vector bit edge enters FROZEN, and egress stops and the snapshot loads on
  the next edge. Snapshot-valid is cleared on the first of these edges and set on the
  second (finding 1), and cleared by core reset.
* The consumed counts and the next transmit sequence number enter the snapshot one
  edge after the load, from their live values. In that one cycle a resume keeps the
  live values and a read of the snapshot shows them.
* When timeout expiry and registered link-up with snapshot-valid meet on one edge,
  REPLAY wins. The models allow either order and both are safe.
* The abort walk drops or answers a TLP only after its end flit is in the queue, so a
  TLP still arriving is never released under its own remaining flits.
* In DOWN with the link registered up and the port synced, the port goes to RUN before
  any arrival can start a walk (finding 2 and finding 4).
* The exported non-posted credits count a non-posted TLP from the edge its start flit
  enters the capture register, and the export is registered from the next-state
  values, so two non-posted TLPs cannot both be sent against one credit.
* The end flit of a TLP at an even address is written alone on the next write cycle.
  If it waited for its partner, a replay of that TLP would wait for the next arrival.
* A replay read covers only the flits already written to the macros. A half written
  later is read again.
* REPLAY goes to RUN only when every queued flit has been read, the read path is
  empty and the ingress is at a TLP boundary. The last replayed flit can still be in
  the egress register, since bypass loads behind it.
* A second link drop during REPLAY clears the read path as well as the egress
  register, and the TLP being replayed is replayed whole from its start flit.
* With the link up during ABORT, arrivals keep being walked, so posted TLPs that
  arrive after link-up are dropped until the queue is empty at a TLP boundary.

Cases for the testbench
-----------------------

Each case starts from a synced port in RUN with the link up, unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Event sequence
     - Expected outcome
   * - Stale snapshot after ABORT (finding 1)
     - Drop the link, let the timeout expire with an empty queue and bring the link up
       (RUN). Send one posted TLP and let the port accept it. Drop the link for one
       cycle, then for two cycles.
     - No REPLAY restores the first snapshot. Consumed counts and the next transmit
       sequence number never go below the port's own.
   * - Core reset with the link up (finding 2)
     - Send a posted TLP and let it be accepted. Assert ``core_rst_n`` alone, keep the
       link pin up, hold back the sync update, drop the link and raise it again, then
       send the sync update.
     - The port stays in DOWN until the sync update. No REPLAY restores reset values.
       ``xbar{p}_ready`` stays low until the sync update.
   * - Back-to-back TLPs on the last credit (finding 3)
     - Give one posted header credit. Send two 1-flit posted TLPs back to back with
       ``egr{p}_ready`` held high.
     - The second TLP leaves only after a credit update. Consumed never exceeds the
       limit.
   * - Arrival on the handover edge (finding 4)
     - In DOWN, send the sync update with the link up and present a start flit on the
       crossbar in the same cycle. Repeat with the last UR completion of ABORT
       accepted, and with the last replayed end flit leaving, in that cycle.
     - The TLP reaches the port in crossbar order and its slot is released.
   * - Late resume (finding 5)
     - Freeze with a TLP queued, then raise the link one cycle after the pin fell. In
       a second run, send a TLP's start flit one cycle before registered link-up.
     - First replayed flit within 9 cycles of registered link-up, and within 7 in
       every run without these two conditions.
   * - End flit on the freeze edge
     - Drop the link so that the end flit of a TLP is accepted on the edge that stops
       egress.
     - The TLP counts as finished, its slot is released, and it is not replayed.
       Credits and sequence number include it.
   * - End flit on the load edge, then a one-cycle pulse
     - Drop the link for one cycle so that the port takes the end flit of a
       posted TLP on the edge that stops egress, and REPLAY starts on the next
       edge. In a second run keep the link down and read ``SNAP_CONSUMED_P`` and
       ``SNAP_SEQ`` from the load on.
     - The restored counts and every read include the TLP, which is not replayed.
       Consumed counts and the next transmit sequence number equal the port's own.
   * - Second drop during REPLAY
     - Freeze with two TLPs queued, raise the link, and drop it again while the first
       replayed TLP is half sent. Raise the link again.
     - The half-sent TLP is discarded by the port and replayed whole. Its credits are
       consumed once.
   * - Abort with a TLP cut in the middle
     - Freeze in the middle of a posted TLP and of a non-posted TLP in two runs, and
       let the timeout expire.
     - The posted TLP is dropped, the non-posted one gets exactly one UR completion.
       Consumed counts are unchanged and the exported non-posted credits return.
