Release 1.2: runs AA, AB, AC and AD
===================================

Release 1.2 carries two repairs that change the netlist: the register port's re-arming after a core reset, and an approved list that removes every cell with five or more input pins, flops included, as the statement of work's Technology change gives it. The list of release 1.1 kept the 16 five-input scan flops (``sdfrtp``, ``sdfstp``, ``sedfxtp`` and their variants), and its scan swap made every flop with a reset, a set or an enable one of them, which in this netlist are 5,638 of the 5,675 flops. The list now removes 187 of the kit's 437 cells and keeps 250.

The kit has no listed scan flop with a reset, a set or an enable, so the scan swap builds one. A flop with a reset or set keeps its cell and takes a ``mux2_1`` in front of D, with ``scan_en`` on S and the scan data on A1 (5,595 flops). An enable flop becomes ``sdfxtp`` behind a ``mux2_1`` that holds Q while its enable is low (43). The 37 plain flops become ``sdfxtp``. The floorplan and scan-shift checks recognise a flop behind a scan mux, through buffers.

The project's checks were changed with it and seen to fail on bad input. ``make check-scan-shift SCAN_FAULT=cut`` and ``SCAN_FAULT=enable`` on the placed netlist of 6ca57b9 disconnect A1 and S of the last mux of chain 3, and both failed (``scan flops on chains: 5674, off chains: 1`` and ``flops without scan: 1``, ``SCAN TRACE FAIL``). The floorplan check failed on the first placement of the scan muxes, before it traced through buffers and before the read registers' muxes were placed beside their pins (``179 flops without scan``, ``304 not a register within 60.0 um``, 578 of 5,496 scan flops on chains), and passed after both.

