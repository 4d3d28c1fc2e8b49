Coniston-LFU plan
=================

Coniston-LFU sits between the crossbar and four x4 egress ports of a 96-lane
PCIe 5.0 switch, which carries six of them. While a port's link is up, TLPs
pass straight from the crossbar to the port, and a copy of each TLP is kept in
an 8 KB hold queue until the port has taken its last flit. When the link drops
or retrains without reset, we stop that port's egress within five cycles, copy
its credit, sequence and queue state, and hold the unfinished TLPs together
with whatever the crossbar still sends. When the link comes back we replay the
held TLPs in order. If it stays down past a programmed timeout, we drop the
posted TLPs and completions and answer each non-posted TLP with an Unsupported
Request completion. A 512-bit bus of the neighbouring cluster crosses the block
through two flop stages on its own clock.

What the ports and registers show is specified in *Coniston-LFU interface*.
This document describes how the block does it, and derives its sizes and
margins.

Each port carries 128 bits per cycle. At 32 GT/s a lane moves one 32-bit PIPE
word per nanosecond, so four lanes give 128 bits at 1.0 GHz once 128b/130b
coding is taken out. One flit per cycle per port in bypass and in replay gives
512 Gb/s for the block.

Units
-----

The block is one flat level, ``coniston_lfu``. Each port ``p`` has its own
slice ``u_port{p}`` (module ``lfu_port``). Three units are shared.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Clock
     - Function
   * - ``lfu_ingress``
     - core_clk
     - Captures the crossbar flit behind a registered ready and a skid
       buffer, parses the start flit's header for its credit cost, and drops
       flits after a core reset until a start flit.
   * - ``lfu_hold_queue``
     - core_clk
     - Write staging into the two macros, the read/write alternation, the
       replay read address and the read buffer.
   * - ``lfu_index``
     - core_clk
     - ``INDEX_SLOTS`` flop slots in arrival order, one per held TLP.
   * - ``lfu_credit``
     - core_clk
     - Limits and consumed counts of the six credit types, next transmit and
       acknowledged sequence numbers, the synced flag, the non-posted
       reservation export.
   * - ``lfu_snapshot``
     - core_clk
     - Clock-gated copy of credits, sequence numbers and queue pointers taken
       at the freeze edge, and its valid flag.
   * - ``lfu_port_ctrl``
     - core_clk
     - Link synchroniser, freeze vector bit, port state, timeout, resume and
       abort sequencing.
   * - ``lfu_egress``
     - core_clk
     - Chooses bypass or replay, checks credits in a stage of its own, drives
       the output register and its skid buffer.
   * - ``lfu_ur_gen``
     - core_clk
     - Builds an Unsupported Request completion from a held non-posted
       request's start flit.
   * - ``lfu_counters``
     - core_clk
     - Six 32-bit event counters and the register read-back stage.
   * - ``lfu_cpl_arb``
     - core_clk
     - Round robin of the four ports' completions onto ``xbar_cpl_*``.
   * - ``lfu_ahb_regs``
     - hclk
     - AHB-Lite slave, configuration registers, read-back of core-side
       registers.
   * - ``lfu_passthru``
     - ft_clk
     - Two 520-bit stages from ``ftw_*`` to ``fte_*``.
   * - ``lfu_sram_256x128``, ``lfu_clock_gate``, ``lfu_sync``
     -
     - Wrappers for the fakeram_256x128 macro, the ICG cell and the two-flop
       synchroniser.

Data flow of a port
-------------------

Every flit that the ingress accepts is written to the hold queue, in every
state. In RUN the same flit also goes down the bypass path to the egress
register. Its slot in the index stays until the port takes the TLP's end flit.
So at any time the queue holds every TLP that the port has not wholly accepted,
and a freeze never has to work out what was in flight: replay simply starts at
the head slot.

The queue is two fakeram_256x128 macros per port, ``u_sram_even`` for even flit
addresses and ``u_sram_odd`` for odd ones, 512 flits (8 KB) in all. Each macro
has its own address, chip enable and write enable. A macro is single-ported, so
cycles alternate between writing and reading. A write cycle writes up to two
staged flits, which always fall in different macros because consecutive flit
addresses differ in their lowest bit. A read cycle reads flits ``f`` and
``f + 1`` for any ``f``, from the even macro at ``(f + 1) / 2`` and the odd one
at ``f / 2``. Two flits every two cycles in each direction sustain one flit per
cycle in and out, and TLPs are packed without padding, so a TLP boundary never
costs a cycle. A lone last flit is written without its partner.

