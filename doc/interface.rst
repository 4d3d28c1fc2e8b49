Coniston-LFU interface
======================

This document gives what is seen at the ports and registers of ``coniston_lfu``.
It is written so that a testbench can be built from it alone. The port states,
the internal pipeline and the physical design are described in the plan
(*Coniston-LFU plan*).

Each of the four ports ``p`` (0 to 3) has a TLP stream in from the crossbar, a
TLP stream out to the egress port, an update stream from the egress port and a
link status pin. The four ports share one completion stream back to the
crossbar and one AHB-Lite register slave. A 520-bit bus of the neighbouring
cluster crosses the block on its own clock.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - 1.0 GHz. Clocks every port slice and the completion arbiter.
   * - ``hclk``
     - in
     - 250 MHz, ``core_clk`` divided by 4 with rising edges aligned to rising
       edges of ``core_clk``. Clocks the AHB-Lite slave.
   * - ``ft_clk``
     - in
     - 1.0 GHz, same frequency as ``core_clk``, any fixed phase. Clocks only
       the pass-through bus.
   * - ``core_rst_n``
     - in
     - Active-low synchronous reset of the ``core_clk`` domain. Asserted and
       released synchronously to ``core_clk``.
   * - ``hrst_n``
     - in
     - Active-low synchronous reset of the ``hclk`` domain.
   * - ``ft_rst_n``
     - in
     - Active-low synchronous reset of the ``ft_clk`` domain.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs. Ignored in functional operation.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. Their value in functional operation is not
       specified.

Each reset may be asserted alone or together with the others, at any time. All
three clocks run while any reset is asserted. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - spans two ``hclk`` edges, so the AHB slave sees it and the counter clear
       handshake is cleared on both sides
   * - ``hrst_n``
     - 2 ``hclk`` cycles
     - every ``hclk`` register is cleared on the first edge; the second lets
       ``ahb_hready`` settle high for the pending-transfer flag
   * - ``ft_rst_n``
     - 2 ``ft_clk`` cycles
     - clears both pass-through control stages

Crossbar TLPs in (north, per port)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``xbar{p}_valid``
     - in
     - A flit is presented.
   * - ``xbar{p}_data[127:0]``
     - in
     - Flit. DW0 is ``data[31:0]``, DW1 ``data[63:32]`` and so on. The
       crossbar sends no TLP prefix, so DW0 of a start flit is the first DW
       of the header.
   * - ``xbar{p}_sop``
     - in
     - First flit of a TLP (carries the header).
   * - ``xbar{p}_eop``
     - in
     - Last flit of a TLP. A one-flit TLP has both ``sop`` and ``eop``.
   * - ``xbar{p}_class[1:0]``
     - in
     - Ordering class: 0 posted, 1 non-posted, 2 completion. Code 3 is
       reserved and is handled as posted. Valid on the start flit.
   * - ``xbar{p}_last_dw[1:0]``
     - in
     - Number of valid DWs in the end flit, minus one. Valid on the end flit.
   * - ``xbar{p}_poison``
     - in
     - The TLP is poisoned. Valid on the start flit; carried to egress.
   * - ``xbar{p}_ready``
     - out
     - The unit accepts the flit at this edge. A registered signal ANDed with
       ``core_rst_n``, so it is low throughout a core reset.
   * - ``xbar{p}_nph_avail[7:0]``
     - out
     - Non-posted header credits still free after every non-posted TLP that
       the unit holds (see `Non-posted credit reservation`_).
   * - ``xbar{p}_npd_avail[11:0]``
     - out
     - Non-posted data credits, likewise.

A flit is transferred at a rising edge of ``core_clk`` where ``valid`` and
``ready`` are both high. The crossbar holds ``valid`` and the flit stable until
it is transferred. The flits of one TLP are sent in order with no other TLP in
between, and idle cycles may occur anywhere. A TLP has 1 to 258 flits.
``ready`` may fall at any time and falls two cycles before the queue is full.
The unit never drops or alters a flit that it has accepted, except after a
timeout (see `Port states`_) and on a core reset.

