Routing run (G): global route to GDS and sign-off
==================================================

Run G is ``make signoff`` in a clean clone of the repository, started on commit d470eda and carried on in the same clone as each stop was fixed: the clone was brought up to the fixing commit and ``make signoff`` was started again, so that each stage whose inputs had not changed was kept, by the md5 stamps of ``flow/backend.mk``, and each changed one ran again. Synthesis and placement come from the first start (commit d470eda); the clock tree ran again on every change of ``flow/backend_settings.tcl`` and gave the same figures each time. The RTL is the frozen one (commit 613aece), the floorplan that of commit dddfdb1. The back end ran at 8 pinned threads and detailed routing at 14; the placement at 4, as in CI.

Placement
---------

The placement repeated the CI run of dddfdb1 exactly:

.. code-block:: text

   func at ss: WNS 0.063 ns, TNS 0.000 ns, clk register to register WNS 0.063 ns

Clock tree
----------

The tree and its repair gave the figures of run F (runs/2026-12-20-backend.rst) to the picosecond, in 134 to 197 s:

.. code-block:: text

   clk: register mean 4.546 ns, 105 leaf nets near it, 248 port registers moved
   after the tree: setup -1.206 ns at ss_100C_1v60, hold -0.517 ns at ff_n40C_1v95
   [INFO RSZ-0032] Inserted 585 hold buffers.
   flow SDC: setup 0.009 ns at ss_100C_1v60, hold 0.091 ns at ff_n40C_1v95
   stage 4_cts
   worst setup slack func ss_100C_1v60: 0.009 ns
   worst hold slack func ff_n40C_1v95: -0.026 ns
   cells: 49003, cell area: 487409 um2

The func hold miss after the tree is on the input ``tx3_credit[0]`` into ``g_port[3].u_egress_scheduler.g_credit[0].g_used.credit_pulse``, whose clock arrives 0.31 ns after the register that the func SDC takes as its mean arrival (``at_mean_arrival``). The record of run F named the register port's reset path here; that path is the first group of the report and meets by +0.126 ns. The flow SDC reads +0.091 ns on the same database because the tree stage picks its mean-arrival register before the port registers are moved and the hold buffers go in, and the report stage picks it afterwards.

Global route
------------

Four stops, each read from the stage's log and fixed in the next commit:

.. list-table::
   :header-rows: 1

   * - commit
     - what stopped the stage
     - fix
   * - d470eda
     - the full route after the repairs left 7 overflows (``[ERROR GRT-0116] Global routing finished with congestion``), all in gcells on the top edge of port 0's east SRAM (for example ``capacity:1 usage:2`` at (1952.7, 517.5) on ``sram_read_high[28]`` and ``[29]``); the first route, before the repairs, had none
     - the second route may leave up to 20 overflows to the detailed router (5eb030c)
   * - 5eb030c
     - ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net g_port\[0\].u_buffer_manager.sram_read_high\[10\]``: the diode inserter stopped on an SRAM read net, which placement marks dont_touch
     - those nets are freed for the antenna repair alone (8a08e73)
   * - 8a08e73
     - ``[ERROR GRT-0232] Routing congestion too high`` in the antenna repair's own incremental route, on the same 7 overflows
     - ``repair_antennas -allow_congestion`` (2b92c78)
   * - 2b92c78
     - passed; detailed routing then stopped at once on ``[ERROR DRT-0509] -bottom_routing_layer is deprecated``
     - detailed routing in ``flow/scripts/detailed_route.tcl``, with the layers from ``set_routing_layers`` (2cd846e)

The incremental route after the slew repair, which stopped run F with ``GRT-0232``, was replaced by a second full route after all the repairs (d470eda). The passing stage (642.7 s) printed:

.. code-block:: text

   Total          3171816        449755           14.18%             0 /  0 /  0
   global route first overflow: 0
   [INFO RSZ-0034] Found 213 slew violations.
   [INFO RSZ-0038] Inserted 163 buffers in 209 nets.
   [INFO RSZ-0046] Found 56 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 48 hold buffers.
   Total          3172488        456669           14.39%             1 /  2 /  7
   global route second overflow: 7
   [INFO GRT-0012] Found 1363 antenna violations.
   [INFO GRT-0302] Inserted 992 jumpers for 917 nets.
   ...
   antenna repair: 320 dont_touch nets freed for it
   [INFO ANT-0002] Found 0 net violations.
   flow SDC: setup -0.274 ns at ss_100C_1v60, hold 0.023 ns at ff_n40C_1v95
   cells: 51646, cell area: 497239 um2

The setup misses at global route are register to register in port 3's buffer manager, from ``word_valid`` to the frame list's ``end_index_above`` (-0.274 ns), to the SRAM and to the route lookup, and are left to the ECO stage on extracted parasitics. The 7 overflows stand at the mouth of the read registers that placement puts in a line along each SRAM's dout edge.

Detailed route
--------------

Detailed routing (commit 2cd846e, 14 threads) took 2,661 s, antenna rounds included. The first pass began with the met1 shorts of a design whose global routes put half the wire on met1 (1,657,717 um of 3,238,222), and converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46038.     (0th pass, 7 min 23 s)
   [INFO DRT-0199]   Number of violations = 26750.
   [INFO DRT-0199]   Number of violations = 25297.
   [INFO DRT-0199]   Number of violations = 2825.
   [INFO DRT-0199]   Number of violations = 253.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 317 antenna violations.
   [INFO GRT-0015] Inserted 363 diodes.
   ...
   detailed route: 0 DRC markers, 0 antenna violations

The stage's own report then stopped with ``[ERROR RCX-0468] Can't open extraction model file``: the extraction procedure named each corner's rules file only in ``define_process_corner``, and ``extract_parasitics`` got none. The report's failure removed the routed database, which had been copied aside when the router finished; after the fix (3884482: each corner extracted with its own rules file, written as SPEF and read back for its scene) the copy was put back unchanged beside its unchanged stamp, and the report was run on its own with the fixed script (``flow/scripts/stage_report.tcl``, 116 s):

.. code-block:: text

   stage 5_2_route
   setup WNS func ss_100C_1v60: -1.145 ns
   setup TNS func ss_100C_1v60: -14.715 ns
   worst hold slack func ff_n40C_1v95: -0.075 ns
   cells: 52079, cell area: 498323 um2
   router DRC markers: 0
   antenna violations: 0

The worst setup path runs from ``g_port[3].u_buffer_manager.input_data[3]`` at the west edge to ``u_route_lookup.route_port[6]``, and its launch clock is the cause: the register's clock pin sees a 2.198 ns slew after 1.128 ns of wire, and its clock-to-output takes 1.794 ns. Its leaf net ``clknet_leaf_56_clk_regs`` has three west-edge port registers at x = 112 to 130 um and nine registers at x = 2,155 to 2,199 um: the clock-tree stage had moved 248 port registers onto leaves nearer the register mean, to the nearest register of such a leaf, however far. The same report lists 1,745 slew misses, most on clock pins and clock buffers. A level-5 clock net, ``clknet_5_15_0_clk_regs`` (0.378 pF, 13 loads from (1045, 575) up the west edge to y = 1,952 um), sums 5,081 ohm in its extracted segments, the largest 902 ohm, that is about 1 mm of met2; the tree had been built for the platform's met3 estimate, about a sixth of that resistance. Both are fixed for the next run (42c073c): moves only onto a leaf with a register within 100 um, the moved leaves repaired, the tree built for met2 wires, and clock nets repaired on the global routes.

Fill and GDS
------------

``flow/scripts/finish.tcl`` placed the fill cells and streamed the GDS with KLayout in 45 s, with no warning in the streaming log; every cell is on the approved list.

ECO
---

The ECO stage (``flow/scripts/eco.tcl``) ran on the filled database with its own extraction of both corners:

.. code-block:: text

   before: setup -1.145 ns at ss_100C_1v60, hold -0.075 ns at ff_n40C_1v95, 1745 slew, capacitance or fanout misses
   [INFO RSZ-0034] Found 283 slew violations.
   [INFO RSZ-0038] Inserted 64 buffers in 279 nets.
   [INFO RSZ-0094] Found 41 endpoints with setup violations.
       final |  0 | 127 | 0 | 3 | 6 | +0.0% | 0.002 | ...     (repair_timing, flow SDC)
   [INFO RSZ-0032] Inserted 34 hold buffers.
   eco: 103585 cells unchanged, 1000 nets to route again

So the repairs on extracted parasitics reach +0.002 ns of setup before routing. Routing them did not finish. Its first try crashed in ``sta::max_fanout_violation_count`` (signal 11, fixed in f36b6fd by counting from the report). The next stopped with 166 ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 161 nets that kept their pins and their wires' size, among them the reset buffer net ``net31752`` and the leaf ``clknet_leaf_325_clk_regs``; each step joins the ends of two orthogonal segments that the filled database holds (its DEF shows them). The cause is not found. The stage now takes the wires off the nets that the router names and routes again (200dbd6); on that second try the router started from 46,750 violations, as many as a first route, and the round was stopped at 13:48 so that the sign-off run could start. The ECO round is open; the ECO script of 200dbd6 was copied into the clone for this try, since the clone's own settings predate 42c073c.

Sign-off of run G
-----------------

With the ECO open, the filled and streamed database of the detailed-route stage (``6_final.odb`` and ``6_final.gds``, from commit 2cd846e's stages) was copied under the names that ``[files]`` gives into a scratch build folder, with links to the clone's synthesis and placement, and ``signoff run signoff/apatite_tts.toml -j 8 -D build=FOLDER`` ran on it. The own checks ran on the same database: ``make check-scan-shift`` (9 chains, 5,675 scan flops, all traced and shifted: ``SCAN SHIFT PASS``), ``make check-four-state`` (``FOUR STATE PASS``) and ``make check-reset-domains`` (``RESET DOMAINS PASS``). The routed picture, ``runs/layout_routed.png``, is of this database.

The sign-off run (``-j 8``, started 13:48, 50 minutes) printed:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    9 of 9 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   16 of 28 items passed
   PASS  corners      15 of 15 items passed
   OPEN  slack        58 of 66 items passed
   PASS  power        4 of 4 items passed
   PASS  exceptions   3 of 3 items passed
   OPEN  clocks       16 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          33 of 33 items passed
   FAIL  routing      6 of 7 items passed      (the pending row for routing, under which nothing fails now)
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2998 s
   PASS  goals        3 of 3 items passed
   PASS  faults       2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for apatite_tts: run once with --record, and commit it
   figures: bench_port_mbps=2400.1 bench_latency_max=8 bench_latency_min=8 synth_cells=35306 die_area_um2=6.537e+06 core_area_um2=6.4271e+06 cell_area_um2=4.9832e+05 wire_length_um=3.2156e+06 power_mw=124.71 period_ns=13.333 setup_slack_ns=-1.1449 hold_slack_ns=-1.2174 timed_endpoints=59529 exceptions=18 excepted_endpoints=22906 max_delays_ns=13.333 latency_spread=0
   SIGNOFF FAIL apatite_tts (not signed off): 25 passed; failed: routing, electrical, record; open: slack, clocks; not applicable: lock, frozen, rebuilt, levels

The lock check read N/A because the clone stood outside the project's usual place. IR drop was 0.38% on VPWR and 0.39% on VGND (``Percentage drop`` in the check's logs), fed at the 152 met5 strap ends of ``[power]``; power and drop are estimates, since the SRAMs have typical views only. After the run, the routing row was taken out of signoff/pending and rows for electrical and record were put in, so that each miss stands there with its figure and cause.

Its misses, one line each for func (shift and capture repeat the slew and capacitance lines):