Each run is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clone beside the project's checkout, so that the lock is compared, with an empty HOME. The back end runs at its pinned thread counts (8 for its stages, 14 for the two detailed routes).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it holds
     - verdict
   * - AA
     - 3186971
     - both repairs, in a fresh clone (20:31 to 22:48 UTC, 136 minutes)
     - ``SIGNOFF FAIL apatite_tts (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, record``
   * - AB
     - 279973e
     - scan muxes beside their flops, long trunks split; in a copy of run AA's clone with its synthesis and placement folders
     - stopped after the ECO round's report, no sign-off
   * - AC
     - 33689cb, 1606d73, 5710d84
     - run AB's flow in a copy of run AB's clone with its synthesis and placement folders; 33689cb up to the detailed route, 1606d73 (clock mends) from the ECO round on, and 5710d84's constraints for the views and the sign-off
     - ``SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record``
   * - AD
     - dbfabd8
     - ``make signoff`` of one commit in a fresh clone, every stage from synthesis to the sign-off (02:19 to 05:07 UTC on 2026-12-24, 168 minutes)
     - ``SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record``

Run AA
------

Placement read func WNS +0.056 ns at ss with ideal clocks, the floorplan check passed with 5,675 of 5,675 scan flops in 9 chains, and the scan trace and shift passed. The stages, from each stage's own report in the clone's build folder:

.. list-table::
   :header-rows: 1

   * - stage
     - func setup at ss (ns)
     - func hold at ff (ns)
     - other figures
   * - clock tree
     - +0.032
     - +0.082
     - 54,630 cells
   * - global route
     - -0.160 (frame lists), TNS -2.335
     - +0.100
     - 0 overflow, 56,669 cells
   * - detailed route
     - -0.268 (ingress lookup), TNS -0.921
     - +0.095
     - 0 router markers, 57,028 cells
   * - ECO round
     - +0.104
     - +0.093
     - 0 router markers, 0 antenna violations, 58,054 cells, 535,721 um2

The ECO round's own report (``7_eco_router.rpt``):

::

   nets with a new wire: 35689 of 55202, 1215 of them clock nets
   before: setup -0.268 ns at ss_100C_1v60, hold 0.014 ns at ff_n40C_1v95
     pins over 0.5 ns at ss: clock 14 (0.556), sram 1 (1.214), cell 33 (0.991), diode 76 (0.911)
   after: setup 0.104 ns at ss_100C_1v60, hold 0.027 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.385 outputs 0.385, reg_clk inputs 0.105 outputs 0.040
     pins over 0.5 ns at ss: clock 14 (0.556), sram 0 (0.000), cell 4 (0.538), diode 46 (0.538)

Sign-off failed on two items, and every other check passed, DRC (3 of 3) and LVS (11 of 11) among them:

::

   fail slew/func/ss_100C_1v60: 64 pins over; worst clkbuf_leaf_28_clk/A 0.5561 ns (at most 0.5), clkbuf_leaf_29_clk/A 0.5559 ns (at most 0.5)
   fail setup/capture/ss_100C_1v60: -15.71 ns (at least 0), scan_en to u_register_port.reg_rdata[16]$_DFFE_PN0P_/D; 35 of 6753 endpoints miss, by 539.4 ns in all

The causes, read from the database and the reports:

- Slew. The 64 pins lie on two nets. ``delaynet_7_clk`` is a trunk of 11 leaf buffers spread over 913 um (half perimeter), one load below the 12 from which the tree stage splits a trunk, and it read 0.556 ns at ss on 14 pins. ``net33894`` runs 650 um from a wire buffer beside the scan mux of ``g_port[3].u_egress_scheduler.g_credit[0].g_used.credit_pulse`` to that flop's D pin at the east edge, with 46 antenna diodes, and read 0.538 ns. At placement 293 of the 5,638 muxes lay over 50 um from their flops, up to 2.3 mm. Global placement pulls a mux toward its data logic while the flop is held by its port or SRAM pin, so the long wire fell between mux and flop.
- Capture setup. The 35 endpoints are the D pins of ``reg_rdata``, of the acknowledge synchronizer and of the host side's notice and echo synchronizers. Behind the scan muxes ``scan_en`` reaches them, and the crossings bound every path from the core clock into them to 13.333 ns, which took ``scan_en``, with its 16 ns input delay against the core clock, for a crossing. The scan flops of release 1.1 took ``scan_en`` on SCE, which the bounds do not name.

The fixes: the scan stitch puts each mux beside its flop before the chains are stitched (279973e), so that the long wire falls on the data input, which repair buffers. The tree stage splits a trunk spread over 800 um from 6 loads (279973e). In the test modes the crossings first bounded ``scan_en`` into those 35 pins by a 40 ns max delay (33689cb), which the locked limits refuse (``fail limits/shift: set_max_delay: 40 (at most 13.333)`` in ``signoff --early``). They now start their bounds from the core clock at its registers in the test modes, so ``scan_en`` keeps its ordinary 40 ns test-clock timing (5710d84), and the early run passes the sdc check (33 of 33). On run AA's routed database with that SDC, ``scan_en`` into ``reg_rdata[16]`` reads +14.90 ns setup and +6.94 ns hold in capture at ss, and the worst capture setup slack is +4.50 ns. The func constraints and those of the layout flow are unchanged by either, since both act only where ``test_clocks_related`` is set.

Run AB
------

Run AB ran in a copy of run AA's clone, with its synthesis and placement folders and without its back end, after pulling 279973e. Synthesis ran again (its SDC copy names the clone's path), and the placement stages from the scan stitch on ran again by their stamps. Placement read func WNS +0.093 ns, and no scan mux lay over 50 um from its flop. The run was stopped after the ECO round's report, once the clock nets below were found, and its sign-off was not run.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup at ss (ns)
     - func hold at ff (ns)
     - other figures
   * - clock tree
     - +0.073
     - +0.090
     - 54,567 cells
   * - global route
     - -0.090, TNS -1.282
     - +0.103
     - 0 overflow, 56,620 cells
   * - detailed route
     - -0.370 (ingress lookup), TNS -1.706
     - +0.073
     - 0 router markers, 57,033 cells
   * - ECO round
     - +0.158
     - +0.073
     - 0 router markers, 0 antenna violations, 58,039 cells, 536,388 um2

::

   before: setup -0.370 ns at ss_100C_1v60, hold 0.035 ns at ff_n40C_1v95
     pins over 0.5 ns at ss: clock 9 (0.641), sram 0 (0.000), cell 58 (0.774), diode 73 (0.774)
   after: setup 0.158 ns at ss_100C_1v60, hold 0.073 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.343 outputs 0.343, reg_clk inputs 0.110 outputs 0.044
     pins over 0.5 ns at ss: clock 8 (0.531), sram 1 (0.512), cell 2 (0.501), diode 0 (0.000)

The long mux-to-flop nets were gone, and no diode pin was over the limit. Two clock nets were over it on the extraction before the round: the relay net from the clock port buffer to the root of the gated tree (``clk_port_relay2_net``, 1.4 mm to its one load, 0.641 ns) and ``clknet_5_16_0_clk_regs``, whose buffer stood 500 um from its 8 leaf buffers (0.551 ns), a net that the new trunk rule did not split since its loads spread over less than 800 um. The round's repairs leave clock nets alone. After the round one SRAM data pin (``din0[19]`` of port 1's low SRAM, 0.512 ns) and one gate output (0.501 ns) were also over.

