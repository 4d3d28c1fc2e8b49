Coniston-LFU integration
========================

The switch carries six copies of ``coniston_lfu``, one per cluster of four x4
ports. Each copy is the same hard block: one flat ASAP7 layout of 280.8 by
140.4 um that routes on M1 to M7 and brings its supplies out as M7 straps, so
M8 and M9 are free over the whole block for the switch's power grid. The
crossbar is to the north, the four egress ports to the south, and the
neighbouring cluster's bus crosses from west to east.

Unless a figure says otherwise, it comes from run ``release-2.1``: the flow
and the ECO stage of commit 144d9a7 (four buffers added and one cell sized from
``flow/eco_changes.txt``), then ``make signoff`` of commit 17f8e23 on that
database (``signoff run``, ``make checks`` and ``make views``), followed by
``make views-compare``. Run ``release-2.1 clean``, ``make signoff`` of a clean
checkout of commit 95f82c4, rebuilt the same database and gave the same
figures. Figures marked *measured for this note* were read from the
release-2.1 routed database with OpenROAD and OpenSTA, using the parasitics
that the flow extracted from it at the end of the ECO stage.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 280.8 by 140.4 um (39,424 um2), origin at the south-west corner
   * - Core
     - 2.7 um in from the west and east edges, 1.35 um from the north and
       south edges
   * - Site grid
     - 0.054 by 0.27 um
   * - Pin tracks (M4 and M5)
     - 0.012 + n x 0.048 um in block coordinates
   * - Layers used
     - M1 to M7, nothing on M8 or M9

The block's origin should sit on a multiple of 0.048 um in x and in y, so
that its pins stay on the switch's M4 and M5 tracks.

The block was laid out and analysed in R0, and every copy should be placed
that way. A copy mirrored about its vertical axis (MY) still has the crossbar
to the north and the ports to the south, and its timing does not change, but
its bus then enters on the east edge and leaves on the west, and port 0 is at
the east end. It fits only where the bus runs east to west, and we have run no
IR-drop analysis for it. Rotation, and mirroring about the horizontal axis,
are not allowed. The crossbar, AHB, clock and scan pins are all on the north
edge and must face the crossbar, and the M7 supply straps must run north to
south under the switch's east-west M8 straps.

The west neighbour drives ``ftw_*`` and the east neighbour takes ``fte_*``.
Bit ``i`` of ``ftw_*`` and bit ``i`` of ``fte_*`` are at exactly the same
height (checked on all 520 bits, measured for this note), so between two
copies standing side by side the bus is 520 straight M4 wires across the gap.
With the pass-through budgets (see `Port budgets`_), each block uses at most
450 ps of the 1 ns cycle inside. The remaining 100 ps
pays for the wire across the gap and for any difference between the two
blocks' ``ft_clk`` arrivals. A gap of zero, with the pins touching, has not
been checked for DRC.

Pins
----

North and south pins are on M5, 0.024 um wide and 0.096 um deep. West and east
pins are on M4, 0.096 um deep and 0.024 um tall. Every pin touches the die
edge. Positions are pin centres in block coordinates, measured for this note.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 18 36

   * - Interface
     - Edge
     - Layer
     - Pins
     - Position (um)
   * - ``xbar0_*``
     - north
     - M5
     - 136 in, 21 out
     - x 37.068 to 52.044, 0.096 apart
   * - ``xbar1_*``
     - north
     - M5
     - 136 in, 21 out
     - x 100.956 to 115.932
   * - ``xbar2_*``
     - north
     - M5
     - 136 in, 21 out
     - x 164.796 to 179.772
   * - ``xbar3_*``
     - north
     - M5
     - 136 in, 21 out
     - x 228.636 to 243.612
   * - ``ahb_*``
     - north
     - M5
     - 79 in, 34 out
     - x 123.756 to 134.508
   * - ``hclk``, ``hrst_n``, ``core_rst_n``, ``core_clk``, ``scan_en``,
       ``ft_rst_n``, ``ft_clk``
     - north
     - M5
     - 7 in
     - x 135.612, 137.196, 138.780, 140.412, 141.996, 143.580, 145.212
   * - ``xbar_cpl_*``
     - north
     - M5
     - 1 in, 131 out
     - x 146.220 to 158.796
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - north
     - M5
     - 16 in, 16 out
     - x 159.852 to 162.828, ``scan_in[0]`` first
   * - ``egr0_*``, ``upd0_*``, ``link0_up``
     - south
     - M5
     - 19 in, 136 out
     - x 37.164 to 51.948
   * - ``egr1_*``, ``upd1_*``, ``link1_up``
     - south
     - M5
     - 19 in, 136 out
     - x 101.052 to 115.836
   * - ``egr2_*``, ``upd2_*``, ``link2_up``
     - south
     - M5
     - 19 in, 136 out
     - x 164.892 to 179.676
   * - ``egr3_*``, ``upd3_*``, ``link3_up``
     - south
     - M5
     - 19 in, 136 out
     - x 228.732 to 243.516
   * - ``ftw_ctrl[7:0]``, ``ftw_data[511:0]``
     - west
     - M4
     - 520 in
     - y 3.372 to 137.052, 0.240 or 0.288 apart, ``ctrl[0]`` lowest,
       ``data[511]`` highest
   * - ``fte_ctrl[7:0]``, ``fte_data[511:0]``
     - east
     - M4
     - 520 out
     - the heights of the matching ``ftw_*`` bits

