# Apatite-TTS

Apatite-TTS is the four-port time-triggered SpaceFibre switching core of a payload network ASIC, in sky130 (sky130_fd_sc_hd, restricted to an approved cell list) at 75 MHz. Frames enter from the lane controllers on the west edge, are stored per virtual channel in eight 512x32 SRAMs, and leave through a 4x4 crossbar to the east edge when a 64-slot schedule, held in a ninth SRAM, opens their virtual network at the output. A register port on its own clock configures the core.

![routed layout](runs/layout_routed.png)

The picture is the routed and filled final database of release run J (runs/2026-12-20-release.rst): `make signoff` in a clean clone of commit 20abb3f, on the 700 um west region. runs/layout_placed.png is the placement of the 350 um west region that the flow uses since commit 881694d.

## Targets and results

The design is **not signed off**. Release run J is one uninterrupted `make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record` in a fresh clone of commit 20abb3f with an empty HOME, placed so that the lock is compared (3 hours 51 minutes beside other runs): synthesis, placement, clock tree, global and detailed routing, the ECO round, fill and GDS, the hand-off views at ss, tt and ff, the routed picture, the own scan-shift, four-state and reset-domain checks on the final database (all pass), and the full `signoff run` in func, shift and capture at every corner. Its verdict was `SIGNOFF FAIL apatite_tts (not signed off): 26 passed; failed: antenna; open: slack, clocks, electrical`. The lock, the die-area goal, DRC and LVS pass. Hold meets in every mode at every corner, and the port registers are within the 0.5 ns tolerance. Figures in the table come from run J unless the row names another run; runs/signoff.csv holds its recorded figures.

The flow has changed since commit 20abb3f, and no sign-off run has been made on the changes yet: the ECO round repairs antennas before its detailed route (f7882ba), the west region is 350 um (881694d), repairs keep 20% slew and capacitance margin, and the clock tree stage splits long clock nets (693a624, leaf span 150 um since 1e5859d). The 350 um floorplan with the new tree (commit 693a624, leaf span 200 um) reads -0.182 ns of func setup at ss after detailed routing, against run J's -0.566 ns at the same stage, and -0.248 ns after its ECO round, with 0 router markers, 0 antenna violations and 157 slew misses at ss, by the stages' own reports with extraction (runs/2026-12-20-ingress.rst, picture runs/layout_routed_350.png).

