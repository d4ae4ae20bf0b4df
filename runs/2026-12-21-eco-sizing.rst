Tap status, sizing on the extraction and gated roots: trials and run O
=====================================================================

Run N (runs/2026-12-21-far-trunks.rst) left three sign-off misses on main: one cell 16.1 um from a tap (placement), setup at ss -0.092 ns on ``u_route_lookup.route_port[1]`` (slack) and 37 pins over the 0.5 ns slew limit at ss (electrical). Commit ccc027a answers all three in the layout flow; the RTL, the floorplan and the constraints are unchanged.

Taps
----

Diagnosis
~~~~~~~~~

The cell is ``wire33104``, a ``buf_8`` that the ECO round's long-wire repair inserted, at (1048.34, 1887.68) um on the first site of row segment ``ROW_690_2``, in the column channel between port 3's SRAMs. The nearest tap, ``TAP_TAPCELL_ROW_690_2_50537``, stands at x 1064.44 um in run N's final database and at x 1062.14 um in every earlier stage database of run N (floorplan, placement, tree, routes, fill). Its status is LOCKED up to ``6_final.odb`` and PLACED in ``7_eco.odb``, where all 51,766 tap cells are PLACED.

The ECO round locks every unchanged cell around its legalisation, so that only new and resized cells move, and then set every one of them to PLACED. That released the tap cells, which the floorplan leaves LOCKED, and a later legalisation in the round shifted this tap by 2.3 um. On the floorplan database of run N, no row segment end lies more than 14 um from a tap in its own row or a row next to it; on run N's ``7_eco.odb`` one does, the one above.

Fix
~~~

The round records each cell's placement status before it locks it and gives that status back after the legalisation (ccc027a).

Setup
-----

Diagnosis
~~~~~~~~~

Run N's worst path starts at ``g_port[0].u_buffer_manager.input_data[1]`` at (300, 160) um and ends at ``u_route_lookup.route_port[1]`` near (2430, 1336) um: 18 buffers carry it across the macro field, and its last gate, ``_33054_`` (``nor2_1``), drives 15.5 fF at 0.478 ns of slew. After detailed routing it read -0.169 ns on the extraction. The ECO round then repairs on global-route parasitics from a new global route: its setup repair ended at +0.053 ns with one endpoint under its 0.2 ns aim, an SRAM address pin (RSZ-0062), so the ingress endpoints stood at 0.2 ns or more on those parasitics. After the round's routing and extraction the same endpoint read -0.092 ns.

Fix and trials
~~~~~~~~~~~~~~

Gates are sized up, and pins swapped, on the routed extraction itself before the global-route repairs (``repair_timing -setup -sequence sizeup,swap``). No net is added or removed, so the extracted parasitics stay valid for every net. The trials ran on run N's routed database (``6_final.odb``) with the ECO round's own extraction at ss and ff, from the flow's scripts:

::

   sizing at 0.2 ns:  extracted: setup -0.169 hold 0.072 -> extracted_sized: setup 0.107 hold 0.072 (29 cells resized, 15 s)
   sizing at 0.3 ns:  extracted: setup -0.169 hold 0.072 -> extracted_sized: setup 0.283 hold 0.072 (59 cells resized, 16 s)

Sizing before any global route in the session stopped with signal 11 in ``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``. The round therefore routes globally first, reads the extraction again, sizes, and routes globally once more for the resized cells.

With sizing at 0.3 ns, the global-route parasitics read +0.103 ns. The trial then ran the round's repairs with two slew margins:

.. list-table::
   :header-rows: 1

   * - figure, run N's routed database
     - slew margin 20% (the flow's)
     - slew margin 40%
   * - design repair: slew misses found, cells resized, buffers inserted
     - 208, 178, 69 (sizing at 0.2 ns)
     - 7,435, 6,669, 891
   * - setup after design repair (global-route parasitics, ns)
     - -0.331 (sizing at 0.2 ns)
     - -1.308
   * - setup after timing repair (global-route parasitics, ns)
     - +0.201 (sizing at 0.2 ns)
     - not finished

The ECO round of ccc027a then ran on run N's routed database as ``make`` runs it, at 4 threads, up to the start of its detailed route, which was stopped to leave the cores to run O. From its log:

::

   before: setup -0.169 ns at ss_100C_1v60, hold 0.072 ns at ff_n40C_1v95, 141 slew, capacitance or fanout misses
   extracted parasitics, sized: setup 0.283 ns at ss_100C_1v60, hold 0.072 ns at ff_n40C_1v95
   global-route parasitics: setup 0.103 ns at ss_100C_1v60, hold 0.083 ns at ff_n40C_1v95
       final |      13 |      38 |       23 |      3 |     5 |    +0.0% |    0.204 |     -155.1 |        0.0 |      0 | g_port\[3\].u_buffer_manager.g_channel\[2\].u_frame_list.g_entry\[2\].end_index_above\[5\]$_DFF_PN0_/D

The setup repair met its 0.2 ns aim with no endpoint under it (run N's own round: +0.053 ns, one endpoint under). Legalisation moved 349 cells, at most 12 um.

The 40% margin was rejected. The flow keeps the 20% margin and the 0.2 ns aim of the global-route repairs, and sizes at 0.3 ns (``eco_sizing_margin``).

Electrical
----------

Diagnosis
~~~~~~~~~

Of run N's 37 pins at ss, 20 were already over the limit after detailed routing: 12 pins of the gated tree of ``table_group[3]`` (the output of its root buffer ``clkbuf_0_u_route_lookup.table_group[3].group_clock`` and the 11 clock buffer inputs on that buffer's net), two antenna diodes on the same net, and six leaf clock buffer inputs (``clkbuf_leaf_299_clk_regs``, ``clkbuf_leaf_304_clk_regs`` and their split copies) below ``clknet_5_4_0_clk_regs``. The other 17 (logic pins, two diodes and two SRAM data inputs) appeared with the ECO round's full reroute. The root net of the gated tree of ``table_group[3]`` carries 11 ``clkbuf_16`` inputs over 605 by 237 um. The tree stage splits a trunk net from 12 loads, so this net stayed whole, while the root of ``table_group[1]``, with 12 or more at that point, was split.

Fix and trials
~~~~~~~~~~~~~~

The tree stage splits a gated tree's root net from 8 loads (``clock_gated_root_fanout``); other trunks stay at 12 (ccc027a). A second change split any trunk whose wire, driver included, spans over 1,000 um from 4 loads, which takes in ``clknet_5_4_0_clk_regs`` (1,358 um), ``clknet_5_5_0_clk_regs`` (1,061 um) and ``clknet_3_3_0_clk_regs`` (1,076 um). Both ran through the tree stage and global route on run N's placement, at the flow's 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - run N
     - gated roots from 8 loads (ccc027a)
     - and long trunks from 4 loads
   * - long clock nets split, four passes
     - 208, 3, 8, 0
     - 218, 3, 13, 1
     - 220, 4, 15, 1
   * - tree stage: setup, hold (ns)
     - +0.062, +0.086
     - +0.062, +0.091
     - +0.062, +0.091
   * - tree stage estimate, ss: input, output registers and SRAM clock pins off the mean (ns)
     - 0.275, 0.250, 0.491
     - 0.280, 0.254, 0.486
     - 0.498, 0.151, 0.571
   * - global route: WNS, TNS, hold (ns)
     - -0.172, -0.348, +0.085
     - -0.306, -0.381, +0.098
     - not run
   * - global route: overflow, slew misses in the stage report
     - 0, 145
     - 0, 123
     - -

The root split of ``table_group[3]`` is in the second column's tree (``clknet_clkbuf_0_u_route_lookup.table_group[3].group_clock_split99``, 6 loads). The long-trunk split put the earliest input register 0.498 ns before the mean of all registers in the tree stage's estimate (3.324 against 3.822 ns), next to the 0.5 ns port skew limit, and was not taken. The worst global-route slack of the second column is on an SRAM address pin of port 0 (the SRAM write class), which the ECO round repairs; the ingress class read -0.014 ns there against -0.059 ns in run N.

Run O
-----

Run O is one uninterrupted ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of d3f2192 (ccc027a's flow, with the slack row taken out of signoff/pending) beside the project's checkout, with an empty HOME, started at 20:48:10 and ended after 3 hours 26 minutes. The lock was compared and passed. Its verdict:

::

   SIGNOFF OPEN apatite_tts (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record
   fail slew/func/ss_100C_1v60: 16 pins over; worst g_port[0].u_buffer_manager.u_buffer_sram_high.memory/addr0[0] 0.5854 ns (at most 0.5), g_port[3].u_buffer_manager.u_buffer_sram_low.memory/din0[5] 0.5801 ns (at most 0.5)

The same 16 pins fail in shift and capture at ss. From sign-off's items:

::

   setup/func/ss_100C_1v60 pass 0.06159 ns (at least 0), g_port[0].u_buffer_manager.input_data[1]$_DFF_PN0_/Q to u_route_lookup.route_port[1]$_DFF_PN0_/D
   hold/func/ff_n40C_1v95 pass 0.078517 ns (at least 0)
   port_skew/func/ss_100C_1v60/clk pass 0.49422 ns (at most 0.5), g_port[0].u_buffer_manager.input_data[5]$_DFF_PN0_/CLK at 4.713, mean 4.219; 0 of 340 port registers over
   slew/func/tt_025C_1v80 pass 114.67 ps (at most 150), u_route_lookup.table_data[34]$_DFFE_PN0P_/CLK; 0 of 5675 pins over
   taps pass 13.8 um (at most 15), from input31727 at (10.12, 1400.8) to a tap; 0 cells are too far
   power total pass 119.6 mW on the run test=workload, mode func, corner tt_025C_1v80
   ir drop/VGND pass 0.36861 % (at most 3)

Gate-level simulation (24 of 24), equivalence, antenna, routing, DRC, LVS and the goals pass, and so do the project's own checks in the run (floorplan, views, scan trace and shift, four-state, reset domains). Power and IR drop are estimates, since the SRAMs have typical views only.

.. list-table::
   :header-rows: 1

   * - stage
     - run N (03fa61b)
     - run O (ccc027a's flow)
   * - clock tree: setup, hold (ns), cells
     - +0.062, +0.086, 48,220
     - +0.062, +0.091, 48,234
   * - global route: WNS, TNS, hold (ns)
     - -0.172, -0.348, +0.085
     - -0.306, -0.381, +0.098
   * - detailed route: WNS, TNS, hold (extracted, ns)
     - -0.169, -0.675, +0.072
     - -0.233, -1.048, +0.084
   * - ECO round: sizing on the extraction
     - -
     - -0.233 to +0.220 ns, 75 cells resized, 1 endpoint under 0.3 ns
   * - ECO round: setup repair on global-route parasitics
     - +0.053 ns, 1 endpoint under 0.2 ns
     - +0.102 ns, 1 endpoint under 0.2 ns (an SRAM address pin)
   * - ECO round: WNS, hold (extracted, ns)
     - -0.092, +0.082
     - +0.062, +0.079
   * - ECO round: slew misses in the stage report
     - 37
     - 16
   * - sign-off: setup at ss, hold at ff (ns)
     - -0.092, +0.082
     - +0.062, +0.079
   * - sign-off: port skew at ss (ns)
     - 0.377
     - 0.494
   * - cells, cell area (um2)
     - 50,726, 488,516
     - 50,692, 488,864

The tree and global route of run O repeat the trial of the gated-root split on run N's placement figure for figure. The ingress class after the ECO round is +0.062 ns, the SRAM write class +0.246 ns and the register file +0.188 ns. The ECO round's own report agrees with sign-off on the worst setup slack (+0.062 ns) and on the count and worst pins of the slew misses.

Port skew passes by 6 ps. Port 0's input registers below ``clknet_5_4_0_clk_regs`` arrive 0.494 ns after the mean at ss, against 0.377 ns in run N with the same trunk: the ECO round's full reroute moves them from run to run (0.43 to 0.606 ns in run M's routings, runs/2026-12-21-far-trunks.rst), and the ECO round found no leaf near them to move them to (``clk: register mean 4.424 ns, 103 leaf nets near it, 0 port registers moved``). The level-5 buffer of that trunk still stands north of port 1's SRAMs, and its output and six leaf inputs are 7 of the 16 slew misses.

The 16 pins, by the ECO round's report on the same database (same count and worst pins as sign-off): 7 on ``clknet_5_4_0_clk_regs`` (0.56 to 0.57 ns), 2 SRAM pins (``addr0[0]`` of port 0's high SRAM at 0.585 ns and ``din0[5]`` of port 3's low SRAM at 0.580 ns), 5 pins of placement buffers and 2 antenna diodes at 0.50 to 0.53 ns. Four of the last seven were not over the limit after detailed routing and came with the ECO round's full reroute. None is over at tt or ff. The row in signoff/pending gives them with their attempts.

The layout of run O is runs/layout_routed_run_O.png, and runs/signoff.csv holds run O's recorded figures.

With signoff/pending as committed in 7c48a64, ``signoff run signoff/apatite_tts.toml --only electrical -D build=BUILD`` on run O's build folder reads ``SIGNOFF PARTIAL apatite_tts (not signed off): 0 passed; open: electrical``.