Each port's pins are centred on its slice's SRAM channel, in bit order, and
the clock and reset pins are about 1.6 um apart with ``core_clk`` at the
middle of the north edge. *Coniston-LFU floorplan*, section Pins, gives the
order within each group.

Power
-----

The block's only supply pins are its M7 straps. Each net has 26 of them,
0.544 um wide and 10.8 um apart, running from y = 1.341 to 139.059 um:

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (um)
   * - VDD
     - x = 5.660 + 10.8 n, n = 0 to 25
   * - VSS
     - x = 4.700 + 10.8 n, n = 0 to 25

The IR-drop analysis assumes that the switch runs its M8 straps east to west
across the block and drops vias onto every M7 strap it crosses. With
each net every 21.6 um, the M8 straps must be centred at these heights in
block coordinates:

.. list-table::
   :header-rows: 1

   * - Net
     - M8 strap centres (um)
     - Crossings with our M7
   * - VDD
     - y = 6.75 + 21.6 k, k = 0 to 6
     - 182
   * - VSS
     - y = 17.55 + 21.6 k, k = 0 to 5
     - 156

These crossings are the feed points of the analysis, listed in the sign-off
configuration's power table. ``make power-sources`` writes that list with a
pitch of 21.6 um and an offset of 5.4 um from the core's lower edge. If the
switch's grid has another pitch or offset, the list must be written again
with its figures and the analysis run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop, VDD
     - 0.79% (5.54 mV of 0.70 V)
   * - Static IR drop, VSS
     - 0.86% (5.99 mV)
   * - Power in the analysis
     - 75.5 mW, the bench's workload at TT in func
   * - of which the eight SRAMs
     - 46.8 mW, including 3 mW added to each
   * - Leakage
     - 1.19 mW

The specification's limit of 3% per rail is this block's share of the chip's
budget. The drop in the switch's own grid, from its bumps down to these
crossings, adds to ours, so it must fit in what the chip's budget leaves.

