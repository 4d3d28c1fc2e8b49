Floorplan
=========

The block is a rectangle twice as wide as it is tall. Its eight SRAMs stand in one
row across the middle, a pair for each port slice, with a band of logic above and
below them and a pass-through column at each end. Everything here is placed by the
flow's own scripts in ``flow/``, which find the macros, flops and ports by query:
``pins.tcl`` places the pins, ``floorplan.tcl`` swaps in the scan flops, places the
macros and fences the pass-through stages, ``tapcell.tcl`` and ``pdn.tcl`` add the
taps and the grid, and ``scan_stitch.tcl`` builds the chains after global placement.

Die size
--------

The first floorplan is sized from the synthesized netlist, as the plan says
(section Floorplan). The first synthesis of the full RTL gave 52,701 cells and
7,220 um2 of standard cells, of which 12,095 are ``DFFHQNx1`` flops. Swapping each
for ``SDFHx1`` adds 0.073 um2 a flop, so the scan netlist has 8,102 um2 of cells.
With 15% on top for the clock tree and repair, and the macros' 11,236 um2, a core
filled to 54% needs 38,060 um2, which is 275.9 by 138.0 um at 2:1.

On the site grid (0.054 by 0.27 um) that becomes 5,100 sites by 510 rows, a core of
275.4 by 137.7 um (37,922 um2, 54.2%). With ``INDEX_SLOTS`` later set to 16 the
netlist has 51,803 cells (6,811 um2 of standard cells, 11,611 flops), and the placed
block fills 51.3% of the core before the clock tree and hold repair. Release 2.1,
with the timeout's ``SCALE`` bit, the abort and UR changes and the late TLPs held
over a new link drop, has 53,436 cells and 11,851 flops in the same core. The core
sits 2.7 um in from the west and east edges and 1.35 um from the north and south
edges, so the die is 280.8 by 140.4 um, again 2:1. The margin keeps the pin stubs and their vias out of the
rows. The outline is set again at RTL freeze from the final layout.

The SRAM row
------------

From west to east the core holds a 10 um pass-through column, four slices, and a
second 10 um column. Each slice is (275.4 - 20) / 4 = 63.85 um wide. Its macros are
16.72 um wide each, so the channel between them is 63.85 - 33.44 = 30.4 um.

The even macro of each slice is mirrored (MY), so that its pins, which are all on
one long edge, face east into the channel, and it stands at the slice's west edge.
The odd macro is unrotated (R0), pins facing west, at the slice's east edge.
Neighbouring slices therefore meet back to back, where neither macro has pins. For
port 0, for example, the even macro spans x = 12.744 to 29.464 um and the odd one
59.778 to 76.498 um, and the even macro of port 1 starts 0.074 um further east.

The macros are 84 um tall. Their origin must be a whole number of rows above the
core's south edge (1.35 + n x 0.27 um), so that the rows beside them end cleanly,
and a multiple of 0.048 um, so that their M4 pins, whose centres sit 0.060 um above
a multiple of 0.048 in the macro, fall on the M4 tracks at 0.012 + n x 0.048 um.
Both hold every 2.16 um, starting at 2.16 um. The multiple nearest the middle of the
core is 28.08 um, which leaves a south band of 26.73 um and a north band of
26.97 um. In x each origin is on the site grid, the even macro rounded up from its
slice edge and the odd one rounded down, so that no two macros overlap.

Every macro has a 1.08 um halo (four rows) on all sides, in which the tap step cuts
the rows, so no cell lands against a macro's pins.

The pass-through stages are fenced for global placement. The first ``ft_clk``
stage (520 flops, those that do not drive ``fte_*``) is held in the west column and
the second (520 flops) in the east column. Without the fences the placer pulls both
stages into the middle of the die, since the bus's wire length is the same wherever
along it they sit. The fences are dropped once global placement is done, because
the legaliser keeps every cell outside a fence's group out of it, and the port
buffers, repair buffers and clock buffers of the columns belong there too. Each
column has about 1,230 um2 of rows for about 250 um2 of flops and as much again of
port buffers and gates.

Pins
----

Each interface has its own edge, and each port's pins are centred on its slice's
channel, in bit order. North and south pins are on M5, west and east pins on M4,
all 0.096 um long and on their layer's tracks.

