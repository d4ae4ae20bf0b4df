Release run I: make signoff from a clean checkout
=================================================

Run I is one uninterrupted ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 26bd44d, with an empty HOME, started at 16:31:41: synthesis, floorplan, scan, power grid and placement at 4 threads, the back end at 8 pinned threads and detailed routing at 14, the ECO round, fill and GDS, the hand-off views, the routed picture, the own checks on the final database, and the full ``signoff run`` in func, shift and capture at every corner. Before it, the routed database of run H (runs/2026-12-20-routing.rst) was read for the causes of its clock slews and of the ECO round's failure, and the fixes below went into commits 69061cf to 26bd44d.

Clock trunks routed on the signal layers
----------------------------------------

``make clock-wires`` (``flow/scripts/clock_wires.tcl``, committed with this record) lists each clock net of a routed database with its loads, its register clock pins and its wire length per layer. On the detailed-route database of run H:

.. code-block:: text

   net                                  loads  regs trunk    met1    met2    met3    met4
   clknet_5_15_0_clk_regs                  12     1     1    1478    1387     145       0
   clknet_5_14_0_clk_regs                  10     2     1     823    1046     381     947
   clknet_5_13_0_clk_regs                   8     2     1     676    1554      68       0
   clknet_5_12_0_clk_regs                   9     2     1    1401    1112      37       0
   clknet_5_20_0_clk_regs                  19     0     1       5      20     439     473
   trunk nets: 560, with register clock pins (routed on the signal layers): 20

Every level-5 trunk that reaches a register clock pin as well as its leaf buffers was routed on met1 and met2, and every trunk without one on met3 and met4, as ``set_routing_layers -clock met3-met4`` asks. The global router takes the clock layers only for a clock net with no register clock pin on it, and the tree builder had hung 27 registers straight on 20 trunks. So the long trunks of run H ran on the signal layers with five to six times met3's resistance, which is the 5 kohm and the 2 ns slews of its record; building the tree for met2 wires (42c073c) could not change that. The tree stage now moves each such register to the nearest leaf net below its trunk, where it gets the leaf buffer's delay like its neighbours, and fails if any remains (69061cf). On the same placement:

.. code-block:: text

   registers moved from trunk nets to leaf nets: 27
   clk: register mean 3.958 ns, 119 leaf nets near it, 9 port registers moved
   flow SDC: setup 0.025 ns at ss_100C_1v60, hold 0.090 ns at ff_n40C_1v95      (tree stage)
   global route first overflow: 6
   global route second overflow: 0
   flow SDC: setup -0.324 ns at ss_100C_1v60, hold -0.007 ns at ff_n40C_1v95    (global route)

The first global route now left 6 overflows, in one gcell of no capacity at the top edge of an SRAM, and stopped the stage. Its routes only give the repairs their parasitics before the full second route, so it may now leave as many as the second pass may (20; 0e6b234). On the global routes the trunk ``clknet_5_14_0_clk_regs`` lies on met3 (1,332 um) and met4 (1,904 um) and drives 8 leaf buffers over 956 by 1,394 um; its output slew is still 0.92 ns at ss on those estimates, over the 0.5 ns limit, since nothing buffers the wire between a level-5 buffer and its leaves. A limit of 400 um between tree buffers (``-distance_between_buffers 400``), tried at the tree stage, built two buffers fewer, moved the mean insertion delay at ss by 12 ps (3.744 against 3.756 ns, estimated from placement) and the input registers' largest offset from it by 2 ps (0.694 against 0.692 ns), so it was not taken.

ECO routing
-----------

The detailed router of the ECO round of run G refused 165 kept wires (DRT-1010, non-orthogonal wire) whose DEF segments are orthogonal. The router builds its segments from each wire's points and misreads a point that carries a wire extension, a third value in the DEF; on run H's detailed-route database 2,264 of 49,236 signal nets had such a point. An ECO round that kept the wires of the unchanged nets and took off the wires of the changed nets and of every net with an extension (2,191 after the repairs) reached the router, but its first pass counted 541,624 violations and was stopped. The round now takes off every signal wire and routes the design again in full from its global routes, the changed nets' new routes included, at the detailed-route stage's 14 threads, followed by the same antenna rounds as that stage (b9d8ad9, 26bd44d). On run H's database, with the ECO script of b9d8ad9 at 6 threads, the full route's first pass counted 44,143 violations, as the detailed-route stage's first pass does (46,038 in run G), and the route ended with 0 markers after 39 minutes, but with 115 nets over the antenna rule; hence the antenna rounds of 26bd44d.

Capture-mode scan enable
------------------------

