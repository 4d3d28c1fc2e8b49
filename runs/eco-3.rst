eco-3: two hold buffers through the routed ECO stage and sign-off
=================================================================

Run ``eco-2`` showed the routed ECO on a copy of ``route-2``, but its database
never went through ``signoff run``. Here the ECO stage ran on the database of
``release-1.0`` with two buffers added to the release's change list, one ahead
of each of the two flops with the least hold slack in that run:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold slack in ``release-1.0``
   * - ``u_passthru.fte_data[470]$_DFF_P_/SI`` from ``scan_in[14]``
     - +1.5 ps, func SS (the block's worst)
   * - ``u_port0.u_link_sync.first_stage$_SDFF_PN0_/SI`` from
       ``u_port0.u_index.head_ptr[0]``
     - +3.4 ps, func and shift FF

The list was the release's ``flow/eco_changes.txt`` with these lines added, in
a file of the checkout that was not committed::

   buffer u_passthru.fte_data[470]$_DFF_P_/SI BUFx2_ASAP7_75t_R eco_hold_fte
   buffer u_port0.u_link_sync.first_stage$_SDFF_PN0_/SI BUFx2_ASAP7_75t_R eco_hold_sync

``make flow-results ECO_CHANGES=...`` in the release checkout found every flow
stage up to date and redid only the ECO stage, on 8 threads. The first try
stopped at once because ``flow/eco.tcl`` was handed the relative path of the
list from the ORFS folder: a value given on make's command line reaches the
ORFS make through ``MAKEFLAGS`` and overrides the absolute path in its
environment. The Makefile now passes the list to that make as an absolute path
(the stamp of the ECO stage for the committed list is unchanged).

Routed ECO
----------

The script's own lines::

   ECO buffer: eco_hold_fte14937 (BUFx2_ASAP7_75t_R) ahead of u_passthru.fte_data[470]$_DFF_P_/SI
   ECO buffer: eco_hold_sync14938 (BUFx2_ASAP7_75t_R) ahead of u_port0.u_link_sync.first_stage$_SDFF_PN0_/SI
   ECO reroute: 4 nets (_11367_, scan_chain_14_in, eco_hold_fte_net14933, eco_hold_sync_net14934), 62483 held with 1049640 shapes
   Number of snets:          62485
   Number of nets:           48
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route: 4 nets, 0 violations, held nets unchanged, 165 s

The ECO script took 3 min 17 s and peaked at 7.1 GB. With the final report and
the GDS, the stage took 9 min 19 s.

Sign-off
--------

``signoff run -j 8`` on the ECO database, with its own output folder, took
33 min and gave SIGNOFF FAIL on one routing marker::

   FAIL  routing      5 of 6 items passed, 1776 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _03637_ and scan_chain_14_in at 170.523 125.448 um
   SIGNOFF FAIL coniston_lfu (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, ``record`` included. Timing moved as intended:

.. list-table::
   :header-rows: 1

   * - Hold WNS, func and shift
     - ``release-1.0``
     - ``eco-3``
   * - SS
     - +1.5 ps (``scan_in[14]`` to ``fte_data[470]``)
     - +21.6 ps
   * - TT
     - +10.4 ps
     - +12.0 ps
   * - FF
     - +3.4 ps (``head_ptr[0]`` to ``first_stage``)
     - +7.1 ps

Setup is unchanged at every corner (func +14.6 / +148.4 / +179.2 ps at SS /
TT / FF).

The marker is between ``scan_chain_14_in``, one of the four rerouted nets, and
``_03637_``, a held net. The router ended with 0 violations, but during the
route the held nets were special nets, and the router did not report the M3
corner spacing between a regular wire and a special net's wire that the
sign-off check finds. The held clock nets' double spacing is not seen either
(the command's note). So the ECO stage's own count of 0 violations does not
show that the patch is clean. A check of the touched nets against their held
neighbours after the held nets are regular again is still to be added to
``flow/eco.tcl``; until then a routed ECO needs ``signoff run`` before it is
used. The release's database and change list are not affected: its ECO stage
only swaps cells and routes nothing.