Clocks
------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. To the switch the block therefore looks
like a set of registers clocked that long after the edge at its pin. The
switch balances its trees so that the neighbours' registers see the edge at
the same time as ours, which means reaching our pin earlier by the mean
arrival below. Skew and the mean take the arrival midway between the early and
late derates, and the latest arrival takes the late one (``make checks``,
``scripts/clock_tree.tcl``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Latest arrival (ps)
     - Skew (ps)
   * - core_clk
     - SS / TT / FF
     - 252.7 / 197.4 / 167.8
     - 301.4 / 234.0 / 197.4
     - 63.0 / 49.7 / 42.5
   * - hclk
     - SS / TT / FF
     - 253.4 / 194.8 / 162.2
     - 282.4 / 217.7 / 181.7
     - 17.5 / 14.4 / 12.8
   * - ft_clk
     - SS / TT / FF
     - 241.9 / 187.7 / 158.6
     - 275.9 / 214.3 / 182.2
     - 29.1 / 25.6 / 24.2
   * - scan_clk (shift)
     - SS / TT / FF
     - 251.8 / 196.5 / 166.9
     -
     -

The specification's limits are 80 ps of skew and 350 ps of insertion delay per
domain. The figures come from ``make checks`` on ``release-2.1``. The
scan_clk means are sign-off's own figures for the shift mode. Figures at FF
rest on the SRAM's typical view where an SRAM clock pin is among the sinks,
and are estimates there.

hclk is core_clk divided by 4 at the top, with each rising edge of hclk on a
rising edge of core_clk. Paths between the two clocks are timed single cycle
on the 1 ns edge pair, with no multicycle path, so the block assumes no offset
between the two pins: both clocks are created without source latency. Inside,
hclk's root carries a chain of eight ``BUFx4`` so that its mean arrival matches
core_clk's. It is 0.7 ps later than core_clk's at SS, and 2.7 and 5.6 ps
earlier at TT and FF (limit 30 ps either way).
Whatever offset the switch leaves between the two pins comes out of the hold
slack of the register paths between them, which on this layout is at least
+16.4 ps from hclk to core_clk and +37.9 ps from core_clk to hclk, both at FF
and after the 8 ps hold uncertainty. The hclk edge at its pin may therefore be
at most 16 ps early or 37 ps late against the core_clk edge. Setup on these
paths has at least +90.0 ps at SS. These slacks were measured for this note.

ft_clk comes from the same PLL on the neighbour's branch, at any fixed phase
to core_clk. No functional path joins it to the other two clocks, so only its
arrival against the two neighbours on the bus matters (see `Outline and
orientation`_).

The constraints drive every input, the clock pins included, from a
``BUFx4_ASAP7_75t_R``. The switch's clock drivers should give an edge at least
as fast as that at each pin. A slower edge delays the whole tree, and the 60 ps
clock-path transition limit of the constraints starts at the pin. The figures
below were measured for this note, rise and fall taken together.

.. list-table::
   :header-rows: 1

   * - Pin
     - First cell inside
     - Load at the pin (fF)
     - Transition at the pin, SS / TT / FF (ps)
   * - ``core_clk``
     - ``BUFx16f_ASAP7_75t_SL``
     - 2.0 to 3.1
     - 19.8 / 13.4 / 10.2
   * - ``hclk``
     - ``BUFx4_ASAP7_75t_SL``
     - 0.9 to 1.2
     - 16.0 / 10.2 / 7.3
   * - ``ft_clk``
     - ``BUFx16f_ASAP7_75t_SL``
     - 2.0 to 3.2
     - 20.0 / 13.5 / 10.3

In shift the switch drives all three pins from one 100 MHz test clock, which
the shift constraints create as ``scan_clk`` on the three pins with no offset
between them. No scan chain crosses domains, so an offset between the pins in
shift only moves the ports of the late domain against the tester's budgets.

Resets
------

Every reset is active low and synchronous to its own clock, so all three
clocks must run while any reset is low. Each reset may be asserted alone or
with the others, at any time.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum low time
     - Effect alone
   * - ``core_rst_n``
     - 8 core_clk cycles
     - Every port goes to DOWN and unsynced, its queue and index are emptied
       (the TLPs it held are lost), and credits, sequence numbers, snapshot
       and counters are cleared. Egress and completion outputs go idle.
       ``xbar{p}_ready`` is low from the moment the pin is low. AHB accesses
       to core-side registers are answered with ERROR while it is low. The
       configuration in the hclk domain and the pass-through bus are kept.
   * - ``hrst_n``
     - 2 hclk cycles
     - The configuration registers return to their reset values, which the
       ports use from the next edge. ``ahb_hreadyout`` and ``ahb_hrdata`` are
       low while it is low, and a transfer pending at the reset is answered
       with ERROR afterwards. Port states and counters are kept.
   * - ``ft_rst_n``
     - 2 ft_clk cycles
     - Both pass-through control stages are cleared, so ``fte_ctrl`` is 0
       after the first edge. The data stages keep their contents.

The core reset's eight cycles span two hclk edges, so that the AHB slave
sees it and the counter clear handshake between the clocks is cleared on both
sides. The reasons for the other lengths, and what the ports do around a
reset, are in *Coniston-LFU interface*, section Clocks and resets.

At power-up:

#. Hold all three resets low from power-on.
#. Start the three clocks, with hclk from the divider aligned to core_clk.
#. Keep each reset low with its clock running for at least its minimum length.
#. Release the resets in any order, each on its own clock.
#. After ``core_rst_n`` rises, each egress port must load its consumed counts
   and next transmit sequence number, send its limits and acknowledged
   sequence number, and send the update of kind 15. Until then that port's
   ``xbar{p}_ready`` stays low and it sends nothing.

Until the first clock edge with its reset low, a register holds whatever
state power-up gave it. ``xbar{p}_ready``, ``ahb_hreadyout`` and
``ahb_hrdata`` are gated by their reset and are low at once, but
``egr{p}_valid``, ``xbar_cpl_valid`` and ``fte_ctrl`` are unknown until that
first edge, and the neighbours must ignore them until then.

Port budgets
------------

Budgets are in ps from the mean clock arrival at the block's registers (see
`Clocks`_). An input budget is the time the switch may use outside the block,
and an output budget is the time it needs after the block's pin. Every minimum
delay is 0, every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
carries 10 fF. The switch's drivers must be no weaker and its loads no
heavier.

