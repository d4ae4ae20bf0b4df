# Apatite-TTS

Apatite-TTS is the four-port time-triggered SpaceFibre switching core of a payload network ASIC, in sky130 (sky130_fd_sc_hd, restricted to an approved cell list) at 75 MHz. Frames enter from the lane controllers on the west edge, are stored per virtual channel in eight 512x32 SRAMs, and leave through a 4x4 crossbar to the east edge when a 64-slot schedule, held in a ninth SRAM, opens their virtual network at the output. A register port on its own clock configures the core.

![routed layout](runs/layout_routed.png)

The picture is the routed and filled final database of run AD, the run of release 1.2. runs/layout_routed_release_1.1.png shows the final database of release 1.1, and runs/layout_routed_release_1.0.png that of release 1.0.

## Release 1.2

Release 1.2 is commit dbfabd8. Run AD (runs/2026-12-23-release-1.2.rst) is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` in a fresh clone of that commit with an empty HOME: every stage from synthesis to GDS, the ECO round included, then the views, the project's own checks and the full sign-off with the lock compared, from 02:19 to 05:07 UTC on 2026-12-24. Its verdict is `SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record`, and signoff/pending has no row. **Release 1.2 is signed off, on the approved list of the statement of work.** The project's own checks in the run pass: floorplan, views, views-timing, scan trace and shift, four-state and reset domains.

Against release 1.1, release 1.2 changes:

- The register port re-arms its host side when a core reset clears a request that has not been acknowledged (96f0a88). A request that the host holds up across a core reset is then done after the reset and acknowledged once (doc/interface.rst, Resets). `test=core_reset` holds a read and a write across `rst_n` falling 0 to 3 `reg_clk` cycles after `reg_req` rises, and fails on the port before the repair.
- The approved list removes every cell with five or more input pins, flops included (6ca57b9), as the statement of work's Technology change gives it: 187 of the kit's 437 cells go and 250 stay. The kit's scan flops with a reset, a set or an enable are among them, so the scan swap puts a `mux2_1` in front of D of each flop with a reset or set (5,595) and makes each enable flop an `sdfxtp` behind a `mux2_1` (43). The muxes are put beside their flops before the chains are stitched (279973e).
- The clock tree stage splits a trunk spread over 800 um from 6 loads (279973e), and the ECO round mends clock nets over the slew limit before its route (1606d73).
- In the test modes, the crossings' bounds from the core clock start at its registers, so that `scan_en` behind the scan muxes keeps its 40 ns test-clock timing (5710d84).

| target | limit | release 1.2 (run AD) | from |
|---|---|---|---|
| throughput per port direction | at least 2400 Mbit/s | 2400.1 Mbit/s | sign-off, bench workload run |
| header latency | at most 8 cycles, no spread | 8 and 8 | sign-off, bench latency run |
| core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | func setup +0.157 ns at ss, extracted, on the ingress lookup (`u_route_lookup.route_valid[0]`); SRAM write pins +0.198 ns on the ECO round's extraction (estimate, typical SRAM view with its 10% derate) | sign-off, ECO report |
| register port, scan shift | 25 MHz | shift mode: setup and hold met at every corner | sign-off |
| hold | 50 ps uncertainty, also at ff | +0.080 ns at ff; met in func, shift and capture at every corner | sign-off |
| clock at port registers | within 0.5 ns of the register mean | 0.320 ns at ss (clk input registers), 0.165 at tt, 0.102 at ff | sign-off, clock report |
| clock slew | 150 ps at tt | 92.9 ps worst | sign-off |
| slew | 0.5 ns at every corner | no pin over (electrical 28 of 28); worst 0.480 ns at ss on the ECO round's extraction | sign-off, ECO report |
| port budgets | west 6.0 ns, east 5.3 ns, north 6.7 and 16 ns | sdc and constrained checks pass; views-timing passes, the models reading up to 0.065 ns less setup slack than the block | sign-off, views timing |
| outline | 1.5:1, 46% utilization, die 6,530,000 to 6,544,000 um2 | die unchanged, 3125.24 x 2091.68 um (6,537,002 um2); goals check passes; utilization 47.8% with the added scan muxes | sign-off |
| layers | signals met1 to met4, met5 supply only | routing check passes | sign-off |
| antennas | no net over the rule | none | sign-off |
| DRC and LVS | clean | DRC passes (3 of 3, the kit's KLayout deck; density not checked); LVS passes (11 of 11) | sign-off |
| power | estimate for the IR drop | 118.32 mW on the workload run at 13.333 ns (estimate: the SRAMs have typical views only) | sign-off |
| static IR drop | at most 3% per rail, SRAMs at 5 mW (estimate) | 0.36% (6.48 mV, estimate) | sign-off |
| approved cells | zero instances outside the list (187 of 437 removed, every cell with five or more input pins among them) at every checkpoint | 0 at every checkpoint from synthesis to the ECO round | stage checks |
| cells | planned 35,000, ceiling 70,000 | 35,558 synthesized; 58,069 after the ECO round, 537,274 um2 (release 1.1: 51,180 and 498,647 um2) | stage reports, sign-off |
| scan | full scan, nine chains | 5,675 of 5,675 flops in 9 chains; scan trace and shift pass on the final database | own checks |
| gate-level simulation | every bench run on both netlists | 24 of 24 | sign-off |
| mutants | 85% of the draw | 96.7% (29 of 30) and 95% control (19 of 20) | sign-off |
| coverage | 90% lines and branches | 100% and 100% | sign-off |

The hand-off views of the release are those that run AD wrote in `build/backend/views` of its clone, where `make check-views` gave `VIEWS PASS` and `make views-timing` passed. runs/signoff.csv holds run AD's recorded figures.

## Release 1.1

Release 1.1 is commit eb4ccc0, made from release run S (runs/2026-12-22-release-1.1.rst), with the verdict `SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record`. **Release 1.1 is not signed off on the approved list of the statement of work.** Its list removed only combinational cells with five or more inputs and kept the 16 five-input scan flops, and its scan swap made every flop with a reset, a set or an enable one of them. Its cell checks, and its "0 at every checkpoint", hold only for that narrower list. Its other figures are in runs/signoff.csv at commit eb4ccc0 and in its record: setup +0.047 ns at ss (estimate), hold +0.074 ns, worst slew 0.360 ns, port registers within 0.309 ns of the mean, 120.13 mW (estimate), 51,180 cells and 498,647 um2 after the ECO round. Its RTL has the register port fault that release 1.2 repairs.

## Release 1.0

Release 1.0 is commit 0241b97, made from release run L (runs/2026-12-21-release-1.0.rst), with the verdict `SIGNOFF OPEN apatite_tts (not signed off): 28 passed; open: slack, electrical`. **Release 1.0 is not signed off.** Setup in func at ss missed by 0.110 ns on 5 endpoints and 241 pins were over the slew limit at ss, and it used the same narrower cell list as release 1.1. The flow changes between releases 1.0 and 1.1 are recorded in runs/2026-12-21-eco-margin.rst, runs/2026-12-21-far-trunks.rst, runs/2026-12-21-eco-sizing.rst and runs/2026-12-22-release-1.1.rst.

## What is closed and what is open

Closed: the specification, interface, review table (R1 to R25) and integration notes (doc/), the RTL of every unit with all nine SRAMs (frozen at 613aece, with the register port's core-reset repair of 96f0a88), the self-checking testbench with its reference model, coverage and mutants in CI, the approved cell list of the statement of work, constraints for func, shift and capture, every layout stage to GDS with the ECO round, the hand-off views with their read-back and timing checks, and `make signoff` with the lock compared. The sign-off of release 1.2 is given under Release 1.2.

Open, each with its record:

- The ECO round still routes every net again: in run AD, 36,782 of 55,157 nets got a new wire, 1,235 of them clock nets. Its modes `kept` and `held` keep the wires of untouched nets, and neither has given a round that is clean and meets timing. `kept` stopped on DRT-1231 in every trial. `held` came clean only after eight route sessions and about two and a half hours (run Z2, on release 1.1's database), and that round read setup -0.072 ns and two SRAM pins over the slew limit (0.574 ns) on its own extraction. The round's default stays `full` (runs/2026-12-22-eco-incremental.rst, runs/2026-12-22-eco-kept-wires.rst, runs/2026-12-22-eco-held-wires.rst, runs/2026-12-23-eco-held-sessions.rst).
- Setup at ss passes by +0.157 ns in run AD, from one routing, on the ingress lookup. Paths into the SRAMs rest on the typical views with a 10% derate, so their figures are estimates.
- Utilization of the fixed outline is 47.8% in run AD, above the 46% from which the outline was derived, since the cell area rose by about 38,600 um2 over release 1.1, mostly from the scan muxes. The locked die area is met.
- In run AD the timing models read up to 0.065 ns less setup slack than the block at the inputs (0.135 ns in run S), since their setup arcs keep the block's driving cell delay (doc/integration.rst, Timing models).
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

The scan order file is written by the scan-shift check on the final database, which `make signoff` runs, to `build/checks/final/scan_shift/scan_order.txt`. The approved cell list is built by `make approved-cells` (`flow/approved_cells.tcl`, reading the installed kit), which removes 187 of the kit's 437 cells, every cell with five or more input pins among them, and writes `flow/approved_cells.txt`.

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
| `make signoff` | the whole flow to GDS, the views and own checks, and the full `signoff run` (about 2 hours at pinned threads on a 15-core machine, outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make picture`, `make picture-routed` | pictures of the placed and of the final database, `build/layout_placed.png` and `build/layout_routed.png`; `make signoff` draws both, and a recorded run's pictures are copied to `runs/` |
| `make sram-pins` | worst setup slack at ss on each pin group of each SRAM at a back-end stage (`SRAM_PINS_STAGE`, global route by default) |
| `make clock-wires` | each clock net's wire length per layer on the final database, and the trunks that carry register clock pins |
| `make supply-sources` | the met5 feed points for IR drop, copied into the sign-off configuration |
| `make approved-cells` | the approved cell list from the installed kit |

CI runs `.ci/run`, which calls `make ci`. The CI rehearsal of the release commit dbfabd8 (`.ci/run` in a clean clone with an empty HOME) passed with `6 passed, 0 failed` in 14 minutes.

No make target sets the ECO round's modes `held` and `kept`, and neither CI nor `make signoff` runs them. `make` passes `ECO_ROUTE` and `ECO_HELD_WIRES` to the round and writes both into its stamp, and their settings are in flow/scripts/eco_keep.tcl, flow/scripts/eco_held_route.tcl and flow/scripts/eco_held_key.tcl. Their last runs were runs U to Z2 at commits 052e957, 5004ff0 and b648106, on run S's database (runs/2026-12-23-eco-held-sessions.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS synthesis settings, the approved cell list and its generator, our own Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending misses |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout pictures, and signoff.csv, the figures that the last recorded sign-off wrote |
| `tests/cases/` | the scan shift, four-state, reset-domain and view checks |
