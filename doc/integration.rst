Apatite-TTS integration notes
=============================

Apatite-TTS is delivered as one hardened block, ``apatite_tts``, routed on met1 to met4 with its supply straps on met5. These notes give what chip integration needs to place, power, clock, time and test it. The function at the ports is specified in the Apatite-TTS interface, and the design in the Apatite-TTS specification. Figures come from release run S (runs/2026-12-22-release-1.1.rst), ``make signoff`` of the release commit eb4ccc0, unless a line names another run, and the block's sign-off state is given under Open items.

Views
-----

``make views`` writes the views from the final database (``7_eco.odb``) into ``build/backend/views``. ``make check-views`` reads them back and fails when one does not read or its pins differ from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - content
   * - ``apatite_tts.gds``
     - routed and filled layout, cells and SRAMs included
   * - ``apatite_tts.lef``
     - abstract: outline, signal pins, met5 straps as ``VPWR`` and ``VGND`` pins, obstructions
   * - ``apatite_tts_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - timing models for func mode, one corner per file, with the latest clock-to-output delays
   * - ``apatite_tts_ss_100C_1v60_early.lib`` and the same for tt and ff
     - the same models with the earliest clock-to-output delays, for min analysis
   * - ``apatite_tts_shift_ss_100C_1v60.lib``, ``apatite_tts_shift_ss_100C_1v60_early.lib`` and the same for tt and ff
     - timing models for shift mode, late and early
   * - ``apatite_tts_chip.sdc``
     - the chip's constraints on the block instance: derates and reset bounds (Timing models)
   * - ``apatite_tts.v``, ``apatite_tts_power.v``
     - netlist without and with power pins, fill cells left out
   * - ``apatite_tts_ss_100C_1v60.spef`` and the same for tt and ff
     - parasitics of each corner
   * - ``apatite_tts_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode, flattened to ports and leaf pins
   * - ``apatite_tts_model.sdc``, ``apatite_tts_shift_model.sdc``
     - the func and shift constraints that the timing models were written from

The scan order file, ``scan_order.txt``, is written by the scan-shift check on the final database, which ``make signoff`` runs, to ``build/checks/final/scan_shift`` (Scan). The approved cell list is built by ``make approved-cells`` (Approved cells).

Outline
-------

The block is a rectangle of 3125.24 x 2091.68 um (6,537,002 um2) with its origin at the lower-left corner and no rotation. The core starts at (10.12, 10.88) um and is 3105.00 x 2069.92 um, in 761 rows of the ``unithd`` site. The die margin holds only the pins and the met5 straps' ends. The block holds eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` and one ``sky130_sram_1kbyte_1rw1r_32x256_8``, placed at the positions given in the specification's Macro field section.

Pins
----

Every signal pin is a short stub at the die edge. Port p of each lane edge lies within the height of SRAM row p, port 0 to the south, so each lane controller faces its own row.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 10 30

   * - edge
     - pins
     - count
     - layer
     - position (die coordinates)
   * - west
     - ``rxP_*`` and ``rxP_credit`` of port P
     - 184
     - met3
     - port 0 at y 106.42 to 513.74 um, port 1 596.02 to 1003.34, port 2 1086.30 to 1493.62, port 3 1575.90 to 1983.22, pitch 8.84 to 9.52 um
   * - east
     - ``txP_*`` and ``txP_credit`` of port P
     - 184
     - met3
     - the same heights as the west edge, port by port
   * - north
     - ``tc_*`` and ``reg_*``, ``reg_clk`` at x 1911.53 um
     - 86
     - met2
     - x 1804.35 to 3107.53 um, pitch 15.18 to 15.64 um
   * - south
     - ``clk`` at x 1078.47 um, ``rst_n``, ``lane_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 23
     - met2
     - x 968.53 to 1188.41 um, pitch 9.66 to 10.12 um

Each pin is 1 um deep from the edge, 0.30 um wide on met3 and 0.14 um wide on met2.

The ``rxP_*`` and ``txP_*`` groups face the lane controllers and should be routed to them without crossing another group.

Abstract and obstructions
-------------------------

The abstract obstructs the whole outline on li1 and met1 to met4, so the chip routes no signal across the block on those layers. Signal pins are reached from outside the outline at the die edge. Met5 carries only the block's supply straps, which are its ``VPWR`` and ``VGND`` pins, and is left free elsewhere so that the chip grid can reach them. The chip should keep its own signals off met5 over the block, as the block does.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - net
     - straps
     - y of first and last
     - layer and size
   * - ``VPWR``
     - 76
     - 38.08 and 2078.08 um
     - met5, 1.6 um wide, 27.2 um pitch, full width
   * - ``VGND``
     - 76
     - 24.48 and 2064.48 um
     - met5, 1.6 um wide, 27.2 um pitch, full width

