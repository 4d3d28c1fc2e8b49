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

ECO 1 review
------------

ECO 1 adds the ``SCALE`` bit of ``TIMEOUT`` to the routed release 1.0 block.
The first five cases were found by reading the change against release 1.0.
The rest come from a review of the change by a reviewer who had no part in
it and got only the requirements, the interface specification and the change
(the RTL patch and the plan of the gate-level change).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A port freezes with ``SCALE`` 0 and ``TIMEOUT`` 0x400, and 40 us later
       gets ``SCALE`` 1 and 5,860. A timer that counts on in the new unit from
       625 aborts 2.5 ms early. A 16-bit count of 64-cycle units has
       saturated after 4.19 ms, so a later ``SCALE`` 1 aborts at once. From
       ``SCALE`` 1 and 5,860 at 10 ms, ``SCALE`` 0 and 0xFFFF must abort at
       once.
     - high
     - A second count in units of 4,096 cycles runs beside the 64-cycle count
       from the same freeze edge, and ``SCALE`` picks which one is compared.
       Neither saturates below its scale's longest timeout.
     - bench ``freeze_long`` (ECO part, the three cases); proof
       ``eco1_timer`` in ``make formal``
   * - E2
     - A new flop on a clock leaf reroutes the whole leaf with one more load,
       with 56.7 of 60 ps slew, 72.7 of 80 ps skew and +1.5 ps of hold used.
     - medium
     - The 22 new flops of each port hang on a new leaf buffer of the tree's
       cell, driven from the parent of the leaf that clocks the port's
       ``ticks``. The four ``SCALE`` flops join hclk leaves, whose skew is
       13.9 ps. Slew and arrival of each touched net are recorded before and
       after.
     - own checks ``clock_slew``, ``clock_tree``, ``hold_buffers`` on the ECO
       database; run record ``eco1``
   * - E3
     - Three new flops on a chain turn its polarity and lengthen the load by
       three cycles.
     - medium
     - Each port's 22 flops join the chain of its ``ticks`` counter, which is
       chain 6 for all four ports (798 to 886 flops), and the four ``SCALE``
       flops join the hclk chain (208 to 212), an even number on each, so the
       load grows to 886 cycles (run record ``eco1e``). Releases 2.0 and 2.1
       stitch every chain again (*Coniston-LFU integration*, Scan).
     - own check ``scan_shift`` through all 16 chains
   * - E4
     - The command's mutants are drawn over all modules, so the few new
       expressions are most likely not among them.
     - medium
     - Four planted faults: ``SCALE`` ignored by the timer, not cleared by
       ``hrst_n``, missing from the read-back, stuck at 1.
     - ``faults`` of the ECO's configuration
   * - E5
     - ``nets_rerouted`` counts every net whose shapes differ, so a repair of
       a held neighbour exceeds a bound set from the list alone, and
       ``record`` fails on a configuration with no row.
     - low
     - The bound is the list's nets plus a stated allowance, and each extra
       net is named in the run record. Both configurations are recorded
       before the release run.
     - ``frozen``, ``goals``, ``record`` of the ECO's configuration
   * - E6
     - Found in run ``eco1``: the new logic read the port state flops'
       outputs directly, some 80 um from them, so ``state[1]`` drove 16.2 fF
       and 18 release paths missed setup at SS by up to 45.2 ps.
     - high
     - Each release net that the new logic reads goes through one new buffer
       at its driver (120 taps in the list of commit 47c8091).
     - ``slack`` of the ECO's configuration; run record ``eco1b``
   * - E7
     - Found in runs ``eco1`` and ``eco1b``: the ECO route holds the release
       nets as special nets, and the router ends its passes with no violation
       while its own check then finds corner and end-of-line spacing markers
       between new and held wires (108 in ``eco1b``).
     - high
     - Two causes (run record ``eco1d``): the held nets were shown to the
       router without their wires' patches, which the wire iterator does not
       return (22 of 82 markers of run ``eco1c``), and the router's own via
       patches stop a few nm short of, or level with, a held line end on the
       next track, which it does not weigh. The stage now shows the held
       patches, extends such a rerouted line end 1 nm past the held corner,
       repairs what is left by routing the markers' nets again, and fails on
       any marker. Run ``eco1e``: 86 markers after the first route, none
       after 85 patched line ends and three repair routes, 1 h 45 min in
       all.
     - the stage's own check (run record ``eco1e``); ``routing``, ``drc``
       and ``lvs`` of the ECO's configuration, run ``eco1e``
   * - E8
     - Found by a probe in run ``eco1e``: a wire of another net put 20 nm from
       a clock wire on M3, whose non-default rule asks 36 nm, drew no marker
       from the router's rule check, and the command's routing check notes
       that it holds such nets to the LEF's spacing. Neither judges the clock
       nets' rule.
     - medium
     - ``scripts/eco/ndr_spacing.tcl`` (``make eco1-ndr``) measures it: 24
       pairs of ECO wires nearer than the rule on run ``eco1e``, 31 in the
       release 1.0 database. Not closed: the ECO route sees held clock nets
       as special nets without their rule.
     - ``make eco1-ndr`` (fails on run ``eco1e``); pending rows
       ``routed_eco_insert`` and ``routing_ndr_spacing``
   * - ER1
     - The plan listed the new flops' logic without their clears and enables.
       Built so, a count left at 488 by one outage makes the next freeze with
       ``SCALE`` 1 and ``TIMEOUT`` 100 abort at once.
     - high
     - The gate-level logic is written from the full next state of the RTL
       (clear on core reset and on the freeze edge, step on every 64th frozen
       cycle).
     - ``equiv`` of the ECO's configuration against the resynthesised RTL
   * - ER2
     - The new choice in front of ``timeout_expired`` had no core reset term,
       so with ``SCALE`` 1 the flop could read 1 for one cycle after a reset.
     - medium
     - The ``SCALE`` 1 input is gated by the core reset like the old one.
     - ``equiv``; bench ``resets``
   * - ER3
     - A read-back of ``SCALE`` not tied to the ``TIMEOUT`` read select shows
       bit 16 in ``ID`` (0x4C475501) or during a write's data phase.
     - medium
     - The bit joins the read value ahead of the read-data register's gate,
       with the same word decode as bits 15:0.
     - ``equiv``; bench ``ahb`` (ECO part)
   * - ER4
     - A write of ``TIMEOUT`` that takes effect inside the abort window of
       the old value: the specification did not say whether the abort stands.
     - low
     - The interface says that the order is free there.
     - none needed (the bench accepts either)
   * - ER5
     - The 268 ms limit and the saturation of the long count are out of reach
       of the full bench, so a count that wraps would pass it.
     - medium
     - Proof that the long count equals the 64-cycle count below 4.19 ms and
       saturates, from any state; its control, a count that wraps, fails.
     - ``make formal`` (``eco1_timer``), outside CI
   * - ER6
     - The tree net that the ECO loads more (the parent of a leaf) has only
       buffer inputs as loads, which a clock-pin slew check would not read.
     - low
     - The own slew check reads every pin that the timer places in a clock
       network, buffer inputs included, at SS, TT and FF in both modes.
     - own check ``clock_slew`` on the ECO database
