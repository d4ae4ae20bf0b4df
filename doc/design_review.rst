Apatite-TTS design review
=========================

The plan was reviewed against the statement of work before design work started, in three passes: ordinary operation, limits with errors and mode changes, and budgets. Each finding below was shown with a failing case, and the plan was changed as given in the fix column. The specification derives the figures that the fixes rest on.

A row stays open until the bench run or run record that covers it exists and passes. Bench runs are named by their plusarg, and the bench rows below passed in the sign-off function checks on the four-VC RTL (runs/2026-12-20-function.rst). Rows that rest on the layout stay open until the routed design is signed off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - Input 0 streams frame A to output 1, or A is stalled on output credit. A header on another VC of input 0 for idle output 2 leaves at about n+72 instead of n+8.
     - serious
     - Each input's read is divided per cycle among its open frames, one per output, with a fresh header first. Words carry their output tag, and S8 selects by the output's current input.
     - ``test=sharing``, ``test=latency``
     - passes
   * - R2
     - VN 0 frames of 64 words, guard 8, granted at remaining 72. At lane pace the last word leaves about 80 cycles after the grant, and the frame is cut by its own slot.
     - serious
     - The fit flag uses ``MAXTIME[v]``, the frame's time at the output at lane pace plus the grant-to-pin delay (81 cycles for 64 words). R19 widens the rule for frames interleaved on one input.
     - ``test=schedule``
     - passes
   * - R3
     - A counter at 2 is read as credit available. The current frame's last two reads take it to 0 while the next frame on that VC is granted, and its header overruns downstream.
     - serious
     - The credit term counts the read that can still come before the header read, so the current frame's VC needs 3. Every read is also checked against the live counter.
     - ``test=sharing`` (end reserve on every pair)
     - passes
   * - R4
     - VC 0 of input 0 holds A for output 1, B for output 2 and C for output 1. With end indexes only, C's descriptor is lost or B leaves on output 1.
     - serious
     - A frame list per VC holds each frame's output, end index and end type, and only the oldest frame is posted.
     - ``test=streams`` (full frame lists, each entry for another output)
     - passes
   * - R5
     - The gate row arrives at t+2 while the fit flags restart at t+1. A waiting frame is granted on the old slot's gate, or a new header slips to n+9.
     - serious
     - Row s+1 is prefetched from the bank active after any pending swap. Gates, timer and fit flags change together at t+1. An unexpected slot number holds grants until its row is in.
     - ``test=schedule``
     - passes
   * - R6
     - A 64-word frame drains downstream credit to 0 at word 40, then the slot ends. The EEP has no credit and either overruns or holds the output into the next slot.
     - serious
     - One credit is reserved for the frame end. A frame starts with at least 2, and a word that does not end it leaves only while 2 remain.
     - ``test=cut``
     - passes
   * - R7
     - A core reset one cycle after ack rises completes a read of cleared data. The core leaves reset with req still high and repeats the access. A register-side reset just before the core samples req gives it changed address and data.
     - serious
     - Either reset clears both halves of the handshake. Held data has no reset. After a reset the core takes a request only once it has seen it low. An access whose ``reg_ack`` has risen is not taken again until ``reg_req`` has been seen low. After a core reset the host side raises again a held request that had no ``reg_ack``, and the result is that of one access after the reset, even when the core had finished it before.
     - ``test=core_reset``, ``test=reg_reset`` (``reg_rst_n`` falling at 44 offsets through a route table write and a ``SCHED`` write under traffic, each entry read back old or new whole)
     - passes
   * - R8
     - After power-up, scan or a core-only reset the gate register loads from an unwritten or half-written bank, and a path-addressed frame leaves in an unscheduled slot.
     - serious
     - ``CTRL.SCHED_EN``, cleared by ``rst_n``, keeps every gate closed until software enables a loaded table.
     - ``test=core_reset``, ``test=schedule``
     - passes
   * - R9
     - A shadow-bank write lands in the cycle after a swap, on the row that the slot unit reads, and the read is undefined.
     - minor
     - Swap pending is shown in ``CTRL.SWAP``. Schedule writes are refused while it is set, and a write that meets the read of its row waits one cycle.
     - ``test=schedule`` (swap and refused write, writes meeting the prefetch)
     - passes
   * - R10
     - ``reg_addr`` and ``reg_wdata`` sampled by clk flops with 16 ns outside delay against a 13.333 ns bound miss by about 3.7 ns, and ``reg_rdata`` from a clk flop by 2.7 ns.
     - serious
     - Every ``reg_*`` pin is registered in reg_clk flops at the north edge, and ``reg_ack`` and ``reg_rdata`` come from reg_clk flops, which leaves 23.6 ns inside.
     - port budgets in the sign-off timing, the sign-off run record
     - open
   * - R11
     - Eight frame entries per VC with a 10-cycle credit loop carry one-word frames on one VC at 0.8 word a cycle (1.92 Gbit/s).
     - serious
     - The depth is derived from the credit loop, which needs 10 entries, and 12 are kept.
     - ``test=streams`` (one-word frames on one VC at full rate)
     - passes
   * - R12
     - With met4 straps only in the logic regions, the rows of the central column channel have no path to met5, and their taps and buffers are unpowered.
     - serious if rows stay there
     - The met4 straps run everywhere outside the macros, channels included.
     - the power grid stage and its grid and IR checks, the power grid run record
     - open
   * - R13
     - The read pins were placed toward the east end, but ``dout1`` is in the middle of the top edge and ``addr1`` reaches three edges. 100 um of wire on ``dout1`` leaves 7% of its 27.6 fF limit.
     - minor
     - Pin sides are taken from the LEF, and each read register is placed within 60 um of its ``dout1`` pin.
     - the floorplan and placement stages, the placement run record
     - open
   * - R14
     - The limit of 70,000 cells is twice the planned 35,000, so a size bar of 1.5 times passes 105,000.
     - no change
     - Kept as a ceiling, because synthesis settings alone move the count by half. ``NUM_VC`` brings the design to its planned size, and the count is reported against 35,000.
     - the synthesis run record
     - closed
   * - R15
     - ``rst_n`` alone falls in mid-traffic. A lane controller keeps 12 unused credits on rx0 VC0 and is in mid-frame, and the core gives 12 more after release. Words beyond the 12 that the core counts are dropped as overruns, and the next payload word of the broken frame is taken as a header and routed by its data. At tx0 the core's credit counter is cleared while the lane controller believes its credits are out, so that VC stops for good. Even with a shared reset, credit pulses are lost when one side leaves reset first.
     - serious
     - The core's synchronized reset clears a register that drives ``lane_rst_n``. The lane controllers clear their credit and frame state with it, without a synchronizer of their own. It rises with the core's first credit pulse, so every first pulse in either direction is sampled by a side out of reset, and each side restarts at a header.
     - ``test=core_reset``, with its lane controllers driven from ``lane_rst_n`` as the interface gives them: a core reset with inputs and outputs in mid-frame and lanes holding stale credits, then every VC in both directions carries traffic again with no overrun
     - passes
   * - R16
     - ``reg_rst_n`` alone falls just before a clk edge while the core takes a route table write. It clears the core half of the handshake at once, so the command strobe and the clock gate of the command registers see their enable fall inside the setup window. The entry can take part of the new value, or the previous command can be done again. A schedule write meets the same hazard on ``csb0`` and ``web0``. ``rst_n`` alone drops ``reg_ack`` at any time against ``reg_clk`` while the host samples it. Simulation shows a clean abort, and timing does not relate the reset's assertion to the other clock.
     - serious
     - Each half of the handshake is cleared asynchronously by its own reset only. The other reset arrives as a notice through a two-flop synchronizer, held until its echo returns, and clears the half synchronously. The host side holds the request fields for two cycles after a reset drops the request. ``reg_ack`` can stay high, or rise for an access done before the reset, up to the third ``reg_clk`` edge after ``rst_n`` falls.
     - ``tests/cases/reset_domains`` (5 clk and 6 reg_clk flops found on the earlier RTL, none now), ``test=core_reset``, ``test=reg_reset`` (``reg_rst_n`` falling at 44 offsets through a route table write and a ``SCHED`` write under traffic, each entry read back old or new whole)
     - passes
   * - R17
     - On input 0 a VC 0 header has waited for output 0, which carries a frame from input 1. A VC 1 header for idle output 1 is granted at n+3, the cycle in which output 0 also grants the waiting header as input 1's last word is read. Both need input 0's one read at n+4, and "a header granted at S4 first" does not choose. If the waiting header wins, the new one reaches tx at n+9.
     - serious
     - The read arbiter takes a header granted in the cycle after its write before any other read. An input writes one word per cycle, so it has at most one such header at a time, and that header is never delayed.
     - ``test=latency`` (a fresh header granted beside a waiting frame of its input, and beside one released by a credit pulse)
     - passes
   * - R18
     - Slot 5 runs from bank A, and row 6 of bank A is prefetched. A swap request reaches the slot unit one cycle before time code 6, so the swap is taken at this boundary, but row 6 of bank B cannot have been read yet. The code is s+1, so the grant hold does not apply, and the gate register would run slot 6 on the retired table's row.
     - serious
     - A swap request discards the prefetched row and reads row s+1 again from the new bank. A time code takes the prefetched row only when its bank and slot match the bank active after it, and otherwise holds grants until the row is read, without ``STATUS.UNEXPECTED_TC``. A request in the time code's own cycle waits for the next boundary.
     - ``test=schedule`` (a swap request landing in each cycle around a time code)
     - passes
   * - R19
     - VN 0 and VN 1 allow 100-word frames, and ``MAXTIME`` from the lane pace is 124. With guard 10 both fit with 140 cycles left. One input receives a VC 0 frame for output 0 and a VC 1 frame for output 1 interleaved word by word, so each frame gets a word in 2.4 cycles and needs about 240. Both are cut after about 58 words. The reads set no bound either: with every header read first, an open frame waits as long as other outputs of its input take stored one-word frames.
     - serious
     - ``MAXTIME[v] = ceil(k L) + 4``, with k = 1.2 N for N VCs sending on the input (``NUM_VC`` unless the network configuration guarantees fewer) when it feeds one output at a time, and 6m when m outputs can share it. The case needs 1204. Only a fresh header goes ahead of the round robin, and it leaves the pointer alone.
     - ``test=cut`` (frames interleaved on one input for two outputs, with ``MAXTIME`` from the rule)
     - passes
   * - R20
     - One-word frames A and B arrive back to back on one VC for output 0. A is granted at n+3 and read in the next cycle, so B must be granted in that cycle. With only the head entry posted, B is posted after A leaves the list and granted two cycles later, at half rate. Posting B as soon as A is granted is not safe alone, because a B for another idle output would be read while A still uses the VC's only read pointer.
     - serious
     - The frame list posts its second entry once the head is granted. That entry is eligible only at the head's output while the output carries the head and is not withdrawing it, so it is granted only in the cycle that reads or cuts the head's last word. A B for another output waits until A has left the list.
     - ``test=streams`` (one- and two-word frames on one VC at full rate, full frame lists with each entry for another output)
     - passes

