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

The stage's own report then stopped with ``[ERROR RCX-0468] Can't open extraction model file``: the extraction procedure named each corner's rules file only in ``define_process_corner``, and ``extract_parasitics`` got none. The report's failure removed the routed database, which had been copied aside when the router finished; after the fix (3884482: each corner extracted with its own rules file, written as SPEF and read back for its scene) the copy was put back unchanged beside its unchanged stamp, and the report was run by hand with the fixed script (``flow/scripts/stage_report.tcl``, 116 s):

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