The capture-mode hold misses of run G (-1.217 ns at ss on scan_en to the clk chains' SCE pins) came from scan_en's second input delay, against ``test_reg_clk``'s register mean, which the related test clocks pair with the clk chains. The tester drives scan_en against the core clock, so the test modes now give scan_en one delay, against ``test_clk``; the layout flow, whose clocks are the asynchronous functional ones, keeps a second delay against ``reg_clk`` for chain 8, with its cross terms declared false as before (6eb3e48). The interface states which clock the tester's scan_en follows.

Stages of run I
---------------

Each figure is from the stage's own report in the clone's build folder (``build/backend/reports``); times from ``logs/times.txt``. Synthesis and placement repeated the working build's to the digit (the placement's ``worst slack max 0.063``), and so did the tree stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - func setup at ss (ns)
     - func hold at ff (ns)
     - other figures
   * - global placement and repair
     - 921 + 63
     - +0.063 (ideal clocks)
     - -
     - 
   * - clock tree
     - 154
     - +0.025 (flow SDC), +0.025 (func)
     - +0.090 (flow SDC), +0.039 (func)
     - 27 registers moved off trunk nets; 48,891 cells
   * - global route
     - 875
     - -0.324
     - +0.050
     - overflow 6 in the first pass, 0 in the second; 0 antenna violations
   * - detailed route
     - 2,654
     - -0.566 (extracted)
     - +0.019
     - 0 router markers, 1 antenna violation; 51,641 cells, 496,660 um2
   * - ECO round
     - 2,553
     - -8.149 (extracted)
     - +0.093
     - 0 router markers, 0 antenna violations; 52,057 cells, 499,074 um2
   * - fill, GDS, views
     - 47 + 273
     - 
     - 
     - every checkpoint on the approved list

Before routing, the ECO round's repairs read +0.002 ns of setup and +0.101 ns of hold on the flow SDC. After routing, setup read -8.149 ns: the worst path, ``g_port[0].u_buffer_manager.word_vc[0]`` to the ``addr0[6]`` pin of port 0's low SRAM, passes three buffers that the round's ``repair_design`` put in (``wire37608``, ``wire37603``, ``wire37580``), each a ``clkbuf_1`` driving 0.23 pF with a 4.2 ns slew. The repairs ran on the extraction's parasitics, which have no entry for a net that the repair makes, and the resizer then times such a net by a wire-load model without wire (``EST-0027``); so it judged a one-drive buffer at the far end of a long wire to be fast. The extracted clock report of the final database shows what the trunk fix gained:

.. code-block:: text

   7_eco, ss_100C_1v60, parasitics extracted, times in ns
   clk                       count      min     mean      max     off mean
   all registers              5601    3.501    4.110    4.566        0.609
   input registers             175    3.846    4.249    4.476        0.366
   output registers            165    3.929    4.286    4.422        0.312
   sram clock pins              18    3.846    4.247    4.566        0.456

The port registers lie within 0.366 ns of the clk register mean at ss, against 1.244 ns in run G. The worst path of the detailed-route stage (-0.566 ns) still starts on a west-edge input register below ``clknet_5_15_0_clk_regs``, now on met3 and met4: 0.439 pF, a 0.669 ns slew and 0.661 ns of delay, against 2 ns of slew in run H.

The own checks on the final database passed: ``SCAN SHIFT PASS`` (9 chains), ``FOUR STATE PASS``, ``RESET DOMAINS PASS``. The views stage wrote the abstract, netlist and SDC, and one Liberty model and SPEF file for each of ss, tt and ff in a session of its own; the routed picture, ``runs/layout_routed.png``, is of run I's final database.

Sign-off of run I
-----------------

