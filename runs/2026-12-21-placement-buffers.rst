Buffers kept by timing-driven placement
=======================================

The worst routed paths of release run K and of the 350 um runs before it cross the block in long chains of ``place*`` buffers. In run K's detailed-route report the worst SRAM write path, from ``g_port[0].u_buffer_manager.word_vc[0]`` to ``addr0[4]`` of the port's low SRAM, spends 4.65 ns in 14 buffers before its first gate and 3.5 ns in 12 more after its last. Several of them drive 3 fF, so they stand next to each other and buy nothing:

::

     1    0.003    0.040    0.305    7.256 v place30847/X (sky130_fd_sc_hd__buf_4)
     1    0.003    0.041    0.353    8.250 v place30845/X (sky130_fd_sc_hd__buf_4)
     1    0.008    0.062    0.359   17.326 ^ place22197/X (sky130_fd_sc_hd__buf_4)

The ``place`` buffers are not made by the placement stage's ``repair_design``. The timing-driven global placement runs a repair of its own at two overflow points, and the flow kept its results, since ``-keep_resize_below_overflow`` defaults to 1. From run K's global placement log:

::

   [INFO GPL-0101]    Iter: 310, overflow: 0.634, keep resizer changes at: 1, HPWL: 2855542073
   [INFO RSZ-0039] Resized 7489 instances.
   [INFO RSZ-0038] Inserted 5168 buffers in 6362 nets.
   [INFO GPL-0101]    Iter: 421, overflow: 0.194, keep resizer changes at: 1, HPWL: 2478486835
   [INFO RSZ-0038] Inserted 1510 buffers in 1738 nets.
   [INFO GPL-1013] Total timing-driven delta area: 172202.52 (+37.63%)

At an overflow of 0.634 the cells are still spread far from where they end, so the buffers are sized and spaced for wires that later shrink. Once the cells contract, the chains stay, and each extra stage costs 0.24 to 0.35 ns at ss. Run K's global placement database holds 11,121 ``place`` buffers. The trial below holds none after global placement, and its placement stage ends with 4,550 fewer instances than run K's (93,106 against 97,656, taps included).

Trial
-----

We ran placement, clock tree and global route of the 350 um floorplan again with ``-keep_resize_below_overflow 0`` on the timing-driven placement and nothing else changed, from the floorplan database of the 350 um run, with the flow's stage scripts at 4 threads. The placer then uses its repair only to weight nets, and the placement stage's own ``repair_design`` and ``repair_timing`` buffer the final placement. The baseline is release run K (commit 17f420e), whose placement, tree and global route are the same as the 350 um runs with the 150 um leaf span. Worst setup slack in func at ss by path class, in ns:

.. list-table::
   :header-rows: 1

   * - class
     - run K placed
     - trial placed
     - run K global route
     - trial global route
   * - ingress lookup
     - +0.446
     - +2.674
     - +0.028
     - +1.682
   * - SRAM write
     - +0.051
     - +0.066
     - -0.184
     - -0.213
   * - SRAM read
     - +5.179
     - +5.179
     - +4.802
     - +5.092
   * - read register to east
     - +3.864
     - +5.268
     - +3.827
     - +5.670
   * - credit outputs
     - +0.775
     - +3.690
     - +0.477
     - +3.901
   * - frame lists
     - +1.497
     - +0.567
     - +0.066
     - +0.102
   * - grant
     - +1.466
     - +0.684
     - +0.611
     - +0.300
   * - crossbar
     - +5.476
     - +7.515
     - +5.378
     - +6.987
   * - slot unit
     - +1.890
     - +1.375
     - +1.349
     - +0.549
   * - register file
     - +1.415
     - +1.667
     - +0.413
     - +0.661
   * - WNS, TNS
     - +0.051, 0
     - +0.066, 0
     - -0.184, -0.409
     - -0.213, -0.648
   * - hold at ff
     - -
     - -
     - +0.099
     - +0.040
   * - cells after global route
     -
     -
     - 49,688
     - 47,414

Global route had 0 overflow in both. The trial's global-route stage took 42 minutes beside run K's detailed route, against 8 minutes in run K.

Findings
--------

- The kept buffers cause most of the loss on the long paths. Without them the ingress lookup gains 1.65 ns at global route, the ``rxP_credit`` outputs 3.4 ns, and the read side to the east edge 1.8 ns. R23's concern about the credit outputs is then moot.
- The SRAM write class does not gain, and it sets the worst slack in both (-0.184 and -0.213 ns). Its worst endpoint moves from ``addr0`` to ``csb0`` of port 0's low SRAM. Both are driven from the write pointers in the east region across the field to the macro's west end, which is the path that R22 names.
- The local classes lose: the frame lists by 0.93 ns at placement, the grant by 0.8 ns and the slot unit by 0.5 ns. With one setting the frame lists moved by about the 1 ns swing that runs/2026-12-20-placement.rst saw between placements, so the kept buffers are one source of that swing. We did not show that they are the only one.
- Hold at ff falls from +0.099 to +0.040 ns at global route.

The trial was not routed in detail, because it would have run beside run K's ECO round. It is not in the flow: at global route it misses by 0.029 ns more than run K, and its gain lies on classes that already meet. The next step is the two changes together: no kept buffers, and each port's write pointers and write address select placed beside its row's write pins, as R22 proposes.