The y figures are strap centres. The chip grid must meet each strap at both the west and the east edge of the outline, on met5 at the strap's own y. The SRAMs are fed from the same straps through their met4 rings, so no other supply pin exists.

The block was judged with its supplies fed at the 152 strap ends (the ``power.sources`` of the sign-off configuration). On the workload run at 13.333 ns, its static drop at tt was 6.49 mV (0.36%) on ``VPWR`` and 6.65 mV (0.37%) on ``VGND``, for 120.13 mW of total power. These are estimates, because each SRAM is taken as 5 mW from its typical view. The drop of the chip grid up to the strap ends adds to the block's. Of the 3% limit, the block uses 0.37%, and the chip grid may use the remaining 2.63% (47 mV of the 54 mV at 1.80 V) up to the strap ends.

Clocks
------

``clk`` (75 MHz, pin on the south edge) and ``reg_clk`` (25 MHz, pin on the north edge) each have their own tree inside the block, and are asynchronous to each other in functional mode. The chip supplies each at its pin with a slew within the SDC's driving cell (``sky130_fd_sc_hd__buf_4``). Insertion delay from each pin to the register clock pins, with extracted parasitics. The group of all registers of ``clk`` also holds the 18 clock pins of the nine SRAMs, which the clock report of release 1.1 counted among the registers (5,601 pins against 5,583 registers):

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 17 17

   * - clock, corner
     - registers
     - all registers, min to max
     - mean, all registers
     - mean, input and output registers
     - SRAM clock pins, min to max
   * - ``clk``, ss
     - 5,601
     - 3.555 to 4.794 ns
     - 4.252 ns
     - 4.201 and 4.326 ns
     - 3.794 to 4.562 ns
   * - ``clk``, tt
     - 5,601
     - 1.991 to 2.698 ns
     - 2.410 ns
     - 2.406 and 2.475 ns
     - 2.170 to 2.626 ns
   * - ``clk``, ff
     - 5,601
     - 1.313 to 1.784 ns
     - 1.603 ns
     - 1.609 and 1.658 ns
     - 1.444 to 1.747 ns
   * - ``reg_clk``, ss
     - 92
     - 1.035 to 1.165 ns
     - 1.129 ns
     - 1.114 and 1.145 ns
     -
   * - ``reg_clk``, tt
     - 92
     - 0.589 to 0.666 ns
     - 0.644 ns
     - 0.635 and 0.653 ns
     -
   * - ``reg_clk``, ff
     - 92
     - 0.398 to 0.452 ns
     - 0.437 ns
     - 0.431 and 0.442 ns
     -

The input registers lie within 0.309 ns of the register mean at ss and the output registers within 0.260 ns, inside the 0.5 ns that the port budgets allow.

Port budgets inside the block count from the mean arrival at the port registers, so the chip's clock plan should take the mean of the input and output registers as the block's latency. The timing models include these delays in their arcs from each clock pin. With the tester's clocks in shift and capture, ``clk`` and ``reg_clk`` must arrive in phase at the block's pins from one timing generator.

Port budgets
------------

The block takes the outside delays below as its constraints, each from the mean clock arrival at its port registers. The chip must meet the outside share, which covers the lane controller's own register and the wire between the two blocks. A hold check uses a minimum outside delay of 0 ns at every port.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - ports
     - clock
     - outside (chip)
     - inside (block)
     - worst slack at ss, routed block (views timing)
   * - ``rxP_valid``, ``_data``, ``_end``, ``_vc`` in
     - clk, 13.333 ns
     - 6.0 ns
     - 6.93 ns
     - 1.789 ns (``rx1`` control)
   * - ``rxP_credit`` out
     - clk
     - 6.0 ns
     - 6.93 ns
     - 0.966 ns (``rx0_credit``)
   * - ``txP_valid``, ``_data``, ``_end``, ``_vc`` out
     - clk
     - 5.3 ns
     - 7.63 ns
     - 4.215 ns
   * - ``txP_credit`` in
     - clk
     - 5.3 ns
     - 7.63 ns
     - 4.352 ns
   * - ``tc_valid``, ``tc_value`` in
     - clk
     - 6.7 ns
     - 6.23 ns
     - 2.978 ns
   * - ``lane_rst_n`` out
     - clk
     - 5.3 ns
     - 7.63 ns
     - 6.649 ns
   * - ``reg_*`` in and out
     - reg_clk, 40 ns
     - 16 ns
     - 23.6 ns
     - 21.052 ns
   * - ``scan_*`` (shift and capture)
     - clk and reg_clk, 40 ns
     - 16 ns
     - 23.6 ns
     - met at every corner (sign-off, shift and capture)

