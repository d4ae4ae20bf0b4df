# Apatite-TTS

Apatite-TTS is the four-port time-triggered SpaceFibre switching core of a payload network ASIC, in sky130 (sky130_fd_sc_hd, restricted to an approved cell list) at 75 MHz. Frames enter from the lane controllers on the west edge, are stored per virtual channel in eight 512x32 SRAMs, and leave through a 4x4 crossbar to the east edge when a 64-slot schedule, held in a ninth SRAM, opens their virtual network at the output. A register port on its own clock configures the core.

![routed layout](runs/layout_routed.png)

The picture is the routed and filled final database of release run K.

## Release 1.0

Release 1.0 is made from release run K (runs/2026-12-21-release-1.0.rst): one uninterrupted `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone of commit 17f420e with an empty HOME, placed so that the lock is compared (3 hours 26 minutes). Its verdict was `SIGNOFF FAIL apatite_tts (not signed off): 25 passed; failed: gatesim, antenna, clocks; open: slack, electrical; not applicable: frozen, rebuilt, levels, record`.

**The block is not signed off.** Setup in func at ss misses by 0.110 ns on 5 of 12,069 endpoints, and 241 pins are over the 0.5 ns slew limit at ss. Both stand in signoff/pending with their causes after three attempts each. Gate-level simulation failed in run K on two bench faults, which are fixed at commit 583adf4, and the clocks and antenna checks failed only on pending rows that had nothing left beneath them, which are removed. Everything else passes, the lock and the die-area goal included.

The release commit is 0241b97. The commits after 17f420e change no layout stage and no constraint. They add the views' read-back check and timing comparison, the scan order file, the tt clock report, the two bench fixes, and documents. The hand-off views listed below were made at the release commit from run K's final database. Figures in the table come from run K unless the row names another run, and runs/signoff.csv holds its recorded figures.

| target | limit | measured | from |
|---|---|---|---|
| throughput per port direction | at least 2400 Mbit/s | 2400.1 Mbit/s | run K sign-off, bench workload run |
| header latency | at most 8 cycles, no spread | 8 and 8 | run K sign-off, bench latency run |
| core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | func setup -0.110 ns at ss, 5 of 12,069 endpoints, TNS -0.357 ns, extracted | run K sign-off |
| register port, scan shift | 25 MHz | shift mode: setup and hold met at every corner | run K sign-off |
| hold | 50 ps uncertainty, also at ff | met in func, shift and capture at every corner | run K sign-off |
| clock at port registers | within 0.5 ns of the register mean | met at every corner; input registers 0.427 ns and output registers 0.404 ns at ss | run K sign-off, clock report |
| clock slew | 150 ps at tt | every clock pin within the limit | run K sign-off |
| slew | 0.5 ns at every corner | 241 pins over at ss, 14 at tt, 166 of them below the route table's clock gates | run K sign-off |
| port budgets | west 6.0 ns, east 5.3 ns, north 6.7 and 16 ns | sdc and constrained checks pass; worst inside slack 0.799 ns (`rx0_credit`) | run K sign-off, views timing |
| latency structure | 8 cycles for every frame | 8 for every frame of the latency run | bench |
| outline | 1.5:1, 46% utilization, die 6,530,000 to 6,544,000 um2 | die 3125.24 x 2091.68 um (6,537,002 um2), core 3105.00 x 2069.92 um; goals check passes | run K sign-off, doc/specification.rst |
| layers | signals met1 to met4, met5 supply only | routing check passes | run K sign-off |
| antennas | no net over the rule | none | run K sign-off |
| DRC and LVS | clean | DRC passes (3 of 3, the kit's KLayout deck; density not checked); LVS passes (11 of 11) | run K sign-off |
| power | estimate for the IR drop | 119.57 mW on the workload run at 13.333 ns (estimate: the SRAMs have typical views only) | run K sign-off |
| static IR drop | at most 3% per rail, SRAMs at 5 mW (estimate) | 0.36% on VPWR and 0.37% on VGND, fed at the 152 met5 strap ends (estimate) | run K sign-off |
| approved cells | zero instances outside the list at every checkpoint | 0 at every checkpoint from synthesis to the ECO round | run K stage checks |
| cells | planned 35,000, ceiling 70,000 | 35,306 synthesized; 50,735 after the ECO round, with tree, hold buffers and diodes | run K |
| gate-level simulation | every bench run on both netlists | 21 of 24 in run K; 24 of 24 on run K's netlists with the bench of 583adf4 | run K sign-off, `signoff run --only gatesim` |
| mutants | 85% of the draw | 29 of 30 and 19 of 20 control (mutants check passes) | run K sign-off |
| coverage | 90% lines and branches | 100% and 100% (coverage check passes) | run K sign-off |

## What is closed and what is open

Closed: the specification, interface, review table (R1 to R25) and integration notes (doc/), the RTL of every unit with all nine SRAMs, frozen at commit 613aece, the self-checking testbench with its reference model, coverage and mutants in CI, the approved cell list, constraints for func, shift and capture, every layout stage to GDS with the ECO round, and `make signoff` in one run from a clean checkout with the lock compared. In run K the own scan-shift, four-state and reset-domain checks pass on the final database, and so do these sign-off checks: lock, design, size, structure, bench, coverage, equivalence, mutants, crossings, placement, grid, parasitics, corners, power, macros, RTL match, IR drop, constraints, exceptions, SDC, routing, LVS, DRC and the goals. The antenna and clocks checks found no miss and failed only on their stale pending rows. Hold, port skew and clock slew meet at every corner. At the release commit, the views check passes on run K's views and fails on each bad copy, and gate-level simulation passes 24 of 24 on run K's netlists.

Open, each with its record:

- Setup in func at ss: -0.110 ns on five `u_route_lookup` endpoints of port 0, and -0.103 ns on the SRAM write class in the ECO stage's report. Both cross the macro field in chains of buffers that the timing-driven placement keeps from an early overflow. Placement without them gains 1.65 ns on the ingress class at global route, but the SRAM write class then sets the worst slack (runs/2026-12-21-placement-buffers.rst). The next step is that change together with the write pointers placed beside each row's write pins (doc/design_review.rst, R22).
- Slew at ss: 241 pins, 166 of them clock buffer inputs on the root nets of the route table's gated trees, which the tree stage loads with the copies of the split leaf buffers and never splits itself, and 45 antenna diodes on two nets (runs/2026-12-21-release-1.0.rst). Splitting those root nets as well leaves 12 of the 166 gated-tree misses after detailed routing on run K's placement, at 0.035 ns more setup loss. It has had no ECO round or sign-off, so it is not in the flow.
- The timing models carry no on-chip variation, so at the ports they read 0.12 to 0.50 ns more setup slack than the block (doc/integration.rst).
- Mutant survivor 5, a faster restart after a host reset that the interface allows, and control mutant 93, argued equivalent (runs/2026-12-20-function.rst).
- Placed timing of the frame lists moves by about 1 ns between placements. The buffers kept by placement are one source, and no other has been isolated.

## Hand-off views

`make views` writes these from the final database into `build/backend/views`, and `make check-views` reads each one back in the tool that integration would use. doc/integration.rst gives the outline, pins, supplies, clocks, port budgets, resets, scan and the model's accuracy.

| file | content |
|---|---|
| `apatite_tts.gds` | routed and filled layout |
| `apatite_tts.lef` | abstract: met1 to met4 obstructed, met5 straps as `VPWR` and `VGND` pins |
| `apatite_tts_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` | timing models, one corner each |
| `apatite_tts.v`, `apatite_tts_power.v` | netlist without and with power pins |
| `apatite_tts_<corner>.spef` | parasitics of each corner |
| `apatite_tts_func.sdc`, `_shift.sdc`, `_capture.sdc` | constraints of each mode |
| `apatite_tts_timing_ss_100C_1v60.txt` | the ss model against the routed block at each port group (`make views-timing`) |

The scan order file is written by the scan-shift check on the final database, which `make signoff` runs, to `build/checks/final/scan_shift/scan_order.txt`. The approved cell list is built by `make approved-cells` (`flow/approved_cells.tcl`, reading the installed kit), which removes 171 of the kit's 437 cells and writes `flow/approved_cells.txt`.

## Building

Tools needed: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD-flow-scripts (synthesis only) in `$FLOW_HOME`, KLayout with its Python module (`$PYTHON_EXE`), and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. The build folder `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, synthesis, placement, the approved-cell and floorplan checks, `signoff --early` on the placed database, and the reset-domain check |
| `make bench` | the testbench through `signoff` |
| `make synth` | ORFS synthesis with the approved list |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make check-scan-shift`, `make check-four-state` | own checks on the placed netlist, or on another database with `CHECK_DB` |
| `make check-reset-domains` | own check that no flop is cleared asynchronously by the other clock domain's reset |
| `make backend`, `make views` | clock tree, routing, ECO, fill and GDS, and the hand-off views |
| `make check-views` | own read-back of the hand-off views (LEF, Liberty, netlists, SDC, SPEF, GDS); `VIEWS_FAULT=lef`, `liberty` or `gds` checks a copy with one pin renamed, which must fail |
| `make views-timing` | worst slack at each port group at ss, routed block against a top on the ss timing model, into `views/apatite_tts_timing_ss_100C_1v60.txt` |
| `make signoff` | the whole flow to GDS, the views and own checks, and the full `signoff run` (about 3 to 4 hours, outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make clock-wires` | each clock net's wire length per layer on the final database, and the trunks that carry register clock pins |
| `make supply-sources` | the met5 feed points for IR drop, copied into the sign-off configuration |
| `make approved-cells` | the approved cell list from the installed kit |

CI runs `.ci/run`, which calls `make ci`. The CI rehearsal of commit 6f2b68b (`.ci/run` in a clean clone with an empty HOME) passed in 27 minutes 6 seconds with `6 passed, 0 failed`. Later commits change this README only.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS synthesis settings, the approved cell list and its generator, our own Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending misses |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, and signoff.csv, the figures of the last `--record` run |
| `tests/cases/` | the scan shift, four-state, reset-domain and view checks |