The macros' inputs come from registers beside them and their outputs go into
the read buffer, because the macro's clock-to-output is 218 ps and its setup
and hold are 50 ps.

Port states
-----------

The port controller has five states (RUN, FROZEN, REPLAY, ABORT and DOWN) whose
behaviour at the ports is given in *Coniston-LFU interface*, section Port
states. The transitions are:

.. list-table::
   :header-rows: 1

   * - From
     - Event
     - To
   * - RUN
     - registered link down with ``FREEZE_ENABLE[p]`` set
     - FROZEN
   * - FROZEN
     - registered link up, snapshot valid from an earlier edge
     - REPLAY
   * - FROZEN
     - timeout expired
     - ABORT
   * - REPLAY
     - registered link down with ``FREEZE_ENABLE[p]`` set
     - FROZEN
   * - REPLAY
     - every queued TLP sent and ingress at a TLP boundary
     - RUN
   * - ABORT
     - registered link up, synced, no UR completion pending, queue empty and
       no flit at ingress
     - RUN
   * - ABORT
     - synced, no UR completion pending, first late TLP at the head
     - REPLAY
   * - ABORT
     - queue empty and ingress at a TLP boundary, link down
     - DOWN
   * - DOWN
     - a TLP's start flit accepted
     - ABORT
   * - DOWN
     - registered link up
     - RUN

The timeout counts cycles in FROZEN. A 6-bit prescaler steps a 16-bit count of
64-cycle units, which saturates at 0xFFFF (4.19 ms at 1 GHz). Since ECO 1 a
second 6-bit prescaler, stepped by the first, steps a 16-bit count of
4,096-cycle units, which saturates at 0xFFFF (268 ms). Both counts clear on a
freeze from RUN, on the hand-over from ABORT to REPLAY, and on a freeze from
REPLAY only if the port wholly accepted a TLP during that REPLAY, so a link that keeps dropping before a replayed TLP
gets through still times out. The counts run together, and ``SCALE`` only picks
which one is compared with ``TIMEOUT``, so a write of ``SCALE`` during an
outage is compared with the time already counted. Keeping the release 1.0 count
as it was made the change an addition of 22 flops and their logic per port, and
the only release 1.0 pins that change nets are the next state of
``timeout_expired``, one input of the read-back of bit 16 and the scan inputs
where the new flops join the chains.

A core reset puts every port in DOWN and unsynced. The unsynced flag holds the
crossbar's ready low and blocks egress until the egress port has reloaded the
consumed counts and the next transmit sequence number and sent the sync update.
When only the unit was reset, the link partner's running credit totals are
unchanged, so without the reload the unit would see the wrong number of free
credits and could overrun the receiver.

Freeze and resume
-----------------

The freeze path from ``link{p}_up`` is: the pin, the two synchroniser stages
beside the south pins, the freeze vector bit, and then every load of the freeze
in one edge. The path from the pin to the first stage is bounded at 250 ps, so
a change just before an edge is caught on the next one at the latest and the
freeze completes within five edges of the pin. The freeze vector bit is
replicated beside each slice and drives only that slice's egress stop, its
snapshot clock-gate enables and the port controller, a few tens of loads rather
than the 240 snapshot flops.

At the freeze edge the snapshot banks load the *next-state* values of the live
limits and queue pointers. An end flit that the port takes on that same edge
therefore counts as wholly accepted: its slot is released, and its credits and
sequence number are in the snapshot. Loading the current values instead would
show that TLP as unfinished, so it would be replayed, and the port would
receive it twice. The consumed counts and the next transmit sequence number are
updated from a registered copy of the acceptance, so that ``egr{p}_ready``
drives only multiplexer selects (see Budgets), and their bank loads one edge
after the freeze edge, when that acceptance has reached them. During that one
cycle, resume and read-back take the live values.

A snapshot-valid flop is set by the load, and a resume from FROZEN may start
only on an edge after it is set. With a link pulse of one cycle, the registered
link-up can come back on the same edge as the load; the valid flop makes REPLAY
wait one edge, so it never restores an older snapshot or the random contents of
banks that have never been loaded. The snapshot clock gates are held open while
``core_rst_n`` is low, so the banks and the valid flop are cleared by every
core reset.

