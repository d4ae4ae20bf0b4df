# Apatite-TTS

Apatite-TTS is the four-port time-triggered SpaceFibre switching core of a payload network ASIC, in sky130 (sky130_fd_sc_hd, restricted to an approved cell list) at 75 MHz. Frames enter from the lane controllers on the west edge, are stored per virtual channel in eight 512x32 SRAMs, and leave through a 4x4 crossbar to the east edge when a 64-slot schedule, held in a ninth SRAM, opens their virtual network at the output. A register port on its own clock configures the core.

![routed layout](runs/layout_routed.png)

The picture is the routed and filled design of routing run G (runs/2026-12-20-routing.rst), on the stages of commit 2cd846e. The placed design of the CI run of dddfdb1 is runs/layout_placed.png.

## Targets and results

The design is **not signed off**. Routing run G took the design through the clock tree, global and detailed routing (0 router markers, 0 antenna violations), fill and GDS, and the full `signoff run` in func, shift and capture at every corner ran on the filled database of its detailed-route stage. Its verdict was `SIGNOFF FAIL apatite_tts (not signed off): 25 passed; failed: routing, electrical, record; open: slack, clocks`. DRC and LVS pass. Of the failures, routing failed only on its pending row, under which nothing failed any more and which is now removed; electrical and record now stand in signoff/pending with slack and clocks. The ECO round of that run did not finish, which is why the sign-off ran on that database (runs/2026-12-20-routing.rst). Figures come from run G unless the row names another run. The design is flat, so the sign-off's own timing is the flat timing of the block, and no separate flat-timing script exists. The CI run of commit 5190fd3 (`.ci/run` in a clean clone, 26 minutes 4 seconds, beside other runs) passed every step: function checks with coverage and mutants, placement, the approved-cell and floorplan checks, `signoff --early` and the reset-domain check.

| target | limit | measured | from |
|---|---|---|---|
| throughput per port direction | at least 2400 Mbit/s | 2400.1 Mbit/s | bench, workload run (runs/2026-12-20-function.rst) |
| header latency | at most 8 cycles, no spread | 8 and 8 | bench, latency run |
| core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | func setup -1.145 ns at ss, 53 endpoints, extracted; the ECO repair reached +0.002 ns before its routing stopped | run G sign-off |
| register port, scan shift | 25 MHz | shift mode: setup met at every corner; hold as func | run G sign-off |
| hold | 50 ps uncertainty, also at ff | func -0.075 ns at ff and -0.103 ns at tt (one endpoint); capture -1.217 ns at ss on scan_en | run G sign-off |
| clock at port registers | within 0.5 ns of the register mean | 1.244 ns at ss (54 of 340 over) | run G sign-off |
| clock slew | 150 ps at tt | 1,841 ps (891 of 5,675 clock pins over) | run G sign-off |
| port budgets | west 6.0 ns, east 5.3 ns, north 6.7 and 16 ns | sdc and constrained checks pass | run G sign-off |
| latency structure | 8 cycles for every frame | 8 for every frame of the latency run | bench |
| outline | 1.5:1, 46% utilization, fixed at RTL freeze | die 3125.24 x 2091.68 um, core 3105.00 x 2069.92 um, 46.0% from 491,175 um2 of placed cells | RTL freeze at 613aece, doc/specification.rst |
| layers | signals met1 to met4, met5 supply only | routing check passes: no open, short or rule break in the technology LEF's rules | run G sign-off |
| DRC and LVS | clean | DRC passes (3 of 3, the kit's KLayout deck, 50 minutes); LVS passes (11 of 11) | run G sign-off |
| power | estimate for the IR drop | 124.71 mW on the workload run at 13.333 ns (estimate: the SRAMs have typical views only) | run G sign-off |
| static IR drop | at most 3% per rail, SRAMs at 5 mW (estimate) | 0.38% on VPWR and 0.39% on VGND, fed at the 152 met5 strap ends (estimate: the SRAMs have typical views only) | run G sign-off |
| approved cells | zero instances outside the list at every checkpoint | 0 after synthesis, placement, clock tree, global route, detailed route and fill | run G stage checks |
| cells | planned 35,000, ceiling 70,000 | 35,306 synthesized; 52,079 after routing, with tree, hold buffers and diodes | run G |
| mutants | 85% of the draw | mutants check passes | run G sign-off |
| coverage | 90% lines and branches | coverage check passes (100% and 100% in the CI run of b8a3f6c) | run G sign-off, runs/2026-12-20-function.rst |

## What is closed and what is open

Closed: the specification, interface and review table (doc/, R1 to R20), the full RTL of every unit with all nine SRAMs, frozen at commit 613aece with the outline fixed from its measured cell area, the self-checking testbench with its reference model, coverage and mutants in CI, the approved cell list, constraints for func, shift and capture, synthesis, the floorplan, power grid, scan insertion, placement, clock tree, global and detailed routing, fill and GDS stages, and the scan shift, four-state and reset-domain checks, which pass on the routed netlist of run G. In run G's sign-off the function, logic and layout checks pass: bench, coverage, mutants, gate-level simulation of the synthesized and the final netlist, equivalence, RTL match, structure, crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC and LVS.

Open, each with its record:

- timing in the sign-off of run G: setup, hold, port-register skew and clock slew (signoff/pending). Most of it comes from the clock tree: the tree stage moved port registers onto leaves up to 2 mm away, and the tree was built for met3 wires while its trunks routed on met2. Commit 42c073c bounds the moves and builds the tree for met2 wires; its routed run (H) still read -0.913 ns and 2.0 ns slews on a level-5 net that runs 1.4 mm up the west edge, so the tree's wire length between buffers is the next fix (runs/2026-12-20-routing.rst);
- the capture-mode hold miss on scan_en, whose budget against reg_clk meets the clk chains' scan-enable pins 3 ns later in the tree;
- the ECO round: its repairs reach +0.002 ns of setup, but its routing stopped on wires that the router refuses (DRT-1010); the fallback rerouted from 46,750 violations and was stopped;
- the hand-off views, which have not been written from a final database;
- `make signoff` in one uninterrupted run from a clean checkout: run G was carried on in its clone after each fix, and its sign-off ran on the database of the detailed-route stage;
- placed timing swings between placements by about 1 ns in the buffer managers' read paths (runs/2026-12-20-placement.rst);
- the two surviving mutants, for which no stimulus at the ports was found (runs/2026-12-20-function.rst).

Known misses stand in signoff/pending with their figures.

## Building

Tools needed: `signoff` (the project's sign-off command), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD-flow-scripts (synthesis only) in `$FLOW_HOME`, KLayout, and the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros in `$PDK_ROOT`. The build folder `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks with coverage and mutants, synthesis, placement, the approved-cell and floorplan checks, `signoff --early` on the placed database, and the reset-domain check |
| `make bench` | the testbench through `signoff` |
| `make synth` | ORFS synthesis with the approved list |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make check-scan-shift`, `make check-four-state` | own checks on the placed netlist |
| `make check-reset-domains` | own check that no flop is cleared asynchronously by the other clock domain's reset |
| `make backend`, `make views` | clock tree, routing, ECO, fill and GDS, and the hand-off views |
| `make signoff` | the whole flow to GDS, the own checks and the full `signoff run` (hours, outside CI) |
| `make supply-sources` | the met5 feed points for IR drop, copied into the sign-off configuration |

CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench and reference model |
| `constraints/` | SDC by mode, arranged by clock and interface |
| `flow/` | ORFS synthesis settings, the approved cell list and its generator, our own Tcl stages |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |
| `tests/cases/` | the scan shift and four-state checks |