| target | limit | measured | from |
|---|---|---|---|
| throughput per port direction | at least 2400 Mbit/s | 2400.1 Mbit/s | bench, workload run (runs/2026-12-20-function.rst) |
| header latency | at most 8 cycles, no spread | 8 and 8 | bench, latency run |
| core clock | 75 MHz (13.333 ns) at ss, 1.60 V, 100 C, 5% OCV, 0.4 ns uncertainty | func setup -0.450 ns at ss, 26 of 12,069 endpoints, extracted | run J sign-off |
| register port, scan shift | 25 MHz | shift mode: setup and hold met at every corner | run J sign-off |
| hold | 50 ps uncertainty, also at ff | met in func, shift and capture at every corner (+0.050 ns func at ff) | run J sign-off |
| clock at port registers | within 0.5 ns of the register mean | met at every corner; 0.295 ns at ss on the clock report | run J sign-off, 7_eco clock report |
| clock slew | 150 ps at tt | 359.69 ps (127 of 5,675 clock pins over) | run J sign-off |
| port budgets | west 6.0 ns, east 5.3 ns, north 6.7 and 16 ns | sdc and constrained checks pass | run J sign-off |
| latency structure | 8 cycles for every frame | 8 for every frame of the latency run | bench |
| outline | 1.5:1, 46% utilization, die 6,530,000 to 6,544,000 um2 | die 3125.24 x 2091.68 um (6,537,002 um2), core 3105.00 x 2069.92 um, 46.0% from 491,175 um2 of placed cells; goals check passes | run J sign-off, doc/specification.rst |
| layers | signals met1 to met4, met5 supply only | routing check passes | run J sign-off |
| antennas | no net over the rule | 3 nets over on met1 | run J sign-off |
| DRC and LVS | clean | DRC passes (3 of 3, the kit's KLayout deck, done 46 minutes into the sign-off run); LVS passes (11 of 11) | run J sign-off |
| power | estimate for the IR drop | 120.31 mW on the workload run at 13.333 ns (estimate: the SRAMs have typical views only) | run J sign-off |
| static IR drop | at most 3% per rail, SRAMs at 5 mW (estimate) | 0.37% and 0.38%, fed at the 152 met5 strap ends (estimate: the SRAMs have typical views only) | run J sign-off |
| approved cells | zero instances outside the list at every checkpoint | 0 after synthesis, placement, clock tree, global route, detailed route, fill and ECO | run J stage checks |
| cells | planned 35,000, ceiling 70,000 | 35,306 synthesized; 53,433 after the ECO round, with tree, hold buffers and diodes | run J |
| mutants | 85% of the draw | 29 of 30 and 19 of 20 control (mutants check passes) | run J sign-off, runs/2026-12-20-function.rst |
| coverage | 90% lines and branches | 100% and 100% (coverage check passes) | run J sign-off |

## What is closed and what is open

Closed: the specification, interface and review table (doc/, R1 to R20), the full RTL of every unit with all nine SRAMs, frozen at commit 613aece with the outline fixed from its measured cell area, the self-checking testbench with its reference model, coverage and mutants in CI, the approved cell list, constraints for func, shift and capture, synthesis, the floorplan, power grid, scan insertion, placement, clock tree, global and detailed routing, ECO, fill and GDS stages, the hand-off views (abstract, netlist, SDC, and a Liberty model and SPEF for each corner), `make signoff` in one run from a clean checkout with the lock compared, and the scan shift, four-state and reset-domain checks, which pass on the final netlist of run J. In run J's sign-off the function, logic and layout checks pass except antennas: bench, coverage, mutants, gate-level simulation, equivalence, RTL match, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS and the goals, and in timing the hold, port-skew, constraint and exception checks. The CI run of commit 698e903 (`.ci/run` in a clean clone with an empty HOME, 26 minutes 31 seconds) passed every step, with the 350 um placement at +0.051 ns; later commits change this README only.

Open, each with its record and a row in signoff/pending:

- setup in func at ss: -0.450 ns in run J, on the paths from the west-edge input registers to the route lookup across the west region and the field. The 350 um west region and the new tree read -0.182 ns after detailed routing and -0.248 ns after the ECO round (runs/2026-12-20-ingress.rst), not yet through sign-off. Fences and fixed seeds for the ingress logic lost at placement and global route.
- clock slew at tt (359.69 ps against 150 ps) and slews at ss: the tree stage now splits long clock nets and relays the port wires (runs/2026-12-20-clock.rst), not yet through sign-off. On the 350 um floorplan no clock pin reads over 150 ps at tt on global-route estimates (117 ps worst), at a cost of 0.1 ns of setup on the SRAM write class at that stage.
- electrical (952 slews at ss) and antennas (3 nets): with repair margins and the ECO round's antenna repair, the ECO round of the 350 um run ends with 0 antenna violations and 157 slew misses at ss in its own report, 100 of them clock buffer inputs below trunks that the tree stage keeps whole; not yet through sign-off.
- the review of the 350 um west region (doc/design_review.rst, R21 to R23): the timing budget tables still give the old distances, and the `rx_credit` registers stand in the east region, 1.8 to 2.5 mm from their pins.
- placed timing swings between placements by about 1 ns in the buffer managers' read paths (runs/2026-12-20-placement.rst). No cause was isolated. On the 350 um floorplan the frame lists have +1.497 ns at placement and +0.546 ns after detailed routing.
- mutant survivor 5, a faster restart after a host reset that the interface allows, and control mutant 93, argued equivalent (runs/2026-12-20-function.rst).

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
| `make check-views` | own read-back of the hand-off views (LEF, Liberty, netlists, SDC, SPEF, GDS); `VIEWS_FAULT=lef`, `liberty` or `gds` checks a copy with one pin renamed, which must fail |
| `make views-timing` | worst slack at each port group at ss, routed block against a top on the ss timing model, into `views/apatite_tts_timing_ss_100C_1v60.txt` |
| `make signoff` | the whole flow to GDS, the own checks and the full `signoff run` (about 3 to 4 hours, outside CI); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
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