On resume the head slot is read at the first edge, its start address reaches
the macros' address register at the second, the macros sample it at the third,
the read buffer holds the double word at the fourth, and the first replayed
flit is in the egress register at the fifth. If the first edge falls on a write
cycle, the read waits for the next read cycle, which gives six. The limit is
seven.

Protocol model
--------------

The freeze, replay and abort rules were model-checked in Murphi before the port
controller was written, at the smallest sizes where requests collide (see
*Protocol models of the port controller*). Four of the model's counterexamples
changed the design: the snapshot-valid flag is cleared on the freeze vector
edge, so a port that timed out earlier cannot restore its old snapshot on a
link pulse; DOWN goes to RUN only after the sync update; the credit check
counts a TLP whose end flit is taken on the same edge; and a start flit is
never queued on the edge where the port hands over to RUN, where it would sit
behind a bypass that never sends it. ABORT and REPLAY hand over to RUN only in
a cycle where the ingress has no flit to pass on, and DOWN makes the ingress
hold its flit for that one cycle. The fifth showed that the resume limit of
seven cycles needs the snapshot loaded before the registered link-up and the
head TLP's start flit in the macros, and the interface states both figures.
The hand-over from ABORT to REPLAY at the first late TLP came after the models
and is checked by the testbench only.

The abort walk drops or answers a TLP only once its end flit is in the queue.
An end flit at an even address is written alone on the next write cycle rather
than waiting for its partner, so a replay of that TLP never waits for the next
arrival. A replay read covers only flits already written to the macros.

Credits and sequence numbers
----------------------------

A TLP's credits are checked on its start flit, in a stage of their own ahead
of the egress register, and consumed when the port takes its end flit. Limits
only grow between the check and the end flit, so the check holds for the whole
TLP. A TLP cut short by a freeze or a reset has therefore consumed nothing, and
nothing has to be given back when the port discards it. The next transmit
sequence number advances at the same point.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Snapshot field
     - On resume, and on abort
   * - consumed counts (six)
     - Restored on resume. They equal the live values, because nothing is
       consumed while frozen; the restore guards against a fault in that
       assumption. Abort leaves them alone, since the aborted TLPs never
       consumed credits.
   * - credit limits (six)
     - Never restored. The live limits keep following ``upd{p}_*`` in every
       state, and a limit update that arrives after the freeze edge must not
       be overwritten by an older copy.
   * - next transmit sequence number
     - Restored on resume, not changed by abort.
   * - acknowledged sequence number
     - Never restored; it follows ``upd{p}_*``.
   * - head and tail flit pointers, TLPs held
     - Read back for diagnosis. Replay starts from the live head slot, which
       is the same TLP.

The non-posted reservation export keeps a non-posted TLP from waiting for
credits at the head of the port's single ordered stream, where it would block
posted requests and completions behind it. Without it, two endpoints reading
from each other through two ports can deadlock the switch. The held cost counts
non-posted TLPs from their start flit at ingress until they are consumed or
aborted.

Abort
-----

ABORT walks the queue from the head slot. A posted TLP or a completion is
dropped in one cycle. For a non-posted TLP the walk reads its start flit from
the queue through the replay read path, ``lfu_ur_gen`` builds the UR completion
from the header, and the slot is released when the completion arbiter's output
is taken by the crossbar. Arrivals are written and walked in turn until the
registered link comes up. The first start flit that enters the queue after that
marks its TLP as late, with every TLP behind it, and the walk stops there. Once
the TLPs ahead of the mark are resolved, the port hands over to REPLAY, which
sends the late TLPs from the queue, or to RUN if the queue is empty. The wait
is therefore bounded by what was queued at the link-up, whatever the crossbar
sends afterwards. The mark is set only while the registered link is up and
holds until the port leaves ABORT, so a drop before the hand-over leaves it in
place. The hand-over does not wait on the link: a REPLAY entered with the link
down freezes on the next edge by the REPLAY to FROZEN rule, with a new snapshot
and the count started at the hand-over, and the late TLPs wait for the link or
a timeout of their own. The unfinished TLP cut by the freeze is aborted like
any other, so no credit is lost with it.

Resets
------

