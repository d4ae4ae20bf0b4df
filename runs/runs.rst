Runs
====

One row per run that decided something. Slack is at ss_100C_1v60 in func with the flow's SDC unless noted, hold at ff_n40C_1v95. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, 8 VCs
     - 80bab4b
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 480,242
     - 2026-12-20-synthesis.rst
   * - synthesis, 4 VCs
     - 9228892
     - synthesis
     - +5.11 (netlist only)
     - 0
     - -
     - -
     - -
     - 284,700
     - 2026-12-20-synthesis.rst
   * - placement, 4 VCs, scan_en cross terms timed
     - ca28836
     - global placement
     - -20.445
     - -1898.1
     - -
     - -
     - -
     - 556,688
     - 2026-12-20-placement.rst
   * - placement, scan-out gates, frame list decoded ahead of pop
     - 298a408
     - global placement
     - -4.840 (scan_in only; registers +0.048)
     - -36.711
     - -
     - -
     - -
     - 490,666
     - 2026-12-20-placement.rst
   * - placement, scan inputs gated (CI)
     - e4d00de
     - global placement
     - -0.011
     - -0.014
     - -
     - -
     - -
     - 490,662
     - 2026-12-20-placement.rst
   * - placement, lane reset and reset notices (CI)
     - 613aece
     - global placement
     - +0.001
     - 0
     - -
     - -
     - -
     - 491,175
     - 2026-12-20-placement.rst
   * - clock tree, default gate clustering
     - 613aece
     - clock tree
     - -0.532
     - -4.569
     - +0.058
     - -
     - -
     - 487,959
     - 2026-12-20-backend.rst
   * - clock tree, bounded clusters, SRAM pins on register leaves
     - 613aece
     - global route (stopped)
     - -0.082
     - -0.450
     - +0.095
     - 14,764 after 5 passes
     - -
     - 485,471
     - 2026-12-20-backend.rst
   * - channels at 20% density in global placement
     - 613aece
     - global route (stopped)
     - -2.562
     - -241
     - -
     - 2,770 after 20 passes
     - -
     - -
     - 2026-12-20-backend.rst
   * - placement on the frozen outline (CI)
     - 9e6c7fe
     - global placement
     - -1.221
     - -56.199
     - -
     - -
     - -
     - 487,983
     - 2026-12-20-placement.rst
   * - channel limits, schedule SRAM off the field (F)
     - dddfdb1
     - global route repair (stopped)
     - +0.009
     - 0
     - -0.026
     - 0 after 36 passes
     - -
     - 487,409
     - 2026-12-20-backend.rst
   * - placement with channel limits (CI)
     - dddfdb1
     - global placement
     - +0.063
     - 0
     - -
     - -
     - -
     - 492,348
     - 2026-12-20-placement.rst
   * - routing run G, to GDS and sign-off (make signoff, carried on after fixes)
     - d470eda to 2cd846e
     - detailed route, fill, GDS; ECO stopped; full sign-off
     - -1.145 (sign-off, extracted)
     - -14.68
     - -0.075 (func), -1.217 (capture, ss)
     - 0 before the repairs, 7 after
     - 0 router markers, 0 antennas; LVS pass
     - 498,323
     - 2026-12-20-routing.rst
   * - run H, clock-tree fixes
     - 42c073c
     - detailed route
     - -0.913 (extracted, stage report)
     - -16.791
     - -0.066
     - 0 before the repairs, 5 after
     - 0 router markers, 1 antenna
     - 498,388
     - 2026-12-20-routing.rst
   * - release run I, make signoff from a clean checkout
     - 26bd44d
     - ECO, fill, GDS, views; full sign-off (26 passed; open: slack, clocks, electrical)
     - -8.149 (sign-off, extracted); -0.566 before the ECO round
     - -2058.99 (ECO stage report); -5.801 before
     - +0.093 (every mode meets)
     - 6 in the first pass, 0 in the second
     - 0 router markers, 0 antennas; DRC and LVS pass
     - 499,074
     - 2026-12-20-release.rst
   * - fence over the west region, wide (placement)
     - 20abb3f with a scratch fence
     - placement, stopped in timing repair
     - -4.979 (placement, before repair)
     - -1,204.9
     - -
     - -
     - -
     - -
     - 2026-12-20-ingress.rst
   * - fence over the west region, narrow (placement)
     - 20abb3f with a scratch fence
     - placement
     - -1.500 (register file, table read-back)
     - -2.550
     - -
     - -
     - -
     - -
     - 2026-12-20-ingress.rst
   * - ingress seeds in the west region
     - 20abb3f with scratch seeds
     - global route
     - -0.710
     - -18.627
     - -0.018
     - 0 in both passes
     - -
     - 513,072
     - 2026-12-20-ingress.rst
   * - ingress and egress seeds
     - 20abb3f with scratch seeds
     - placement, stopped
     - -4.708 (placement, before repair)
     - -687.3
     - -
     - -
     - -
     - -
     - 2026-12-20-ingress.rst
   * - west region 350 um
     - 881694d
     - global route
     - -0.094
     - -0.659
     - +0.099
     - 0 in both passes
     - -
     - 479,819
     - 2026-12-20-ingress.rst
   * - west region 350 um, clock tree fixes
     - 693a624
     - global route
     - -0.084
     - -0.189
     - +0.095
     - 0 in both passes
     - -
     - 481,836
     - 2026-12-20-clock.rst
   * - release run J, make signoff from a clean checkout, lock compared
     - 20abb3f
     - ECO, fill, GDS, views; full sign-off (26 passed; failed: antenna; open: slack, clocks, electrical)
     - -0.450 (sign-off, extracted); -0.566 before the ECO round
     - -3.473
     - +0.050 (every mode meets)
     - 6 in the first pass, 0 in the second
     - 0 router markers, 3 antenna nets; DRC and LVS pass
     - 502,547
     - 2026-12-20-release.rst
   * - west region 350 um, clock tree fixes, detailed route
     - 693a624
     - detailed route
     - -0.182 (extracted, stage report)
     - -0.516
     - +0.065
     - 0 in both passes
     - 0 router markers, 2 antenna violations after three diode rounds
     - 482,702
     - 2026-12-20-ingress.rst
   * - west region 350 um, clock tree fixes, ECO round
     - 693a624
     - ECO, fill, GDS
     - -0.248 (extracted, stage report)
     - -0.635
     - +0.070
     - -
     - 0 router markers, 0 antenna violations
     - 485,502
     - 2026-12-20-ingress.rst
   * - no kept placement buffers (``-keep_resize_below_overflow 0``), trial
     - 17f420e with one setting changed
     - global route
     - -0.213
     - -0.648
     - +0.040
     - 0 in both passes
     - -
     - 489,389
     - 2026-12-21-placement-buffers.rst
   * - release run K (release 1.0), make signoff from a clean checkout, lock compared
     - 17f420e
     - ECO, fill, GDS, views; full sign-off (25 passed; failed: gatesim, antenna, clocks; open: slack, electrical)
     - -0.110 (sign-off, extracted); -0.165 before the ECO round
     - -0.357
     - +0.089 (every mode meets)
     - 0 in both passes
     - 0 router markers, 0 antenna nets; DRC and LVS pass
     - 487,566
     - 2026-12-21-release-1.0.rst
   * - gated trees' root nets split, trial on run K's placement
     - 17f420e with the tree stage changed
     - global route
     - -0.185
     - -0.519
     - +0.078
     - 0 in both passes
     - -
     - 484,008
     - 2026-12-21-release-1.0.rst
   * - gated trees' root nets split, trial on run K's placement, detailed route
     - 17f420e with the tree stage changed
     - detailed route
     - -0.200 (extracted, stage report)
     - -0.670
     - +0.068
     - 0 in both passes
     - 0 router markers, 0 antenna violations
     - 484,884
     - 2026-12-21-release-1.0.rst
   * - release run L (release 1.0), make signoff from a clean checkout, lock compared
     - 0241b97
     - ECO, fill, GDS, views; full sign-off (28 passed; open: slack, electrical)
     - -0.110 (sign-off, extracted); -0.165 before the ECO round
     - -0.357
     - +0.089 (every mode meets)
     - 0 in both passes
     - 0 router markers, 0 antenna nets; DRC and LVS pass
     - 487,566
     - 2026-12-21-release-1.0.rst
   * - run M, gated trees' root nets split, make signoff from a clean checkout
     - cfe9473
     - ECO, fill, GDS, views; full sign-off (open: slack, electrical; failed: clocks, port skew 0.607 ns)
     - -0.176 (sign-off, extracted); -0.200 before the ECO round
     - -0.377
     - +0.081
     - 0 in both passes
     - 0 router markers, 0 antenna nets
     - 487,712
     - 2026-12-21-eco-margin.rst
   * - column gap of 650 um with the west SRAMs mirrored, trial
     - 11e3215 with the floorplan changed
     - global route
     - -0.397 (grant)
     - -7.649
     - +0.088
     - 0 in both passes
     - -
     - 500,868
     - 2026-12-21-column-gap.rst
   * - ECO round with 0.2 ns setup margin and 800 um wire limit, on run M's database, with sign-off
     - e22c3ce (ECO stage only)
     - ECO, fill, GDS; full sign-off (slack passes; open: electrical; failed: clocks, port skew 0.535 ns)
     - +0.004 (sign-off, extracted)
     - 0
     - +0.078
     - -
     - 0 router markers, 0 antenna nets
     - 488,345
     - 2026-12-21-eco-margin.rst
   * - clock wires over 1,000 um buffered at the tree stage, trial on run M's placement
     - bfe8fee with the tree stage changed
     - global route
     - -0.192
     - -0.669
     - +0.098
     - 0 in both passes
     - -
     - 484,151
     - 2026-12-21-eco-margin.rst
   * - far trunk buffers moved halfway to their loads, trial on run M's placement
     - 03fa61b (tree stage)
     - global route
     - -0.172
     - -0.348
     - +0.085
     - 0 in both passes
     - -
     - 484,146
     - 2026-12-21-far-trunks.rst
   * - far trunk buffers moved to the SRAM side nearest their loads, trial on run M's placement
     - 03fa61b with the tree stage changed
     - global route
     - -0.289
     - -0.645
     - +0.070
     - 0 in both passes
     - -
     - 483,813
     - 2026-12-21-far-trunks.rst
   * - run N, make signoff of 03fa61b (failed: placement, one cell 16.1 um from a tap; slack; open: electrical, 37 pins; port skew 0.377 ns passes)
     - 03fa61b
     - sign-off
     - -0.092 (sign-off, extracted)
     - -0.092
     - +0.082
     - 0 in both passes
     - 0 router markers, 0 antenna nets, DRC and LVS pass
     - 488,516
     - 2026-12-21-far-trunks.rst
   * - gated-tree roots split from 8 loads, trial on run N's placement
     - ccc027a (tree stage)
     - global route
     - -0.306
     - -0.381
     - +0.098
     - 0 in both passes
     - -
     - 484,502
     - 2026-12-21-eco-sizing.rst
   * - and trunks over 1,000 um split from 4 loads, trial on run N's placement (input registers 0.498 ns off the mean at the tree stage, not taken)
     - ccc027a with the tree stage changed
     - clock tree
     - +0.062
     - 0
     - +0.091
     - -
     - -
     - 475,457
     - 2026-12-21-eco-sizing.rst
   * - ECO sizing on the routed extraction at 0.3 ns, trial on run N's routed database (extracted, before the ECO's routing)
     - ccc027a (ECO round)
     - ECO round, before routing
     - +0.283 (extracted), +0.204 after the global-route repairs
     - -
     - +0.072
     - -
     - -
     - -
     - 2026-12-21-eco-sizing.rst
   * - run O, make signoff of d3f2192, ccc027a's flow (SIGNOFF OPEN: electrical, 16 pins at ss; setup +0.062 ns, port skew 0.494 ns, taps 13.8 um pass)
     - d3f2192
     - sign-off
     - +0.062 (sign-off, extracted)
     - 0
     - +0.079
     - 0 in both passes
     - 0 router markers, 0 antenna nets, DRC and LVS pass
     - 488,864
     - 2026-12-21-eco-sizing.rst
   * - ECO round routing only the 178 nets that its repairs changed, trials on run O's routed database (stopped in the first detailed-route pass, DRT-1231)
     - 51b6b32 with a trial round, not committed
     - ECO round, detailed route
     - +0.300 (extraction with placement estimates for changed nets, before routing)
     - -
     - +0.101
     - 2 in the global route of the 178 nets
     - -
     - -
     - 2026-12-22-eco-incremental.rst
   * - baseline: run O's tree stage and global route repeated on run O's placement (port registers 0.498 ns off the mean at global route)
     - 51b6b32
     - global route
     - -0.306
     - -0.381
     - +0.098
     - 0 in both passes
     - -
     - 484,502
     - 2026-12-22-clock-sides.rst
   * - last trunk level moved to its loads' side of the SRAMs, copy of its driver beside the driver, trial on run O's placement (port registers 0.412 ns off the mean, 2 clock pins over the slew limit)
     - d23a5d2 in part
     - global route
     - -0.268
     - -0.721
     - +0.093
     - 0 in both passes
     - -
     - 484,573
     - 2026-12-22-clock-sides.rst
   * - the same with SRAM pin drivers and port-register moves at global route, trial on run O's placement (SRAM pins over 0.30 ns: 226 to 14)
     - d23a5d2 in part
     - global route
     - -0.182
     - -0.818
     - +0.096
     - 0 in both passes
     - -
     - 486,603
     - 2026-12-22-clock-sides.rst
   * - driver copies over 800 um from their buffer put halfway, trial on run O's placement (port 0's input registers 0.454 ns off the mean; 0.521 with 1,400 um)
     - d23a5d2 in part
     - global route
     - -0.135
     - -0.392
     - +0.095
     - 0 in both passes
     - -
     - 486,479
     - 2026-12-22-clock-sides.rst
   * - copy of the nearest buffer of the driver's tree and depth, trial on run O's placement (port registers 0.401 ns off the mean, no clock pin over the slew limit)
     - d23a5d2
     - global route
     - -0.195
     - -0.590
     - +0.089
     - 0 in both passes
     - -
     - 486,582
     - 2026-12-22-clock-sides.rst
   * - ECO round keeping the 1,572 clock wires and routing every signal net again, trial on run O's routed database (stopped in the first detailed-route pass, DRT-1231 on 9 signal pins)
     - 48ea83d with the clock wires kept, not committed
     - ECO round, detailed route
     - +0.211 (global-route parasitics, before routing)
     - -
     - +0.117
     - -
     - -
     - -
     - 2026-12-22-eco-incremental.rst
   * - release candidate run Q, ``make signoff`` in a fresh clone (SIGNOFF OPEN: 20 pins over the slew limit at ss; repeats run P of 48ea83d)
     - 6286902
     - sign-off
     - +0.025
     - 0
     - +0.087
     - 0 in both passes
     - 0
     - 490,968
     - 2026-12-22-release-1.1.rst
   * - ECO round at a 30% slew margin, trial on run Q's database at 4 threads (no pin over 0.475 ns at ss)
     - d68146f
     - ECO round
     - +0.047
     - 0
     - +0.074
     - -
     - 0
     - -
     - 2026-12-22-release-1.1.rst
   * - ECO round keeping the wires of untouched nets, four trials on run Q's database (396 nets changed; DRT-1231 on an untouched register's RESET_B in each)
     - 8314fd3 to 9c56fa4
     - ECO round, detailed route
     - +0.043 (extraction and estimates, before routing)
     - -
     - +0.101
     - -
     - -
     - -
     - 2026-12-22-eco-kept-wires.rst
   * - run R, ``make signoff`` in a fresh clone (SIGNOFF FAIL only on the stale electrical row of signoff/pending; no pin over the slew limit)
     - d68146f
     - sign-off
     - +0.047
     - 0
     - +0.074
     - 0 in both passes
     - 0
     - 498,647
     - 2026-12-22-release-1.1.rst
   * - release 1.1, run S, ``make signoff`` in a fresh clone (SIGNOFF PASS)
     - eb4ccc0
     - sign-off
     - +0.047
     - 0
     - +0.074
     - 0 in both passes
     - 0
     - 498,647
     - 2026-12-22-release-1.1.rst
   * - ECO round holding wires in a route session of its own, trials 1 to 6 on run S's database (every unchanged wire held: 331 to 614 markers left; clock wires alone: 28 to 57)
     - d1bc842 and the edits before it
     - ECO round, detailed route in the route session
     - +0.077 (extraction and estimates, before routing)
     - -
     - +0.101
     - -
     - 28 to 614 markers when stopped
     - -
     - 2026-12-22-eco-held-wires.rst
   * - run T, ``make signoff`` on main with the held ECO round, stages up to 6_final taken from run S (33 met1 markers against 14 held clock nets after 16 passes; releasing them stopped with DRT-0218; no final database)
     - 553251a, f7277ac, 99129b7
     - ECO round, route session
     - +0.077 (extraction and estimates, before routing)
     - -
     - +0.101
     - -
     - 33 markers
     - -
     - 2026-12-22-eco-held-wires.rst
   * - runs U, W, Z and Z2 (``make backend-eco``) and trials V and X: the held ECO round in route sessions, each from the same DEF with the held nets in the previous one's way released, on run S's database (clock wires held: 20 to 38 markers between routed nets; every unchanged wire held: 373 to 12 markers in six sessions with a 3 um window, 379 to 3 in seven with a 10 um window, clean in the eighth: setup -0.072 ns and two SRAM pins over the slew limit on the round's extraction, no GDS)
     - 052e957, 5004ff0, b648106
     - ECO round, route sessions
     - +0.077 (extraction and estimates, before routing)
     - -
     - +0.101
     - -
     - 0 to 379 markers
     - -
     - 2026-12-23-eco-held-sessions.rst
   * - run AA, ``make signoff``, five-input scan flops removed and the register port repaired (scan muxes up to 2.3 mm from their flops; 64 pins over the slew limit; capture setup -15.71 ns on scan_en into the reg_clk side's crossing pins; every other check passed)
     - 3186971
     - sign-off
     - +0.104 (ECO round, own extraction)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0 markers; DRC passed
     - 535,721
     - 2026-12-23-release-1.2.rst
   * - run AB, scan muxes beside their flops, long trunks split (two clock nets over the slew limit, 0.641 and 0.551 ns; stopped after the ECO round)
     - 279973e
     - ECO round
     - +0.158 (ECO round, own extraction)
     - 0
     - +0.073
     - 0
     - 0 markers
     - 536,388
     - 2026-12-23-release-1.2.rst
   * - run AC, the ECO round's clock mends; views and sign-off at 5710d84: SIGNOFF PASS, stages at three commits in a reused clone
     - 33689cb, 1606d73, 5710d84
     - sign-off
     - +0.157 (ECO round, own extraction)
     - 0
     - +0.080
     - 0
     - 0 markers
     - 537,274
     - 2026-12-23-release-1.2.rst
   * - run AD, ``make signoff`` of one commit in a fresh clone: SIGNOFF PASS (release 1.2)
     - dbfabd8
     - sign-off
     - +0.157 (ECO round, own extraction; sign-off +0.157)
     - 0
     - +0.080
     - 0
     - 0 markers; DRC passed
     - 537,274
     - 2026-12-23-release-1.2.rst