These cases were also worked through and found to close. Each is derived again in the specification:

- the pipeline count, from an rx sample at edge n to the tx sample at edge n+8
- the two-cycle gap between a buffer write and its first read
- the ingress credit loop for long frames
- the outline of 3030 x 2020 um at 46% utilization, and the macro stack of 1956 um in 2020 um
- a pin pitch of at least 9 um on every edge
- stage timing at ss, with the grant cycle worst at about 10 of 12.9 ns
- the half-cycle SRAM read, with about 5 ns of slack
- static IR drop, about 10 mV of 54 mV with a grid at the stock pitch

Later work that changes the architecture goes through the same review, and its findings are added to this table.

West region of 350 um
---------------------

The west region between the core's west edge and the macro field was narrowed from 700 um to 350 um, with the outline unchanged, and the Floorplan text on which logic sits in which region was rewritten. We reviewed that change against the statement of work and the rest of the specification. The figures below are in core coordinates at the frozen outline of 3105.00 x 2069.92 um unless the specification's plan outline is named. The change rests on global-route figures only, and the rows below are open until a routed run of this floorplan exists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 18 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R21
     - The 350 um region is judged at global route (ingress lookup -0.094 ns, frame lists -0.077 ns, SRAM write +0.017 ns, register file +0.086 ns, WNS -0.094 ns at ss), while the Macro field text compares it with run I after detailed routing. From global to detailed route, run I lost 0.242 ns on the ingress lookup, 0.241 ns on the SRAM write and 0.072 ns on the frame lists. The same losses give about -0.34, -0.22 and -0.15 ns after routing, so the setup target at ss is still missed. The register file class fell by 0.592 ns. Its read-back of the route table is a true single-cycle path, because ``command_address`` and ``command_valid`` load at one edge from a one-cycle ``access_request`` and ``access_read_data`` is captured at the next, so no exception can relieve it.
     - serious
     - None in this change. The floorplan is routed through detailed routing and the ECO round before the specification claims a gain, and the routed figure of each path class goes into the run record. The Macro field text then quotes both floorplans at the same stage.
     - a detailed-route run of this floorplan with ``report_path_classes``
     - open
   * - R22
     - The rewritten regions put the input and write data registers at the west pins and the route lookup and write pointers in the east region. The input register then reaches the table over at least 1.79 mm, and about 2.5 mm for ports 0 and 3, whose rows lie 700 to 750 um from centre height. The write address of a west buffer runs from ``word_vc`` at the west pins to the write pointers and back across the field to ``addr0`` at the macro's west end, about 1.8 mm out and 1.44 mm back. At the specification's 1.3 ns per mm that is about 3.3 ns and 4.2 ns of wire, where Timing budgets allows 1.0 mm and 1.1 mm (1.3 ns and 1.4 ns). The Macro field text says that both crossings are 350 um shorter, but the return leg is the field's width and did not change. Each header's control now crosses the field three times (address out, write control back, read data out), where the statement of work's known risks count two crossings.
     - serious
     - The Pipeline and Timing budgets tables are brought to the regions as placed, with these distances and the S1 to S2 estimate raised to about 9 to 10 ns. The Macro field text says that only the outbound leg is shorter. If the routed run of R21 misses on these classes, the write pointers and write address select of each port are the next logic to place beside its row's write pins, since the read side takes them through ``visible_pointer`` one register later and the credit check feeds the ``rx_credit`` registers that R23 moves to the west pins.
     - the specification, the routed run of R21
     - fixed in the specification, routed figures in the release record
   * - R23
     - The ``rxP_credit`` row of Timing budgets gives its inside path as a credit register beside the pin, but the rewritten text puts the credit logic in the east region. ``rx_credit`` drives the pin with no logic, so it is a port register at least 1.79 mm from its pin and about 2.5 mm for ports 0 and 3. Of the 6.93 ns inside budget 0.466 ns was left at global route, and run I's classes lost up to 0.242 ns from global to detailed route.
     - minor
     - The 32 ``rx_credit`` registers are placed beside their pins, so that the long wire falls into the path from ``credit_issue``, which has the whole stage. If they stay in the east region, the row states the wire and the routed slack.
     - the routed run of R21, sign-off port budgets
     - the row states the wire, routed slack in the release record
   * - R24
     - Clock trees still places the ``clk`` pin at about x = 1418 um, near the middle of the south edge, so that its trunk rises through the column channel to all four rows. The pin follows the column channel, now at about x = 1068 um, 484 um west of the middle of the 3105 um core. Nearly every clk sink is east of the field, and the tree builder roots the tree at the centre of its sinks, so the trunk does not rise through the channel at all.
     - minor
     - The text gives the pin at about x = 1068 um and states that the channel carries only the SRAM leaves of the west column. The wire from the pin's buffer to the root and its slew are read from the next clock tree report, since a trunk of this tree already had 0.92 ns of slew at ss in run I.
     - the specification, the clock tree report of the routed run
     - fixed in the specification
   * - R25
     - The Macro field table still gives the schedule SRAM at x 2206.2, which was one channel east of the old field. The flow places it 200 um from the core's east edge, which is x 2350.2 at the plan outline and x 2435.24 at the frozen one, and with the field moved west the table now shows a position that follows neither rule.
     - minor
     - The table gives x 2350.2 at the plan outline, as the text below it explains.
     - the specification
     - fixed in the specification

