Clock tree: slew at the register clock pins
===========================================

Sign-off's clocks check failed in release run I: at tt, 130 of 5,675 clock pins were over the 150 ps limit (288.79 ps worst, at ``g_port[0].u_buffer_manager.input_valid``), and the electrical check listed clock pins over 0.5 ns at ss. The tree stage now holds the spread of every clock net's loads, adds relay buffers on the long wires from the clock port buffers, and measures its register moves to the clock pins (commit 693a624). All figures below are estimates from the flow's own reports and scripts, not sign-off runs: at the tree stage with met2 wires, and after global route on global-route parasitics. On run I these global-route estimates at tt followed sign-off's own SPEF within about 10% (0.320 against 0.294 ns, 0.277 against 0.260 ns, 0.158 against 0.155 ns on the three worst leaf nets).

Causes
------

We read run I's tree per net (driver position, the box of its loads, capacitance and slew). Four causes add up.

- **Unbalanced branches across the field.** The tree builder gives each branch at most 60% of a region's leaves by default. With the macro field in the middle, one branch took both the west edge and the area north of the SRAMs, and the blockage step put its buffers in the channel between rows 0 and 1. Those level-5 trunks read 0.95, 0.81 and 0.74 ns at ss on global-route parasitics.

  .. code-block:: text

     clknet_5_15_0_clk_regs  driver at (1040, 574)  11 leaves over x 80-177, y 996-1950
     clknet_5_14_0_clk_regs  driver at (1036, 582)   6 leaves over x 93-926, y 1137-1975

- **No slew repair inside the tree.** ``repair_design`` skips clock nets, and ``repair_clock_nets`` only splits wires longer than a length it derives from the SDC's 0.5 ns limit (``RSZ-0058 Using max wire length 3430um``). That is why ``-distance_between_buffers 400`` and the SDC's ``set_max_transition`` changed nothing.
- **Register moves measured from the cell origin.** The stage's port-register move measured an SRAM by its origin, which lies up to 680 um from its clock pin, and hung ``input_valid`` of port 0 on a leaf whose buffer stood 590 um away (0.294 ns at tt at sign-off). The move of registers off trunk nets searched only the leaves below the register's own trunk, and put ``g_port[2].u_buffer_manager.word_data[6]`` on a leaf 1 mm away.
- **Long port-buffer wires.** The clock port buffer's net ran 1.2 mm and 2.3 mm to the roots of the register and clock-gate trees. Sign-off read 0.722 ns at ``clkbuf_0_clk/A`` and 0.699 ns at ``clkbuf_regs_0_clk/A`` at ss.

Fix
---

- ``clock_tree_synthesis -clustering_unbalance_ratio 0.9``, so that branches follow the placement.
- A ``clkbuf_16`` relay halfway along each port-buffer wire to a root farther than 600 um (two on ``clk``).
- Register moves measured to the clock pins, and the trunk-register move searches every ungated leaf of the register's clock or clock gate.
- Before each ``repair_clock_nets``, a clock net whose loads spread more than 200 um (a leaf) or 300 um (a trunk of 12 loads or more) is halved along its longer side. The second half gets a copy of the driver from the same net, so no register gains a stage. Nets fed straight from a clock gate and port buffers are left alone.

On run I's placement
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run I, tree stage
     - fix, tree stage
     - run I, global route
     - fix, global route
   * - worst register clock pin slew at tt
     - 308 ps
     - 122 ps
     - 320 ps
     - 142 ps
   * - register clock pins over 150 ps at tt
     - 34
     - 0
     - 108 of 5,693
     - 0 of 5,693
   * - worst register clock pin slew at ss
     - 466 ps
     - 185 ps
     - 482 ps
     - 212 ps
   * - worst clock buffer input at ss
     - 1.08 ns
     - 0.46 ns
     - 0.945 ns (7 nets over 0.5 ns)
     - 0.658 ns (6 nets)
   * - input and output registers from the mean at ss
     - 0.692 and 0.635 ns
     - 0.225 and 0.164 ns
     - 0.615 and 0.499 ns
     - 0.509 and 0.500 ns
   * - input and output registers from the mean at ff
     - 0.413 and 0.388 ns
     - 0.089 and 0.059 ns
     - 0.275 and 0.230 ns
     - 0.209 and 0.203 ns
   * - func setup at ss and hold at ff
     - +0.025 and +0.039 ns
     - +0.077 and +0.092 ns
     - -0.324 and +0.050 ns
     - -0.114 and +0.064 ns
   * - clock buffers
     - 1,128
     - 1,265 (134 copies, 2 relays)
     -
     -
   * - global-route overflow, first and second pass
     -
     -
     - 6 and 0
     - 0 and 37

