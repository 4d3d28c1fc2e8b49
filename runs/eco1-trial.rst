eco1-trial: the first routed passes of ECO 1
============================================

ECO 1 adds the ``SCALE`` bit of ``TIMEOUT`` to the ``release-1.0``
database as a list of new cells and pin moves (``eco/eco1_changes.txt``).
These trial runs took the list through the ECO stage on a copy of the release
database, outside make, with the stage's scripts as they stood at each step,
on 8 threads. What they showed decided the stage's check and repair and the
cells of the list.

Held nets and the first route
-----------------------------

Run ``eco-3`` had left one M3 corner-spacing marker against a held net, which
the router had not seen because held nets are special nets during the route.
On the release database with the two buffers of ``eco-3``, a second route with
the 260 held nets within 0.25 um of the new wires as regular nets found 46
violations and cleared them, but took 21 min and changed 51 of those nets.
The router's own check, ``drt::check_drc``, found the marker of ``eco-3`` in
13 s on an 11 um box of the routed database::

   violation type: Corner Spacing
       srcs: net:_03637_ net:scan_chain_14_in
       bbox = (170.5140, 125.4470) - (170.5320, 125.4500) on Layer M3

The stage therefore checks the rerouted areas with that command, with every net
regular, in a session of its own (the router keeps the design that it read at
its first run in a session), and repairs only what the check finds.

The first list (620 cells, RVT cells mapped with Yosys's default script) routed
768 nets. With only those nets regular, 11 to 16 violations stayed from the 20th
to the 25th iteration, at the pins of new cells under held M1 and M2 wires. With
the 345 held nets whose M1 or M2 wires lie over a new cell routed as well (from
guides made of their own wires), the route reached 0 violations at its eighth
iteration in 1,779 s, and 121 of those nets changed.

Check
-----

One box around every rerouted net (20,868 um2) gave 470 markers, 404 of them
between held nets only, in the release's own wiring, which sign-off passes. The
stage now counts only markers that name a rerouted or repaired net: 66 here,
end-of-line keep-out and spacing on M4 and corner spacing on M2 and M3, the
rules that the router does not apply against special nets. The same single box
on the second list's wires needed 27 GB and was stopped by the kernel, so the
check now runs in 10 um tiles along the wires.

Repair
------

A repair route with the markers' nets regular and their wires kept left 39
violations at every iteration: the router does not take up a wire that it read
from the database. With those wires removed and the nets routed afresh from
guides made of their old wires (one gcell wider on each side), the repair
reached 0 in nine iterations and changed 59 held nets, but the next check found
60 markers, against held nets that the repair had passed as special nets. The
repair now also reads every held net with a wire inside the markers' guides as a
regular net with its wire kept, and stops after 12 iterations, since the
violations between two kept wires that the check counts as earlier are beyond
it.

Timing
------

The first list's database, extracted and timed at SS in func, missed setup on
the new counts' step logic:

.. list-table::
   :header-rows: 1

   * - Port
     - Worst setup slack at a new flop
   * - 0
     - -40.3 ps (``long_ticks[14]``)
   * - 1
     - -49.5 ps (``long_ticks[14]``)
   * - 2
     - +11.5 ps
   * - 3
     - -57.3 ps (``long_ticks[7]``, from ``state[2]`` through 11 RVT gates)

Mapped alone at SS, that logic took 615 ps with the RVT cells and Yosys's
default script, and 289 ps with LVT cells and the flow's delay script, which
the list now uses (721 cells). Hold was met at SS and FF in both modes, the
worst new endpoint being ``cfg_scale[0]/D`` at +4.6 ps at FF in func.
