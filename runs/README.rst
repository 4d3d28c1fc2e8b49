Runs
====

Every run that decided something, in order. Timing is at SS (0.63 V, 100 C)
with 5% derates and the specification's uncertainties; before the clock tree
the clocks are ideal. WNS and TNS are for core_clk unless stated. A dash means
the stage did not produce the figure. ``cts-cut60`` (clock wires cut at 60 um,
core_clk skew 72 to 93 ps at SS, so the cut went to 90 um) and ``eco-routed``
(the routed ECO that did not converge) are described in the ``route-2``
record. ``runs/signoff.csv`` holds the main figures of run ``release-2.1``
(configuration ``coniston_lfu``) and of run ``eco1e`` (``coniston_lfu_eco1``),
written by ``signoff run --record`` (``make signoff-run SIGNOFF_FLAGS=--record``
for the first), which the ``record`` check compares later runs against.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells (synthesis)
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Utilization
   * - `synth-1 <synth-1.rst>`_
     - 4be7b0b
     - synthesis
     - 52,701
     - -
     - -
     - -
     - -
     - -
     - -
   * - `place-1 <place-1.rst>`_
     - 4be7b0b RTL
     - detailed placement
     - 52,701
     - -269.1
     - -93,281.7
     - -
     - -
     - -
     - -
   * - `synth-2 <synth-1.rst>`_
     - 5cd282d (24 slots), a6f7884 (16 slots)
     - synthesis
     - 56,675 and 51,803
     - -
     - -
     - -
     - -
     - -
     - -
   * - `place-2 <place-2.rst>`_
     - 8aa2f4f
     - detailed placement, trial global route
     - 51,803
     - -0.8 (ft_clk +192.3, hclk +197.5)
     - -1.5
     - -
     - 0
     - -
     - 51.3%
   * - `route-1 <route-1.rst>`_
     - f055acd
     - detailed route, stopped
     - 51,803
     - +4.7 (global route, SS)
     - 0
     - +9.9 (FF)
     - 0
     - 4,670 at 90% of the second pass, stopped
     - 53.95% at global route
   * - `cts-cut60 <route-2.rst>`_
     - 047bc94 before the 90 um cut
     - clock tree, stopped
     - 51,795
     - -
     - -
     - -
     - -
     - -
     - -
   * - `route-2 <route-2.rst>`_
     - 047bc94 flow, 4ee9e13 sign-off
     - GDS, whole sign-off run
     - 51,795
     - +10.0 (extracted, SS, func)
     - 0
     - -2.6 (func SS, 1 endpoint)
     - 0
     - 0 (router and deck)
     - 53.92%
   * - `eco-routed <route-2.rst>`_
     - 202e242 with a routed flow/eco.tcl, not committed
     - ECO detailed route, stopped
     - 51,795
     - -
     - -
     - -
     - -
     - 569 after pass 1 (four cells), 407 at 80% of pass 1 (one buffer)
     - -
   * - `route-2 ECO <route-2.rst>`_
     - 3a880cd
     - RVT swap on one flop, whole sign-off run
     - 51,795
     - +10.0 (extracted, SS, func)
     - 0
     - +0.6 (shift FF); SIGNOFF PASS
     - 0
     - 0 (router and deck)
     - 53.92%
   * - `cts-moves <cts-moves.rst>`_
     - 3bce5d1 (trial 10)
     - clock tree, ten trials
     - 51,795
     - -0.6 (tree stage, SS)
     - -0.6
     - +9.6 (FF, tree stage)
     - -
     - -
     - -
   * - `eco-1 <eco-1.rst>`_
     - 0c04c66
     - routed ECO on a copy of ``route-2``, stopped
     - 51,795
     - -
     - -
     - -
     - -
     - 20% of pass 1 in 9:51, none yet
     - -
   * - `eco-2 <eco-2.rst>`_
     - 534badf (ECO stage)
     - routed ECO on a copy of ``route-2`` (buffer, size, swap)
     - 51,795
     - +10.8 (flow's own timing)
     - -
     - -1.5 (flow's own timing)
     - -
     - 8 after pass 1, 0 after pass 2, 7 min 37 s
     - -
   * - `release-1.0, first attempt <release-1.0.rst>`_
     - 3bce5d1, clean checkout, ``make signoff`` stopped in the own checks;
       ccbd633 then passed on its database with three swaps in the ECO stage
     - GDS, whole sign-off run
     - 51,795
     - -17.3 (extracted, SS, func, 1 endpoint); SIGNOFF FAIL
     - -17.3
     - +1.5 (func SS)
     - 0
     - 0 (router and deck)
     - 53.93%
   * - `release-1.0 <release-1.0.rst>`_
     - 0178788, clean checkout, ``make signoff`` in one go
     - GDS, whole sign-off run, own checks, views
     - 51,795
     - +14.6 (extracted, SS, func)
     - 0
     - +1.5 (func SS); SIGNOFF PASS
     - 0
     - 0 (router and deck)
     - 53.93%
   * - `views-compare <release-1.0.rst>`_ (section Liberty pairs after the release)
     - fc13ee3 on the views of ``route-2`` with its ECO; 959fa07 on the release database
     - Liberty models timed against flat timing, then calibrated pairs
     - 51,795
     - single models optimistic by up to 42.4 setup and 32.2 hold (SS); pairs within 0.005
     - -
     - -
     - -
     - -
     - -
   * - `eco-3 <eco-3.rst>`_
     - 92325d2 with two hold buffers added to the ECO list (not committed)
     - routed ECO on the ``release-1.0`` database, whole sign-off run
     - 51,795
     - +14.6 (extracted, SS, func)
     - 0
     - +21.6 (func SS); SIGNOFF FAIL on 1 routing marker
     - 0
     - router 8 then 0; sign-off's routing check 1 (M3 corner spacing)
     - 53.93%
   * - `eco1-trial <eco1-trial.rst>`_
     - de62cf1 and 8cb6609, scripts run outside make on a copy of the ``release-1.0`` database
     - ECO 1 routed, checked and repaired; extracted timing of the first list
     - 51,795 (and 620 ECO cells)
     - -57.3 (first list, SS, func, new flops)
     - -
     - +1.5 (func SS)
     - -
     - router 0 after 8 iterations; check 66 markers on rerouted nets, then 60 after one repair
     - -
   * - `eco1 <eco1.rst>`_
     - 8cb6609 (change list and first route), scripts run outside make on a copy of the ``release-1.0`` database
     - ECO 1 first route, check (89 markers), repair not converged; sign-off of the first-route database
     - 51,795 (and 721 ECO cells)
     - -45.2 (extracted, SS, func, 18 release paths)
     - -325
     - +1.5 (func SS)
     - 0
     - router 0; sign-off's routing check 76, deck 29
     - 54.18%
   * - `eco1b <eco1b.rst>`_
     - 47c8091 (change list, first route and repair), scripts run outside make on a copy of the ``release-1.0`` database
     - ECO 1 with tap buffers: first route, check (108 markers), one repair round (83 markers); sign-off of the database after it
     - 51,795 (and 841 ECO cells)
     - +12.5 (extracted, SS, func)
     - 0
     - +1.4 (func SS); SIGNOFF FAIL
     - 0
     - router 0 then 14 in the repair; sign-off's routing check 83 (3 shorts), deck 29
     - 54.21%
   * - `eco1c <eco1b.rst>`_
     - 089c9ad (change list), scripts run outside make on a copy of the ``release-1.0`` database
     - ECO 1 first route and check (107 markers) of the list with the reset and enable taps; no repair, no sign-off
     - 51,795 (and 847 ECO cells)
     - +13.4 (own extraction, SS, func)
     - 0
     - +1.3 (func SS, own extraction)
     - -
     - router 0; check 107 markers
     - -
   * - `eco1d <eco1d.rst>`_
     - 089c9ad (change list), scripts of e4ab96a then 5774352, run outside make on a copy of the ``release-1.0`` database
     - ECO 1 first route with held patches shown (4 violations kept through 60 passes), check and patch rounds; stopped in its sixth repair round
     - 51,795 (and 847 ECO cells)
     - -
     - -
     - -
     - -
     - router 4; check 85 markers, 5 after 75 line-end patches
     - -
   * - `eco1e <eco1e.rst>`_
     - 089c9ad (change list), scripts of 9bcdcdb run outside make on a copy of the ``release-1.0`` database
     - ECO 1 through the whole stage (first route, 7 checks, 85 line-end patches, 3 repair routes), sign-off and own checks
     - 51,795 (and 847 ECO cells)
     - +14.6 (SS, func)
     - 0
     - +1.3 (func SS); SIGNOFF PASS
     - 0
     - router 4 (start database's); check 86, then 0; sign-off's routing check 0, deck 0, LVS clean
     - 54.21%
   * - `eco1f <eco1f.rst>`_
     - 7f53067 with held clock wires widened (uncommitted), run outside make on a copy of the ``release-1.0`` database
     - trial: first route, check and patch rounds; not ended, no sign-off
     - 51,795 (and 847 ECO cells)
     - -
     - -
     - -
     - -
     - router 4 (start database's); check 85, then 3; clock-rule pairs 1 (24 on ``eco1e``)
     - -
   * - `release-2.0, first layout <release-2.0.rst>`_
     - 9aef310, clean checkout, ``make flow-results``
     - GDS, whole sign-off run, own checks
     - 53,523
     - +3.7 (extracted, SS, func)
     - 0
     - +4.2 (shift FF); structure, FF slew (12 pins at 324 ps against 320) and clock-pin slew (61.5 ps against 60) missed
     - 0
     - 0 (router and deck)
     - 54.52%
   * - `release-2.0, ECO in LVT <release-2.0.rst>`_
     - d7d2a4e, ECO stage on the first layout's checkout
     - ECO stage (two cells sized to ``BUFx24`` in LVT), own slew check by hand
     - 53,523
     - -
     - -
     - -
     - -
     - ECO check 8 markers, then 0 after 8 line-end patches
     - -
   * - `release-2.0, first checkout <release-2.0.rst>`_
     - 2feb6a7, the first layout's checkout, ECO stage of db3a60b
     - whole sign-off run, own checks, views, views-compare
     - 53,523
     - +5.6 (extracted, SS, func)
     - 0
     - +4.2 (shift FF); 28 passed, record failed (figures not yet renewed)
     - 0
     - 0 (router and deck)
     - 54.52%
   * - `release-2.0 <release-2.0.rst>`_
     - 2feb6a7, clean checkout, ``make signoff`` in one go
     - GDS, ECO stage (two cells sized), whole sign-off run, own checks, views
     - 53,523
     - +5.6 (extracted, SS, func)
     - 0
     - +4.2 (shift FF); SIGNOFF PASS
     - 0
     - 0 (router and deck)
     - 54.52%
   * - `release-2.1, bench before the mend <release-2.1.rst>`_
     - bench of 7f3da53 with the RTL of e547a0b
     - bench only; the abort run failed on ``late_redrop`` (a UR for a late read)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release-2.1, first layout <release-2.1.rst>`_
     - fddd574, clone, ``make flow-results`` with an empty change list
     - GDS; logic, layout, deck and timing checks; own checks
     - 53,436
     - +14.5 (extracted, SS, func)
     - 0
     - +2.4 (func FF); FF slew (52 pins at up to 347 ps against 320) and clock-pin slew (73.9 ps against 60) missed
     - 0
     - 0 (router and deck)
     - 54.57%
   * - `release-2.1, first ECO round <release-2.1.rst>`_
     - 419d887, ECO stage on the same clone
     - ECO stage (three cells added, one sized, 70 pins moved); logic, layout, deck and timing checks; own checks
     - 53,436
     - +13.2 (extracted, SS, func)
     - 0
     - +2.8 (shift FF); SS slew missed on ``scan_out_buffer_1/A`` (325 ps)
     - 0
     - ECO check 0 markers; 0 (router and deck)
     - 54.57%
   * - `release-2.1 <release-2.1.rst>`_
     - 17f8e23 on the same clone, ``make signoff`` (flow and ECO stages up to date)
     - ECO stage (four cells added, one sized), whole sign-off run, own checks, views, views-compare
     - 53,436
     - +13.2 (extracted, SS, func)
     - 0
     - +2.8 (shift FF); SIGNOFF PASS
     - 0
     - 0 (router and deck)
     - 54.57%
   * - `release-2.1, more non-posted Types <release-2.1.rst>`_
     - 95f82c4, ``make bench`` and ``signoff run --only faults``
     - bench, coverage, mutants and the 13 planted faults on the RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `release-2.1 clean <release-2.1.rst>`_ (section Clean-checkout run of 95f82c4)
     - 95f82c4, clean checkout, ``make signoff`` in one go, then ``make views-compare``
     - GDS, ECO stage, whole sign-off run, own checks, views, views-compare
     - 53,436
     - +13.2 (extracted, SS, func)
     - 0
     - +2.8 (shift FF); SIGNOFF PASS
     - 0
     - 0 (router and deck)
     - 54.57%