.. list-table::
   :header-rows: 1
   :widths: 16 10 27 10 27 10

   * - Interface
     - Clock
     - Inputs
     - Input (ps)
     - Outputs
     - Output (ps)
   * - Crossbar TLPs in
     - core_clk
     - ``xbar{p}_valid``, ``_data``, ``_sop``, ``_eop``, ``_class``,
       ``_last_dw``, ``_poison``
     - 500
     - ``xbar{p}_ready``, ``_nph_avail``, ``_npd_avail``
     - 450
   * - UR completions
     - core_clk
     - ``xbar_cpl_ready``
     - 500
     - ``xbar_cpl_valid``, ``_data``, ``_port``
     - 450
   * - AHB-Lite
     - hclk
     - ``ahb_*``
     - 1600
     - ``ahb_*``
     - 1600
   * - Port TLPs out
     - core_clk
     - ``egr{p}_ready``
     - 500
     - ``egr{p}_valid``, ``_data``, ``_sop``, ``_eop``, ``_class``,
       ``_last_dw``, ``_poison``
     - 450
   * - Updates
     - core_clk
     - ``upd{p}_*``
     - 400
     -
     -
   * - Pass-through
     - ft_clk
     - ``ftw_*``
     - 550
     - ``fte_*``
     - 550
   * - Resets
     - own clock
     - ``core_rst_n``, ``hrst_n``, ``ft_rst_n``
     - 200, 1600, 400
     -
     -
   * - Scan, chains 0 to 12
     - core_clk
     - ``scan_in[12:0]``
     - 500
     - ``scan_out[12:0]``
     - 450
   * - Scan, chains 13 and 14
     - ft_clk
     - ``scan_in[14:13]``
     - 500
     - ``scan_out[14:13]``
     - 450
   * - Scan, chain 15
     - hclk
     - ``scan_in[15]``
     - 1600
     - ``scan_out[15]``
     - 1600
   * - Shift mode
     - scan_clk
     - every input except the clocks, ``scan_en`` and ``link{p}_up``
     - 3000
     - every output
     - 3000

``link{p}_up`` is asynchronous and has no budget outside the block. Inside,
the path from the pin to the first synchroniser stage is bounded at 250 ps in
both modes. ``scan_en`` has no budget in either mode. It is held at 0 in func
and at 1 in shift, so sign-off does not time it, and `Scan`_ gives the timing
of its tree. Only the shift Liberty models carry arcs on it (see `Hand-off
views`_).

Scan
----

There are 16 chains, each inside one clock domain, so that no chain crosses
trees of unequal insertion. All 11,851 flops are on a chain. The chains
start at ``scan_in[k]`` and end at ``scan_out[k]``, each through its own port
buffer, and both ends of every chain are near the scan pins on the north
edge. Lengths, domains and polarity were measured for this note by following
each chain in the database. The lengths agree with the flow's scan chain
report, and lengths and polarity with ``scripts/scan_shift.py`` in ``make
checks``, which traced each chain in the final database and then shifted 881
cycles through every chain with no error. An inverting chain gives at ``scan_out`` the complement of the bit
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Where
     - Inverting
   * - 0, 4, 5, 7, 10
     - core_clk
     - 815
     - strips of the port slices, west to east
     - yes
   * - 1, 3, 6
     - core_clk
     - 816
     - strips of ports 0 and 1
     - no
   * - 2, 8, 11
     - core_clk
     - 814
     - strips of ports 0, 2 and 3
     - no
   * - 9, 12
     - core_clk
     - 817
     - strips of ports 2 and 3
     - yes
   * - 13
     - ft_clk
     - 520
     - west pass-through column
     - no
   * - 14
     - ft_clk
     - 520
     - east pass-through column
     - no
   * - 15
     - hclk
     - 212
     - AHB slave
     - no