Insertion delay at ss (minimum, mean and maximum, ns) on the global routes of run I and of the fix: input registers 3.93, 4.38, 4.66 against 4.07, 4.19, 4.73; output registers 3.95, 4.30, 4.54 against 4.04, 4.24, 4.72; SRAM clock pins 3.93, 4.24, 4.75 against 3.75, 4.27, 4.72. At ff: input registers 1.59, 1.77, 1.89 against 1.65, 1.71, 1.90; output registers 1.59, 1.74, 1.85 against 1.64, 1.72, 1.90; SRAM clock pins 1.59, 1.72, 1.94 against 1.52, 1.74, 1.92.

On run I's placement the second global-route pass left 37 overflows, 36 of them on met3, over the stage's limit of 20, so that version of the flow stops there. Clock nets may use met3 and met4 only, and the trunk copies add clock wires along the same corridors. The port registers stand 0.509 and 0.500 ns from the mean at ss after global route, on the 0.5 ns limit.

On the 350 um floorplan
-----------------------

On the placement of the 350 um west region (runs/2026-12-20-ingress.rst), both global-route passes left no overflow with the fix. Clock pin slews from the same per-net script at global route:

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree stage
     - fix
   * - worst clock pin slew at tt
     - 213 ps (``g_port[3]`` low SRAM ``clk0``)
     - 177 ps (``g_port[0]`` low SRAM ``clk0``)
   * - clock pins over 150 ps at tt
     - 38 of 5,693
     - 37 of 5,693
   * - worst clock pin slew at ss
     - 319 ps
     - 266 ps
   * - clock pins over 150 ps at ss
     - 1,278
     - 481
   * - func setup WNS and TNS at ss
     - -0.094 and -0.659 ns
     - -0.084 and -0.189 ns
   * - func hold at ff
     - +0.099 ns
     - +0.095 ns

Of the 37 pins still over 150 ps at tt, 36 hang on one level-3 net of the reg_clk tree (``clknet_3_4_0_reg_clk``, 36 register port flops over 175 x 24 um, 176 ps), just under the 200 um leaf span, and one is the ``clk1`` pin of port 0's low SRAM (177 ps). Splitting also the nets below a clock gate (the route table's gated trees, whose buffer inputs read 320 to 370 ps at tt) changed no register pin and cost setup (TNS -0.300 against -0.189 ns), so it was not kept. A leaf span of 150 um splits the reg_clk net as well (1e5859d):

.. list-table::
   :header-rows: 1

   * - figure at global route
     - leaf span 200 um
     - leaf span 150 um
   * - worst clock pin slew at tt
     - 177 ps
     - 117 ps (``g_port[2]`` low SRAM ``clk1``)
   * - clock pins over 150 ps at tt
     - 37 of 5,693
     - 0 of 5,693
   * - worst clock pin slew at ss
     - 266 ps
     - 175 ps
   * - func setup WNS and TNS at ss
     - -0.084 and -0.189 ns
     - -0.184 and -0.409 ns
   * - SRAM write and ingress lookup classes
     - -0.084 and +0.082 ns
     - -0.184 and +0.028 ns
   * - func hold at ff
     - +0.095 ns
     - +0.099 ns
   * - overflow, both passes
     - 0 and 0
     - 0 and 0

The flow takes 150 um, so that the clock slew target holds on these estimates with 22% margin, at a cost of 0.1 ns on the SRAM write class, which already misses. The routed figures of runs/2026-12-20-ingress.rst are from the 200 um version.

Tried and not kept
------------------

- ``repair_clock_nets -max_wire_length`` 400 or 500 um put ``buf_6`` and ``buf_8`` chains on every clock net, leaves and the port net included. At 400 um seven registers were left on trunk nets and the stage stopped; at 500 um the registers' arrivals spread over 2.0 ns at ss.
- ``-no_obstruction_aware`` brought the port registers from 0.692 to 0.480 ns off the mean at ss, but left the long trunks.
- Buffers for the far loads of a trunk alone added a stage to some branches: all registers spread over 0.946 ns at ss.
- Trunk copies moved to the middle of their halves left 30 overflows in the first global route, and a trunk fanout of 6 with spans of 500 um left 23.
- ``-clustering_unbalance_ratio 0.9`` alone made the trunks compact, but trunks of 27 to 30 leaf buffers appeared in the east region, up to 0.78 ns at ss.

Not checked: detailed routing and sign-off of the new tree on run I's placement, the shift and capture modes, and the reg_clk tree beyond its spread (0.04 ns). The flow's own extraction reads less than sign-off on clock nets (94 ps against 294 ps worst at tt on run I's final database), possibly because the technology LEF has no via resistance. That was not confirmed, and the figures of ``clock_report.tcl`` on extracted databases are therefore optimistic.