Left to the chip:

- ``rst_n`` and ``reg_rst_n`` are asynchronous, and their release is synchronized inside. The block bounds the delay from each pin with a ``set_max_delay`` of 13.333 ns, clock latency ignored. The timing models hold the block's share of it at each pin, and ``apatite_tts_chip.sdc`` applies the same bound from the chip's reset drivers (Timing models).
- ``lane_rst_n`` is driven to the lane controllers on both sides, and its wire on the chip must meet the tighter east budget to the farther of them.
- The drivers and loads of the SDC (``sky130_fd_sc_hd__buf_4``, 10 fF) stand for the chip's. A stronger load or a weaker driver must be timed at the top.

Resets
------

The resets are specified in the interface's Resets and Lane controllers sections. For integration:

- ``rst_n`` is asserted asynchronously for at least one ``reg_clk`` period (40 ns) and may be released at any time. It clears the core, and ``lane_rst_n`` follows it.
- ``reg_rst_n`` is asserted asynchronously for at least 40 ns, with at least five ``reg_clk`` cycles between two pulses. It clears only the register port.
- ``lane_rst_n`` is the reset of the lane controllers' credit and frame state, and must be used without a synchronizer of their own. It falls with ``rst_n`` and rises one ``clk`` cycle after the core leaves reset. While it is low, each lane controller holds ``rxP_valid`` and ``txP_credit`` low, clears its credit counts, drops the frame that it was sending and ends the frame that it was receiving with an EEP. From the following edge it samples the core's initial credits and may give its own.
- No other reset may clear the lane controllers' credit state, or credits are lost on one side.

Scan
----

Scan is full, with nine chains that hold every flop of the block. The SRAMs are not in the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chain
     - clock
     - flops
     - ports
   * - 0
     - ``clk``
     - 698
     - ``scan_in[0]`` to ``scan_out[0]``
   * - 1
     - ``clk``
     - 698
     - ``scan_in[1]`` to ``scan_out[1]``
   * - 2
     - ``clk``
     - 697
     - ``scan_in[2]`` to ``scan_out[2]``
   * - 3
     - ``clk``
     - 698
     - ``scan_in[3]`` to ``scan_out[3]``
   * - 4
     - ``clk``
     - 697
     - ``scan_in[4]`` to ``scan_out[4]``
   * - 5
     - ``clk``
     - 700
     - ``scan_in[5]`` to ``scan_out[5]``
   * - 6
     - ``clk``
     - 698
     - ``scan_in[6]`` to ``scan_out[6]``
   * - 7
     - ``clk``
     - 697
     - ``scan_in[7]`` to ``scan_out[7]``
   * - 8
     - ``reg_clk``
     - 92
     - ``scan_in[8]`` to ``scan_out[8]``

The chains hold 5,675 flops with none left off, as traced on the final netlist of release run S.

- In shift mode ``test_mode`` and ``scan_en`` are 1 and the chains shift from ``scan_in[i]`` to ``scan_out[i]`` at up to 25 MHz. The chip times shift with the shift models (Timing models). In capture mode ``test_mode`` is 1 and ``scan_en`` is 0 for the capture pulse.
- ``clk`` and ``reg_clk`` must come from one 40 ns timing generator in phase, because ``scan_en`` reaches the chains of both clocks.
- With ``test_mode`` at 1 each reset synchronizer passes its reset pin straight through, and the tester holds ``rst_n`` and ``reg_rst_n`` high, changing them only while the clocks are stopped. Every clock gate is open while ``scan_en`` is 1.
- In functional mode ``test_mode`` and ``scan_en`` must be held at 0, and each ``scan_out`` is then held low.
- The order file ``scan_order.txt`` gives one line per flop from ``scan_in`` to ``scan_out``: chain, position from 1, and instance name as in the netlist view. It is traced from the final netlist by ``tests/cases/scan_shift/scan_chains.tcl``, and the same check shifts a pattern through every chain in simulation.

Timing models
-------------