The ECO round now mends such clock nets before its route (1606d73). A relay's net gets a clock buffer halfway to its loads, and so does every other relay of the same port buffer, so that each branch below the port gains the same delay. Any other clock driver moves halfway toward its loads. A trial of the round's first steps on run AB's routed database (the edits, the sizing and the global route, stopped before the repairs) read the relay nets at 0.226 and 0.219 ns and ``clknet_5_16_0_clk_regs`` at 0.352 ns on global-route parasitics, with no clock pin over 0.5 ns.

Run AC
------

Run AC ran in a copy of run AB's clone, with its synthesis and placement folders, after pulling 33689cb. Synthesis and the placement stages from global placement on ran again by their stamps, and the layout came out as run AB's: the DEF of the detailed-route stage (``6_final.def``) has the same md5 in both clones. Before the ECO round began, 1606d73 was pulled, which changes only ``eco.tcl``, so the round ran with the clock mends. After the own checks of the run and before its sign-off, the run was stopped, since the constraints of 33689cb carry the 40 ns bound that the limits refuse. 5710d84 was pulled, the views were written again and checked (``make views check-views views-timing`` with the routed database and GDS held as made), and ``signoff run signoff/apatite_tts.toml -D build=build --record --out build/signoff/full`` was started on the routed database.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup at ss (ns)
     - func hold at ff (ns)
     - other figures
   * - placement
     - +0.093 (ideal clocks)
     - -
     - 5,638 scan muxes beside their flops
   * - detailed route
     - -0.370 (ingress lookup), TNS -1.706
     - +0.073
     - 0 router markers, 57,033 cells
   * - ECO round
     - +0.157 (ingress lookup)
     - +0.080
     - 0 router markers, 0 antenna violations, 58,069 cells, 537,274 um2

The ECO round's own report (``7_eco_router.rpt``):

::

   nets with a new wire: 36782 of 55157, 1235 of them clock nets
   before: setup -0.370 ns at ss_100C_1v60, hold 0.035 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.531 outputs 0.530, reg_clk inputs 0.104 outputs 0.045
     pins over 0.5 ns at ss: clock 9 (0.641), sram 0 (0.000), cell 58 (0.774), diode 73 (0.774)
   after: setup 0.157 ns at ss_100C_1v60, hold 0.080 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.336 outputs 0.335, reg_clk inputs 0.108 outputs 0.047
     pins over 0.5 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 0 (0.000), diode 0 (0.000)
     pins over 0.475 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 2 (0.480), diode 39 (0.480)

The round's log names the mends: ``clock net clknet_5_16_0_clk_regs: clkbuf_5_16_0_clk_regs moved halfway to its loads`` and ``clock relay clk_port_relay2`` and ``clk_port_relay1: buffer halfway to its loads``. Its route took three antenna rounds before it came clean. The run's own checks on the final database passed: ``VIEWS PASS``, ``SCAN TRACE PASS`` and ``SCAN SHIFT PASS`` (9 chains), ``FOUR STATE PASS`` and ``RESET DOMAINS PASS``. Run AD's pictures have taken the place of run AC's in runs/layout_routed.png and runs/layout_placed_release_1.2.png.

