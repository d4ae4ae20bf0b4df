Ingress placement: fences, seeds and the west region
====================================================

In release run I the two worst classes of path after detailed routing were the ingress lookup (-0.566 ns at ss, from a west-edge input register to ``u_route_lookup.route_port``) and the SRAM writes (-0.526 ns, to ``addr0`` of port 0's low SRAM). The placed picture of run I shows why: nearly every standard cell sits east of the macro field, and the 700 um west region is almost empty. The input registers stand at the west pins, so each header crossed the west region and the field to the lookup, about 2.6 mm, and each write crossed the field back to the west column's write pins. On run I's global routes the worst ingress path spends 7.7 ns in a chain of 20 buffers between ``input_data`` and the lookup's first gate, and its launch clock arrives 0.365 ns after the capture clock. Nothing in the flow told the placer where the ingress logic belongs.

We tried five placements on run I's netlist and power grid (the clone of commit 26bd44d), each judged at placement and the better ones at global route. Each ran the flow's stage scripts from a scratch copy at 4 threads, with the changes below and nothing else.

- **Fence, wide.** An exclusive region over the whole west region, to 15 um short of the field's keep-out, holding each port's input, lookup and write registers, write pointers, frame state, ``outstanding`` and ``rx_credit`` registers, the route lookup, and every gate whose fan-out ends only at those registers, at a buffer SRAM's port 0 pins or at an ``rxP_credit`` output (1,356 registers and 8,333 gates, 82,718 um2). The region was removed before legalization.
- **Fence, two regions.** The route lookup in a 350 x 520 um region at centre height next to the field and the ports' registers around it. Global placement stopped with ``GPL-0307`` (divergence): the lookup region's overflow stayed at 2.80 for 370 iterations.
- **Fence, narrow.** One region as in the first, holding only ``input_*``, ``word_*``, the route lookup and their gates (7,827 cells, 66,141 um2).
- **West region 350 um.** The field moved 350 um west, outline unchanged. The floorplan's other rules (top edges on the 6.9 um grid, channels, strips, soft and partial blockages) follow from ``west_region``.
- **Seeds.** The ingress registers held at fixed places through global placement and freed before legalization: each port's 120 input, lookup and write registers in a 150 um wide block at its row's height, the 796 route-lookup registers in a 300 um wide block at centre height beside the field. A second version also held each port's scheduler (79 registers) beside the field's east side and its output registers (37) at the east edge.

Results
-------

Worst setup slack in func at ss, after the placement stage's timing repair, on placement estimates with ideal clocks, by path class (``report_path_classes`` in flow/settings.tcl, now written by the placement and back-end stages). Times in ns.

.. list-table::
   :header-rows: 1

   * - class
     - run I (700 um)
     - fence, narrow
     - west region 350 um
     - seeds, west
   * - ingress lookup
     - +0.336
     - +0.123
     - +0.446
     - +2.499
   * - SRAM write
     - +0.415
     - -0.171
     - +0.051
     - +2.166
   * - SRAM read
     - +5.175
     - +5.177
     - +5.179
     - +5.177
   * - read register to east
     - +4.831
     - +3.835
     - +3.864
     - +2.640
   * - credit outputs
     - +0.694
     - +0.508
     - +0.775
     - +5.156
   * - frame lists
     - +0.063
     - +0.771
     - +1.497
     - +0.921
   * - grant
     - +0.920
     - +1.293
     - +1.466
     - +0.031
   * - crossbar
     - +4.554
     - +4.981
     - +5.476
     - +6.076
   * - slot unit
     - +1.104
     - +2.480
     - +1.890
     - +0.880
   * - register file
     - +1.048
     - -1.500
     - +1.415
     - +0.027

The wide fence reached -4.979 ns with 3,209 failing endpoints before repair, against none in run I, and was stopped during repair. Its global placement kept the resizer's virtual buffers, 70% of the cell area against 38% in run I, and spread the east region's logic over the whole region and into the channels, since the cut between the fenced and the free logic was thousands of nets. The worst path ran from a frame list through seven placement buffers to ``credit_positive`` of port 3's scheduler. The seeds with both sides held reached -4.708 ns with 2,584 failing endpoints before repair and were stopped: the read sides, pulled between the two sets of seeds, spread across the field.

The narrow fence left the route table's read-back to the register file as the worst path (``u_register_file.access_read_data``, -1.500 ns): the 256-entry read multiplexer feeds a register in the north-east corner, 2 mm from the table. The SRAM write class lost as well, because the write address logic came west while ``write_pointer`` stayed east. Held west, the seeds drew the whole design after them. The picture shows most of the logic in the west region and the east region nearly empty. At global route the ingress and write classes kept their margin, but the schedulers' grant paths (-0.710 ns), the table read-back (-0.389 ns) and hold (-0.018 ns) failed, with 18.6 ns of TNS after 55 minutes of repair.

Global route, with the repairs of the global-route stage (flow SDC, clocks propagated, func classes on global-route parasitics).

.. list-table::
   :header-rows: 1

   * - figure
     - run I (700 um)
     - west region 350 um
     - seeds, west
   * - overflow, first and second pass
     - 6 and 0
     - 0 and 0
     - 0 and 0
   * - func setup WNS at ss
     - -0.324
     - -0.094
     - -0.710
   * - func setup TNS at ss
     - -1.758
     - -0.659
     - -18.627
   * - func hold at ff
     - +0.050
     - +0.099
     - -0.018
   * - ingress lookup
     - -0.324
     - -0.094
     - +1.604
   * - SRAM write
     - -0.285
     - +0.017
     - +0.816
   * - frame lists
     - -0.051
     - -0.077
     - -0.094
   * - grant
     - -0.007
     - +0.062
     - -0.710
   * - credit outputs
     - +0.343
     - +0.466
     - +5.030
   * - register file
     - +0.678
     - +0.086
     - -0.389

The 350 um west region wins on every figure but two: the frame lists lose 26 ps, and the register file falls from +0.678 to +0.086 ns. Its placed picture shows the logic in one block against the field's east side, with the input registers and the write data registers at the west pins. The lookup sits at centre height in the east region beside the field, 1 mm nearer the west pins than in run I. The flow takes it (``west_region`` 350 um in flow/settings.tcl), and doc/specification.rst gives the new field positions and the regions as placed.

Routed
------

The 350 um placement was routed with the clock tree of commit 693a624 (runs/2026-12-20-clock.rst), whose global route read -0.084 ns and -0.189 ns of TNS. The detailed-route stage ran at 8 threads beside other runs (4,580 s with its three diode rounds), and its report extracts both corners:

.. code-block:: text

   stage 5_2_route
   setup WNS func ss_100C_1v60: -0.182 ns
   setup TNS func ss_100C_1v60: -0.516 ns
   worst hold slack func ff_n40C_1v95: 0.065 ns
   cells: 49885, cell area: 482702 um2
   router DRC markers: 0
   antenna violations: 2

.. list-table::
   :header-rows: 1

   * - class, after detailed routing
     - run I (700 um)
     - west region 350 um, new tree
   * - ingress lookup
     - -0.566
     - -0.182
   * - SRAM write
     - -0.526
     - -0.159
   * - SRAM read
     - +5.138
     - +4.399
   * - read register to east
     - +4.587
     - +4.142
   * - credit outputs
     - +0.389
     - +0.695
   * - frame lists
     - -0.123
     - +0.546
   * - grant
     - +0.328
     - +0.741
   * - crossbar
     - +3.911
     - +5.169
   * - slot unit
     - +0.406
     - +1.711
   * - register file
     - +0.217
     - +0.336
   * - WNS and TNS
     - -0.566 and -5.801
     - -0.182 and -0.516

The ECO round of the same flow (f7882ba onwards: antenna repair on its second global route, 20% repair margins) then ran on the filled database at 8 threads, 4,271 s with fill and GDS. On global-route parasitics it read -0.074 ns, repaired 216 slew violations with 37 buffers and routed all 48,395 signal nets again:

.. code-block:: text

   stage 7_eco
   setup WNS func ss_100C_1v60: -0.248 ns
   setup TNS func ss_100C_1v60: -0.635 ns
   worst hold slack func ff_n40C_1v95: 0.070 ns
   cells: 50575, cell area: 485502 um2
   router DRC markers: 0
   antenna violations: 0
   ingress lookup  -0.248 ns   sram write  -0.127 ns   frame lists  +0.602 ns   register file  +0.479 ns

The full reroute moved the ingress class from -0.182 to -0.248 ns. The detailed route left 7 antenna nets (428 in run J's round, which had no antenna repair before its route), and one diode round cleared them. The ECO stage's electrical report lists 157 pins over the slew limit at ss, against 956 in run J's round: 100 clock buffer inputs (the worst ``clkbuf_leaf_304_clk_regs/A`` and its split copy at 1.03 ns, below a trunk that the tree stage keeps whole), 22 antenna diodes, 22 logic and register pins, 12 placement buffers and 1 repair buffer. The routed picture of this round is runs/layout_routed_350.png.

Both failing classes still cross the field. The worst ingress path ends at ``route_valid[0]`` and the worst write at ``addr0[5]`` of port 0's low SRAM, whose write pins face the west region while its address logic stands in the east region (review finding R22).

Not done: none of the fenced or seeded placements was routed, and the two-region fence was not tried again with a smaller step. The route table's read-back, which any placement of the table in the west region lengthens to about 2 mm, would need a timing exception with its proof, or a pipeline stage in the RTL, which is frozen.