After a core reset the ingress discards flits until it sees a start flit, so a
TLP that the reset cut in half is dropped whole, including its later flits.

Credit cost
~~~~~~~~~~~

The header in the start flit gives the credit cost. Fmt is ``DW0[31:29]``,
Type ``DW0[28:24]`` and Length ``DW0[9:0]`` in DWs, where 0 means 1024. A TLP
with data (``Fmt[1]`` set) costs one header credit and ``ceil(Length / 4)``
data credits of its class. A TLP without data costs one header credit and no
data credit. The class comes from ``xbar{p}_class``, not from the Type.

Non-posted credit reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

PCIe requires that posted requests and completions can pass a blocked
non-posted request, but the unit sends each port's traffic as one ordered
stream. The crossbar therefore reserves non-posted credits before it sends a
non-posted TLP, so that no non-posted TLP ever waits for credits inside the
unit.

``xbar{p}_nph_avail`` and ``xbar{p}_npd_avail`` are registered. After rising
edge ``k`` they equal ``(limit - consumed - held) mod 2^N`` (``N`` is 8 for
headers and 12 for data), where ``limit`` and ``consumed`` are the port's
non-posted limit and consumed count after edge ``k - 1``, and ``held`` is the
total cost of the non-posted TLPs whose start flit was accepted at edge
``k - 1`` or earlier and that have not yet been consumed or aborted. A
non-posted TLP counts as aborted at the edge where the crossbar takes its UR
completion. When this value has its top bit set (the reservations exceed the
limit) the output is 0.

The crossbar may present the start flit of a non-posted TLP only when its cost
fits in the last value it saw, less the cost of the non-posted start flits that
it has presented in the two cycles before. If the crossbar breaks this rule the
unit still works, but a non-posted TLP may then wait at the head of the stream.

