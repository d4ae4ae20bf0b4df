Write pins facing the logic: column gap trial
=============================================

The SRAM write class limits setup after every placement of the release flow. In the global-route database of release run L, the worst write path leaves ``g_port[0].u_buffer_manager.word_vc[0]`` near the west edge, runs 14 buffers east to the write address select at x 2190 to 2343 um, and comes back over 10 more buffers to ``addr0[0]`` of port 0's low SRAM at x 441 um. The write pins of each SRAM (``addr0``, ``din0``, ``csb0``) sit at the west end of the macro and its read address (``addr1``, ``csb1``) at the east end, and every buffer manager's logic lies east of the macro field. ``make sram-pins`` on run L's global-route database gives this per pin group:

.. list-table::
   :header-rows: 1

   * - pin group (four SRAMs each)
     - run L, slack at ss (ns)
   * - west SRAMs, write address
     - -0.184 to +0.457
   * - east SRAMs, write address
     - +0.914 to +1.993
   * - west SRAMs, read address
     - +0.541 to +1.522
   * - east SRAMs, read address
     - +1.410 to +2.381

Trial
-----

We widened the channel between the two SRAM columns from 70 um to 650 um and mirrored the west SRAMs (MY in rows 0 and 2, R180 in rows 1 and 3), so that the write pins of both columns face the gap. The west column stands at x 360.2 to 1043.3 um and the east column at 1693.7 to 2376.8 um. The schedule SRAM and the outline did not change. The column channel's density limit was dropped, since the gap is meant for logic, and the row channel limits were kept over each column only. The trial ran placement, clock tree and global route with the flow's stage scripts at commit 11e3215, at 4 threads, from the synthesis of run L. It was not routed in detail.

.. list-table::
   :header-rows: 1

   * - class
     - run L placed
     - trial placed
     - run L global route
     - trial global route
   * - ingress lookup
     - +0.446
     - +0.092
     - +0.028
     - -0.122
   * - SRAM write
     - +0.051
     - +2.306
     - -0.184
     - +1.238
   * - SRAM read
     - +5.179
     - +5.179
     - +4.802
     - +4.136
   * - read register to east
     - +3.864
     - +3.289
     - +3.827
     - +2.954
   * - credit outputs
     - +0.775
     - +2.365
     - +0.477
     - +2.138
   * - frame lists
     - +1.497
     - +0.257
     - +0.066
     - -0.097
   * - grant
     - +1.466
     - +0.061
     - +0.611
     - -0.397
   * - crossbar
     - +5.476
     - +6.992
     - +5.378
     - +6.268
   * - slot unit
     - +1.890
     - +2.138
     - +1.349
     - +0.690
   * - register file
     - +1.415
     - +0.178
     - +0.413
     - -0.001
   * - WNS, TNS
     - +0.051, 0
     - +0.051, 0
     - -0.184, -0.409
     - -0.397, -7.649
   * - hold at ff
     - -
     - -
     - +0.099
     - +0.088
   * - cells, area (um2)
     - -
     - -
     - 49,688, 483,919
     - 53,835, 500,868

Both global routes ended with 0 overflow. The SRAM pins at the trial's global route:

.. list-table::
   :header-rows: 1

   * - pin group (four SRAMs each)
     - trial, slack at ss (ns)
   * - west SRAMs, write address
     - +1.238 to +2.625
   * - east SRAMs, write address
     - +1.629 to +2.699
   * - west SRAMs, read address
     - -0.119 to +0.493
   * - east SRAMs, read address
     - -0.013 to +0.375

.. image:: layout_placed_column_gap.png

Findings
--------

- With the write pins facing the logic, the SRAM write class gains 1.42 ns at global route and no longer limits. The credit outputs gain 1.66 ns.
- Each SRAM's write address and read address lie at the two ends of the 683 um macro (``addr0`` and ``csb0`` within 86 um of its west edge, ``addr1`` and ``csb1`` within 91 um of its east edge). Whichever end faces the logic, the other port's address crosses the macro. In the trial the west SRAMs' read address, now at the far end, loses 0.26 to 1.03 ns, and the east SRAMs' read address, whose logic moved from the east region into the gap, loses 1.04 to 2.39 ns. The worst is -0.119 ns on port 0's west SRAM.
- Global placement at 0.55 density does not follow the pins. It packs the logic into two clumps, one in the gap beside rows 1 and 2 and one in the east region beside rows 2 and 3 and the schedule SRAM (picture above). The route lookup and the egress schedulers stay east. The worst grant path, from ``g_port[1].u_egress_scheduler.frame_vc[3]`` at x 1657 um, crosses between the clumps three times before it ends at x 2396 um. The worst ingress path starts at port 0's ``input_data[0]``, which the placer put in the gap at x 1305 um rather than near the west edge, and runs 13 buffers to the route lookup at x 2457 to 2645 um.
- At global route the trial misses by 0.397 ns against 0.184 ns for run L, with TNS 19 times as large. It is not in the flow.

A floorplan of this kind would need each port's buffer manager held beside its own row in the gap, with the route lookup and the egress schedulers next to it, and the read address given its own budget across the macro. That is a change of the plan's floorplan and is not started.