A scan load therefore takes 817 test clock cycles, about 8.2 us at 100 MHz.

``scan_en`` feeds every scan flop and the test enable of every clock gate
through a buffer tree. Sign-off holds it constant in each mode, so its
changes are timed only by the flow, which treats it as a core_clk input
arriving up to 300 ps after the edge at the registers' mean arrival. On this
layout the tree takes at most 490, 393 and 340 ps from the pin to the last of
its 11,902 enables (11,851 scan flops and 51 clock gates) at SS, TT and FF,
and that budget is met with +58.7 ps to spare at SS. Its shortest path has
+23.0 ps of hold slack at FF. These figures were measured for this note with
the flow's constraints. The switch may therefore change ``scan_en`` in any
cycle, as long as the change reaches the pin between 0 and 300 ps after the
edge, counted as for the port budgets. With the 100 MHz test clock, a
``scan_en`` launched from a test-clock register in the switch meets this with a
wide margin.

The capture cycle (``scan_en`` at 0 on the test clock) is not a sign-off
mode of its own. Its paths are the functional ones, which are timed at 1 GHz
through the same trees.

SRAM
----

Each port's hold queue is two ``fakeram_256x128`` macros, eight in all, from
the ASAP7 platform. The macro's Liberty view has one typical corner only. We
use it at every corner with 10% added to its own delays in each direction, so
every timing figure on a path through a macro, and every power and IR-drop
figure, is an estimate. The IR-drop analysis counts each macro with 3 mW on
top of its Liberty power.

The platform has no layout for the macro, so the block's GDS holds
``fakeram_256x128`` as an empty cell, and the switch must merge its own
memory layout under that name. The block was placed and routed against the
platform's abstract of the macro. That abstract blocks M1 to M4 over the
macro and brings VDD and VSS out as M4 stripes across its whole width, which
our M5 straps drop onto, and its signal pins are on one long edge on M4
(*Coniston-LFU floorplan*, sections The SRAM row and Power grid). A memory
that replaces it must have the same outline, pins and supply stripes, or the
block must be laid out again.

Hand-off views
--------------

``make views`` writes the views for the switch into ``build/views/`` from the
final database, and then reads each of them back against the ports of the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - View
     - File
     - Contents
   * - GDS
     - ``coniston_lfu.gds``
     - The routed block as the flow streamed it, with ``coniston_lfu`` as its
       only top cell. The platform has no layout for the SRAM, so the cell
       ``fakeram_256x128`` that the eight macro instances refer to is empty.
       The switch must merge its own memory layout under that name (see
       `SRAM`_).
   * - LEF
     - ``coniston_lfu.lef``
     - Abstract of the block: the outline, the signal pins as in `Pins`_,
       VDD and VSS as M7 pins on the 26 straps of each net, and one
       obstruction over the whole outline on each of M1 to M7. Nothing on M8
       or M9.
   * - Netlist
     - ``coniston_lfu.v``, ``coniston_lfu_pwr.v``
     - Verilog of the routed block. The first leaves out the taps, fill and
       decap cells, which have no signal pin. The second keeps every
       instance and connects VDD and VSS.
   * - SPEF
     - ``coniston_lfu.spef``
     - The flow's extraction of the routed block. The platform has one set
       of extraction rules, so it serves SS and FF alike.
   * - SDC
     - ``coniston_lfu_func_ss.sdc``, ``coniston_lfu_func_ff.sdc``,
       ``coniston_lfu_shift_ss.sdc``, ``coniston_lfu_shift_ff.sdc``
     - The constraints of each mode at SS and at FF, standing alone. Every
       port budget is counted from the edge at the block's clock pin. The
       clock arrival inside the block at that corner is added to each input
       delay and taken from each output delay, so the SS and FF files
       differ. Each file lists the arrivals it used in its header. The shift
       files hold shift on with ``set_case_analysis 1`` on the SE pins of the
       11,851 scan flops, not on ``scan_en``.
   * - Liberty
     - ``coniston_lfu_<mode>_<corner>_max.lib`` and ``_min.lib`` for
       ``func_ss``, ``func_ff``, ``shift_ss`` and ``shift_ff``
     - A late and an early timing model of the block's ports for each mode
       and corner, to be read together with ``read_liberty -max`` and
       ``read_liberty -min``. The clock pins carry no driving cell, because
       the switch times its own clock drivers into the block's pins.