========================================== ===== ========================================
ports                                      side  position
========================================== ===== ========================================
``xbar{p}_*``                              north centred over slice p, 0.096 um apart
``ahb_*``                                  north west of the middle, 0.096 um apart
clocks, resets, ``scan_en``                north 1.6 um apart, ``core_clk`` at the middle
``xbar_cpl_*``, ``scan_in``, ``scan_out``  north east of the middle, 0.096 um apart
``egr{p}_*``, ``upd{p}_*``, ``link{p}_up`` south centred under slice p, 0.096 um apart
``ftw_*``                                  west  spread over the edge, 0.252 um apart
``fte_*``                                  east  at the heights of the matching ``ftw_*``
========================================== ===== ========================================

Power grid
----------

The rails and the straps follow the plan (section Floorplan). The block's supply
pins are its M7 straps, and nothing is drawn on M8 or M9.

===== ========== ========== ========== ================================================
layer direction  width (um) pitch (um) notes
===== ========== ========== ========== ================================================
M1    horizontal 0.018      0.54       rails on the rows
M2    horizontal 0.018      0.54       over the M1 rails
M5    vertical   0.12       5.4        VDD and VSS 0.072 apart, also over the SRAMs
M6    horizontal 0.288      5.4        VDD and VSS 0.096 apart
M7    vertical   0.544      10.8       VDD and VSS 0.416 apart, the block's supply pins
===== ========== ========== ========== ================================================

The SRAMs block M1 to M4 and bring VDD and VSS out as M4 stripes across their whole
width, 0.768 um apart. The core's M5 straps pass over each macro and drop onto those
stripes through a macro grid, so every macro supply pin reaches the grid through
three or four straps of each net.

The vias between the M6 and M7 straps use a cut pitch of 0.078 um. The deck wants
45 nm between V6 cuts, and the default array puts them 34 nm apart.

The switch feeds the block where its M8 straps cross our M7 straps. We assume the
switch runs its M8 straps east-west with each net every 21.6 um, VDD from 5.4 um
above the core's lower edge and VSS 10.8 um above that, which the integration must
keep. Each net has one M7 strap every 10.8 um, so each M8 strap meets 26 of them
across the block. The IR-drop analysis is fed at those crossings only (182 points
on VDD and 156 on VSS), not along the whole of every M7 strap.
``scripts/power_sources.tcl`` lists the points from the floorplan database into
the sign-off configuration's power table (``make power-sources``).

Scan chains
-----------

There are 16 chains, each inside one clock domain: chains 0 to 12 on ``core_clk``,
13 and 14 on ``ft_clk`` and 15 on ``hclk``. After global placement
``scan_stitch.tcl`` sorts each domain's scan flops from west to east and cuts them
into that many strips of equal count, so the two ``ft_clk`` chains are the two
columns. Each strip's chain runs down its western half and back up its eastern
half, in 2 um rows taken alternately in each direction, so both of its ends are
near the scan pins on the north edge. Each synchroniser's first stage is followed
in its chain by its own second stage, so that its output reaches no other flop, and
no chain ends on a first stage. Each scan pin has its own port buffer.

======= ======== =================
chain   domain   flops
======= ======== =================
0 to 12 core_clk 814 to 817
13      ft_clk   520 (west column)
14      ft_clk   520 (east column)
15      hclk     212
======= ======== =================

Checks
------

``make floorplan-check`` runs ``scripts/check_floorplan.tcl`` on the placed block
and fails on any miss. It checks the 2:1 outline and that the die and core match
the flow's settings, utilisation between 45 and 54% before the tree, eight macros
with the even one MY at its slice's west edge and the odd one R0 at the east
edge, each on the manufacturing and site grids, bands of at least 22 um, channels
of 26 to 32 um, halos of at least 1 um with no cell inside, every ``ft_clk`` flop in
a column (its centre at most 1.5 um outside, since the fence holds only through
global placement), each pin on its interface's side and within its slice, routing layers
within M1 to M7 with nothing above M7 and supply pins on M7, and 16 chains from
``scan_in[k]`` to ``scan_out[k]``, each in its domain, covering every scan flop.
``make ci-flow`` runs the same check on the globally placed block, which the check
legalises in its own session first, since keep-outs and fences hold only once
every cell sits in a row.

Clock trees
-----------

