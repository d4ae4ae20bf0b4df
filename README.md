# Apatite-TTS

Apatite-TTS is the four-port time-triggered SpaceFibre switching core of a payload network ASIC, in sky130 (sky130_fd_sc_hd, restricted to an approved cell list) at 75 MHz. Frames enter from the lane controllers on the west edge, are stored per virtual channel in eight 512x32 SRAMs, and leave through a 4x4 crossbar to the east edge when a 64-slot schedule, held in a ninth SRAM, opens their virtual network at the output. A register port on its own clock configures the core.

![routed layout](runs/layout_routed.png)

The picture is the routed and filled final database of release run I (runs/2026-12-20-release.rst): `make signoff` in a clean clone of commit 26bd44d. The placed design of the CI run of dddfdb1 is runs/layout_placed.png.

## Targets and results

The design is **not signed off**. Release run I is one uninterrupted `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone of commit 26bd44d with an empty HOME (3 hours 15 minutes): synthesis, placement, clock tree, global and detailed routing (0 router markers), the ECO round (0 router markers, 0 antenna violations), fill and GDS, the hand-off views at ss, tt and ff, the routed picture, the own scan-shift, four-state and reset-domain checks on the final database (all pass), and the full `signoff run` in func, shift and capture at every corner. Its verdict was `SIGNOFF FAIL apatite_tts (not signed off): 26 passed; failed: record; open: slack, clocks, electrical`. DRC and LVS pass; hold meets in every mode at every corner, and the port registers are within the 0.5 ns tolerance. Record failed only on its pending row, which the run's own `--record` had made stale; the row is removed and runs/signoff.csv holds the run's figures. The setup miss of -8.149 ns comes from the ECO round, whose repairs timed their new nets by wire-load models on the extraction's parasitics; the routed design before the round read -0.566 ns. Figures come from run I unless the row names another run. The design is flat, so the sign-off's own timing is the flat timing of the block, and no separate flat-timing script exists. The CI run of commit 8525927 (`.ci/run` in a clean clone with an empty HOME, 28 minutes 18 seconds, beside other runs) passed every step: function checks with coverage and mutants, placement, the approved-cell and floorplan checks, `signoff --early` and the reset-domain check.

| target | limit | measured | from |
|---|---|---|---|
| throughput per port direction | at least 2400 Mbit/s | 2400.1 Mbit/s | bench, workload run (runs/2026-12-20-function.rst) |
| header latency | at most 8 cycles, no spread | 8 and 8 | bench, latency run |
| core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | func setup -8.149 ns at ss, 1,181 endpoints, extracted, from the ECO round; -0.566 ns after detailed routing, before that round | run I sign-off and detailed-route stage |
| register port, scan shift | 25 MHz | shift mode: setup and hold met at every corner | run I sign-off |
| hold | 50 ps uncertainty, also at ff | met in func, shift and capture at every corner (+0.093 ns func at ff) | run I sign-off |
| clock at port registers | within 0.5 ns of the register mean | met at every corner; 0.366 ns at ss on the clock report | run I sign-off, 7_eco clock report |
| clock slew | 150 ps at tt | 288.79 ps (130 of 5,675 clock pins over) | run I sign-off |
| port budgets | west 6.0 ns, east 5.3 ns, north 6.7 and 16 ns | sdc and constrained checks pass | run I sign-off |
| latency structure | 8 cycles for every frame | 8 for every frame of the latency run | bench |
| outline | 1.5:1, 46% utilization, fixed at RTL freeze | die 3125.24 x 2091.68 um, core 3105.00 x 2069.92 um, 46.0% from 491,175 um2 of placed cells | RTL freeze at 613aece, doc/specification.rst |
| layers | signals met1 to met4, met5 supply only | routing check passes: no open, short or rule break in the technology LEF's rules | run I sign-off |
| DRC and LVS | clean | DRC passes (3 of 3, the kit's KLayout deck, 51 minutes); LVS passes (11 of 11) | run I sign-off |
| power | estimate for the IR drop | 120.27 mW on the workload run at 13.333 ns (estimate: the SRAMs have typical views only) | run I sign-off |
| static IR drop | at most 3% per rail, SRAMs at 5 mW (estimate) | 0.37% on VPWR and 0.38% on VGND, fed at the 152 met5 strap ends (estimate: the SRAMs have typical views only) | run I sign-off |
| approved cells | zero instances outside the list at every checkpoint | 0 after synthesis, placement, clock tree, global route, detailed route, fill and ECO | run I stage checks |
| cells | planned 35,000, ceiling 70,000 | 35,306 synthesized; 52,057 after the ECO round, with tree, hold buffers and diodes | run I |
| mutants | 85% of the draw | mutants check passes | run I sign-off |
| coverage | 90% lines and branches | coverage check passes (100% and 100% in the CI run of b8a3f6c) | run I sign-off, runs/2026-12-20-function.rst |

## What is closed and what is open

Closed: the specification, interface and review table (doc/, R1 to R20), the full RTL of every unit with all nine SRAMs, frozen at commit 613aece with the outline fixed from its measured cell area, the self-checking testbench with its reference model, coverage and mutants in CI, the approved cell list, constraints for func, shift and capture, synthesis, the floorplan, power grid, scan insertion, placement, clock tree, global and detailed routing, ECO, fill and GDS stages, the hand-off views (abstract, netlist, SDC, and a Liberty model and SPEF for each corner), `make signoff` in one run from a clean checkout, and the scan shift, four-state and reset-domain checks, which pass on the final netlist of run I. In run I's sign-off the function, logic and layout checks pass: bench, coverage, mutants, gate-level simulation of the synthesized and the final netlist, equivalence, RTL match, structure, crossings, placement, macros, grid, routing, antennas, power, IR drop, DRC and LVS, and in timing the hold, port-skew, constraint and exception checks.

Open, each with its record:

- setup in func at ss: -8.149 ns from the ECO round of run I, whose repairs ran on the extraction's parasitics and saw their own new nets without wire. The ECO script now repairs on global-route parasitics after a full global route and routes the design again in full (on run I's routed database it reads -0.450 ns after its full route, by the stage's own report with extraction at both corners, with 3 antenna violations left; no sign-off run has been made on it, runs/2026-12-20-release.rst); the routed design before the round read -0.566 ns, on west-edge input registers to the route lookup;
- clock slew at tt (288.79 ps against 150 ps) and slews and capacitance at ss (signoff/pending): the level-5 clock trunks reach their leaf buffers over up to 1 by 1.4 mm without a buffer on the wire (0.669 ns at ss), and `-distance_between_buffers 400` did not change that; the ECO round's own buffers add the worst electrical misses;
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
| `make signoff` | the whole flow to GDS, the own checks and the full `signoff run` (about 3 hours 15 minutes, outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make clock-wires` | each clock net's wire length per layer on the final database, and the trunks that carry register clock pins |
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
| `runs/` | run table, run records, and signoff.csv, the figures of the last `--record` run |
| `tests/cases/` | the scan shift and four-state checks |
