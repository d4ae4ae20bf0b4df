Gated-tree roots and the ECO margin: run M and its ECO trial
============================================================

Two misses of release run L have causes that the layout flow can reach without a new floorplan. The route table's gated clock trees leave up to 19 leaf buffers on one root net, which gave 166 of run L's 241 slew misses at ss (runs/2026-12-21-release-1.0.rst). The ECO round repairs setup on global-route parasitics with no margin: in run L it met +0.003 ns there and ended at -0.110 ns once routed and extracted. Run M puts the first fix through a full sign-off, and the ECO trial adds the second on run M's routed database.

Run M
-----

Run M is one uninterrupted ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit cfe9473 beside the project's checkout, with an empty HOME, started at 09:59:26 beside run L and ended at 13:28:31 (3 hours 29 minutes). Commit cfe9473 is the release commit's flow with one change: the tree stage also splits the root net of each gated tree, and it runs its net split twice. Placement is that of run L. Its verdict:

::

   SIGNOFF FAIL apatite_tts (not signed off): 27 passed; failed: clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, record
   fail port_skew/func/ss_100C_1v60/clk: 0.60677 ns (at most 0.5), g_port[0].u_buffer_manager.input_data[5]$_DFF_PN0_/CLK at 4.851, mean 4.244; 5 of 340 port registers over
   fail setup/func/ss_100C_1v60: -0.17565 ns (at least 0), g_port[0].u_buffer_manager.input_data[0]$_DFF_PN0_/Q to u_route_lookup.route_port[1]$_DFF_PN0_/D; 4 of 12069 endpoints miss, by 0.3768 ns in all
   fail slew/func/ss_100C_1v60: 74 pins over; worst clkbuf_leaf_304_clk_regs/A 0.858 ns (at most 0.5), clkbuf_leaf_304_clk_regs_split10/A 0.8578 ns (at most 0.5)

The project's own checks in the run pass (floorplan, views, scan trace and shift, four-state, reset domains), and so do gate-level simulation, antenna, DRC and LVS.

.. list-table::
   :header-rows: 1

   * - stage
     - run L
     - run M
   * - clock tree: setup, hold, cells
     - +0.064, +0.091, 48,204
     - +0.062, +0.086, 48,222
   * - global route: WNS, TNS, hold
     - -0.184, -0.409, +0.099
     - -0.185, -0.519, +0.078
   * - detailed route: WNS, TNS, hold (extracted)
     - -0.165, -0.362, +0.080
     - -0.200, -0.670, +0.068
   * - detailed route: slew misses in the stage report
     - 367, 166 on the gated trees
     - 232, 12 on the gated trees
   * - ECO round: WNS, TNS, hold (extracted)
     - -0.110, -0.357, +0.089
     - -0.176, -0.377, +0.081
   * - ECO round: slew misses in the stage report
     - 241
     - 74
   * - ECO round: cells, area (um2)
     - 50,735, 487,566
     - 50,707, 487,712

Global route had 0 overflow, and both routes ended with 0 router markers and 0 antenna violations. The stages up to detailed routing repeat the trial of the root split on run K's placement to the last digit. The root split takes the gated-tree misses from 166 to 12 and the slew misses at the ECO round from 241 to 74. Setup after the ECO round is 0.066 ns worse, on the same ingress endpoints, and its ECO round also met +0.004 ns on global-route parasitics before routing.

Port skew is new. Port 0's input registers hang below ``clkbuf_leaf_304_clk_regs``, whose input net ``clknet_5_4_0_clk_regs`` is a level-5 trunk of six leaf buffers over 1,664 um. The tree stage splits a trunk only from 12 loads, so this net is never split, in run L either. At the tree stage both runs estimate the input registers within 0.38 ns of the mean at ss. After routing, run L's clock report has them at 0.427 ns and run M's at 0.606 ns, with 0.858 ns of slew at the leaf buffer's input. The difference lies in how this net was routed, which was not traced further. Splitting such long trunks by span as well as by load count is the fix to try next.

ECO trial
---------

The trial ran the ECO stage on run M's filled database (``6_final.odb``) with the flow's stage scripts at 8 threads and the detailed routes at 14, as ``make`` runs them, and two changes, both now in the flow at e22c3ce:

- ``repair_timing -setup`` in the ECO round aims 0.2 ns above zero, for the gap of 0.11 to 0.18 ns between its global-route parasitics and extraction after routing in runs L and M.
- ``repair_design`` in the ECO round buffers wires over 800 um. In run L two long-wire buffer nets of 860 and 1,389 um carried 11 and 12 antenna diodes, each of them over the slew limit at ss.

From the round's log:

::

   global-route parasitics: setup -0.174 ns at ss_100C_1v60, hold 0.080 ns at ff_n40C_1v95
   [INFO RSZ-0034] Found 209 slew violations.
   [INFO RSZ-0037] Found 35 long wires.
   [INFO RSZ-0038] Inserted 72 buffers in 69 nets.
       final |       9 |      58 |       10 |      1 |     6 |    +0.0% |    0.199 |     -154.9 |        0.0 |      1 | u_route_lookup.route_valid\[0\]$_DFF_PN0_/D

