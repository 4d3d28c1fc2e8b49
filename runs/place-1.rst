place-1: first placement
========================

RTL of commit 4be7b0b (``INDEX_SLOTS`` 24), flow scripts as first committed in
8aa2f4f. Detailed placement completed. The flow's report::

    clock register_inputs wns_ps tns_ps failing
    core_clk 33637 -269.1 -93281.7 1240
    ft_clk 3120 82.9 0.0 0
    hclk 624 116.8 0.0 0

Every failing endpoint started at an input pin: ``egr{p}_ready`` or
``xbar_cpl_ready`` (500 ps budgets), one at ``upd3_kind`` (-1.4 ps). No
register-to-register path failed. The worst path ran from ``egr3_ready``
through an inverter, OR3, OR4, OR5, twelve OR3 and an XOR into
``u_port3.u_counters.count[63]``: the acceptance was an operand of the 32-bit
counter's increment, and synthesis built it into the ripple carry. The same
held for the consumed credit counts, the non-posted reservation, the index's
flit count and the abort cursor (-100 to -218 ps).

Fix (commit 5cd282d): the ready pins drive only the output registers' selects
and registered copies of the acceptance; the arithmetic works from those and
from values formed for both outcomes; ``upd{p}_*`` is captured at the boundary.
The bench passed before and after, and a lockstep run of the old and new slice
over 2.4 million cycles showed no difference at the ports. See ``place-2``.