OpenSTA passes no rising clock edge through a clock gate whose test enable is
held at 1, so a shift SDC that held ``scan_en`` at 1 would leave the registers
behind the 51 gates untimed. The case on the SE pins holds shift on and leaves
every gate open. A reader that times the block flat, from the netlist and the
SPEF, must therefore read the shift SDC as it stands and must not hold
``scan_en`` at 1 into the block from its own constraints. With the pin free,
the shift models get setup and hold arcs on ``scan_en`` from the gates' test
enables. Flat timing has no budget on the pin, so these arcs keep the writer's
nominal values.

OpenSTA writes a block model from nominal delays, since its model writer
ignores ``set_timing_derate``, and gives each output one clock-to-output table
taken from the late path. On ``release-2.1`` such models of func at SS were
off flat timing by up to 43.8 ps in setup slack and 81.7 ps in hold slack. We
therefore start from the nominal model and move its arcs port by port until the
model, timed in a wrapper with the same SDC, gives the same setup and hold
slack, rise and fall, as flat timing of the routed block with its parasitics and the SDC's
derates (0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the
SRAM). Input setup and hold constraints move in both files. Output delays move
later in the max file and earlier in the min file. Each move shifts a whole
table, so the slew and load dependence is the writer's. Because the block's
OCV is already in its arcs, the switch must keep its own derates off the block
instance (here ``u_lfu0``):

.. code-block:: tcl

   read_liberty -max coniston_lfu_func_ss_max.lib
   read_liberty -min coniston_lfu_func_ss_min.lib
   set_timing_derate -cell_delay -early 1.0 [get_cells u_lfu0]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_lfu0]
   set_timing_derate -cell_check -early 1.0 [get_cells u_lfu0]
   set_timing_derate -cell_check -late 1.0 [get_cells u_lfu0]

The switch's derates on its own cells and nets, up to the block's pins, still
apply. ``make views-compare`` times each pair in this way against flat timing.
It fails if any port differs by more than 1 ps, if a port that flat timing
times has no arc in the model, or if a clock gate passes no clock in flat
timing.

Hold buffers
------------

``scripts/hold_buffers.tcl`` reports the buffers that hold repair inserted as
a share of the standard-cell area, at SS, TT and FF. It counts the instances
that ``repair_timing -hold`` named ``hold<N>``, which keep that name when a
later repair resizes them, and divides their Liberty area by the area of every
standard cell in the layout. Taps, fill, decap and the macros are not counted
in either figure. Buffers placed for any other reason are not counted as hold
buffers, even where they add delay: the port buffers, the placer's and the
setup repair's buffers, the clock tree's own delay buffers and hclk's root
delay chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Hold buffers
     - 5,560 (5,427 ``HB4xp67`` delay cells and 133 ``BUFx2``)
   * - Their area
     - 563.58 um2
   * - Standard-cell area
     - 9,285.91 um2
   * - Share, SS / TT / FF
     - 6.07% / 6.07% / 6.07% (limit under 8%)

The share is the same at every corner because ASAP7 gives a cell the same
area in every corner's Liberty. The split between delay cells and ``BUFx2``
was counted for this note.

Changes from release 2.0
------------------------

Release 2.1 is a new layout of the RTL of release 2.0 with one mend in the
port controller. The flow was run again from synthesis, so every cell was
placed and routed again, and the switch must take every view of `Hand-off
views`_ again. The outline, the pins and their order, the floorplan and the
power grid are those of release 2.0, so a copy fits where release 2.0 did. On
the two routed databases the die and core, the eight macros, the layer and
shape of all 2,572 signal pins and the 52 M7 supply pins are the same.

What the switch sees:

* A registered link drop during ABORT, after a link-up and before the
  hand-over, no longer aborts the late TLPs. The TLPs ahead of the first late
  TLP are aborted as before. The port then hands over to REPLAY, which freezes
  at once if ``FREEZE_ENABLE[p]`` is 1, with a new snapshot and the timeout
  count started at the hand-over. The late TLPs and every TLP queued behind
  them reach the port in crossbar order once the link returns, or are aborted
  after a whole timeout in FROZEN (*Coniston-LFU interface*, Port states and
  Where requests meet).
