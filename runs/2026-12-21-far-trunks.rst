Far trunk buffers: tree stage trials and run N
==============================================

Run M and the ECO trial on its database (runs/2026-12-21-eco-margin.rst) left two sign-off misses on main: port skew at ss (0.607 ns in run M, 0.535 ns after the ECO trial, against 0.5 ns) and 36 pins over the 0.5 ns slew limit at ss, 13 of them main-tree clock buffer pins. Both sit below the same two level-5 trunks, ``clknet_5_4_0_clk_regs`` and ``clknet_5_5_0_clk_regs``.

Diagnosis
---------

We read the tree of run M's tree-stage database (``4_cts.odb``) level by level. The level-5 buffers ``clkbuf_5_4_0_clk_regs`` and ``clkbuf_5_5_0_clk_regs`` stand at (360, 1053) and (387, 1072) um, at the west end of the channel between the SRAM rows of ports 1 and 2, near the level-3 buffer ``clkbuf_3_1_0_clk_regs`` at (346, 1325) that drives them. Their leaf buffers stand in the channel between the SRAM rows of ports 0 and 1 and along the south edge of the core, around (960, 312) and (1362, 556). Each level-5 buffer therefore drives one wire of about 1,600 um to six leaf buffers, while its own input wire is short. In the finished tree every other level-5 buffer of the register tree stands within 650 um of the centre of its loads.

Port 0's late input registers (``g_port[0].u_buffer_manager.input_data[4..7]`` and ``lane_rst_n``) stand around (980, 85) um, below ``clkbuf_leaf_304_clk_regs`` and its two split copies on ``clknet_5_4_0_clk_regs``. On run M's filled database, with the ECO round's own extraction at ss, they arrive 0.405 to 0.439 ns after the mean of all registers. The nearest leaf net of another trunk is 456 um away, so the tree stage's port register moves, which take a leaf only within 100 um, have no target for them, and no move was made in run M.

Three clock report figures for the same registers show how far routing moves them: 0.38 ns off the mean at the tree stage (placement estimate), 0.43 ns on run M's detailed route and 0.606 ns after its ECO round routed every net again, which equals sign-off's 0.607 ns. The clock report of the ECO round and sign-off agree on that database to the picosecond (mean 4.245 and 4.244 ns, latest register 4.851 ns).

Fix
---

Commit 03fa61b adds two steps.

