# Apatite-TTS

Apatite-TTS is the four-port time-triggered SpaceFibre switching core of a payload network ASIC, in sky130 (sky130_fd_sc_hd, restricted to an approved cell list) at 75 MHz. Frames enter from the lane controllers on the west edge, are stored per virtual channel in eight 512x32 SRAMs, and leave through a 4x4 crossbar to the east edge when a 64-slot schedule, held in a ninth SRAM, opens their virtual network at the output. A register port on its own clock configures the core.

![routed layout](runs/layout_routed.png)

The picture is the routed and filled final database of release run S, the run of release 1.1. runs/layout_placed_release_1.1.png shows its placement, and runs/layout_routed_release_1.0.png the final database of release 1.0.

## Release 1.1

Release 1.1 is commit eb4ccc0, made from release run S (runs/2026-12-22-release-1.1.rst): one uninterrupted `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone of that commit with an empty HOME, placed so that the lock is compared (1 hour 50 minutes, 16:51 to 18:41 UTC on 2026-12-22). Its verdict was `SIGNOFF PASS apatite_tts: 30 passed; not applicable: frozen, rebuilt, levels, record`. **Release 1.1 is signed off.** Its signoff/pending has no row. The project's own checks in the run pass too: floorplan, views, views-timing, scan trace and shift, four-state and reset domains.

The release differs from release 1.0 in the layout flow, the hand-off views and their checks only. The RTL is that of release 1.0, frozen at 613aece, and the outline and locked limits are unchanged. The changes, each from a cause found in a run:

- The tree stage splits the root net of each gated tree of the route table (cfe9473) and moves far trunk buffers toward their loads (03fa61b). Last-level trunk buffers whose loads lie beyond an SRAM move to the loads' side, driven by a copy of a buffer of the same tree and depth (d23a5d2).
- The global-route stage puts a buffer beside each SRAM input pin whose slew at ss is over 0.30 ns (d23a5d2).
- The ECO round sizes gates on the routed extraction, repairs setup 0.2 ns above zero and buffers wires over 800 um (e22c3ce, ccc027a). Its design repair keeps a 30% slew margin (d68146f), and it reports setup, hold, port-register offsets and slew pins by class before and after on its own extraction, and the nets whose wires changed (f06cd12).
- The timing models carry the block's derates, the reset bounds and a shift-mode model at each corner, with early files for min analysis, and `make views-timing` fails when a model reads more than 0.005 ns more slack than the routed block (75a8e6e).

| target | limit | release 1.1 (run S) | from |
|---|---|---|---|
| throughput per port direction | at least 2400 Mbit/s | 2400.1 Mbit/s | sign-off, bench workload run |
| header latency | at most 8 cycles, no spread | 8 and 8 | sign-off, bench latency run |
| core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | func setup +0.047 ns at ss, extracted, into port 0's low SRAM (`addr1[3]`, rests on the typical SRAM view with its 10% derate); +0.087 ns on the ingress lookup, the worst path that passes no SRAM | sign-off, ECO report |
| register port, scan shift | 25 MHz | shift mode: setup and hold met at every corner | sign-off |
| hold | 50 ps uncertainty, also at ff | +0.074 ns at ff; met in func, shift and capture at every corner | sign-off |
| clock at port registers | within 0.5 ns of the register mean | 0.309 ns at ss (port 3's input registers), 0.216 at tt, 0.143 at ff | sign-off, clock report |
| clock slew | 150 ps at tt | 116.2 ps worst | sign-off |
| slew | 0.5 ns at every corner | no pin over; worst 0.360 ns at ss (`addr0[6]` of port 0's high SRAM) | sign-off |
| port budgets | west 6.0 ns, east 5.3 ns, north 6.7 and 16 ns | sdc and constrained checks pass; views-timing passes | sign-off, views timing |
| outline | 1.5:1, 46% utilization, die 6,530,000 to 6,544,000 um2 | die 3125.24 x 2091.68 um (6,537,002 um2); goals check passes | sign-off |
| layers | signals met1 to met4, met5 supply only | routing check passes | sign-off |
| antennas | no net over the rule | none | sign-off |
| DRC and LVS | clean | DRC passes (3 of 3, the kit's KLayout deck; density not checked); LVS passes (11 of 11) | sign-off |
| power | estimate for the IR drop | 120.13 mW on the workload run at 13.333 ns (estimate: the SRAMs have typical views only) | sign-off |
| static IR drop | at most 3% per rail, SRAMs at 5 mW (estimate) | 0.36% on VPWR and 0.37% on VGND, fed at the 152 met5 strap ends (estimate) | sign-off |
| approved cells | zero instances outside the list at every checkpoint | 0 at every checkpoint from synthesis to the ECO round | stage checks |
| cells | planned 35,000, ceiling 70,000 | 35,306 synthesized; 51,180 after the ECO round, 498,647 um2 | stage reports |
| gate-level simulation | every bench run on both netlists | 24 of 24 | sign-off |
| mutants | 85% of the draw | 29 of 30 and 19 of 20 control (mutants check passes) | sign-off |
| coverage | 90% lines and branches | 100% and 100% (coverage check passes) | sign-off |

The hand-off views of the release are those that run S wrote, in `build/backend/views` of its clone, and `make check-views` and `make views-timing` passed on them. runs/signoff.csv holds run S's recorded figures.

Run Q, the same command on 6286902 (the flow before d68146f), read `SIGNOFF OPEN apatite_tts (not signed off): 29 passed; open: electrical; ...` with 20 pins over the slew limit at ss (worst 0.521 ns), and repeated run P of 48ea83d figure for figure. Run R, of d68146f, made run S's layout and read `SIGNOFF FAIL` only because its signoff/pending still held the electrical row, under which nothing failed (`nothing fails under the pending row apatite_tts:electrical: remove the row`). The pictures of run Q are runs/layout_routed_run_Q.png and runs/layout_placed_run_Q.png.

## Release 1.0

Release 1.0 is commit 0241b97, made from release run L (runs/2026-12-21-release-1.0.rst): one uninterrupted `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone of that commit with an empty HOME, placed so that the lock is compared (3 hours 38 minutes). Its verdict was `SIGNOFF OPEN apatite_tts (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, record`.

