Timing constraints
==================

Coniston-LFU is timed in two modes, each with its own SDC in ``constraints/``:
``coniston_lfu_func.sdc`` for the functional mode and ``coniston_lfu_shift.sdc``
for scan shift. The flow reads ``flow/coniston_lfu.sdc``, which is the functional
file with ``scan_en`` left switching (see below). Times are in ps and loads in fF,
as the ASAP7 libraries are.

Clocks
------

In the functional mode the three clock pins carry their own clocks. All three come
from the switch PLL with their rising edges aligned, so every path between
``core_clk`` and ``hclk`` is timed single cycle on the 1 ns edge pair, with no
exception, and each path takes the uncertainty of its capture clock. There are no
functional paths between ``ft_clk`` and the other two.

========== ====== ================= ================ ========================
clock      period setup uncertainty hold uncertainty sinks
========== ====== ================= ================ ========================
core_clk   1000   30                8                port slices, SRAMs
hclk       4000   120               8                ``u_ahb_regs``
ft_clk     1000   30                8                ``u_passthru``
scan_clk   10000  300               8                every flop (shift only)
========== ====== ================= ================ ========================

Clock pins may see at most 60 ps of slew (``set_max_transition -clock_path``) in
both modes. Sign-off holds ASAP7 trees to that at TT, and we ask it of the tree at
every corner, SS included, so that the limit is met by construction rather than by
the corner it is judged at. ``scripts/clock_slew.tcl`` measures every clock tree pin
against it at SS, TT and FF.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF.
Cells and nets are derated by 5% early and late. The SRAM has a typical view only,
so ``fakeram_256x128`` gets 10% on its own delays.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers: the SDC
sources ``/opt/signoff/sdc.tcl`` and uses ``at_mean_arrival``, which gives
``-clock`` alone before the tree is built and adds a ``-reference_pin`` after it.
Every minimum delay is 0. The budgets of the crossbar, egress, update, AHB and
pass-through interfaces are the specification's limits. The reset and scan
budgets are our own and are derived here, following *Coniston-LFU plan*, section
Budgets.

The reset of each domain comes from the switch's reset controller, released on
that domain's clock.

``core_rst_n`` has 200 ps. It reaches every core flop through its synchronous reset
gate, and it also gates each ``xbar{p}_ready`` directly, so a pin-to-pin path runs
from ``core_rst_n`` to ``xbar{p}_ready``. Both ends count from the same mean
arrival, so the clock latency cancels and the path has
1000 - 200 - 450 - 30 = 320 ps. The longest such path, to ``xbar0_ready`` or
``xbar3_ready``, runs about 100 um along the north band from the middle of the
edge and back, and needs about 150 ps at SS.

``hrst_n`` has 1600 ps, the same as the AHB inputs that it qualifies. It gates
``ahb_hreadyout`` directly, and that pin-to-pin path has
4000 - 1600 - 1600 - 120 = 680 ps for a few um of wire between neighbouring
north pins. Its 300 or so ``hclk`` flops get 2280 ps.

``ft_rst_n`` has 400 ps. It resets the control flops of both pass-through stages,
which sit in the west and east columns, so its wire is the longest of any input:
about 140 um from the middle of the north edge to a corner and up to 137 um down
the column. That leaves 1000 - 400 - 30 = 570 ps for about 280 um of buffered
wire, against about 260 ps that the stage-to-stage path of the same length takes.

The scan ports carry the chains, 0 to 12 on ``core_clk``, 13 and 14 on ``ft_clk``
and 15 on ``hclk``. In the functional mode ``scan_en`` is 0, but the last flop of
each chain still drives its ``scan_out``, so each scan port is timed on its chain's
clock. Chains 0 to 14 take the crossbar's 500 ps in and 450 ps out, because their
pins sit among the crossbar pins on the north edge and every chain starts and ends
near that edge. Chain 15 takes the AHB budget of 1600 ps.

In shift the tester drives every input and strobes every output on ``scan_clk``.
We give it 3000 ps each way, 30% of the period, which leaves 6700 ps for the
longest pin-to-flop or flop-to-pin path. The neighbouring blocks shift too, so the
functional ports need nothing tighter there.

``scan_en`` has 300 ps in the flow only. Sign-off holds it by case analysis, at 0
in the functional mode and 1 in shift. The flow leaves it switching on
``core_clk``, so that the scan-in paths get hold repair at every corner and the
enable is buffered into a tree that reaches all 12,000 or so scan flops within
1000 - 300 - 30 = 670 ps, minus the flop's own setup.

================ ======== ===== ====== ============================================
port             clock    input output path that sets it
================ ======== ===== ====== ============================================
core_rst_n       core_clk 200          pin to ``xbar{p}_ready``
hrst_n           hclk     1600         pin to ``ahb_hreadyout``
ft_rst_n         ft_clk   400          north pin to a pass-through column
scan_in[14:0]    chain's  500          north pin to the first flop of the chain
scan_out[14:0]   chain's        450    last flop of the chain to the north pin
scan_in[15]      hclk     1600         north pin to the first flop of the chain
scan_out[15]     hclk           1600   last flop of the chain to the north pin
scan_en          core_clk 300          buffer tree to every scan flop (flow only)
all but link     scan_clk 3000  3000   tester, shift mode
================ ======== ===== ====== ============================================

Exceptions
----------

Every exception has its reason written above it in the SDC. There are no
blanket false paths or clock groups.

================================= ========= =====================================
exception                         modes     reason
================================= ========= =====================================
``set_max_delay 250`` from        func,     ``link{p}_up`` is asynchronous; the
``link*_up``, ignoring latency    shift     bound catches a change on the next
                                            edge at the latest
``set_false_path -hold`` from     func,     the synchroniser resolves a late
``link*_up``                      shift     change
``set_case_analysis 0 scan_en``   func      shift is off in the functional mode
``set_case_analysis 1 scan_en``   shift     shift is on for the whole mode
================================= ========= =====================================

OpenSTA passes no rising clock edge through an ICG whose test enable is held at
1, so the project's own checks and the hand-off views do not take the shift
mode's case on ``scan_en`` as written. They move it to the scan enable pins of
the registers, which holds shift on and leaves every clock gate open, and the
standalone shift SDC of the views states it in that form (``scripts/README.rst``).
The sign-off command times the gated registers in shift from the SDC as it is.

The 250 ps bound is the specification's limit. Both
synchroniser stages sit beside the link pins on the south edge, so the path is one
port buffer and a few um of wire.
