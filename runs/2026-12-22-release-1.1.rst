Release 1.1: runs P, Q, R and S
===============================

Four full runs of ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` were made for release 1.1, each in a fresh clone beside the project's checkout, so that the lock is compared, with an empty HOME. The back end runs at pinned thread counts: 8 for its stages and 14 for the two detailed routes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it holds
     - verdict
   * - P
     - 48ea83d
     - the flow of d23a5d2 and f06cd12: the tree stage's macro-side moves, the SRAM pin drivers, the ECO round's figures before and after
     - ``SIGNOFF OPEN apatite_tts (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record``
   * - Q
     - 6286902
     - the same flow; only records and the README changed after 48ea83d
     - the same as run P
   * - R
     - d68146f
     - run Q's flow with the ECO round's design repair at a 30% slew margin in place of 20%
     - ``SIGNOFF FAIL apatite_tts (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record``
   * - S
     - eb4ccc0
     - run R's flow with the electrical row taken out of signoff/pending; the release commit
     - ``SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record``

Release 1.1 is made from run S. Its hand-off views are those that run S wrote in ``build/backend/views`` of its clone, where ``make check-views`` gave ``VIEWS PASS`` and ``make views-timing`` passed. The project's own floorplan, scan-shift (``SCAN SHIFT PASS``), four-state and reset-domain checks passed in the same run.

Run P ran on an earlier machine, 238 minutes, beside trials. Its build folder did not survive the machine's replacement, so only the figures read from it at the time remain: the verdict above, setup +0.025429 ns, hold +0.087169 ns, 119.909 mW, 490,968 um2 and 20 pins over the slew limit at ss, the worst 0.521 ns. Run Q, on the present machine (1 hour 48 minutes, 14:48 to 16:36 UTC), gave each of these figures again, and the same figures at every stage. The tables below are run Q's.

Run Q
-----

Stages
~~~~~~

Each figure is from the stage's own report in the clone's build folder, and the times from ``build/backend/logs/times.txt``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - func setup at ss (ns)
     - func hold at ff (ns)
     - other figures
   * - global placement
     - 357
     - -
     - -
     - 35,306 cells synthesized
   * - clock tree
     - 77
     - +0.066
     - +0.100
     - 48,250 cells
   * - global route
     - 227
     - -0.195 (SRAM write), TNS -0.590
     - +0.089
     - 0 overflow before and after the repairs, 0 antenna violations, 49,989 cells
   * - detailed route
     - 1,370
     - -0.183 (extracted; ingress -0.183, SRAM write -0.034), TNS -0.400
     - +0.086
     - 0 router markers, 0 antenna violations, 50,330 cells
   * - ECO round
     - 1,797
     - +0.025 (extracted; ingress lookup, ``u_route_lookup.route_port[1]``)
     - +0.087
     - 0 router markers, 0 antenna violations, 51,043 cells, 490,968 um2

The ECO round's own report (``7_eco_router.rpt``), each line on the round's own extraction. Port-register offsets there use the late arrival at ss, so they read higher than sign-off's, which takes the midpoint of early and late arrival:

::

   nets with a new wire: 48385 of 48744, 1582 of them clock nets
   before: setup -0.183 ns at ss_100C_1v60, hold 0.086 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.299 outputs 0.268, reg_clk inputs 0.077 outputs 0.040
     pins over 0.5 ns at ss: clock 0 (0.000), sram 1 (0.594), cell 31 (1.012), diode 59 (1.012)
     pins over 0.475 ns at ss: clock 0 (0.000), sram 1 (0.594), cell 80 (1.012), diode 78 (1.012)
   after: setup 0.025 ns at ss_100C_1v60, hold 0.087 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.336 outputs 0.277, reg_clk inputs 0.069 outputs 0.039
     pins over 0.5 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 11 (0.521), diode 9 (0.521)
     pins over 0.475 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 37 (0.521), diode 11 (0.521)

Its repairs on global-route parasitics, at a 20% slew margin (0.40 ns at ss): ``Found 195 slew violations``, ``Resized 176 instances``, ``Inserted 61 buffers in 56 nets``, ``Inserted 3 hold buffers``. The round then routed all 48,711 signal nets again. Antenna diodes: 447 at global route, then 186 and 17 in two rounds after detailed routing, with 0 nets over the rule at the end.

Setup by path class after the ECO round (``7_eco.rpt``, func at ss, extracted):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - slack (ns)
     - worst endpoint
   * - ingress lookup
     - 12
     - +0.025
     - ``u_route_lookup.route_port[1]``
   * - SRAM write
     - 376
     - +0.189
     - ``g_port[2]...u_buffer_sram_low.memory/addr0[6]``
   * - register file
     - 376
     - +0.402
     - ``u_register_file.access_read_data[0]``
   * - grant
     - 316
     - +0.567
     - ``g_port[1].u_egress_scheduler.credit_above_two[1]``
   * - credit outputs
     - 32
     - +0.712
     - ``rx0_credit[3]``
   * - frame lists
     - 2,368
     - +0.765
     - ``g_port[3]...g_channel[2].u_frame_list.g_entry[0].end_index_above[3]``
   * - slot unit
     - 118
     - +1.706
     - ``u_slot_unit.fit[0]``
   * - read register to east
     - 184
     - +4.179
     - ``tx0_valid``
   * - SRAM read
     - 256
     - +4.892
     - ``g_port[3].u_buffer_manager.read_data_low[13]``
   * - crossbar
     - 308
     - +5.220
     - ``u_crossbar.cross_data[72]``

The ingress path still binds, as in run O (+0.062 ns): it crosses the macro field from port 0's west-edge input registers to the route lookup east of it through chains of buffers (runs/2026-12-21-placement-buffers.rst). Its slack moves with each full reroute of the ECO round, by 0.037 ns between runs O and Q.

Clock
~~~~~

The clock report of the final database (``7_eco_clock.rpt``), extracted parasitics, one session a corner, clock arrival at the midpoint of early and late, in ns:

.. list-table::
   :header-rows: 1

   * - group
     - ss mean
     - ss off mean
     - tt mean
     - tt off mean
     - ff mean
     - ff off mean
   * - clk, all 5,601 registers
     - 4.236
     - 0.687
     - 2.398
     - 0.416
     - 1.594
     - 0.289
   * - clk, 175 input registers
     - 4.200
     - 0.320
     - 2.409
     - 0.228
     - 1.608
     - 0.147
   * - clk, 165 output registers
     - 4.322
     - 0.264
     - 2.475
     - 0.115
     - 1.657
     - 0.085
   * - clk, 18 SRAM clock pins
     - 4.199
     - 0.445
     - 2.408
     - 0.229
     - 1.604
     - 0.150
   * - reg_clk, 44 input registers
     - 1.107
     - 0.065
     - 0.631
     - 0.037
     - 0.428
     - 0.026
   * - reg_clk, 33 output registers
     - 1.138
     - 0.038
     - 0.648
     - 0.023
     - 0.440
     - 0.016

Sign-off's own line at ss: ``port_skew/func/ss_100C_1v60/clk: 0.32018 ns (at most 0.5), g_port[3].u_buffer_manager.input_data[6]$_DFF_PN0_/CLK at 4.557, mean 4.236; 0 of 340 port registers over``. Every port register is within 0.45 ns of the mean at ss. The clock slew at tt is 114.8 ps at worst (150 ps allowed).

Sign-off
~~~~~~~~

Sign-off's lines for the open check (the same at ss in shift and capture):

::

   fail slew/func/ss_100C_1v60: 20 pins over; worst ANTENNA_1750/DIODE 0.521 ns (at most 0.5), ANTENNA_1748/DIODE 0.521 ns (at most 0.5)

By the ECO round's report on the same database, 11 are cell pins and 9 antenna diodes, none a clock or SRAM pin, and none is over the limit at tt or ff. Of run O's 16, the 7 clock pins and the 2 SRAM pins are gone (items of d23a5d2). Every other check passes: gate-level simulation (24 of 24), equivalence, antenna, clocks (24 of 24), slack (66 of 66), IR drop (0.36% on VPWR and 0.37% on VGND, fed at the 152 met5 strap ends; estimate), power (119.909 mW on the workload run; estimate, since the SRAMs have typical views only), LVS (11 of 11), DRC (3 of 3) and the goals. The project's own checks in the run pass too: floorplan, views and views-timing, scan shift, four-state and reset domains.

Views
~~~~~

``make views-timing`` passed in run Q. At ss in func the model reads from 0.135 ns less to 0.001 ns more setup slack than the routed block at the port groups, and from 0.025 ns less to 0.000 ns more hold slack (``apatite_tts_timing_ss_100C_1v60.txt``), inside the 0.005 ns tolerance.

The ECO round's slew margin
---------------------------

The round's repairs see global-route parasitics, and the routed extraction then reads higher. In run Q the worst pin after the round was 0.121 ns above the repair's aim (0.40 ns at ss). A margin of 30% aims at 0.35 ns, and the same rise gives 0.471 ns, inside the 0.475 ns that the round counts against. 40% had been tried on run N's database and rejected (7,435 slew repairs and setup at -1.308 ns on global-route parasitics before timing repair).

Trial on run Q's database
~~~~~~~~~~~~~~~~~~~~~~~~~

The round of d68146f ran on run Q's ``6_final.odb`` outside the flow, at 4 threads in every step (the flow routes at 14), in 4,905 s beside run Q and other trials:

::

   [INFO RSZ-0034] Found 2010 slew violations.
   [INFO RSZ-0037] Found 36 long wires.
   [INFO RSZ-0039] Resized 1810 instances.
   [INFO RSZ-0038] Inserted 251 buffers in 238 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   nets with a new wire: 48580 of 48744, 1581 of them clock nets
   after: setup 0.047 ns at ss_100C_1v60, hold 0.074 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.325 outputs 0.273, reg_clk inputs 0.069 outputs 0.037
     pins over 0.5 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 0 (0.000), diode 0 (0.000)
     pins over 0.475 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 0 (0.000), diode 0 (0.000)

Setup on global-route parasitics after the repairs was +0.028 ns (``repair_timing`` final line, against the 0.2 ns aim), and +0.047 ns once routed and extracted. The round ended with 0 router markers and 0 antenna nets, after 389 diodes at global route and 187 and 18 in two rounds after routing.

Runs R and S
------------

Run R (16:04 to 17:58 UTC, 1 hour 54 minutes, beside run S and the trials) made the layout of d68146f. Its only failure was the pending row that d68146f still carried:

::

   fail pending/*: nothing fails under the pending row apatite_tts:electrical: remove the row

Every slew item of the electrical check passed in run R, and every other check passed. Run S is the same flow with the row taken out (eb4ccc0), started at 16:51 UTC, once the trial above had shown no pin over the limit. Between R and S no layout stage, setting or constraint changed, and the back end runs at pinned thread counts, so run S repeats run R's layout. It did: the ECO and clock reports of the two runs are the same file for file, and so are the 17 figures that ``--record`` writes to runs/signoff.csv and every figure of sign-off's report but the RTL simulation time. The ECO round of both runs, at 14 routing threads, also gave the trial's figures at 4 threads line for line.

Run S ended at 18:41 UTC, after 1 hour 50 minutes, beside a CI rehearsal. Its verdict:

::

   SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record

Stages of run S
~~~~~~~~~~~~~~~

Up to the detailed route the stages repeat run Q's (same figures as above). The ECO round:

::

   [INFO RSZ-0034] Found 2010 slew violations.
   [INFO RSZ-0037] Found 36 long wires.
   [INFO RSZ-0039] Resized 1810 instances.
   [INFO RSZ-0038] Inserted 251 buffers in 238 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   nets with a new wire: 48580 of 48744, 1581 of them clock nets
   after: setup 0.047 ns at ss_100C_1v60, hold 0.074 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.325 outputs 0.273, reg_clk inputs 0.069 outputs 0.037
     pins over 0.5 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 0 (0.000), diode 0 (0.000)
     pins over 0.475 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 0 (0.000), diode 0 (0.000)

The round ends with 0 router markers and 0 antenna nets (diodes: 389 at global route, 187 and 18 after routing), 51,180 cells and 498,647 um2, 7,679 um2 more than run Q. Pins over the limit at ss, by the round's own count:

.. list-table::
   :header-rows: 1

   * - class
     - before the round
     - after, run Q (20% margin)
     - after, run S (30% margin)
   * - clock pins
     - 0
     - 0
     - 0
   * - SRAM input pins
     - 1 (0.594 ns)
     - 0
     - 0
   * - other cell pins
     - 31 (1.012 ns)
     - 11 (0.521 ns)
     - 0
   * - antenna diodes
     - 59 (1.012 ns)
     - 9 (0.521 ns)
     - 0
   * - any, over 0.475 ns
     - 159
     - 48
     - 0

Sign-off reads the worst slew at ss at 0.3596 ns (``g_port[0].u_buffer_manager.u_buffer_sram_high.memory/addr0[6]``), 0.140 ns inside the limit, 0.2187 ns at tt and 0.1521 ns at ff.

Setup by path class after the round (``7_eco.rpt``, func at ss, extracted):

.. list-table::
   :header-rows: 1

   * - class
     - run Q (ns)
     - run S (ns)
     - worst endpoint in run S
   * - ingress lookup
     - +0.025
     - +0.087
     - ``u_route_lookup.route_port[4]``
   * - grant
     - +0.567
     - +0.145
     - ``g_port[1].u_egress_scheduler.credit_above_two[1]``
   * - SRAM write
     - +0.189
     - +0.158
     - ``g_port[2]...u_buffer_sram_low.memory/addr0[6]``
   * - register file
     - +0.402
     - +0.269
     - ``u_register_file.access_read_data[0]``
   * - frame lists
     - +0.765
     - +0.547
     - ``g_port[3]...g_channel[0].u_frame_list.head_granted``
   * - credit outputs
     - +0.712
     - +0.927
     - ``rx0_credit[3]``
   * - slot unit
     - +1.706
     - +1.871
     - ``u_slot_unit.fit[0]``
   * - read register to east
     - +4.179
     - +4.176
     - ``tx0_valid``
   * - SRAM read
     - +4.892
     - +4.901
     - ``g_port[3].u_buffer_manager.read_data_low[13]``
   * - crossbar
     - +5.220
     - +5.199
     - ``u_crossbar.cross_data[72]``

The worst endpoint of run S lies in none of these classes. Sign-off gives it as ``setup/func/ss_100C_1v60: 0.046512 ns``, from ``g_port[0].u_buffer_manager.g_channel[2].u_frame_list.head_end_index[0]`` to ``addr1[3]``, the read address of port 0's low SRAM. The stage report's classes take the SRAM write pins (``addr0``) and not the read address, so that path is counted in no class. Its slack rests on the SRAM's typical view with the 10% derate, so it is an estimate. The grant class lost 0.422 ns against run Q. The 1,810 cells resized and 251 buffers of the wider slew margin changed every route, and the cause of the loss on that class was not traced. The ingress path gained 0.062 ns.

Clock of run S
~~~~~~~~~~~~~~

``7_eco_clock.rpt``, extracted, one session a corner, arrival at the midpoint of early and late, in ns:

.. list-table::
   :header-rows: 1

   * - group
     - ss mean
     - ss off mean
     - tt mean
     - tt off mean
     - ff mean
     - ff off mean
   * - clk, all 5,601 registers
     - 4.252
     - 0.697
     - 2.410
     - 0.419
     - 1.603
     - 0.290
   * - clk, 175 input registers
     - 4.201
     - 0.309
     - 2.406
     - 0.216
     - 1.609
     - 0.143
   * - clk, 165 output registers
     - 4.326
     - 0.260
     - 2.475
     - 0.121
     - 1.658
     - 0.077
   * - clk, 18 SRAM clock pins
     - 4.202
     - 0.458
     - 2.407
     - 0.240
     - 1.605
     - 0.159
   * - reg_clk, 44 input registers
     - 1.114
     - 0.065
     - 0.635
     - 0.037
     - 0.431
     - 0.026
   * - reg_clk, 33 output registers
     - 1.145
     - 0.035
     - 0.653
     - 0.021
     - 0.442
     - 0.015

Sign-off: ``port_skew/func/ss_100C_1v60/clk: 0.30923 ns (at most 0.5), g_port[3].u_buffer_manager.input_data[6]$_DFF_PN0_/CLK at 4.561, mean 4.252``, 0.21567 ns at tt and 0.14346 ns at ff. Every port register is within 0.45 ns of the mean at ss. Clock slew at tt: 116.19 ps at worst.

Other figures of run S
~~~~~~~~~~~~~~~~~~~~~~

- Hold: +0.074 ns at ff in func (``hold_slack_ns`` 0.07399), met in every mode at every corner.
- Power on the workload run: 120.13 mW, and static IR drop 0.36% on VPWR and 0.37% on VGND, fed at the 152 met5 strap ends. Both are estimates, because the SRAMs have typical views only.
- ``make views-timing`` passed. At ss in func the model reads from 0.135 ns less to 0.001 ns more setup slack than the routed block, and from 0.019 ns less to 0.001 ns more hold slack.
- Gate-level simulation 24 of 24, DRC 3 of 3 (the kit's KLayout deck, density not checked), LVS 11 of 11, antenna, taps 13.8 um at worst.

Not checked
-----------

- Whether the setup margin of run S holds for another routing: each ECO round routes every net again, and the slack of its worst classes moved by up to 0.42 ns between runs Q and S.
- The cause of the grant class's loss in run S.
- The worst path into the SRAM's read address at ss rests on the typical SRAM view, as every SRAM path does.
- The clock report's group of all registers of ``clk`` counts 5,601, where sign-off counts 5,583 registers of ``clk``. The difference is the 18 SRAM clock pins, which the report appears to count among the registers, so its register mean includes them. This was found by reading the two counts. Traced after the release on run S's final database: ``all_registers -clock_pins`` returns 5,601 pins of ``clk``, 18 of them the ``clk0`` and ``clk1`` pins of the nine SRAMs, and the report's script leaves out only clock gates (runs/2026-12-22-eco-held-wires.rst). Main's report leaves the SRAMs out from d1bc842 on; run S's figures stand as recorded.