These parts of the change were worked through and hold:

- The outline and 46% utilization are unchanged, and the west region keeps 345 um of rows beside the macro keep-out for the input and write data registers.
- The SRAM top edges, the 70 um channels, the 71.9 um strips, the keep-outs, the taps, the soft and partial blockages and the read registers all follow from ``west_region`` in the floorplan script, and the floorplan check reads the same setting.
- The field moves by 761 sites, so the met2 alignment of the macro pins is unchanged, and 44 of the 107 met4 signal pins of each buffer land on a met4 track against 42 before.
- The west and east pins keep their rows and their 9.1 um pitch. The north pins spread over 1318.8 um at the frozen outline, or 15.3 um apart. The time-code pins now lie at the west end of that span, about 1.5 mm from the slot unit below the schedule SRAM, which is about 2 ns of wire in their 6.23 ns budget.
- The IR-drop estimate stays conservative. The west column's centre is at 22% of a strap, where a load sees 0.173 of the strap's resistance instead of the 0.25 taken for the middle. Cell current held in the east region sees 0.132 of it against the 0.125 taken for current spread along the strap, which moves the limit on cell power from about 0.95 W to 0.92 W. Run I measured 0.37%.
- Global routing reported no overflow in either pass, and the nets that cross the field are no longer than in run I, so no new congestion or antenna exposure is expected.
