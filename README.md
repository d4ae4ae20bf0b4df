# Apatite-TTS

Apatite-TTS is the four-port time-triggered SpaceFibre switching core of a payload network ASIC, in sky130 (sky130_fd_sc_hd, restricted to an approved cell list) at 75 MHz. Frames enter from the lane controllers on the west edge, are stored per virtual channel in eight 512x32 SRAMs, and leave through a 4x4 crossbar to the east edge when a 64-slot schedule, held in a ninth SRAM, opens their virtual network at the output. A register port on its own clock configures the core.

![routed layout](runs/layout_routed.png)

The picture is the routed and filled final database of release run L.

## Release 1.0

Release 1.0 is commit 0241b97, made from release run L (runs/2026-12-21-release-1.0.rst): one uninterrupted `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone of that commit with an empty HOME, placed so that the lock is compared (3 hours 38 minutes). Its verdict was `SIGNOFF OPEN apatite_tts (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record`.

**Release 1.0 is not signed off.** Setup in func at ss misses by 0.110 ns on 5 of 12,069 endpoints, and 241 pins are over the 0.5 ns slew limit at ss. Both stood in the release's signoff/pending with their causes after at least three attempts each, so the release is made from run L's database. Every other sign-off check passes, and so do the project's own checks in the run. Run L repeats run K, the earlier run of commit 17f420e, figure for figure. The figures in the table below are run L's. runs/signoff.csv now holds the recorded figures of run O, the latest run of main (below). The hand-off views of the release are those that run L wrote.

| target | limit | release 1.0 (run L) | from |
|---|---|---|---|
| throughput per port direction | at least 2400 Mbit/s | 2400.1 Mbit/s | sign-off, bench workload run |
| header latency | at most 8 cycles, no spread | 8 and 8 | sign-off, bench latency run |
| core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | func setup -0.110 ns at ss, 5 of 12,069 endpoints, TNS -0.357 ns, extracted | sign-off |
| register port, scan shift | 25 MHz | shift mode: setup and hold met at every corner | sign-off |
| hold | 50 ps uncertainty, also at ff | met in func, shift and capture at every corner | sign-off |
| clock at port registers | within 0.5 ns of the register mean | met at every corner; input registers 0.427 ns and output registers 0.404 ns at ss | sign-off, clock report |
| clock slew | 150 ps at tt | every clock pin within the limit | sign-off |
| slew | 0.5 ns at every corner | 241 pins over at ss, 14 at tt, 166 of them below the route table's clock gates | sign-off |
| port budgets | west 6.0 ns, east 5.3 ns, north 6.7 and 16 ns | sdc and constrained checks pass; worst inside slack 0.799 ns (`rx0_credit`) | sign-off, views timing |
| latency structure | 8 cycles for every frame | 8 for every frame of the latency run | bench |
| outline | 1.5:1, 46% utilization, die 6,530,000 to 6,544,000 um2 | die 3125.24 x 2091.68 um (6,537,002 um2), core 3105.00 x 2069.92 um; goals check passes | sign-off, doc/specification.rst |
| layers | signals met1 to met4, met5 supply only | routing check passes | sign-off |
| antennas | no net over the rule | none | sign-off |
| DRC and LVS | clean | DRC passes (3 of 3, the kit's KLayout deck; density not checked); LVS passes (11 of 11) | sign-off |
| power | estimate for the IR drop | 119.57 mW on the workload run at 13.333 ns (estimate: the SRAMs have typical views only) | sign-off |
| static IR drop | at most 3% per rail, SRAMs at 5 mW (estimate) | 0.36% on VPWR and 0.37% on VGND, fed at the 152 met5 strap ends (estimate) | sign-off |
| approved cells | zero instances outside the list at every checkpoint | 0 at every checkpoint from synthesis to the ECO round | stage checks |
| cells | planned 35,000, ceiling 70,000 | 35,306 synthesized; 50,735 after the ECO round, with tree, hold buffers and diodes | stage reports |
| gate-level simulation | every bench run on both netlists | 24 of 24 | sign-off |
| mutants | 85% of the draw | 29 of 30 and 19 of 20 control (mutants check passes) | sign-off |
| coverage | 90% lines and branches | 100% and 100% (coverage check passes) | sign-off |

## Between release 1.0 and release 1.1

Four changes to the layout flow followed release 1.0, each from a cause found in a run:

- The clock tree stage splits the root net of each of the route table's gated trees (cfe9473). Run M, one `make signoff` in a fresh clone of cfe9473, took the slew misses at ss from 241 to 74. Its setup after the ECO round was -0.176 ns, and port 0's input registers came out 0.607 ns late against the 0.5 ns tolerance (runs/2026-12-21-eco-margin.rst).
- The ECO round repairs setup 0.2 ns above zero on its global-route parasitics and buffers wires over 800 um (e22c3ce). On run M's routed database it met setup in func at ss by +0.004 ns, with 36 pins over the slew limit at ss.
- The clock tree stage moves a trunk buffer that stands more than 800 um from the centre of its loads halfway between its driver and that centre, and the ECO round moves port registers on its extracted arrivals (03fa61b). Run N, one `make signoff` of 03fa61b, met port skew (0.377 ns) and left setup at -0.092 ns, 37 slew misses at ss, and one ECO buffer 16.1 um from a tap (runs/2026-12-21-far-trunks.rst).
- The ECO round gives each cell its own placement status back after its legalisation, since setting all to PLACED had released the floorplan's tap cells; it sizes gates up on the routed extraction before its global-route repairs; and the tree stage splits a gated tree's root net from 8 loads (ccc027a, runs/2026-12-21-eco-sizing.rst).

Run O is one uninterrupted `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone of d3f2192 (ccc027a's flow, with the slack row taken out of signoff/pending) with an empty HOME, placed so that the lock is compared (3 hours 26 minutes). Its verdict was `SIGNOFF OPEN apatite_tts (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, record`, with 16 pins over the slew limit at ss. Every other check passed. The figures of run O that differ from release 1.0:

| target | limit | main, run O (d3f2192) |
|---|---|---|
| core clock | 75 MHz at ss | func setup +0.062 ns at ss (`u_route_lookup.route_port[1]`), extracted; met in every mode at every corner |
| hold | also at ff | +0.079 ns at ff; met in every mode at every corner |
| clock at port registers | within 0.5 ns of the register mean | met at every corner; 0.494 ns at ss (port 0's input registers), 0.315 at tt, 0.196 at ff |
| clock slew | 150 ps at tt | 114.67 ps worst, every clock pin within the limit |
| slew | 0.5 ns at every corner | 16 pins over at ss, none at tt or ff |
| taps | every cell within 15 um of a tap | 13.8 um worst (placement check passes) |
| power | estimate | 119.64 mW (estimate) |
| static IR drop | at most 3% per rail (estimate) | 0.36% on VPWR and 0.37% on VGND (estimate) |
| cells | ceiling 70,000 | 50,692 after the ECO round, 488,864 um2 |

DRC, LVS, antenna, gate-level simulation (24 of 24), equivalence, the goals and the project's own checks (floorplan, views, scan trace and shift, four-state, reset domains) pass in run O. The layout of run O is runs/layout_routed_run_O.png.

## What is closed and what is open

Closed: the specification, interface, review table (R1 to R25) and integration notes (doc/), the RTL of every unit with all nine SRAMs, frozen at commit 613aece, the self-checking testbench with its reference model, coverage and mutants in CI, the approved cell list, constraints for func, shift and capture, every layout stage to GDS with the ECO round, the hand-off views with their read-back check, and `make signoff` in one run from a clean checkout with the lock compared. In run L the own floorplan, views, scan-shift, four-state and reset-domain checks pass on the final database, and 28 sign-off checks pass, among them gate-level simulation, antenna, clocks, IR drop, LVS, DRC and the goals. Hold, port skew and clock slew meet at every corner, in run L and in runs N and O of main. Setup in func at ss and the taps meet in run O of main.

Open, each with its record:

- Slew at ss: 241 pins in release 1.0, 37 in run N and 16 in run O of main: 7 on the level-5 trunk `clknet_5_4_0_clk_regs` (its buffer's output and six leaf clock buffer inputs, 0.56 to 0.57 ns), whose buffer stands north of port 1's SRAMs while its leaves lie south of them, 2 SRAM pins (0.585 and 0.580 ns), and 5 placement-buffer pins and 2 antenna diodes at 0.50 to 0.53 ns. None at tt or ff. Listed in signoff/pending with its attempts (runs/2026-12-21-eco-sizing.rst).
- Port skew at ss passes in run O by 6 ps (0.494 ns against 0.5 ns), on port 0's input registers below the same trunk; it was 0.377 ns in run N. The ECO round's full reroute moves these registers' arrival from run to run, and the round finds no leaf near them to move them to. Splitting trunks over 1,000 um, this one included, put an input register 0.498 ns before the register mean in the tree stage's estimate and was not taken.
- Setup in func at ss passes in run O with +0.062 ns, from one routing; the release had -0.110 ns and run N -0.092 ns on the same ingress endpoints, whose paths cross the macro field through chains of buffers (runs/2026-12-21-placement-buffers.rst, runs/2026-12-21-column-gap.rst).
- The timing models carry no on-chip variation, so at the ports they read 0.12 to 0.50 ns more setup slack than the block (doc/integration.rst).
- Mutant survivor 5, a faster restart after a host reset that the interface allows, and control mutant 93, argued equivalent (runs/2026-12-20-function.rst).
- Placed timing of the frame lists moves by about 1 ns between placements. The buffers kept by placement are one source, and no other has been isolated.

## Hand-off views

`make views` writes these from the final database into `build/backend/views`, and `make check-views` reads each one back in the tool that integration would use. doc/integration.rst gives the outline, pins, supplies, clocks, port budgets, resets, scan and the model's accuracy.

| file | content |
|---|---|
| `apatite_tts.gds` | routed and filled layout |
| `apatite_tts.lef` | abstract: met1 to met4 obstructed, met5 straps as `VPWR` and `VGND` pins |
| `apatite_tts_ss_100C_1v60.lib`, `_tt_025C_1v80.lib`, `_ff_n40C_1v95.lib` | func timing models, one corner each, with the block's derates |
| `apatite_tts_<corner>_early.lib` | the same with the earliest clock-to-output, for min analysis |
| `apatite_tts_shift_<corner>.lib`, `apatite_tts_shift_<corner>_early.lib` | shift timing models, late and early |
| `apatite_tts_chip.sdc` | the chip's constraints on the block instance (derates, reset bounds) |
| `apatite_tts.v`, `apatite_tts_power.v` | netlist without and with power pins |
| `apatite_tts_<corner>.spef` | parasitics of each corner |
| `apatite_tts_func.sdc`, `_shift.sdc`, `_capture.sdc` | constraints of each mode |
| `apatite_tts_timing_<corner>.txt`, `apatite_tts_timing_shift_<corner>.txt` | func and shift models against the routed block at each port group, at ss and ff (`make views-timing`) |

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
| `make views-timing` | worst slack at each port group in func and shift at ss and ff, routed block against a top on the timing models; fails when a model reads over 0.005 ns more slack than the block |
| `make signoff` | the whole flow to GDS, the views and own checks, and the full `signoff run` (about 3 to 4 hours, outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make picture`, `make picture-routed` | pictures of the placed and of the final database, `build/layout_placed.png` and `build/layout_routed.png`; `make signoff` draws both, and a recorded run's pictures are copied to `runs/` |
| `make sram-pins` | worst setup slack at ss on each pin group of each SRAM at a back-end stage (`SRAM_PINS_STAGE`, global route by default) |
| `make clock-wires` | each clock net's wire length per layer on the final database, and the trunks that carry register clock pins |
| `make supply-sources` | the met5 feed points for IR drop, copied into the sign-off configuration |
| `make approved-cells` | the approved cell list from the installed kit |

CI runs `.ci/run`, which calls `make ci`. The CI rehearsal of commit 48ea83d (`.ci/run` in a clean clone with an empty HOME) passed with `6 passed, 0 failed` in 32 minutes, and CI on main's commit 9817b1c passed in 24 minutes 12 seconds. Later commits change the run records, the integration notes and this README only.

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