**Release 1.0 is not signed off.** Setup in func at ss misses by 0.110 ns on 5 of 12,069 endpoints, and 241 pins are over the 0.5 ns slew limit at ss. Both stood in the release's signoff/pending with their causes after at least three attempts each, so the release is made from run L's database. Every other sign-off check passes, and so do the project's own checks in the run. Run L repeats run K, the earlier run of commit 17f420e, figure for figure. The figures in the table below are run L's. runs/signoff.csv now holds the recorded figures of release 1.1 (above). The hand-off views of the release are those that run L wrote.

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

Closed: the specification, interface, review table (R1 to R25) and integration notes (doc/), the RTL of every unit with all nine SRAMs, frozen at commit 613aece, the self-checking testbench with its reference model, coverage and mutants in CI, the approved cell list, constraints for func, shift and capture, every layout stage to GDS with the ECO round, the hand-off views with their read-back and timing checks, and `make signoff` in one run from a clean checkout with the lock compared. Release 1.1 is signed off: in run S every sign-off check passes or is not applicable, and so do the project's own floorplan, views, views-timing, scan-shift, four-state and reset-domain checks. No pin is over the slew limit at any corner, the worst at ss being 0.360 ns, and every port register is within 0.309 ns of the register mean at ss.

Open, each with its record:

- The ECO round still routes every net again. In run S, 48,580 of 48,744 nets got a new wire, 1,581 of them clock nets. The ways tried to keep the wires of untouched nets:
  - in the round's own session among the kept wires (mode `kept`): DRT-1231 on pins of untouched registers in every trial on runs O and Q (runs/2026-12-22-eco-incremental.rst, runs/2026-12-22-eco-kept-wires.rst);
  - in one route session of its own from DEF, every kept wire held as special wiring (mode `held`, `ECO_HELD_WIRES=all`): 331 to 614 markers between new routes and held wires when stopped;
  - as above with the clock wires alone held (`ECO_HELD_WIRES=clock`, the nearest step that keeps the clock nets): 33 met1 markers against 14 held clock nets after 16 passes in run T, and releasing those nets inside the session stopped the router (DRT-0218, a guide that misses a clock pin) or crashed the global router (runs/2026-12-22-eco-held-wires.rst);
  - in route sessions from the same DEF, each started with the held nets in the previous one's way released (runs U to Z2, runs/2026-12-23-eco-held-sessions.rst). Clock wires held: the second session's 20 to 38 markers lay between routed nets, naming no held net. Every unchanged wire held: with the nets within 3 um of each marker released, the markers went 373, 257, 130, 64, 27 and 12 in six sessions (run W, 5,683 held nets released by then); releasing also every net with met1 within 0.1 um of a routed pin left 379 markers in the first session (run Z), and a window of 10 um (run Z2) went 379, 231, 61, 22, 10, 6 and 3 in seven sessions and came clean in the eighth, routing 20,798 nets (554 released clock nets) and holding 28,050 wires, after about two and a half hours. On its own extraction that round reads setup -0.072 ns and two SRAM pins over the slew limit (0.574 ns), where run S's full round read +0.047 ns and none; it made no GDS and was not signed off.
  The round's default stays `full`; `ECO_ROUTE=held` selects the held route and no make target sets it.
- Setup at ss passes by +0.047 ns, from one routing, on a path into the read address of port 0's low SRAM. Its slack rests on the SRAM's typical view with a 10% derate, so it is an estimate. The worst path that passes no SRAM is the ingress lookup at +0.087 ns (run Q +0.025 ns, run O +0.062 ns). The stage report's path classes do not include the SRAM read-address pins, so the worst endpoint falls in no class there.
- The timing models read up to 0.135 ns less setup slack than the block at the inputs, since their setup arcs keep the block's driving cell delay (doc/integration.rst, Timing models).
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
| `make signoff` | the whole flow to GDS, the views and own checks, and the full `signoff run` (about 2 hours at pinned threads on a 15-core machine, outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make picture`, `make picture-routed` | pictures of the placed and of the final database, `build/layout_placed.png` and `build/layout_routed.png`; `make signoff` draws both, and a recorded run's pictures are copied to `runs/` |
| `make sram-pins` | worst setup slack at ss on each pin group of each SRAM at a back-end stage (`SRAM_PINS_STAGE`, global route by default) |
| `make clock-wires` | each clock net's wire length per layer on the final database, and the trunks that carry register clock pins |
| `make supply-sources` | the met5 feed points for IR drop, copied into the sign-off configuration |
| `make approved-cells` | the approved cell list from the installed kit |

CI runs `.ci/run`, which calls `make ci`. The CI rehearsal of commit 613c26b (`.ci/run` in a clean clone with an empty HOME) passed with `6 passed, 0 failed` in 13 minutes 18 seconds; that of c1f8ec2, beside run Z2's route session, in 16 minutes 46 seconds. Later commits change this README only.

Main's flow differs from release 1.1 as follows, and no full `make signoff` of main's final flow has been run:

- The ECO round has the modes `held` and `kept`, set by no make target: `make` passes `ECO_ROUTE` and `ECO_HELD_WIRES` to the round and writes both into its stamp, and the settings for these modes live in flow/scripts/eco_keep.tcl. In the default, `full`, the round reads each net's wire and pins before its extraction rather than after; read in the script, this changes no repair, and a full round has not been run on main since release run S.
- The clock report and the ECO round's port-register figures leave the 18 SRAM clock pins out of the register mean of `clk`. Run S's clock report, made before this, counts 5,601 registers of `clk` against sign-off's 5,583, the difference being those pins. Its offsets of the port registers from the mean are therefore taken over 18 more pins than the corrected report would take; the corrected report has not been run.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS synthesis settings, the approved cell list and its generator, our own Tcl stages |
| `signoff/` | sign-off configuration, locked limits and the pending misses |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, and signoff.csv, the recorded figures of release run S |
| `tests/cases/` | the scan shift, four-state, reset-domain and view checks |