Run M's own round inserted 34 buffers for slew and ended its setup repair at +0.004 ns. After routing, 7 nets broke the antenna rule in run M and 1 in the trial, and one diode round cleared both.

.. list-table::
   :header-rows: 1

   * - ECO round
     - run L
     - run M
     - trial on run M
   * - setup WNS, TNS (extracted)
     - -0.110, -0.357
     - -0.176, -0.377
     - +0.004, 0
   * - hold at ff
     - +0.089
     - +0.081
     - +0.078
   * - slew misses in the stage report
     - 241
     - 74
     - 36
   * - router markers, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells, area (um2)
     - 50,735, 487,566
     - 50,707, 487,712
     - 50,670, 488,345
   * - time of the round (s)
     - 3,926
     - 3,292
     - 3,595

Path classes after the trial's round: ingress lookup +0.004 ns, SRAM write +0.147, register file +0.308, grant +0.643, credit outputs +0.743, frame lists +0.754. The 36 slew misses of its report are 13 main-tree clock buffer pins, 12 on the gated trees, 4 diodes, 4 logic pins and 3 SRAM address pins.

Sign-off of the trial
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/apatite_tts.toml -D build=BUILD --out BUILD/signoff/full`` ran on a copy of run M's build folder with the trial's ``7_eco.odb`` and ``7_eco.gds`` in place of run M's, from a clone of e22c3ce beside the checkout, whose pending file had the slack row taken out:

::

   SIGNOFF FAIL apatite_tts (not signed off): 28 passed; failed: clocks, record; open: electrical; not applicable: frozen, rebuilt, levels
   fail port_skew/func/ss_100C_1v60/clk: 0.53493 ns (at most 0.5), g_port[0].u_buffer_manager.input_vc[1]$_DFF_PN0_/CLK at 4.787, mean 4.252; 5 of 340 port registers over
   fail slew/func/ss_100C_1v60: 36 pins over; worst clkbuf_leaf_304_clk_regs/A 0.7831 ns (at most 0.5), clkbuf_leaf_304_clk_regs_split10/A 0.7829 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 4 pins over; worst clkbuf_leaf_304_clk_regs/A 0.5465 ns (at most 0.5), clkbuf_leaf_304_clk_regs_split10/A 0.5464 ns (at most 0.5)
   fail excepted_endpoints: 22902, recorded as 22898 (within 0.02)

Slack passes in every mode and at every corner: func setup +0.0038 ns at ss and hold +0.0776 ns at ff, with shift and capture setup met by 4.415 ns and their hold by 0.078 ns. Gate-level simulation (24 of 24), antenna, DRC, LVS, IR drop and the goals pass as well. Power is 119.58 mW (estimate). The record check compares against runs/signoff.csv, which holds run L's figures, because this run was made without ``--record``. The trial's database has four more endpoints under timing exceptions than run L's, so that check will pass only once a ``make signoff SIGNOFF_FLAGS=--record`` of main renews the file. Port skew has the cause given under run M. The ECO round routes the clock nets again with every other net, which moved the miss from 0.607 to 0.535 ns, but it makes no repair to the tree.

Trial: long clock wires buffered at the tree stage
--------------------------------------------------

``repair_clock_nets`` buffers only clock wires longer than a length it derives from the SDC's 0.5 ns, 3,430 um here, so the 1,664 um trunk below which port 0's input registers hang is never buffered. We ran the tree stage and global route of the current flow on run M's placement with ``repair_clock_nets -max_wire_length 1000`` at both of the tree stage's calls, at 8 threads:

::

   [WARNING RSZ-0065] max wire length less than 3430u increases wire delays.
   [INFO RSZ-0047] Found 5 long wires.
   [INFO RSZ-0048] Inserted 6 buffers in 5 nets.

With the same setting on the global-route stage's own ``repair_clock_nets``, OpenROAD stopped there with signal 8 inside ``rsz::RepairDesign::repairClkNets``, so that call was left as it is.

.. list-table::
   :header-rows: 1

   * - global route
     - run M
     - trial
   * - setup WNS, TNS
     - -0.185, -0.519
     - -0.192, -0.669
   * - hold at ff
     - +0.078
     - +0.098
   * - slew misses in the stage report
     - 183, 14 of them clock buffer pins
     - 84, no clock buffer pin
   * - cells, area (um2)
     - 49,639, 484,008
     - 49,579, 484,151

Global route ended with 0 overflow. The tree stage's own report went from 12 clock buffer pins over the limit to none. The trial was not routed in detail, so its port skew after routing is not known. It is not in the flow.

Not run or not checked
----------------------

- No ``make signoff`` has run from a clean checkout of e22c3ce or later. The trial used run M's database, and the flow at e22c3ce should rebuild it exactly, since the thread counts are pinned, but that was not shown.
- The trial's views, clock report and own checks (scan shift, four-state, reset domains) were not run.
- The cause of the 0.035 ns that the root split costs after detailed routing was not traced.