Each corner has a model for func mode and one for shift mode, each as a late and an early file. OpenROAD's ``write_timing_model`` writes them from the routed database with the corner's extracted parasitics, in a session with that corner and mode alone. With several corners loaded, the fast model gets the slow corner's clock-to-output, which would hide hold misses at the top. The models are written from the mode's constraints without the driving cell on ``clk`` and ``reg_clk`` (``apatite_tts_model.sdc`` and ``apatite_tts_shift_model.sdc``), because its delay would otherwise be counted into every arc while the chip adds its own clock driver.

``write_timing_model`` sets the SDC's derates aside while it measures, and it gives each output a single clock-to-output arc with the latest arrival. Every port arc is therefore measured again in the same session, on the block with its 5% OCV and the SRAMs' 10%, and written over the model's value:

- setup: late data delay from the pin, less the early capture clock latency, plus the setup time
- hold: late capture clock latency, less the early data delay from the pin's first load, plus the hold time
- ``rst_n`` and ``reg_rst_n``: data delay from the pin plus the check, as the block's ``set_max_delay -ignore_clock_latency`` takes it
- clock-to-output: the model's tables moved to the derated latest arrival at the pin, and in the early file to the derated earliest

The top adds its own driving cell delay at each input pin. The hold arcs leave the block's driving cell delay out. The setup arcs keep it, so the model reads 0.03 to 0.14 ns less setup slack than the block at the inputs. Without it they would lose the wire from the pin as well, and read up to 0.021 ns too much on run O.

The chip reads both files of a corner, the early one for min analysis, and sources ``apatite_tts_chip.sdc`` with the instance name set:

.. code-block:: tcl

   read_liberty -max apatite_tts_ss_100C_1v60.lib
   read_liberty -min apatite_tts_ss_100C_1v60_early.lib
   # ... the chip's own libraries, netlist and constraints
   set apatite_tts_instance u_switch
   source apatite_tts_chip.sdc

``apatite_tts_chip.sdc`` holds the instance's derates at 1.0, so that the chip's own OCV is not applied to the model a second time, and bounds the reset pins to 13.333 ns from the chip's reset drivers, clock latency ignored, less the block's share in the model, with no hold check. A chip that reads only the late file times hold at the outputs with the latest delays, and reads up to 0.9 ns too much hold slack there. Shift is timed with the ``apatite_tts_shift_*`` models in a mode of its own, with ``test_mode`` and ``scan_en`` at 1 and the test clocks of the Scan section.

``make views-timing`` checks the models against the block, for func and shift at ss and at ff. It times the routed block flat with the corner's SPEF and the mode's model SDC, derates included. It then times an empty top that holds only the block's late and early models, under the same port and clock commands and derates and with ``apatite_tts_chip.sdc``. Each block and each top has a session of its own. It writes the worst setup and hold slack of each port group into ``apatite_tts_timing_<corner>.txt`` (func) and ``apatite_tts_timing_shift_<corner>.txt`` in the view folder, and fails when:

- a model reads more than 0.005 ns more setup or hold slack than the block at any port group
- a path is timed on one side only
- a mode's own groups have no setup path (func: time codes, register port and resets; shift: test)

The tolerance covers only what the top computes in another way. The arcs are measured on the same database, parasitics and derates as the block, so what remains is the driving cell's delay into the model pin's lumped capacitance in place of the extracted net, and the 1 ps rounding of the tables. In release run S these leave the model at most 0.001 ns above the block. A tolerance of 0.005 ns stays above these, and is a tenth of the hold uncertainty and under 1% of the smallest setup slack at a port (0.966 ns, ``rx0_credit``).

``make views-timing`` passed in release run S. At ss in func the model reads from 0.135 ns less to 0.001 ns more setup slack than the routed block at the port groups, and from 0.019 ns less to 0.001 ns more hold slack, inside the 0.005 ns tolerance. The block and after figures below come from that run, on whose database the release 1.1 models were written. Before is the model as ``views.tcl`` wrote it for release 1.0, here written on run O's database (``make signoff`` of d3f2192) and timed there the same way. It fails the check, with ``rx0_credit`` setup 0.507 ns and the resets 1.301 ns above the block. None of the 836 worst port paths at ss in func passes an SRAM, so no figure here rests on the typical SRAM views.

