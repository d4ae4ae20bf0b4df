Release 1.0: run L
==================

Run L is one uninterrupted ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of the release commit 0241b97 beside the project's checkout, with an empty HOME, started at 09:23:19 and ended at 13:01:15 (3 hours 38 minutes). Its verdict:

::

   SIGNOFF OPEN apatite_tts (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record

The block is not signed off. Setup in func at ss misses by 0.110 ns on 5 of 12,069 endpoints, and 241 pins are over the 0.5 ns slew limit at ss. Both stand in signoff/pending after at least three attempts each, so release 1.0 is made from run L's database, as the statement of work allows. Every other sign-off check passes, gate-level simulation (24 of 24), the clocks and antenna checks, DRC, LVS, the lock and the goals among them. The project's own checks in the run pass too: the floorplan check, the views check and timing comparison, the scan trace and scan shift through all nine chains, the four-state simulation and the reset domains.

Run L repeats run K, the earlier run of commit 17f420e, figure for figure. Between the two commits no layout stage and no constraint changed, and the back end runs at pinned thread counts. The headline figures of every stage report of run L (placement classes, clock tree, global route, detailed route, ECO round) equal run K's, the 17 figures that ``--record`` writes to runs/signoff.csv are the same, the IR drop is again 0.36% and 0.37%, and the sign-off failures of run K that came from the bench and from stale pending rows are gone. The tables below therefore hold for both runs. The stage times are run L's. Run L ran beside a second full run (run M, runs/2026-12-21-eco-margin.rst) and two trials at 4 threads.

The views of release 1.0 are those written inside run L, in ``build/backend/views`` of the clone. ``make check-views`` passed on them (``VIEWS PASS``).

Stages
------

Each figure is from the stage's own report in the clone's build folder. Times are run L's, from ``logs/times.txt``. Back-end stages ran at 8 pinned threads and the two detailed routes at 14.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - func setup at ss (ns)
     - func hold at ff (ns)
     - other figures
   * - synthesis
     - 71 (Yosys)
     - -
     - -
     - 35,306 cells
   * - global placement, repair, timing repair
     - 879 + 31 + 25
     - +0.051 (ideal clocks)
     - -
     - ingress lookup +0.446, SRAM write +0.051, frame lists +1.497
   * - clock tree
     - 137
     - +0.064
     - +0.091
     - 48,204 cells
   * - global route
     - 470
     - -0.184 (SRAM write)
     - +0.099
     - 0 overflow in both passes, 0 antenna violations
   * - detailed route
     - 3,077
     - -0.165 (extracted; SRAM write -0.165, ingress -0.089)
     - +0.080
     - 0 router markers, 0 antenna violations; 50,024 cells
   * - ECO round, fill, GDS
     - 3,926 + 45
     - -0.110 (extracted; ingress -0.110, SRAM write -0.103), TNS -0.357
     - +0.089
     - 0 router markers; 6 antenna nets after routing, 0 after one diode round; 50,735 cells, 487,566 um2

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run L
     - run J
   * - setup, func at ss
     - -0.110 ns, 5 of 12,069 endpoints, TNS -0.357 ns
     - -0.450 ns, 26 endpoints, TNS -3.473 ns
   * - hold
     - met in func, shift and capture at every corner
     - met
   * - clock pin slew at tt
     - passes (every pin within 150 ps)
     - 359.69 ps, 127 of 5,675 pins over
   * - slew at ss (0.5 ns)
     - 241 pins over (14 at tt)
     - 952 (7 at tt)
   * - antenna
     - passes
     - 3 nets over on met1
   * - DRC, LVS
     - DRC passes (3 of 3, the kit's KLayout deck; density not checked), LVS passes (11 of 11)
     - pass
   * - power, static IR drop (estimates)
     - 119.57 mW, 0.36% and 0.37%
     - 120.31 mW, 0.37% and 0.38%
   * - gate-level simulation
     - 24 of 24 runs pass
     - 24 of 24

Sign-off's own lines for the two open checks of run L:

::

   fail setup/func/ss_100C_1v60: -0.10998 ns (at least 0), g_port[0].u_buffer_manager.input_data[1]$_DFF_PN0_/Q to u_route_lookup.route_port[1]$_DFF_PN0_/D; 5 of 12069 endpoints miss, by 0.357 ns in all
   fail slew/func/ss_100C_1v60: 241 pins over; worst ANTENNA_228/DIODE 0.7845 ns (at most 0.5), ANTENNA_226/DIODE 0.7845 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 14 pins over; worst ANTENNA_228/DIODE 0.5575 ns (at most 0.5), rebuffer33279/A 0.5575 ns (at most 0.5)

Run K
-----

Run K, on commit 17f420e, gave ``SIGNOFF FAIL apatite_tts (not signed off): 25 passed; failed: gatesim, antenna, clocks; open: slack, electrical``. Its layout and every figure above are those of run L. Gate-level simulation passed 21 of 24 runs, on two faults of the bench described below. The clocks and antenna checks were listed as failed only because their rows in signoff/pending found nothing failing beneath them (``nothing fails under the pending row apatite_tts:clocks: remove the row``). Both rows were removed at the release commit. With that pending file, ``signoff run --only antenna,clocks,slack,electrical`` on run K's database gave:

::

   PASS  antenna      1 of 1 items passed, 372 s
   OPEN  electrical   22 of 28 items passed, 412 s
   OPEN  slack        65 of 66 items passed, 412 s
   PASS  clocks       24 of 24 items passed, 598 s

Gate-level simulation in run K
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three runs failed, and both causes are in the bench:

- ``test=streams`` failed on the synthesized and the final netlist from every start (three random ones and all ones), with ``push beside pop: head word out -4 cycles after the time code`` (7 on the RTL). The case was added after run J. It writes rows 5 and 6 of the schedule while slot 4 runs, after the slot unit has already prefetched row 5, and a written row takes effect the next time it is read (the interface's Slot schedule section). The probe therefore met the row 5 that stood before the write. The RTL bench passes, and so does the synthesized netlist from a zero start (``+verilator+rand+reset+0``), where the old row is zero and closes the gate as the case intended. From all ones and from random starts the old row opens it. The probe now sends a time code for slot 6 first, so that slot 5 is unexpected and its row is read again.
- ``test=core_reset`` failed on the final netlist only, with ``scan_out is 100000000 in functional mode``. The bench changed ``test_mode`` at the negative edge at which it samples ``scan_out``, and the final netlist drives ``scan_out[8]`` through an AND with ``test_mode`` from a register port flop without reset (``access_write_data[22]``). The synthesized netlist ties ``scan_out`` low, and in run J chain 8 ended on ``u_register_port.reg_rdata[25]`` and the run passed. ``test_mode`` now changes 3.3 ns after the edge.

With these fixes (583adf4), ``signoff run --only design,gatesim`` on run K's netlists passes 24 of 24, and the function checks (bench, coverage and mutants, with survivors 5 and 93 as before) pass on the RTL.

Setup
-----

The five failing endpoints are ``u_route_lookup.route_port`` and ``route_valid`` bits of port 0, from its west-edge input registers. The ECO stage's report gives the SRAM write class at -0.103 ns, on word_vc of port 0 to ``addr0`` of its low SRAM, though sign-off finds none of those endpoints failing. Both classes cross the field in chains of buffers that the timing-driven placement kept from an overflow of 0.63. The placement trial without them (runs/2026-12-21-placement-buffers.rst) gains 1.65 ns on the ingress class at global route but loses 0.03 ns on the SRAM write class, so it is not in the flow.

Both classes also cross the field twice. On run L's global-route database the worst write path starts at ``word_vc[0]`` at x 264 um, reaches the write address select at x 2190 to 2343 um, east of the field, and returns to ``addr0[0]`` at x 441 um. The trial that turns every write pin toward the logic is in runs/2026-12-21-column-gap.rst.

The ECO round met +0.003 ns on its global-route parasitics (``repair_timing`` final line) and came out at -0.110 ns once routed and extracted, since it repairs with no setup margin. A margin of 0.2 ns in that round is tried on run M's database in runs/2026-12-21-eco-margin.rst.

Electrical
----------

Of the 241 pins over 0.5 ns at ss:

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - cause
   * - clock buffer inputs below the route table's clock gates
     - 166
     - the tree stage splits the leaf nets of each gated tree by load spread and hangs each copy of a leaf buffer on the net that drove the original, here the tree's root net. The root net is never split, because its buffer is fed straight from the clock gate, so it ends up driving up to 19 leaf buffers over the table's area (0.762 ns at ``clkbuf_0_u_route_lookup.table_group[7].group_clock/X``). Run M splits the root net too (runs/2026-12-21-eco-margin.rst)
   * - antenna diodes
     - 45
     - 13 nets. 23 diodes sit on two signal nets from long-wire buffers, ``wire32025`` (clkbuf_16, 1,389 um across, 12 diodes) and ``wire33366`` (buf_8, 860 um, 11 diodes), and one on a third (``wire33098``, 925 um). 17 sit on eight root nets of the gated trees and four on the two level-5 trunk nets below. ``ANTENNA_228/DIODE`` at 0.785 ns is the worst. The 12 diodes on ``wire32025``'s net and its two loads, the ECO cells ``rebuffer33279`` and ``rebuffer33284``, are the 14 misses at tt
   * - main clock tree
     - 14
     - the outputs of the level-5 buffers ``clkbuf_5_4_0_clk_regs`` and ``clkbuf_5_5_0_clk_regs`` and 12 leaf buffer inputs below them, split leaves included
   * - placement buffers, logic pins, repair buffers
     - 6, 5, 4
     -
   * - SRAM address pin
     - 1
     - ``addr0[0]`` of port 0's high SRAM, held to the SDC's 0.5 ns in place of the view's 0.04 ns

The count is sign-off's, and the classes were read from its slew report (``timing/func/ss_100C_1v60/max_slew.rpt``), pins over 0.5 ns, each pin once. The nets of the diodes were read from run L's final database. Run K's record had put all 45 diodes on two nets driven by ECO rebuffer cells, which the database does not bear out. The tree stage also left one split buffer that drives nothing (``RSZ-0104`` at global route: ``Net clknet_clkbuf_5_6_0_clk_regs_split194_split195 only has one pin``). The port register moves that follow the split may have emptied its net, which was not traced.

Trial: splitting the gated trees' root nets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the tree stage and global route again on run K's placement, with the tree stage's scripts changed in a scratch copy and nothing else. ``split_clock_net`` then also splits a net whose buffer is fed from a clock gate, when that net drives clock buffers (the trunk rule, copy beside the original, at least 12 loads over 300 um), and each call of ``split_clock_nets`` runs twice, so that a root net is split after its leaves have added their copies to it. Pins over the slew limit at ss in the stage's electrical report, each pin once:

.. list-table::
   :header-rows: 1

   * - stage
     - run K
     - trial
   * - clock tree (placement estimates)
     - 52, 38 of them on the route table's gated trees
     - 14, none on the gated trees
   * - global route
     - 281, 112 on the gated trees, 126 clock buffer pins in all
     - 183, none on the gated trees, 14 clock buffer pins in all
   * - setup WNS and TNS at global route
     - -0.184 and -0.409 ns
     - -0.185 and -0.519 ns
   * - hold at ff at global route
     - +0.099 ns
     - +0.078 ns
   * - detailed route (extracted)
     - 367, 166 on the gated trees, 180 clock buffer pins, 144 diodes
     - 232, 12 on the gated trees, 26 clock buffer pins, 153 diodes
   * - setup WNS and TNS after detailed routing
     - -0.165 and -0.362 ns
     - -0.200 and -0.670 ns
   * - hold at ff after detailed routing
     - +0.080 ns
     - +0.068 ns

Both routes ended with 0 router markers and 0 antenna violations. After detailed routing the gated trees keep 12 of their 166 misses, and the clock buffer pins over the limit fall from 180 to 26. Setup is 0.035 ns worse, on the ingress class. The cause of that difference was not traced. The trial went no further than detailed routing. The change then went into the flow at cfe9473 and was carried to sign-off in run M (runs/2026-12-21-eco-margin.rst), whose stages up to detailed routing repeat the trial's figures.

Clock
-----

Run L's clock report of the final database, with extracted parasitics and one session for each corner (the same figures as run K's):

.. list-table::
   :header-rows: 1

   * - corner
     - clk registers, min to max (ns)
     - mean
     - input registers, largest offset from the mean
     - output registers, largest offset
     - SRAM clock pins, min to max
   * - ss
     - 3.637 to 4.758
     - 4.267
     - 0.427
     - 0.404
     - 3.785 to 4.700
   * - tt
     - 2.037 to 2.694
     - 2.415
     - 0.272
     - 0.256
     - 2.167 to 2.688
   * - ff
     - 1.339 to 1.782
     - 1.604
     - 0.175
     - 0.163
     - 1.438 to 1.781

The port registers stay within the 0.5 ns tolerance at every corner. Every clock pin is within 150 ps at tt.

Views
-----

Run L wrote every view from its final database and read them back (``make views check-views views-timing``, inside the run):

::

   views: lef apatite_tts 3125.24 by 2091.68 at 0 0, 477 signal pins, VPWR and VGND on met5, obstructions on li1 met1 met2 met3 met4 nwell pwell
   views: ss_100C_1v60 u_block bound to LEF apatite_tts and Liberty apatite_tts_ss_100C_1v60, 477 Liberty pins, 56 without arcs
   views: gds top apatite_tts, box (0,0;3125.24,2091.68), 479 labels, signal labels by edge {'east': 184, 'north': 86, 'south': 23, 'west': 184}
   VIEWS PASS

Each bad copy failed the check at the release commit, on the views written from run K's database:

::

   VIEWS_FAULT=lef:     views: FAIL lef: reg_we missing ... (exit 2)
   VIEWS_FAULT=liberty: views: FAIL ss_100C_1v60 liberty: reg_we missing ... VIEWS FAIL (4)
   VIEWS_FAULT=gds:     views: FAIL gds labels: reg_we missing ... VIEWS FAIL (3)

In run L the ss timing model reads 0.12 to 0.50 ns more setup slack and 0.08 to 0.46 ns more hold slack at the port groups than the routed block, because the models carry no on-chip variation (doc/integration.rst, Timing models). The views-timing step fails when a port group is timed on one side only. It was seen to fail on a copy of the view folder whose ss model had the 14 timing groups of the ``tc_valid`` and ``tc_value`` pins taken out (a scratch copy made for this run, not kept in the repository):

::

   time codes      in          3.042        -        -       1.417        -        -
   Error: views_timing.tcl, 158 timed on one side only: time codes input max, time codes input min

Not run or not checked
----------------------

- The faults of the views check and of the views-timing step were shown failing at the release commit on views written from run K's database, not again in run L.
- The scan order file of the hand-off is the one traced in run L (``SCAN TRACE PASS``, 5,675 flops on nine chains).
- Run L was not compared with run K file by file. The headline figures of the stage reports (slack, hold, cells, area, overflow, markers, path classes), the sign-off figures and the recorded figures were compared with run K's record, and they agree.