Every register uses a synchronous reset, except flit data registers, which are
loaded before they are used and go without one. Each domain has its own
active-low reset, released synchronously to its clock by the switch's reset
controller, so every flop can be a scan flop. What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every port to DOWN and unsynced, queue and index emptied (held TLPs are
       lost), credits, sequence numbers, snapshot and counters cleared, egress
       and completion outputs idle. ``xbar{p}_ready`` is its flop ANDed with
       ``core_rst_n``, so no flit is accepted on the first reset edge. The AHB
       slave samples ``core_rst_n`` on ``hclk`` and answers core-side registers
       with ERROR while it is low. Configuration in the ``hclk`` domain is kept.
   * - ``hrst_n``
     - Configuration registers return to their reset values, which the ports
       use from the next edge. ``ahb_hreadyout`` is its flop ANDed with
       ``hrst_n``. The pending-transfer flag is not reset, so a transfer that
       met the reset is answered with ERROR afterwards. Counters and port
       states, which are on ``core_clk``, are kept.
   * - ``ft_rst_n``
     - Both pass-through control stages cleared. Data stages keep their
       contents.

The minimum lengths are in *Coniston-LFU interface*, section Clocks and resets.
The longest is the core reset's eight cycles: it must span two ``hclk`` edges
so that the AHB slave sees it and the counter clear handshake, which turns one
``hclk`` cycle into one ``core_clk`` pulse, is cleared on both sides.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - core_clk
     - 1.0 ns
     - switch PLL
     - about 11,000 flops and the eight macro clocks
   * - hclk
     - 4.0 ns
     - the same PLL divided by 4 at the top, edges aligned with core_clk
     - about 300 flops in ``lfu_ahb_regs``
   * - ft_clk
     - 1.0 ns
     - the same PLL on the neighbour's branch
     - the 1,040 pass-through flops
   * - scan_clk
     - 10 ns
     - test clock on all three pins in shift mode
     - every flop

Paths between hclk and core_clk are timed single cycle at 1 ns with no
exception, so the AHB slave reads core-side registers directly. The hclk tree
is short, so its root carries delay until its insertion matches the mean of
core_clk's. There are no functional paths between ft_clk and the other clocks.

The modes are ``func`` and ``shift``. In shift, ``scan_en`` is 1 and scan_clk
drives all three clock pins. There are 16 chains, each inside one clock domain
(13 on core_clk, two on ft_clk, one on hclk), so no chain crosses trees of
unequal insertion and no lockup latch is needed. Flops are swapped to SDFH
before placement and stitched by location after global placement. No chain
ends on a synchroniser's first stage. Clock gates are ``lfu_clock_gate`` with
their test enable on ``scan_en``.

Floorplan
---------

The outline is twice as wide as it is tall. The first floorplan takes the
synthesized scan netlist's area plus 15% for the tree and repair, which gives a
core of about 270 by 135 um: the macros take 11,236 um2 and the cells about
8,000 um2. The outline is set again at RTL freeze so that cells and macros fill
54% of the core on the final layout.

::

   N   xbar0_*  xbar1_*   clocks ahb_* xbar_cpl_* scan   xbar2_*  xbar3_*
     +----+------------------------------------------------------+----+
     |    |  north band: ingress, skid, header parse, AHB, cpl    |    |
     | ft |  +----+-----+----++----+-----+----+ ... +----+-----+----+  | ft |
     | s1 |  |even|chan0|odd ||even|chan1|odd |     |even|chan3|odd |  | s2 |
     |    |  | MY |     | R0 || MY |     | R0 |     | MY |     | R0 |  |    |
     |    |  +----+-----+----++----+-----+----+ ... +----+-----+----+  |    |
     |    |  south band: egress, skid, credits, counters             |    |
     +----+------------------------------------------------------+----+
   S   egr0_* upd0_* link0_up     ...                egr3_* upd3_* link3_up
   W   ftw_*                                               E   fte_*

The macro row is 84 um tall, with bands of about 25 um above and below it.
Each slice is about 62 um wide, its macro pair facing a channel of about 28 um.
The even macro is mirrored (MY) so that its pins face east into the channel,
the odd one is unrotated with its pins facing west, and neighbouring slices
meet back to back where the macros have no pins. The macros' write data and
address pins are in the upper half of their edge and read data in the lower
half, so data enters from the north, is written near the top of the channel,
read near the bottom and leaves to the south. The port controller, index and
snapshot sit in the middle of the channel. The pass-through stages fill 10 um
columns at the west and east edges, and the bus crosses the macro row on M6
with its repeaters in the channels.

