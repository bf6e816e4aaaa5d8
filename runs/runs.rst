Runs
====

Every figure is at SS in ``func`` unless the note says otherwise. Slack is in
ps, area is standard cells plus macros.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 10 10 10 10 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - 9688c56
     - synthesis
     -
     -
     -
     -
     -
     - 29,100
   * - R02
     - 794d497
     - detailed placement
     - +44.6
     - 0
     - +7.4 (SS)
     -
     -
     - 29,933
   * - R03
     - c1b0c75
     - clock tree, global route
     - +0.2
     - 0
     - +9.9 (FF)
     - 0
     -
     - 30,450
   * - R04
     - 536574e
     - detailed placement (CI)
     - +43.7
     - 0
     - +8.0 (SS)
     -
     -
     - 29,948
   * - R05
     - 91e7333 (RTL fbf6131)
     - GDS, full sign-off run (FAIL)
     - -32.6
     - -70.2
     - -5.1 (FF)
     - 0
     - 0
     - 30,450
   * - R06
     - 18c1cac
     - ECO, final, timing sign-off groups
     - +0.8
     - 0
     - -6.7 (FF)
     - 0
     - 0 (router)
     - 30,369
   * - R07
     - 585f356 (RTL fbf6131)
     - GDS, full sign-off run (FAIL: slew on one net)
     - +1.6
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 30,415
   * - R08
     - 028bcb5, ECO dd53833
     - detailed route; ECO stopped (DRT-1231), then started again
     - +3.5 (routed, before the ECO)
     - 0
     - -2.9 (FF, before the ECO)
     - 0
     - 0 (router)
     - 30,414 (global route)
   * - R09
     - a62ee22 (started at ddb3028)
     - detailed route; ECO stopped three times with DRT-1231, fourth attempt stopped at the landing
     - +3.5 (routed, before the ECO)
     - 0
     - -2.9 (FF, before the ECO)
     - 0
     - 0 (router)
     - 30,414 (global route)
   * - R10
     - 8ed4507 (tree at 98c10d8, global and detailed route at 044405a)
     - GDS, full sign-off run (FAIL: setup at SS); ECO passed on its second attempt after DRT-1231
     - -3.4 (-0.0 routed, before the ECO)
     - -6.2
     - +2.1 (FF)
     - 0
     - 0
     - 30,611
   * - R11
     - 89a4d95 (pending list of c0178e0 at sign-off)
     - GDS, full sign-off run (FAIL: clock pin slew at TT, 61.5 ps on 7 pins); ECO passed on its first attempt
     - +22.3 (+23.1 routed, before the ECO)
     - 0
     - +2.8 (FF)
     - 0
     - 0
     - 30,614
   * - R12
     - 6363832 (release 1.0)
     - GDS, full sign-off run (SIGNOFF PASS), release run; ECO split one clock leaf and passed on its first attempt
     - +24.0 (+23.1 routed, before the ECO)
     - 0
     - +2.9 (FF)
     - 0
     - 0
     - 30,614
   * - R13
     - 9413b5c (release 1.1, 9df9a16)
     - GDS, full sign-off run (SIGNOFF PASS), release run, flat column timing (PASS); ECO repaired hold at FF to 12 ps with 134 buffers, one round, first attempt
     - +22.3 (+23.1 routed, before the ECO)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 30,624
   * - B14
     - 9b8f2d4 (release 1.1's flow, on R14's placement, 4 threads)
     - global route, as a reference for R14 and T14 (R13's figures to the digit)
     - +34.0 (GRT)
     - 0
     - +14.6 (FF, GRT)
     - 0
     - not routed
     - 30,612 (GRT)
   * - T14
     - f41e4f1 with ``scripts/chain_order_trial.tcl`` of 7a87007 in place of the chain order (4 threads)
     - global route; release 1.1's chain-order trial rebuilt, 661 links across leaves
     - +31.2 (GRT)
     - 0
     - +14.5 (FF, GRT)
     - 0
     - not routed
     - 30,419 (GRT)
   * - R14
     - f41e4f1 (chain order, attempt 1)
     - detailed route (0 violations); missed the gate at global route (+32.0 ps), ECO stopped unfinished; 376 links across leaves after the tree
     - +16.0 (GRT)
     - 0
     - +13.8 (FF, GRT)
     - 0
     - 0 (route)
     - 30,398 (GRT)
   * - A15
     - 2600195 (chain order, attempt 2: scan branches and hold guard)
     - global route; missed the gate (+32.0 ps) by 1.1 ps, not routed (``runs/r15_release.rst``)
     - +30.9 (GRT)
     - 0
     - +14.3 (FF, GRT)
     - 0
     - not routed
     - 30,390 (GRT)
   * - R15
     - 2600195 to placement and tree, 2df53a9 global route and detailed route, ec0abea ECO to sign-off (chain order, attempt 3)
     - sign-off: SIGNOFF PASS, but ``make signoff`` fails on clock skew at SS (81.7 ps, limit 80); 4.6% of chain links across leaves, 2,936 hold buffers (``runs/r15_release.rst``)
     - +35.3
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 30,400
   * - R16
     - R15's stages through detailed route (2600195, 2df53a9), 8ac4e4b ECO to sign-off (macro clock skew repair); release 1.2 = fe1f6db
     - sign-off: SIGNOFF PASS, ``make signoff`` passes (clock skew at SS 75.2 ps); 4.6% of chain links across leaves, 2,936 hold buffers (``runs/r16_release.rst``)
     - +35.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 30,400
   * - R17
     - 616f072 (release 1.2 and the ECO's removal of earlier attempt logs), clean clone, empty build folder
     - sign-off: SIGNOFF PASS, ``make signoff`` passes; repeats R16 to the file (``runs/signoff.csv``, final netlist, routed DEF, views; GDS equal by ``strmcmp``) (``runs/r17_release.rst``)
     - +35.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 30,400
   * - R18
     - a4077f4 (register crossing mended), clean clone, empty build folder
     - sign-off: SIGNOFF PASS; ``make signoff`` fails on the Liberty models only (11.2 / 10.7 / 10.2 ps against 10, ``scan_en`` to ``scan_out[15]``) (``runs/r18_r19_crossing.rst``)
     - +25.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 30,300
   * - R19
     - 2d57b26 on a copy of R18's build (ECO moves chain 15's scan-out gate to its port), reverted at 1e08e88
     - sign-off: SIGNOFF FAIL on slew (469 ps at ``scan_out15_gate/A``, SS); models within 6.5 / 5.7 / 6.5 ps (``runs/r18_r19_crossing.rst``)
     - +26.0 (ECO)
     - 0
     - +9.6 (FF, ECO)
     - 0
     - 0
     - 30,300
   * - R20
     - a445ec2 (early groups for the models' input-to-output arcs), clean clone, empty build folder; release 1.3 at 9e1e234
     - sign-off: SIGNOFF PASS, ``make signoff`` passes; layout repeats R18 (same netlist, SPEF but its date, GDS equal by ``strmcmp``); models within 6.5 / 4.7 / 3.8 ps (``runs/r20_models.rst``)
     - +25.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 30,300