The three trees are built by the flow's clock tree step with two hooks of our own,
``flow/cts_pre.tcl`` before it and ``flow/cts_post.tcl`` after it, in one session.
Every buffer of the trees is ``BUFx12`` in SLVT. With LVT buffers the core_clk
registers arrived 341 ps after the edge on average at SS, so the latest ones would
have been past the 350 ps insertion target. SLVT took the mean to 294 ps for a few
hundred cells, which is well within the SLVT share.

The platform estimates clock wires at about 51 ohm/um, while the tree is routed
on M5 at 19 ohm/um. The builder sizes the tree from that estimate, so we set the
clock wire model to M5 before it runs, and it then builds a shorter tree.

The builder lays each tree out as an H-tree over the bounding box of its sinks,
and a branch point that falls on an SRAM pair is pushed to the nearer edge of the
pair, often the side away from its loads. In run ``route-2`` that left branch
buffers at the pair edges (x = 95.1, 159.0, 186.1 and 222.8 um) driving leaves 50
to 70 um away across a pair, and 19 leaf inputs were over the 60 ps clock slew
at SS. The hook therefore walks each tree from its port once it is built and
moves a tree buffer to the point outside the macros, between its parent and the
middle of its loads, that gives the shortest longest wire on either side of it.
Only buffers whose loads see more than 56 ps on the placement estimate, or whose
longest wire is over 70 um, are moved, and not where the parent's net would get
longer. Nets over 90 um and the buffers on them are left to the cut described
below. The trials behind these limits are in run ``cts-moves``; moving every
buffer with a long wire cost 22 ps of core_clk skew.

The ports' own drivers would carry the wire to the roots, which stand in the
middle of their sinks about 85 um from the north pins, so a ``BUFx16f`` is placed
beside the core_clk and ft_clk pins. Clock wires still over 90 um are then cut
by ``repair_clock_nets``. A cut at 60 um mended the same pins but put buffers on
20 branches and raised core_clk's skew at SS from 72 to 93 ps.

The eight SRAM clock pins are taken off core_clk before the tree is built.
Otherwise the builder gives them a macro tree of their own, which arrives well
ahead of the registers and would take most of the 80 ps skew budget. Once the
register tree stands, each pin is connected to the nearest leaf net within 15 um
whose registers arrive between 20 ps before and 5 ps after the domain's mean,
then between 30 ps before and 10 ps after, and only then to a farther leaf. A
pin 32 um from its leaf saw 64 ps in one of the trials. Only leaves whose path
back to the ``core_clk`` port has nothing but buffers on it are taken, so the
SRAMs never hang behind a clock gate. Their 50 ps input hold is then met by
repair like any other hold path.

The hclk tree clocks about 200 flops and comes out much shorter than core_clk's,
but paths between the two clocks are timed on the same edge. Its root therefore
gets a chain of ``BUFx4`` (SLVT, like the tree, so that the chain tracks
core_clk over the corners), one at a time, until its mean arrival is within half
a stage of core_clk's at SS. The release run needed eight, which left hclk's
mean 7.5 ps ahead of core_clk's on the placement estimate.

The ft_clk tree is left to the builder, which reaches the west and east columns
through two branches off one trunk. We measure the mean arrival of each column
after the tree is built (268 and 294 ps at SS in the release run).

The flow's own timing repair after the tree is skipped. The port budgets count
from the registers' mean clock arrival, which is only known once the tree
exists, so the hook reads the SDC again after ``set ::clock_tree_built 1`` and
then repairs setup and hold at SS and FF with a hold margin of 10 ps. The
platform's dont-use list bars the HB delay cells along with every other ``*xp*``
cell. Hold repair with ``BUFx2`` alone put over 14,000 buffers on the SRAM inputs
and the scan paths, so the delay cells are allowed for this repair only, which
took it to 5,366 in the release run.

The tree stage's own report in the release run, on the placement estimate:

======== ========= ========= ========= =========
clock    SS mean   SS skew   FF mean   FF skew
======== ========= ========= ========= =========
core_clk 284.5     74.0      164.0     41.8
hclk     278.9     12.0      157.3     8.6
ft_clk   281.2     44.7      159.8     28.3
======== ========= ========= ========= =========

The worst clock-tree pin read 58.9 ps at SS on the same estimate, where the tree
of ``route-2`` read 71.9 ps with 12 pins over 60. The figures of the routed
block are those of run ``release-1.0`` in the README and its run record.