.. code-block:: text

   fail setup/func/ss_100C_1v60: -1.1449 ns, g_port[3].u_buffer_manager.input_data[3]$_DFF_PN0_/Q to u_route_lookup.route_port[6]$_DFF_PN0_/D; 53 of 12069 endpoints miss
   fail hold/func/tt_025C_1v80: -0.10303 ns, g_port[3].u_buffer_manager.word_data[5]$_DFF_PN0_/Q to g_port[3].u_buffer_manager.input_data[5]$_DFF_PN0_/SCD; 1 of 12018 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.075434 ns, the same path
   fail hold/shift/tt_025C_1v80 and ff_n40C_1v95: the same path and figures
   fail hold/capture/ss_100C_1v60: -1.2174 ns, scan_en to g_port[0].u_buffer_manager.word_data[7]$_DFF_PN0_/SCE; 101 of 17924 endpoints miss
   fail hold/capture/tt_025C_1v80: -0.79465 ns, 176 endpoints; ff_n40C_1v95: -0.56161 ns, 124 endpoints
   fail port_skew/func/ss_100C_1v60/clk: 1.2439 ns (at most 0.5), g_port[3].u_buffer_manager.input_data[8]$_DFF_PN0_/CLK at 5.469, mean 4.225; 54 of 340 port registers over
   fail port_skew/func/tt_025C_1v80/clk: 0.90941 ns; ff_n40C_1v95: 0.62292 ns
   fail port_skew/shift and capture/ss_100C_1v60/test_clk: 1.2439 ns (at most 1.2), 3 port registers over
   fail slew/func/tt_025C_1v80: 1840.7 ps (at most 150), g_port[3].u_buffer_manager.input_data[8]$_DFF_PN0_/CLK; 891 of 5675 pins over
   fail slew/func/ss_100C_1v60: 1740 pins over; worst g_port[3].u_buffer_manager.input_data[8]$_DFF_PN0_/CLK 2.597 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 395 pins over; ff_n40C_1v95: 151 pins over
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst hold37041/X 115.2 fF (at most 100.7)

Setup in shift and capture meets at every corner. The capture-mode hold misses are the cross term of the scan_en budget: the port has one input delay against each clock's register mean, and in capture the two test clocks are related, so the delay counted from ``test_reg_clk``'s mean (1.1 ns into its tree) meets clk registers whose clock arrives 4 to 5.5 ns into theirs. Which of the two terms the tester's scan_en follows is for the interface to state before the constraint changes.

Run H: the clock-tree fixes through detailed routing
----------------------------------------------------

Commit 42c073c (moves bounded to 100 um and repaired, tree built for met2 wires, clock nets repaired on the global routes) ran from the same placement through detailed routing in the working build, at the same thread counts:

.. code-block:: text

   clk: register mean 3.988 ns, 112 leaf nets near it, 9 port registers moved
   flow SDC: setup 0.010 ns at ss_100C_1v60, hold 0.090 ns at ff_n40C_1v95      (tree stage)
   global route second overflow: 5
   flow SDC: setup -0.240 ns at ss_100C_1v60, hold -0.029 ns at ff_n40C_1v95    (global route)
   detailed route: 0 DRC markers, 1 antenna violations                           (4,317 s, beside other runs)
   setup WNS func ss_100C_1v60: -0.913 ns
   worst hold slack func ff_n40C_1v95: -0.066 ns
   cells: 51902, cell area: 498388 um2

The far moves are gone, but the worst path, ``g_port[2].u_buffer_manager.input_data[0]`` to ``u_route_lookup.route_port[5]``, still starts late: ``clkbuf_5_15_0_clk_regs`` drives 0.505 pF up the west edge to 12 leaf buffers, and ``clkbuf_leaf_15_clk_regs`` then takes 1.789 ns. The routed report lists 1,324 slew misses, the worst 2.08 ns on a clock pin and 2.06 ns on leaf-buffer inputs. Building the tree for met2 changed the insertion delay (mean 3.988 against 4.546 ns) but not the trunk, and ``repair_clock_nets`` mends only the wire from the clock port to the root. A limit of 150 um between tree buffers (``-distance_between_buffers``) was tried at the tree stage only: the mean insertion rose to 6.000 ns at ss, with port registers up to 0.779 ns off the mean on estimated parasitics, and its global route left 24 overflows after the repairs, over the limit of 20, so it is not taken as it stands.