The views were written again at 5710d84 and ``VIEWS PASS`` and ``make views-timing`` (models up to 0.065 ns below the block's setup slack, never above it) passed on them. The sign-off at 5710d84 took 25 minutes (01:11 to 01:37 UTC) and read:

::

   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=5.3727e+05 power_mw=118.32 setup_slack_ns=0.1573 hold_slack_ns=0.07974 ...
   SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record

The clock report gives the port registers within 0.320 ns of the register mean at ss, 0.165 at tt and 0.102 at ff. Sign-off reads 92.9 ps of clock slew at tt, 0.36% of IR drop (estimate) and 47.8% utilization. The mutants keep survivors 5 and 93 as before.

Run AD
------

Run AC's stages ran at three commits in a reused clone, so it is not the run that the statement of work's Verification and sign-off counts. Run AD is that run: ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a fresh clone of dbfabd8 with an empty HOME, from 02:19 to 05:07 UTC on 2026-12-24. dbfabd8 holds the RTL, constraints and flow of 5710d84 and differs from it in the README and the run records only. Every stage ran, from synthesis to GDS, the ECO round, the views and their checks, the project's own checks on the final database and the full sign-off with the lock compared. Release 1.2 is made from run AD.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup at ss (ns)
     - func hold at ff (ns)
     - other figures
   * - synthesis
     - -
     - -
     - 35,558 cells, every cell on the approved list
   * - placement
     - +0.093 (ideal clocks)
     - -
     - floorplan check passed
   * - clock tree
     - +0.073
     - +0.090
     - 54,567 cells, 94 s
   * - global route
     - -0.090, TNS -1.282
     - +0.103
     - 0 overflow, 56,620 cells, 263 s
   * - detailed route
     - -0.370 (ingress lookup)
     - +0.073
     - 0 router markers, 0 antenna violations, 57,033 cells, 1,978 s
   * - ECO round
     - +0.157 (ingress lookup)
     - +0.080
     - 0 router markers, 0 antenna violations, 58,069 cells, 537,274 um2

The ECO round's own report (``7_eco_router.rpt``):

::

   nets with a new wire: 36782 of 55157, 1235 of them clock nets
   before: setup -0.370 ns at ss_100C_1v60, hold 0.035 ns at ff_n40C_1v95
     pins over 0.5 ns at ss: clock 9 (0.641), sram 0 (0.000), cell 58 (0.774), diode 73 (0.774)
   after: setup 0.157 ns at ss_100C_1v60, hold 0.080 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.336 outputs 0.335, reg_clk inputs 0.108 outputs 0.047
     pins over 0.5 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 0 (0.000), diode 0 (0.000)
     pins over 0.475 ns at ss: clock 0 (0.000), sram 0 (0.000), cell 2 (0.480), diode 39 (0.480)

The own checks passed: the floorplan check, ``VIEWS PASS``, ``make views-timing`` (models up to 0.065 ns below the block's setup slack at the rx0 data inputs, never above it), ``SCAN TRACE PASS`` and ``SCAN SHIFT PASS`` (9 chains), ``FOUR STATE PASS`` and ``RESET DOMAINS PASS``. The sign-off:

::

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (survivors 5 and 93)
   PASS  electrical   28 of 28 items passed
   PASS  slack        66 of 66 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          33 of 33 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed (density not checked)
   figures: ... cell_area_um2=5.3727e+05 power_mw=118.32 setup_slack_ns=0.1573 hold_slack_ns=0.07974 ...
   SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record
   make signoff: exit 0

The clock check gives the clk port registers within 0.320 ns of the register mean at ss, 0.165 at tt and 0.102 at ff, and 92.9 ps of clock slew at tt. Sign-off reads 0.36% of IR drop (6.48 mV, estimate) and 47.8% utilization. The runs/signoff.csv that the run wrote has the same content as run AC's. Every stage figure above equals run AB's or run AC's: the flow repeats at the pinned thread counts. runs/layout_routed.png and runs/layout_placed_release_1.2.png are run AD's pictures.

Clock mend buffers
~~~~~~~~~~~~~~~~~~

The ECO round's clock mends put a clock buffer halfway along each relay net of the clk port buffer (``clk_port_relay1_eco`` and ``clk_port_relay2_eco``). Their delays were read on run AD's final database (``7_eco.odb``) with OpenSTA, one corner a session, on the parasitics that ``make views`` extracted (``apatite_tts_<corner>.spef``), under constraints/func.sdc, as the rising arrival at the buffer's output minus that at its input:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_port_relay1_eco``
     - ``clk_port_relay2_eco``
     - difference
   * - ss_100C_1v60
     - 0.440 ns
     - 0.433 ns
     - 0.007 ns
   * - tt_025C_1v80
     - 0.255 ns
     - 0.243 ns
     - 0.012 ns
   * - ff_n40C_1v95
     - 0.173 ns
     - 0.162 ns
     - 0.011 ns

The two branches thus gain nearly the same delay. Each buffer's input arrival also includes its share of the relay wire, and the arrivals at the two outputs are 1.469 and 1.586 ns at ss. The script read the arrivals with ``get_property [get_pins NAME/A] arrival_max_rise`` and the same for ``NAME/X``, after ``read_corner_libraries``, ``read_db``, ``read_constraints`` and ``read_spef`` from flow/backend_settings.tcl. No make target makes these figures.

Not checked
-----------

- SRAM timing rests on the typical SRAM views with a 10% derate, so every figure of a path through an SRAM is an estimate, and so are the power and IR figures.