``make signoff`` ran ``signoff run signoff/apatite_tts.toml -D build=build --record --out build/signoff/full`` on the ECO round's database and GDS (``7_eco.odb``, ``7_eco.gds``). The whole run took 194 minutes 52 seconds (``real`` of ``time``). It printed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  crossings    9 of 9 items passed, 176 s
   PASS  gatesim      24 of 24 items passed, 228 s
   PASS  placement    4 of 4 items passed, 249 s
   PASS  grid         7 of 7 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 268 s
   PASS  antenna      1 of 1 items passed, 405 s
   PASS  macros       11 of 11 items passed, 407 s
   PASS  parasitics   3 of 3 items passed, 470 s
   OPEN  electrical   10 of 28 items passed, 471 s
           fail slew/func/ss_100C_1v60: 597 pins over; worst place34993/A 4.24 ns (at most 0.5), wire37608/X 4.236 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 27 pins over; worst wire37608/X 233.5 fF (at most 81.49), wire37580/X 226.2 fF (at most 81.49)
           fail slew/func/tt_025C_1v80: 194 pins over; fail slew/func/ff_n40C_1v95: 142 pins over
           (shift and capture repeat these lines)
   PASS  corners      15 of 15 items passed, 475 s
   OPEN  slack        65 of 66 items passed, 476 s
           fail setup/func/ss_100C_1v60: -8.1486 ns (at least 0), g_port[0].u_buffer_manager.word_vc[0]$_DFF_PN0_/Q to g_port[0].u_buffer_manager.u_buffer_sram_low.memory/addr0[6]; 1181 of 12069 endpoints miss, by 2059 ns in all
   PASS  power        4 of 4 items passed, 478 s
   PASS  exceptions   3 of 3 items passed, 770 s
   PASS  constrained  26 of 26 items passed, 774 s
   OPEN  clocks       21 of 24 items passed, 774 s
           fail slew/func/tt_025C_1v80: 288.79 ps (at most 150), g_port[0].u_buffer_manager.input_valid$_DFF_PN0_/CLK; 130 of 5675 pins over
           (shift and capture repeat this line)
   PASS  sdc          33 of 33 items passed, 785 s
   PASS  rtl          6 of 6 items passed, 811 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  routing      6 of 6 items passed, 1023 s
   PASS  lvs          11 of 11 items passed, 1751 s
   PASS  drc          3 of 3 items passed, 3072 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 9 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row apatite_tts:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   figures: bench_port_mbps=2400.1 bench_latency_max=8 bench_latency_min=8 synth_cells=35306 die_area_um2=6.537e+06 core_area_um2=6.4271e+06 cell_area_um2=4.9907e+05 wire_length_um=3.1135e+06 power_mw=120.27 period_ns=13.333 setup_slack_ns=-8.1486 hold_slack_ns=0.092814 timed_endpoints=59531 exceptions=18 excepted_endpoints=22910 max_delays_ns=13.333 latency_spread=0
   SIGNOFF FAIL apatite_tts (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels

Against run G, the capture-mode hold misses are gone (the single scan_en budget), and so are the func and shift hold misses and the port-register skew (the trunk fix); slack is down to the one setup item, and the clock slew at tt from 1,841 to 289 ps. The lock check read N/A because the clone stood outside the project's usual place. IR drop was 0.37% on VPWR and 0.38% on VGND (``Percentage drop`` in the check's logs), fed at the 152 met5 strap ends; power (120.27 mW) and drop are estimates, since the SRAMs have typical views only. The check's own slew report at ss (``timing/func/ss_100C_1v60/max_slew.rpt``) lists 753 pins over 0.5 ns where the check counts 597; by name, 47 of the listed pins are on the ECO round's ``wire`` buffers, 129 on antenna diodes, 125 on placement buffers, 196 inside the ports and 14 on the schedule SRAM's address pins, and 86 of all are clock pins. Why the two counts differ was not looked into. After the run, the record row was taken out of signoff/pending, runs/signoff.csv (written by ``--record``) and the routed picture were copied from the clone, and the slack, clocks and electrical rows were rewritten with run I's figures and causes.

ECO round on global-route parasitics
------------------------------------

The ECO script was changed after run I (commit 8525927): every signal wire is taken off first, a full global route of the routed placement gives the repairs their parasitics, as in the global-route stage; then the locked legalization, a second full global route, the full detailed route and the antenna rounds. Two intermediate versions stopped and were not kept: a global route over the kept wires left pins without a route (``EST-0026``), and ``repair_design`` stopped on one (``RSZ-0074``); an incremental route around the repairs stopped with ``GRT-0232``, as in the second back-end run. The kept version ran on a copy of run I's filled detailed-route database (``6_final.odb``) at 8 threads and detailed routing at 10, beside the sign-off run:

.. code-block:: text

   before: setup -0.566 ns at ss_100C_1v60, hold 0.019 ns at ff_n40C_1v95, 1220 slew, capacitance or fanout misses   (extracted)
   global route: 7 overflows
   global-route parasitics: setup -0.359 ns at ss_100C_1v60, hold 0.051 ns at ff_n40C_1v95
   [INFO RSZ-0034] Found 120 slew violations.
   [INFO RSZ-0038] Inserted 74 buffers in 120 nets.
       final | 9 | 16 | 0 | 0 | 2 | +0.0% | -0.008 | -153.1 | ...     (repair_timing -setup)
       final | 2 | 6 | 0 | +0.0% | 0.101 | 0.000 | ...               (repair_timing -hold)
   eco: 103349 cells unchanged, 49109 nets to route again
   second global route: 15 overflows
   detailed route: 0 violations after the full route; 428 nets over the antenna rule, 3 after the diodes and the router's second pass
   stage 7_eco
   setup WNS func ss_100C_1v60: -0.450 ns
   setup TNS func ss_100C_1v60: -3.473 ns
   worst hold slack func ff_n40C_1v95: 0.049 ns
   cells: 53433, cell area: 502547 um2
   router DRC markers: 0
   antenna violations: 3