The block routes on M1 to M7. M8 and M9 belong to the switch. The grid has M1
and M2 rails, M5 and M6 straps, and M7 straps as the block's supply pins. The
switch feeds the block where our M7 straps cross its M8 straps, so the IR-drop
analysis uses those crossings as sources; the flow's floorplan note gives
their pitch. Each macro counts with 3 mW added to its Liberty power.

The core_clk tree starts at its north pin and reaches the four slices through a
balanced trunk on M6 and M7 with a non-default rule. The macro clock pins are
taken off before clock tree synthesis and hung back on the register tree at its
mean arrival, so they count in the domain's skew like any register. Their 50 ps
input hold at every corner is met by repair, about one or two buffers on each
of the 1,104 macro inputs. The ft_clk tree reaches its two columns through two
matched branches.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Derivation
   * - Logic depth
     - Of the 1,000 ps period at SS, 0.63 V, 100 C we lose about 77 ps to an
       LVT flop's clock-to-output, 25 ps to setup, 30 ps to uncertainty and
       about 60 ps to the 5% derate on the data path and the unshared part of
       the clock. About 810 ps remain. An LVT gate is 28 to 37 ps at SS before
       wire, so we allow at most 16 levels between flops and give the credit
       check, the egress mux and the read-back muxes a stage each.
   * - Input budgets
     - An input with a 500 ps budget leaves about 410 ps from the pin to the
       capture register after uncertainty, setup and derate, which covers the
       input buffer and the 25 um from the north or south edge into the band.
   * - ``core_rst_n``
     - The pin reaches ``xbar{p}_ready`` through one AND gate. With 200 ps
       outside and the 450 ps output budget, 320 ps remain after uncertainty
       for the gate and the wire along the north edge.
   * - Resume
     - Five edges from registered link-up, six with the read-slot wait,
       against a limit of seven.
   * - Freeze
     - Four edges from the pin, five when the change falls in the first
       stage's setup window, against a limit of five.
   * - Ready inputs
     - ``egr{p}_ready`` and ``xbar_cpl_ready`` arrive 500 ps into the cycle.
       They reach only the output registers' selects and registered copies of
       the acceptance; the credit, index and counter arithmetic works from
       those copies and from values formed for both outcomes. The first
       placement, with the acceptance inside the counter and credit adders,
       missed by 269 ps on these inputs alone.
   * - Longest wires
     - The bypass from the north band to the south band (about 110 um), the
       pass-through from stage to stage (about 260 um), and the AHB
       configuration fan-out to the slices (about 140 um). Each fits one cycle
       in buffered M4 to M6.
   * - Hold buffers
     - Mostly on the 1,104 macro inputs, one or two each, 1 to 2% of the cell
       area against the 8% limit.

Size
----

``INDEX_SLOTS`` was planned at 24 and may lie between 16 and 32. It was set
from the synthesized cell count to bring the block nearest 52,000 instances.
The first synthesis of the full RTL gave 52,701 cells at 24 slots. Once the
ready inputs were taken out of the arithmetic (see Budgets), the same setting
gave 56,675, and 16 slots gave 51,803, so one slot is worth about 610 cells
across the four ports, more than twice the plan's estimate of 260. ``INDEX_SLOTS``
is therefore 16, the nearest to 52,000 within its range. A port then holds 8 KB
or 16 TLPs, whichever fills first, and ``xbar{p}_ready`` falls at 14 TLPs held.
The estimate had been about 12,000 flops, each with its output inverter since
ASAP7's scan flop has only an inverted output, and about 25,000 other cells.
The counts are recorded in the run records.

RTL freeze
----------

The RTL is frozen at commit a6f7884, the last commit that changed ``rtl/``. The
first layout and sign-off reports after it asked for no RTL change: the
failures they showed (random seed 9, the gate-level runs from a random start)
were in the reference model, and the timing misses are the layout's. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and is recorded in the run table with that reason.

The outline stays at 280.8 by 140.4 um. On the release layout (run
``release-1.0``) cells, taps and macros take 20,451.6 um2 (9,043.0 of cells,
172.8 of taps and 11,235.8 of macros), 53.93% of the 37,922.6 um2 core. Exactly
54% would need a core of 37,873 um2 and, with the same margins and a 2:1 core,
a die of about 280.6 by 140.3 um. That is less than one row lower and four
sites narrower than the present outline, so the outline was kept, and it is
the specification's goal for the die area (at most 39,425 um2).
