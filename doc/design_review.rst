Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete case,
and the plan carries its fix. A second set of cases, found later by reading
the plan and the requirements, follows in the second table. The test or run
column names the bench run (``+test=NAME``) or the sign-off check that covers
the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 258-flit posted write is cut by a freeze after 100 flits. If the
       freeze waited for a TLP boundary, the port's low ready would fill the
       skids, a non-posted read behind it would never enter the queue, and
       the timeout would find an empty queue and return no UR.
     - high
     - Every TLP is written to the queue as it bypasses and released only
       when its end flit is taken. Egress stops at once; the port discards
       the unfinished TLP, which is replayed whole or aborted.
     - bench ``freeze_long``, ``abort``; Murphi message model
   * - R2
     - With a 1 ns bound on the link pin, a change at 0.99 ns lands in the
       setup window of edge 2 and the freeze takes six edges.
     - high
     - Both synchroniser stages beside the south pins, the pin-to-stage path
       bounded at 250 ps. Resume table corrected to five edges, six with the
       read-slot wait.
     - sign-off timing (``max_delay_ns``); bench ``link_phase``
   * - R3
     - A one-cycle link-down pulse loads the snapshot on the same edge that
       REPLAY starts, so replay restores an older or random snapshot and
       credits jump.
     - high
     - Snapshot-valid flop set by the load; REPLAY only on a later edge;
       snapshot clock gates open during core reset.
     - bench ``link_pulse``; gate-level runs from random start states
   * - R4
     - A registered ready accepts a flit on the first edge of a core reset,
       and an AHB read during a core reset returns reset values with OKAY.
     - high
     - ``xbar{p}_ready`` and ``ahb_hreadyout`` gated by their domain's reset;
       core-side registers answer ERROR during a core reset.
     - bench ``resets``; sign-off timing of the reset-to-ready path
   * - R5
     - Twenty-five logic levels do not fit 1 ns at SS.
     - high
     - At most 16 levels, LVT first, separate stages for the credit check,
       egress mux and read-back muxes.
     - placed timing at SS (run records); SLVT share script
   * - R6
     - The hclk tree is about 170 ps shorter than core_clk's, so hold fails
       at FF on configuration paths and reads lose setup.
     - medium
     - hclk root delayed to core_clk's mean insertion; offset at most 30 ps.
     - skew and insertion script per corner; hold at FF in sign-off
   * - R7
     - The SRAM clock pins, clocked 50 ps early, sat outside the 80 ps skew
       budget.
     - medium
     - Macro clock pins balanced with the registers and counted in the skew;
       their 50 ps hold met by repair.
     - skew script; hold at FF; hold-buffer share script
   * - R8
     - A 280 by 140 um core cannot reach 54% with the planned cells.
     - medium
     - First floorplan from the scan netlist plus 15% (about 270 by 135 um);
       outline set again at RTL freeze.
     - floorplan check in CI; utilization on the final layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The port takes the end flit of TLP A on the edge that loads the
       snapshot, while the live registers still show A unfinished. A is
       replayed and received twice, or answered with a UR as well.
     - high
     - The snapshot loads next-state values, and credits are consumed and
       the slot released on that same edge.
     - bench ``freeze_edge``
   * - S2
     - TLPs that the port wholly accepts between the pin's fall and the
       egress stop are held by nobody if the port may drop its buffers.
     - high
     - Egress rule: a wholly accepted TLP belongs to the port's data link
       layer, which keeps it until acknowledged and retransmits it. The unit
       never replays it.
     - bench ``freeze_edge`` (port model keeps and counts them)
   * - S3
     - A non-posted TLP without credits at the head of a port's single
       stream blocks completions behind it; two endpoints reading each other
       deadlock.
     - high
     - Non-posted credits are exported to the crossbar, which reserves them
       before sending a non-posted TLP.
     - bench ``credits``
   * - S4
     - A TLP cut by a freeze and then aborted leaks its credits; a resume
       overwrites a newer limit with the snapshot's.
     - high
     - Credits are consumed only when a TLP is wholly accepted; resume
       restores consumed counts and sequence number only; limits follow
       updates in every state.
     - bench ``abort``, ``credits``
   * - S5
     - A core reset alone clears the consumed counts while the link partner
       keeps its totals, so the unit overruns the receiver.
     - high
     - After a core reset the port is unsynced until the egress port reloads
       consumed counts and sequence number and sends the sync update.
     - bench ``resets``
   * - S6
     - An AHB transfer that meets ``hrst_n`` ends with OKAY but is never
       performed.
     - medium
     - A pending-transfer flag not cleared by ``hrst_n``; a pending data
       phase is answered with ERROR after the reset.
     - bench ``ahb``
   * - S7
     - A link that comes up for one cycle and drops again: the reference
       model needed two edges of link-up and missed the second freeze, so it
       and the unit disagreed on what such a pulse does.
     - medium
     - The unit acts on every change of the registered link-up. From FROZEN
       a pulse starts REPLAY and its drop is an ordinary freeze; from DOWN
       it moves the port to RUN and then freezes it. The interface and the
       reference model say so; the RTL needed no change.
     - bench ``link_pulse`` (pulses of 1 to 10 cycles, four phases)
   * - S8
     - An egress port that holds ready low for a long time in RUN: the
       model's liveness check flagged it, so the runs kept stalls short and
       never showed what the interface allows.
     - low
     - The model checks crossbar progress only while egress moves.
     - bench ``credits`` (1,500-cycle stall on every port)