The round finished at 20:54 and its fill and GDS with it (``finish.tcl``); the figures are the ECO stage's own report, with extraction at both corners, and not a sign-off run, which was not made on this database. Against run I's ECO round, setup reads -0.450 ns in place of -8.149 ns, and against the detailed-route stage's -0.566 ns it gained 0.116 ns; the worst path is again a west-edge input register (``g_port[2].u_buffer_manager.input_data[1]``) to ``u_route_lookup.route_port[4]``. The stage's electrical report lists 956 violating lines, not broken down. Three antenna violations are left after one round of diodes, where the loop allows two; why the second round did not run was not looked into. This round is the ECO of the next ``make signoff``.

Release run J
-------------

Run J is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 20abb3f with an empty HOME, placed beside the project's usual checkout so that the lock is compared. Commit 20abb3f is run I's flow with the reworked ECO round of 8525927 and the locked limits that hold the outline as a goal. It took 230 minutes 44 seconds beside other runs. Every stage up to the ECO round repeated run I's figures to the digit, and the ECO round repeated the round made on run I's routed database (-0.450 ns, 3 antenna violations). The own checks on the final database passed (``SCAN SHIFT PASS``, ``FOUR STATE PASS``, ``RESET DOMAINS PASS``).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  antenna      0 of 1 items passed, 563 s
           fail nets: 3 nets break an antenna rule: g_port[0].u_buffer_manager.input_data[1] on met1 at
           g_port[0].u_buffer_manager.input_data[2]$_DFF_PN0_/SCD (ratio 601.88, at most 400.00),
           net36091 on met1 at place24956/A (ratio 1534.48), net33643 on met1 at place33642/A (ratio 530.97)
   OPEN  electrical   19 of 28 items passed, 626 s
           fail slew/func/ss_100C_1v60: 952 pins over; worst clkbuf_0_clk/A 1.295 ns (at most 0.5), ANTENNA_3971/DIODE 1.295 ns
           fail slew/func/tt_025C_1v80: 7 pins over; fail slew/func/ff_n40C_1v95: 4 pins over
   OPEN  slack        65 of 66 items passed, 629 s
           fail setup/func/ss_100C_1v60: -0.44985 ns (at least 0), g_port[2].u_buffer_manager.input_data[1]$_DFF_PN0_/Q
           to u_route_lookup.route_port[4]$_DFF_PN0_/D; 26 of 12069 endpoints miss, by 3.473 ns in all
   OPEN  clocks       21 of 24 items passed, 901 s
           fail slew/func/tt_025C_1v80: 359.69 ps (at most 150), g_port[0].u_buffer_manager.input_valid$_DFF_PN0_/CLK; 127 of 5675 pins over
   PASS  lvs          11 of 11 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 2776 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL apatite_tts (not signed off): 26 passed; failed: antenna; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, record

Shift and capture repeat the electrical and clocks lines. The lock now reads PASS and the die-area goal passes (6,537,002 um2). Against run I, setup went from -8.149 ns to -0.450 ns with 26 failing endpoints in place of 1,181, and hold stays met in every mode (+0.050 ns in func at ff). The three antenna nets are those that the ECO round's two diode rounds left; the round had no antenna repair between its second global route and its detailed route, where the global-route stage has one (fixed in f7882ba). The clock slew at tt rose from 288.79 to 359.69 ps on the same pin, because the full reroute of the ECO round gave that leaf a longer wire.

The electrical misses at ss, counted by the driver's kind in the ECO stage's own report (``report_check_types``, 956 violating pins), are:

.. list-table::
   :header-rows: 1

   * - class
     - pins over 0.5 ns at ss
     - cause
   * - logic and register pins
     - 365
     - loads of nets repaired on global-route estimates with no margin
   * - antenna diodes
     - 257
     - diodes on the same long nets, 1,721 added by the round's two diode rounds
   * - placement buffers
     - 208
     - long nets between the west pins and the east region
   * - clock pins and buffers
     - 98
     - the port buffer's 1.2 and 2.3 mm wires to the tree roots (``clkbuf_0_clk/A`` 1.295 ns) and the long level-5 trunks
   * - SRAM pins
     - 21
     - address and data pins at the far end of the field crossings
   * - repair buffers
     - 3
     -

Since commit 881694d the repairs on global-route estimates keep 20% of the slew and capacitance limits in hand, and since 693a624 the tree stage puts relay buffers on the clock port wires and splits long clock nets (runs/2026-12-20-clock.rst). Neither has been through a sign-off run.