At ss in func mode (ns, worst block slack of the four ports, and model minus block as a range over the ports):

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 12 12 12 12 12

   * - port group
     - dir
     - setup, block
     - setup, before
     - setup, after
     - hold, block
     - hold, before
     - hold, after
   * - ``rxP`` data
     - in
     - 3.619
     - 0.180 to 0.336
     - -0.135 to -0.048
     - 1.046
     - 0.265 to 0.398
     - -0.001
   * - ``rxP`` valid, end, vc
     - in
     - 1.789
     - 0.286 to 0.388
     - -0.106 to -0.047
     - 1.070
     - 0.259 to 0.272
     - -0.001
   * - ``rxP_credit``
     - out
     - 0.966
     - 0.440 to 0.507
     - 0.001
     - 2.006
     - 0.321 to 0.466
     - 0.000 to 0.001
   * - ``txP`` data
     - out
     - 4.284
     - 0.312 to 0.366
     - 0.000 to 0.001
     - 1.269
     - 0.278 to 0.320
     - 0.000 to 0.001
   * - ``txP_credit``
     - in
     - 4.352
     - 0.269 to 0.290
     - -0.057 to -0.034
     - 0.749
     - 0.281 to 0.438
     - -0.019 to -0.003
   * - ``txP`` valid, end, vc
     - out
     - 4.215
     - 0.300 to 0.371
     - 0.000 to 0.001
     - 1.225
     - 0.271 to 0.351
     - 0.000 to 0.001
   * - time codes
     - in
     - 2.978
     - 0.266
     - -0.035
     - 1.437
     - 0.270
     - -0.001
   * - register port
     - in
     - 21.052
     - 0.113
     - -0.042
     - 0.371
     - 0.073
     - -0.001
   * - register port
     - out
     - 21.449
     - 0.149
     - 0.001
     - 1.224
     - 0.117
     - 0.000
   * - ``rst_n``, ``reg_rst_n``
     - in
     - 12.993
     - 1.301
     - -0.045
     - -
     - -
     - -
   * - ``lane_rst_n``
     - out
     - 6.649
     - 0.284
     - 0.000
     - 0.774
     - 0.279
     - 0.000

In the other modes and corners that ``make views-timing`` compares (ns):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - mode, corner
     - setup, model minus block, all port groups
     - hold, model minus block, all port groups
     - ``scan_in`` setup and hold, block (model minus block)
     - ``scan_out`` setup and hold, block (model minus block)
   * - func, ff
     - -0.070 to 0.001
     - -0.006 to 0.000
     - -
     - -
   * - shift, ss
     - -0.135 to 0.001
     - -0.019 to 0.001
     - 19.904 (-0.059) and 0.856 (-0.001)
     - 18.042 (0.001) and 1.140 (0.001)
   * - shift, ff
     - -0.070 to 0.001
     - -0.006 to 0.000
     - 22.293 (-0.025) and 0.238 (0.000)
     - 21.681 (0.000) and 0.310 (0.000)

``rxP_credit[7:4]``, ``txP_credit[7:4]`` and ``txP_vc[2]`` have no arcs in any model, because they are constant with four VCs, and ``test_mode`` and ``scan_en`` have none, because each mode holds them constant. Setup and hold arcs do not vary with input slew, and the clock-to-output tables vary with load only.

Approved cells
--------------

The block uses only cells of the approved subset of sky130_fd_sc_hd. ``flow/approved_cells.tcl`` builds the list from the installed kit's typical Liberty and cell LEF, and ``make approved-cells`` writes it to ``flow/approved_cells.txt``. It removes 187 of the kit's 437 cells and keeps 250 by the rules in the specification's Approved cells section. Every checkpoint of the flow, the final one included, holds no instance outside the list.

Estimates
---------

The SRAM views are typical only. These figures therefore rest on estimates:

- every timing path into or out of an SRAM, at every corner (the SRAMs carry a 10% derate in their place)
- the SRAM share of the power and of the static drop (5 mW per SRAM)
- the timing models' arcs that pass an SRAM, which none of the port groups does

Open items
----------

Release 1.1 is signed off. Release run S gave ``SIGNOFF PASS apatite_tts`` with an empty ``signoff/pending``, and the project's own checks in the run passed: floorplan, views and views-timing, scan trace and shift, four-state and reset domains.

These limits of the sign-off remain:

- Power, the static drop and every timing path into or out of an SRAM are estimates, because they rest on the typical SRAM views (Estimates).
- Glitch power is left out, because the activity comes from a simulation without cell delays.
- DRC did not check density, and DRC and LVS treat the SRAMs as the kit's black boxes, which are not checked inside.