* The scan chains were stitched again. The longest still has 817 flops, but
  chains 1, 2, 8 and 11 are no longer inverting, chains 9 and 10 now are, and
  those six each gained or lost one flop (see `Scan`_). Scan patterns for
  release 2.0 do not fit release 2.1.

Changes from release 1.0
------------------------

Release 2.0 is a new layout. Its RTL is that of release 1.0 with the ``SCALE``
bit of each port's ``TIMEOUT`` register, which release 1.1 added as an ECO on
the release 1.0 layout, and three changes of behaviour. The outline, the pins
and their order, the floorplan and the power grid are those of release 1.0, so
a copy fits where release 1.0 did, but every cell was placed and routed again.
The switch must take every view of `Hand-off views`_ again.

What the switch sees:

* ``ahb_hwdata[16]`` is now read. It was already a port. It writes ``SCALE``,
  which counts the timeout in units of 4,096 cycles instead of 64, up to
  268 ms, for a freeze that must outlast a retrain through Detect
  (*Coniston-LFU interface*, Port states and Register map). With ``SCALE`` at
  its reset value of 0 the timeout is that of release 1.0.
* In ABORT, a TLP whose start flit arrives while the registered link is up,
  and every TLP behind it, is not aborted in that ABORT. Once the walk of the
  older TLPs reaches the first of them, the port hands over to REPLAY, which
  sends them or, if the link has dropped again, freezes first (*Coniston-LFU
  interface*, Port states, and `Changes from release 2.0`_).
* A link drop during a REPLAY that got no TLP wholly accepted no longer
  restarts the timeout count, so a link that comes back too briefly does not
  put off the abort. The hand-over from ABORT to REPLAY starts a new count
  (same section).
* A UR completion carries the byte count and lower address of its request and
  is a CplLk for a locked memory read, where release 1.0 gave byte count 4,
  lower address 0 and Cpl to every request (*Coniston-LFU interface*,
  Unsupported Request completions).

The scan chains were stitched again. They hold 11,851 flops instead of
11,611, and the longest has 817 flops instead of 798 (see `Scan`_), so a scan
load takes 19 test clock cycles more.

Open items and what was not checked
-----------------------------------

* On ``release-2.1``, ``signoff run`` gives SIGNOFF PASS with 28 checks
  passed, and every own check passes, the clock-tree pin transitions included
  (worst 55.4 ps at SS against 60).
* DRC ran on 87 of the die's 435 windows, which the sign-off command draws at
  random. LVS traced the layout's connectivity, since the kit has no device
  extraction.
* Every SRAM figure rests on the typical-only model (see `SRAM`_).
* No timing, IR-drop or DRC run has been made with the block placed in the
  switch: not the bus between two copies, not the switch's M8 straps over our
  M7, not a mirrored copy. The block's parasitics assume nothing above M7, so
  coupling to the switch's M8 wires is not in its timing.
* The hclk offset tolerance, the clock-pin transitions and loads, the
  ``scan_en`` tree delay and slack, the pin positions and the split of the
  hold buffers were measured for this note on the routed database and are not
  part of any check that ``make signoff`` runs.
* The views of `Hand-off views`_ were written from ``release-2.1`` and read
  back: every one has the RTL's 2,572 ports, and each standalone SDC gives the
  same port slacks as the project's own to within 0.005 ps. ``make
  views-compare`` matched all four pairs to flat timing within 1 ps, with no
  timed port lacking an arc and no clock gate stopped. No view has been used
  at a top level, and the GDS has not been compared with the LEF.
* The Liberty pairs are calibrated at the SDC's 10 fF output loads and with
  ideal input edges only. At other loads the tables keep the nominal late
  slope, the early table included, and the input constraints are scalars
  with no slew dependence. Output transitions and the clock pins' insertion
  figures are the writer's nominal values. A port with arcs to more than one
  clock pin (``core_rst_n`` in func, every timed pin in shift) gets one offset
  per check and edge, fitted to its worst arc. The ``link{p}_up`` inputs,
  bounded only by a path delay, are left nominal and are not compared, and so
  are the shift models' arcs on ``scan_en``. In shift, scan_clk is one clock
  on all three pins, so the shift models give each of the three clock pins
  the same arcs and insertion.