Port TLPs out (south, per port)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``egr{p}_valid``
     - out
     - A flit is presented. Registered.
   * - ``egr{p}_data[127:0]``, ``egr{p}_sop``, ``egr{p}_eop``,
       ``egr{p}_class[1:0]``, ``egr{p}_last_dw[1:0]``, ``egr{p}_poison``
     - out
     - The flit, in the format of the crossbar stream. ``class`` (the
       crossbar's code, 3 included) and ``poison`` are driven on every flit of
       the TLP, ``last_dw`` on the end flit. Registered.
   * - ``egr{p}_ready``
     - in
     - The egress port accepts the flit at this edge.

A flit is transferred at a rising edge where ``valid`` and ``ready`` are both
high. The unit holds ``valid`` and the flit stable until transfer, with one
exception: a freeze or a core reset may take ``valid`` low in the middle of a
TLP. Idle cycles may occur between the flits of a TLP. A flit presented before
the first edge of a core reset may be transferred on that edge. In RUN a flit
accepted from the crossbar at edge ``k`` is presented after edge ``k + 2`` when
egress is free.

The egress port keeps these rules:

* A TLP is *wholly accepted* when its end flit is transferred. From then on it
  belongs to the port's data link layer. The port keeps it until its link
  partner acknowledges it and retransmits it itself after a retrain. The unit
  never sends it again.
* A TLP whose end flit has not been transferred when ``egr{p}_valid`` falls in
  the middle of it (after a freeze or a core reset) is *unfinished*. The port
  discards every flit of it that it has taken. The unit later sends that TLP
  again from its start flit, or aborts it.
* While its link is down the port may hold ``egr{p}_ready`` low. A TLP whose
  end flit it takes is kept, as the first rule says.

The unit sends a TLP only when its cost fits the port's credits, counting
the TLPs it has started that are not yet wholly accepted as consumed. With ``limit``
and ``consumed`` as below, a TLP costing ``h`` header and ``d`` data credits of
its class starts only if ``(limit_h - consumed_h - h) mod 256 < 128`` and
``(limit_d - consumed_d - d) mod 4096 < 2048``. Its credits are consumed, and
the next transmit sequence number advances by one, when it is wholly accepted.
An unfinished TLP has consumed nothing.

The TLPs that the port wholly accepts are, for each port, exactly the TLPs
accepted from the crossbar, in the crossbar's order, with each one present
once, except those aborted after a timeout.

Updates from the port (south, per port)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``upd{p}_valid``
     - in
     - An update is presented. It is taken at every rising edge where it is
       high; there is no ready.
   * - ``upd{p}_kind[3:0]``
     - in
     - What the update carries (table below).
   * - ``upd{p}_value[11:0]``
     - in
     - The value. Header credit values use ``value[7:0]``.

.. list-table::
   :header-rows: 1

   * - ``kind``
     - Meaning
     - Accepted
   * - 0, 1, 2
     - Credit limit for posted header, posted data, non-posted header
     - always
   * - 3, 4, 5
     - Credit limit for non-posted data, completion header, completion data
     - always
   * - 6
     - Acknowledged sequence number (the last TLP acknowledged by the partner)
     - always
   * - 7
     - Reserved
     - ignored
   * - 8 to 13
     - Load the consumed count of the credit type ``kind - 8`` (same order as
       0 to 5)
     - only while unsynced
   * - 14
     - Load the next transmit sequence number
     - only while unsynced
   * - 15
     - Reload done: the port becomes synced
     - only while unsynced

Credit limits and consumed counts are modular, 8 bits for headers and 12 bits
for data, as in PCIe flow control. An infinite advertisement is given by the
port as a limit kept far enough ahead. A limit update and a consumption at the
same edge both take effect.

After a core reset every port is *unsynced*. While unsynced, ``xbar{p}_ready``
is low and egress sends nothing. The port must then load the six consumed
counts and the next transmit sequence number, send the current limits and the
acknowledged sequence number, and send kind 15. Before that point the values
that the reset cleared are 0. This keeps the unit's counts equal to the link
partner's when only the unit was reset.

Link status (south, per port)
-----------------------------

``link{p}_up`` is an asynchronous level, high while the port's link is up. It
passes through a two-flop synchroniser. The freeze and resume timelines, with
edge 1 the first rising edge of ``core_clk`` after the pin changes, are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Freeze (pin falls)
     - Resume (pin rises)
   * - 1
     - first synchroniser stage low
     - first stage high
   * - 2
     - second stage low (registered link down)
     - second stage high (registered link up)
   * - 3
     - freeze vector bit set
     - state REPLAY, credits restored, head slot read
   * - 4
     - egress stopped, snapshot loaded; ``egr{p}_valid`` low after this edge
     - address register at the macros loaded
   * - 5
     -
     - macros sample the address
   * - 6
     -
     - read buffer holds the double word
   * - 7
     -
     - first replayed flit in the egress register; ``egr{p}_valid`` high

*Freeze cycles* count the rising edges from the pin's fall up to and including
the first edge after which ``egr{p}_valid`` stays low. The limit is 5; the
timeline above gives 4, and a pin change inside the first stage's setup window
adds one. *Resume cycles* count the rising edges from the registered link-up
(edge 2 above) to the edge after which the first replayed flit is on
``egr{p}_valid``. The limit is 7; the timeline gives 5, or 6 when the first read
waits for the read slot. The limit of 7 applies when the snapshot of the outage
was loaded before the registered link-up and the head TLP's start flit had been
written to the macros, which is the case unless something else is using the
port's resources. Two cases fall outside it and take up to 9 cycles: a link-up
registered before the snapshot load (a pulse of one or two cycles), which is
acted on only on the edge after the load, and a start flit that arrived in the
last cycles before the link-up and still waits in write staging, which must be
written before it can be read.

The unit acts on every change of the registered link-up and has no minimum
pulse width, so a pin that is high for ``n`` cycles gives ``n`` edges of
registered link-up. A link that comes up for less than the resume time and drops
again is handled as the two timelines give, one after the other:

* In FROZEN, the registered link-up starts REPLAY on the next edge, and the
  registered drop that follows is a link drop during REPLAY. The port freezes
  again with a new snapshot, counter 0 counts the freeze, and the timeout count
  goes on unless a TLP was wholly accepted in that REPLAY.
  Counted from the pin's rise, egress stops on edge ``n + 4`` and the first
  replayed flit reaches the egress register on edge 7 at the earliest, so no flit
  leaves when ``n`` is 3 or less. With a longer link-up the flits that leave
  follow *Port TLPs out*: a TLP whose end flit was transferred is wholly
  accepted and is not sent again, and any other is unfinished and is replayed
  whole on the next resume.
* In DOWN, with the port synced and the queue empty, the registered link-up
  moves the port to RUN and the drop freezes it as a drop in RUN does. The port
  is then FROZEN with a snapshot of its empty queue, and its timeout runs.
* In ABORT the link-up changes nothing that `Port states`_ does not already give.

For example, take a frozen port that holds three TLPs, and a pin that is high
for one cycle. The first stage is high after edge 1. After edge 2 the registered
link-up is high and the first stage is low again. Edge 3 enters REPLAY while the
registered link-up falls, edge 4 sets the freeze vector bit and enters FROZEN,
and edge 5 loads the snapshot. ``egr{p}_valid`` stays low throughout, and the
three TLPs are replayed on the next resume.

When ``FREEZE_ENABLE[p]`` is 0, a link drop does not freeze the port and
traffic keeps passing. Nothing is then held for the port, and a port that holds
``egr{p}_ready`` low while its link is down holds the crossbar back, with no
timeout.

Port states
-----------

Each port is in one of five states, readable in ``PORT_STATUS``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - State
     - Code
     - Behaviour
   * - RUN
     - 0
     - Bypass. Each TLP goes straight to egress and is also kept in the hold
       queue until it is wholly accepted. An egress stall holds the crossbar
       back, since the queue absorbs outages only.
   * - FROZEN
     - 1
     - Entered from RUN or REPLAY while the registered link is down and
       ``FREEZE_ENABLE[p]`` is 1. Egress stops. Arrivals go to the queue.
       After ``TIMEOUT`` the port aborts.
   * - REPLAY
     - 2
     - Entered on a registered link-up while FROZEN, or from ABORT. The queued
       TLPs are sent in order, starting with the oldest one not wholly
       accepted. Arrivals are queued behind them. A TLP counts as sent once its
       last flit has been read out of the queue into the egress stage. The port
       enters RUN at the first edge where every queued TLP is sent, no TLP is
       half-arrived and no flit waits at ingress, so under sustained arrivals
       it stays in REPLAY and sends from the queue at the full rate.
   * - ABORT
     - 3
     - Entered from FROZEN when the timeout expires, and from DOWN when a TLP
       arrives. The queue is emptied from the head: a posted TLP or a
       completion is dropped, and a non-posted TLP is answered with one
       Unsupported Request completion on ``xbar_cpl_*``. Arrivals are queued
       and treated the same way, except a *late* TLP, whose start flit enters
       the queue while the registered link is up, and every TLP behind it.
       These are never aborted in this ABORT. The port hands over once it is
       synced, no UR completion is pending, and either the queue is empty with
       no flit at ingress and the registered link up (to RUN) or the first
       late TLP is at the head (to REPLAY, which sends the late TLPs). A
       registered link drop before the hand-over does not change this: the
       port still hands over to REPLAY, which freezes at once if
       ``FREEZE_ENABLE[p]`` is 1, so the late TLPs are held for an outage of
       their own. With the link down and no late TLP the port goes to DOWN
       when the queue is empty and no TLP is half-arrived.
   * - DOWN
     - 4
     - The link is down or the port is unsynced, and the queue is empty. A TLP
       that arrives moves the port to ABORT. A registered link-up while synced
       moves it to RUN. This is the state after a core reset.

A link drop during REPLAY returns the port to FROZEN with a new snapshot, and
the TLP that was being replayed is replayed whole later. A link-up during ABORT
does not stop the walk of the TLPs queued before it. Link changes during DOWN
other than link-up change nothing.

The timeout counts the cycles spent in FROZEN, in units of 64 cycles while
``SCALE`` is 0 and of 4,096 cycles while it is 1. The count starts from zero at
a freeze from RUN, at the hand-over from ABORT to REPLAY, and at a freeze from
REPLAY only if a TLP was wholly accepted during that REPLAY. Otherwise it goes on from the time already
counted, and the time in REPLAY is not counted. The port enters ABORT when
between ``U * TIMEOUT`` and ``U * TIMEOUT + 70`` cycles have been counted,
where ``U`` is the unit. The longest timeouts are 4,194,240 cycles (4.19 ms at
1 GHz) with ``SCALE`` 0 and 268,431,360 cycles (268 ms) with ``SCALE`` 1, which
covers a retrain that falls back through Detect.

The port keeps the count in both units at once, from the same start, and
neither count saturates below the longest timeout of its scale. ``TIMEOUT`` and
``SCALE`` are read at every cycle, so a write of either during the outage takes
effect at once and is compared with the time already counted, not with the time
since the write. A timeout at or below the time already counted aborts within
70 cycles. For example, a port that froze with ``SCALE`` 0 and ``TIMEOUT``
0x400, and gets ``SCALE`` 1 and ``TIMEOUT`` 5,860 40 us later, enters ABORT
24.0 ms after the freeze. A ``TIMEOUT`` of 0 never aborts, at either scale.

The hold queue holds 512 flits and ``INDEX_SLOTS`` TLPs (16 in this design).
A TLP of 258 flits always fits an empty queue.

Unsupported Request completions
-------------------------------

A UR completion is a three-DW completion without data, built from the
non-posted request's header and placed in one flit:

.. list-table::
   :header-rows: 1

   * - Bits of ``xbar_cpl_data``
     - Field
     - Value
   * - ``[31:29]``
     - Fmt
     - ``3'b000``
   * - ``[28:24]``
     - Type
     - ``5'b01011`` (CplLk) for a locked memory read (request Type
       ``5'b00001``), else ``5'b01010`` (Cpl)
   * - ``[23]``, ``[19]``
     - T9, T8
     - request ``DW0[23]``, ``DW0[19]``
   * - ``[22:20]``
     - TC
     - request ``DW0[22:20]``
   * - ``[13:12]``
     - Attr
     - request ``DW0[13:12]``
   * - ``[18]``, ``[17:14]``, ``[11:0]``
     - other DW0 fields, Length
     - 0
   * - ``[63:48]``
     - Completer ID
     - ``COMPLETER_ID`` of the port
   * - ``[47:45]``
     - Completion status
     - ``3'b001`` (UR)
   * - ``[44]``
     - BCM
     - 0
   * - ``[43:32]``
     - Byte count
     - by request (table below)
   * - ``[95:80]``
     - Requester ID
     - request ``DW1[31:16]``
   * - ``[79:72]``
     - Tag
     - request ``DW1[15:8]``
   * - ``[71]``
     - Reserved
     - 0
   * - ``[70:64]``
     - Lower address
     - by request (table below)
   * - ``[127:96]``
     - unused
     - 0

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Request
     - Byte count
     - Lower address
   * - Memory read, MRd or MRdLk (Type ``5'b00000`` or ``5'b00001``,
       whatever the Fmt)
     - the bytes requested, from Length, First DW BE and Last DW BE,
       with 4,096 coded as 0
     - ``[6:2]`` from request address bits ``[6:2]`` (``DW2`` of a 3DW
       header, ``DW3`` of a 4DW one), ``[1:0]`` the offset of the first
       enabled byte in First DW BE (0 when none is enabled)
   * - FetchAdd, Swap (Type ``5'b01100``, ``5'b01101``)
     - ``4 * Length``, the operand size
     - 0
   * - CAS (Type ``5'b01110``)
     - ``2 * Length``, the operand size
     - 0
   * - I/O, configuration and every other non-posted request
     - 4
     - 0

The byte count of a memory read follows the PCIe Base Specification, Completion
Rules and Data Return for Read Requests.

Completions to the crossbar (north, shared)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``xbar_cpl_valid``
     - out
     - A UR completion is presented. Registered.
   * - ``xbar_cpl_data[127:0]``
     - out
     - The completion (table above).
   * - ``xbar_cpl_port[1:0]``
     - out
     - The port whose request it answers.
   * - ``xbar_cpl_ready``
     - in
     - The crossbar accepts the completion at this edge.

The four ports share the stream by round robin. Once presented, a completion is
held stable until accepted. A port waits for at most three other completions
while it has one pending. The completions of one port leave in the order of its
requests. ``xbar_cpl_ready`` must not depend on any ``xbar{p}_ready``.

AHB-Lite slave (north)
----------------------

The slave follows AMBA AHB-Lite on ``hclk``: ``ahb_hsel``, ``ahb_haddr``,
``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``, ``ahb_hprot``,
``ahb_hwdata`` and ``ahb_hready`` in; ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata`` out. ``ahb_hburst`` and ``ahb_hprot`` are ignored. A transfer is
a NONSEQ or SEQ with ``ahb_hsel`` high, taken when ``ahb_hready`` is high.

* Writes have no wait state. Reads have wait states (currently one), and a
  master must follow ``ahb_hreadyout``.
* A transfer with ``ahb_hsize`` other than word, an address not a multiple of
  4, or an address that is not in the map gets the two-cycle ERROR response.
  Writes to read-only registers are ignored with OKAY.
* ``ahb_hrdata`` is 0 except during the last cycle of a read's data phase.
  Like ``ahb_hreadyout``, it is gated by ``hrst_n``.
* ``ahb_hready`` is the bus's ready. The interconnect drives it high while no
  data phase is in progress, including during ``hrst_n``, unless a data phase
  of this slave is pending.
* While ``hrst_n`` is low, ``ahb_hreadyout`` is low. A flag that ``hrst_n``
  does not clear records, at every edge where ``ahb_hready`` is high, whether a
  transfer was addressed to the slave. If a data phase is pending when
  ``hrst_n`` rises, it is answered with ERROR and not performed. An address
  phase in the first cycle after ``hrst_n`` rises is performed.
* Registers marked *core* in the map live in the ``core_clk`` domain. An access
  to one of them is answered with ERROR, and not performed, if ``core_rst_n``
  is low at the ``hclk`` edge that ends its address phase, or, for a read, at
  the edge that ends its wait state.

Register map
~~~~~~~~~~~~

Addresses are byte offsets in ``ahb_haddr[11:0]``; ``ahb_haddr[31:12]`` is
ignored. Port ``p``'s block starts at ``0x100 + 0x80 * p``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 14 36

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - hclk
     - 0x4C465501
     - constant
   * - 0x004
     - ``FREEZE_ENABLE``
     - RW
     - hclk
     - 0x0000000F
     - ``[3:0]`` port ``p`` freezes while its registered link is down and
       this bit is 1
   * - 0x008
     - ``LINK_STATUS``
     - RO
     - core
     - 0
     - ``[3:0]`` registered link-up of each port
   * - p + 0x00
     - ``TIMEOUT``
     - RW
     - hclk
     - 0x00000400
     - ``[15:0]`` timeout, 0 never; ``[16]`` ``SCALE``, unit of the
       timeout: 0 for 64 ``core_clk`` cycles, 1 for 4,096
   * - p + 0x04
     - ``COMPLETER_ID``
     - RW
     - hclk
     - 0
     - ``[15:0]`` Completer ID for the port's UR completions
   * - p + 0x08
     - ``PORT_STATUS``
     - RO
     - core
     - 0x00000004
     - ``[2:0]`` state, ``[3]`` registered link-up, ``[4]`` snapshot valid,
       ``[5]`` synced, ``[13:8]`` TLPs held, ``[25:16]`` flits held
   * - p + 0x0C
     - ``COUNTER_CLEAR``
     - WO
     - core
     - 0
     - ``[5:0]`` a 1 clears that counter; reads 0. A clear takes effect at
       the second ``core_clk`` edge after the ``hclk`` edge that ends the
       write's data phase, so a read issued directly behind the write may
       return the count from before the clear.
   * - p + 0x10 to p + 0x24
     - ``COUNTER0`` to ``COUNTER5``
     - RO
     - core
     - 0
     - 32-bit event counts, wrapping (table below)
   * - p + 0x40
     - ``SNAP_LIMIT_P``
     - RO
     - core
     - 0
     - ``[7:0]`` posted header limit, ``[27:16]`` posted data limit
   * - p + 0x44
     - ``SNAP_LIMIT_NP``
     - RO
     - core
     - 0
     - non-posted, same layout
   * - p + 0x48
     - ``SNAP_LIMIT_CPL``
     - RO
     - core
     - 0
     - completion, same layout
   * - p + 0x4C
     - ``SNAP_CONSUMED_P``
     - RO
     - core
     - 0
     - ``[7:0]`` posted header consumed, ``[27:16]`` posted data consumed
   * - p + 0x50
     - ``SNAP_CONSUMED_NP``
     - RO
     - core
     - 0
     - non-posted, same layout
   * - p + 0x54
     - ``SNAP_CONSUMED_CPL``
     - RO
     - core
     - 0
     - completion, same layout
   * - p + 0x58
     - ``SNAP_SEQ``
     - RO
     - core
     - 0
     - ``[11:0]`` next transmit sequence number, ``[27:16]`` acknowledged
   * - p + 0x5C
     - ``SNAP_QUEUE``
     - RO
     - core
     - 0
     - ``[8:0]`` head flit pointer (start flit of the oldest held TLP, equal
       to the tail pointer when no TLP is held),
       ``[24:16]`` tail flit pointer (where the next flit will be written),
       ``[31:26]`` TLPs held

Every other offset is unmapped. Unused bits read 0. The snapshot registers show
the values copied at the last freeze. They are cleared by a core reset and keep
their values otherwise. The snapshot-valid bit of ``PORT_STATUS`` is set by the
load at the freeze edge and cleared on entry to FROZEN and to REPLAY, so it is 0
between the freeze vector edge and the load, and after a resume. The TLPs and
flits held in ``PORT_STATUS`` count what is in the hold queue only. Up to two
flits that have been taken from the crossbar but still sit in the ingress
capture and skid registers are not counted, which shows only while egress is
stalled.

.. list-table::
   :header-rows: 1

   * - Counter
     - Counts
   * - 0
     - freezes (entries to FROZEN)
   * - 1
     - TLPs sent from the hold queue in REPLAY and wholly accepted,
       including TLPs that arrived during REPLAY and late TLPs from ABORT
   * - 2
     - timeouts (entries to ABORT from FROZEN)
   * - 3
     - posted TLPs and completions dropped by an abort
   * - 4
     - UR completions accepted by the crossbar
   * - 5
     - TLPs wholly accepted by the port, in any state

Pass-through bus (west to east)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Description
   * - ``ftw_data[511:0]``, ``ftw_ctrl[7:0]``
     - in
     - The neighbour's crossbar bus, on ``ft_clk``. ``ftw_ctrl[0]`` marks a
       valid beat.
   * - ``fte_data[511:0]``, ``fte_ctrl[7:0]``
     - out
     - The same bus two ``ft_clk`` cycles later.

``fte_ctrl`` equals ``ftw_ctrl`` two edges earlier. When ``fte_ctrl[0]`` is
high, ``fte_data`` equals ``ftw_data`` two edges earlier. The data stages load
only on a valid beat, so ``fte_data`` otherwise holds the last valid beat.
``ft_rst_n`` clears both control stages; the data stages are not reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - The port accepts a TLP's end flit on the edge that loads the snapshot
     - The TLP counts as wholly accepted. The snapshot holds the credits and
       sequence number after it, and it is not replayed or aborted.
   * - A credit limit or acknowledge update at any state, including the edge
       of a freeze or a resume
     - Taken. A resume restores only consumed counts and the next transmit
       sequence number, never limits or the acknowledged sequence number.
   * - Link drop during REPLAY
     - FROZEN and a new snapshot. The timeout count starts again only if a TLP
       was wholly accepted in that REPLAY. The unfinished replayed TLP is
       replayed whole later.
   * - Link-up during ABORT, the pin rising before edge ``e``
     - A start flit taken from the crossbar at edge ``e + 3`` or later is late
       and reaches the port after the TLPs ahead of it are resolved. One taken
       at edge ``e - 1`` or earlier is aborted. Either outcome is legal for
       one taken at ``e``, ``e + 1`` or ``e + 2``. Later arrivals never keep
       the port in ABORT.
   * - Link drop during ABORT after a link-up, before the hand-over
     - The TLPs ahead of the first late TLP are aborted. At the hand-over the
       port enters REPLAY and, with ``FREEZE_ENABLE[p]`` set, FROZEN on the
       next edge with a new snapshot and the timeout count started at the
       hand-over. The late TLPs reach the port in crossbar order once the link
       returns, or are aborted after a whole timeout in FROZEN.
   * - Timeout expiry and registered link-up with a valid snapshot on the same
       edge
     - REPLAY.
   * - A start flit accepted on the edge where DOWN, ABORT or REPLAY hands over
       to RUN
     - The TLP reaches the port in crossbar order, after every queued TLP.
   * - Link pulse of one or two cycles
     - A full freeze: egress stops, the snapshot is loaded, and REPLAY starts
       on a later edge than the load.
   * - AHB write to ``TIMEOUT`` of a port that is timing out, including a
       change of ``SCALE``
     - Takes effect at the next ``core_clk`` edge after the write's data
       phase, against the time already counted. The port aborts
       within 70 cycles if the new timeout, in the new unit, is at or below
       that time. A port that has entered ABORT stays in ABORT. A write that
       takes effect inside the abort window of the old value may find the
       port still FROZEN or already in ABORT (the order is free).
   * - ``hrst_n`` alone while a port is FROZEN
     - ``TIMEOUT`` returns to 0x400 and ``SCALE`` to 0, and the port's timer
       goes on counting. The port aborts within 70 cycles of the reset if 1,024
       units of 64 cycles have already been counted.
   * - Counter read in the cycle it increments
     - The old or the new value, never a mix of the two (the order is free).
   * - Counter clear and an event on the same ``core_clk`` edge
     - The counter reads 1 afterwards.
   * - Writes of 1 to the same ``COUNTER_CLEAR`` bit in consecutive ``hclk``
       cycles
     - They act as one clear, taken after the first write.
   * - Two or more ports with a UR completion pending
     - Round robin, starting after the port last granted.
   * - ``xbar_cpl_ready`` low
     - ``xbar_cpl_valid``, data and port held; the ports' aborts wait.
   * - Core reset in the middle of a TLP in or out
     - ``xbar{p}_ready`` low at once. The TLP in is dropped whole. The TLP out
       is unfinished and the port discards it. Every queued TLP is lost.
   * - ``hrst_n`` during an AHB data phase
     - ``ahb_hreadyout`` low during the reset, then ERROR; the transfer is not
       performed.