- Tree stage: a clock buffer that drives only clock buffers (the tree's dummy loads, ``clkload*``, left out) and stands more than ``clock_trunk_reach`` (800 um) from the centre of its loads moves halfway between its driver and that centre, with its dummy loads, and the legaliser then places it. This halves the longest wire and adds no buffer delay. On run M's placement it moves ``clkbuf_5_4_0_clk_regs`` (1,187 um from its three loads at that point), ``clkbuf_5_5_0_clk_regs`` (1,489 um), ``clkbuf_5_7_0_clk_regs`` (943 um from its two loads at that point) and ``clk_port_relay2``, the relay of the clock port, which already stood halfway.
- ECO round: the port register moves of the tree stage, now one procedure in backend_settings.tcl, run again on the extracted arrivals for port registers more than 0.35 ns off the mean. On run M's filled database this step moves nothing, for the reason given above. It stays as a guard for registers that do have a leaf near them.

Trials at global route
----------------------

Each trial ran the tree stage and global route of the flow on run M's placement at the flow's 8 threads, as ``make`` runs them.

.. list-table::
   :header-rows: 1

   * - figure
     - run M
     - clock wires over 1,000 um buffered (bfe8fee trial)
     - far trunk buffers halfway (03fa61b)
     - far trunk buffers, SRAM sides
   * - tree stage: setup, hold (ns)
     - +0.062, +0.086
     - -
     - +0.062, +0.086
     - +0.062, +0.096
   * - tree stage estimate, ss: input, output registers and SRAM clock pins off the mean (ns)
     - 0.378, 0.343, 0.488
     - 0.587, 0.351, 0.617
     - 0.275, 0.250, 0.491
     - 0.298, 0.272, 0.322
   * - global route: WNS, TNS, hold (ns)
     - -0.185, -0.519, +0.078
     - -0.192, -0.669, +0.098
     - -0.172, -0.348, +0.085
     - -0.289, -0.645, +0.070
   * - global route: slew, capacitance or fanout misses
     - 183
     - 84
     - 145
     - 156
   * - global route: clock buffer pins among them, worst slew (ns)
     - 14, 0.58
     - 0
     - 7, 0.53
     - 8 and 2 relays, 0.64
   * - overflow
     - 0
     - 0
     - 0
     - 0

Buffering clock wires over 1,000 um cleared every clock pin at global route, but the added buffers delay only some branches, and the tree stage's estimate put the input registers 0.587 ns off the mean, over the tolerance before routing. It was not taken.

Moving the far trunk buffers halfway improved every figure at global route against run M and kept the tree stage's slack and hold. The buffer ``clkbuf_5_4_0_clk_regs`` lands on an SRAM of port 1 and the legaliser puts it in the channel north of that SRAM, at (632, 1015) um, so its wire still crosses the SRAM to the leaves south of port 0 (0.53 ns of slew at global route, against 0.57 ns in run M). This version is in the flow at 03fa61b.

The fourth column moved a target point that falls on an SRAM to the side of the SRAM nearest the loads, here the channel south of port 1's SRAMs. It put both level-5 buffers there, which moved the long wire up one level: the level-3 net ``clknet_3_1_0_clk_regs`` then reached them across the SRAM with 0.64 ns of slew at eight clock buffer pins, and setup fell to -0.289 ns. It was not taken.

Run N
-----

Run N is one uninterrupted ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 03fa61b beside the project's checkout, with an empty HOME, so that the lock is compared. It started at 15:28 and ended at 19:17 (3 hours 49 minutes; detailed routing 63 minutes, the ECO round 59). Its verdict:

::

   SIGNOFF FAIL apatite_tts (not signed off): 26 passed; failed: placement, slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, record
   fail taps: 16.1 um (at most 15), from wire33104 at (1048.34, 1887.68) to a tap; 1 cells are too far
   fail setup/func/ss_100C_1v60: -0.092458 ns (at least 0), g_port[0].u_buffer_manager.input_data[1]$_DFF_PN0_/Q to u_route_lookup.route_port[1]$_DFF_PN0_/D; 1 of 12069 endpoints miss, by 0.09246 ns in all
   fail pending/*: nothing fails under the pending row apatite_tts:clocks: remove the row
   fail slew/func/ss_100C_1v60: 37 pins over; worst g_port[3].u_buffer_manager.u_buffer_sram_low.memory/din0[5] 0.6315 ns (at most 0.5), clkbuf_2_0__f_u_route_lookup.table_group[3].group_clock_split94/A 0.5563 ns (at most 0.5)

Every clock item passes: port skew at ss is 0.377 ns on 0 of 340 port registers over (``g_port[0].u_buffer_manager.input_data[7]`` at 4.622 ns against the mean of 4.245 ns), and the worst register clock pin at tt has 113.6 ps of slew against 150 ps. The clocks check fails only on the pending row that 03fa61b still carried for port skew, and that row is now removed. Slew at tt and ff has no pin over the limit (4 at tt in the ECO trial on run M's database, 14 in release 1.0). Hold is +0.082 ns at ff. Gate-level simulation (24 of 24), equivalence, antenna, routing, DRC, LVS, IR drop (0.37%), power (119.56 mW, an estimate) and the goals pass, and so do the project's own checks in the run (floorplan, views, scan trace and shift, four-state, reset domains). The run renewed runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - stage
     - run M (cfe9473)
     - run N (03fa61b)
   * - clock tree: setup, hold (ns), cells
     - +0.062, +0.086, 48,222
     - +0.062, +0.086, 48,220
   * - global route: WNS, TNS, hold (ns)
     - -0.185, -0.519, +0.078
     - -0.172, -0.348, +0.085
   * - detailed route: WNS, TNS, hold (ns, extracted)
     - -0.200, -0.670, +0.068
     - -0.169, -0.675, +0.072
   * - detailed route: slew misses in the stage report, main-tree clock pins among them
     - 232, 14
     - 141, 7
   * - clock report at ss after detailed route: input registers off the mean (ns)
     - 0.410
     - 0.446
   * - ECO round: WNS, TNS, hold (ns, extracted)
     - -0.176, -0.377, +0.081
     - -0.092, -0.092, +0.082
   * - ECO round: slew misses in the stage report
     - 74
     - 37
   * - clock report at ss after the ECO round: input registers off the mean (ns)
     - 0.606
     - 0.377
   * - ECO round: cells, area (um2)
     - 50,707, 487,712
     - 50,726, 488,516

The tree stage and global route of run N repeat the trial of 03fa61b on run M's placement to the last digit. Global route had 0 overflow, and both routes ended with 0 router markers and 0 antenna violations. The ECO round moved no port register: the input registers of port 0 were 0.45 ns off the mean on its extraction, and no leaf within 100 um of them is near the mean.

Port skew. After detailed routing the input registers sat at 0.446 ns, against 0.410 ns in run M. After the ECO round, which routes every net again, they came out at 0.377 ns, where run M's had moved to 0.606 ns. The leaf buffers below ``clknet_5_4_0_clk_regs`` still read 0.509 to 0.512 ns of slew at ss, so the trunk above port 0's input registers keeps a long wire: its buffer stands in the channel north of port 1's SRAMs, and its leaves south of them. The margin of 0.123 ns is the figure of one routing; how much the next routing moves it is not known.

Slack. The ECO round met +0.053 ns on its global-route parasitics, short of its 0.2 ns aim (RSZ-0062, unable to repair all setup violations), and read -0.092 ns after routing and extraction, on one ingress endpoint, ``u_route_lookup.route_port[1]``. Sign-off agrees to the picosecond. The same round in the ECO trial on run M's database met only +0.004 ns on its global-route parasitics as well, and read +0.004 ns after routing; run M's round without margin met +0.004 ns and read -0.176 ns. The loss from global-route parasitics to extraction on these paths has thus been 0, 0.145 and 0.18 ns in three routings, and the round's repair stops short of its aim.

Electrical, by the sign-off report at ss (37 pins):

- 12 inputs of the clock buffers below the root of the gated tree of ``u_route_lookup.table_group[3]`` (0.553 to 0.556 ns), which the root split of cfe9473 did not bring under the limit;
- 6 leaf clock buffer inputs below ``clknet_5_4_0_clk_regs`` (0.509 to 0.512 ns), for the reason given under port skew;
- 13 logic pins of repair, clone and placement buffers (0.500 to 0.549 ns);
- 4 antenna diodes (0.500 to 0.554 ns);
- 2 SRAM data inputs (``din0[5]`` of port 3's low SRAM at 0.632 ns, ``din0[2]`` of port 1's at 0.552 ns).

The main-tree clock pins went from 13 in the ECO trial on run M's database to 6, and the clock buffer below ``clknet_5_5_0_clk_regs`` is no longer among them.

Placement. One cell is 16.1 um from a tap, against 15 um: ``wire33104``, a buf_8 that the ECO round inserted for a wire over 800 um. It stands on the first site of a row segment in the 61 um channel between port 3's two SRAMs, and the nearest tap of its row is at 1,064.44 um. The floorplan's taps (``tapcell -distance 14``) leave the first 16 um of some row segments in the column channel farther than 15 um from a tap. No earlier run placed a cell there. The fix belongs in the floorplan: a tap at the start of every row segment whose first tap lies too far in, or a placement blockage over those sites. It has not been tried. This miss is not listed in signoff/pending: the placement check that CI runs on the placed database passes, and sign-off fails a pending row under which nothing fails, as this run showed for the port skew row.

Main's pending list on run N's database
---------------------------------------

With the pending list of ddc8a1a (the port skew row removed, the slack row back, the electrical row from run N), ``signoff run signoff/apatite_tts.toml --only slack,clocks,electrical,placement -D build=<run N's build folder> --out <folder of its own>`` from the project's checkout gave:

::

   FAIL  placement    3 of 4 items passed, 227 s
   OPEN  electrical   25 of 28 items passed, 470 s
   OPEN  slack        65 of 66 items passed, 470 s
   PASS  clocks       24 of 24 items passed, 688 s
   SIGNOFF FAIL apatite_tts (not signed off): 1 passed; failed: placement; open: slack, electrical; not run: ...

The flow files of ddc8a1a are those of 03fa61b, so a ``make signoff`` of main rebuilds run N's database; that was not run again.

Not done
--------

- No second ``make signoff`` of 03fa61b was run, so the port skew margin of 0.123 ns is not shown to hold from one routing to the next.
- The tap fix in the floorplan is not written.
- The far trunk rule still leaves ``clkbuf_5_4_0_clk_regs`` on the far side of an SRAM from its leaves. Moving it to the SRAM's near side, tried at global route, moved the long wire up to the level-3 net (fourth column above).
