ECO round keeping the wires of untouched nets: trials on run Q
==============================================================

The ECO round takes the wire off every signal net and routes the whole design again. Run Q's round gave 48,385 of 48,744 nets a new wire, 1,582 of them clock nets (runs/2026-12-22-release-1.1.rst). The trials on run O (runs/2026-12-22-eco-incremental.rst) stopped in the detailed router's first pass with DRT-1231 on pins of cells that the repairs had not touched. One remedy is to take the wires of the nets at such a pin off as well and route again. The trials below try it on run Q's routed and filled database (``6_final.odb``), with run Q's own extraction of that database (``spef/7_eco_before``) read from files, so that no extraction in the session writes the kept wires again (DRT-1010 in the run O trials). They ran outside the flow at 4 threads, at a lower priority beside run Q, R and S, with the round's trial mode (``ECO_ROUTE=kept``, ``flow/scripts/eco_keep.tcl``, commits 8314fd3 to the merge of these trials). None of them is in the release.

The round in these trials
-------------------------

- Every wire is detached from its net (``dbWire detach``) and kept, and the design is routed globally in full, so that every net has a global route for the repairs' estimates.
- ``estimate_parasitics -global_routing``, then the extraction read over it, so that the nets that the repairs change are estimated from their global routes and every other net is seen as routed.
- The repairs of the committed round: sizing at 0.3 ns, ``repair_design`` at a 10% slew margin (0.45 ns at ss, now on the extraction), setup at 0.2 ns and hold.
- Legalisation with unchanged cells locked.
- A net has changed when one of its pins is on a new, resized or moved cell or its pins differ from before. Each net that has not changed gets its own wire back (``dbWire attach``). The changed nets are routed globally again, and then in detail.

Two earlier forms stopped before routing. With ``global_route -start_incremental`` ahead of the repairs, and with a global route of the wired design (which routes no net, ``GRT-0014 Routed nets: 0``), ``repair_design`` stopped on a net that had a wire and no global route:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20663/X' and net 'net20663' at grid (2570250, 1176450): found route to 1 pins, expected 2

With no global route in the session, the sizing stopped in the router's callback (``Signal 11 received``, ``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster`` in ``rsz::SizeUpMove``), as the committed round's comments record.

Repairs
-------

Each trial made the same repairs:

::

   [INFO RSZ-0051] Resized 51 instances: 51 up, 0 up match, 0 down, 0 VT
   keep: extracted parasitics, sized: setup 0.169 ns at ss_100C_1v60, hold 0.086 ns at ff_n40C_1v95
   [INFO RSZ-0034] Found 78 slew violations.
   [INFO RSZ-0039] Resized 66 instances.
   [INFO RSZ-0038] Inserted 46 buffers in 52 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   keep: extracted parasitics, repaired: setup 0.043 ns at ss_100C_1v60, hold 0.101 ns at ff_n40C_1v95
   keep: 167 cells new, resized or moved; 396 nets changed, 5 of them clock nets
   keep: 48363 wires put back, 348 taken off
   [INFO GRT-0014] Routed nets: 396

Against the committed round on the same database (195 slew repairs on global-route parasitics, 48,711 nets routed again), 396 nets are routed again, 5 of them clock nets. The detailed router computed pin access for the same 2,413 pins as a full route (``#stdCellPinNoAp = 4``) in about 3 minutes.

Routing
-------

.. list-table::
   :header-rows: 1

   * - trial
     - wires taken off before routing
     - detailed route
   * - 1
     - the 348 of changed nets
     - ``[ERROR DRT-1231] Pin u_register_file.counter\[3\]$_DFFE_PN0P_/RESET_B does not have access point``, 15 s into the first pass. The round then took off the wires of the 27 nets whose pins' box, widened by 2 um, holds that pin, and routed again: the next attempt stopped on ``g_port\[3\].u_buffer_manager.read_pointer\[10\]$_DFF_PN0_/RESET_B``, the one after on ``g_port\[0\].u_buffer_manager.read_data_low\[25\]$_DFF_PN0_/RESET_B``. It was stopped during the fourth attempt.
   * - 2
     - as 1, with each of the 1,128 unchanged cells on changed nets moved by a site and back, so that the router would count it as moved
     - the same pin, ``counter\[3\]...RESET_B``, at the same point
   * - 3
     - as 1, with the wires of the 7,496 signal nets whose pins' box, widened by 2 um, holds a pin of a changed net; clock nets kept
     - the same pin again. The wires that the next attempt took off around it (12 nets) let the first attempt of trial 1 past it, and those include clock nets.
   * - 4
     - as 3 with clock nets: 7,891 wires, 395 of them clock nets
     - the same pin again, 1 s into the first pass; the next attempt took off 9 more wires around it. The trial was stopped there.

Every stop is on the reset pin of a register that the repairs did not touch. A full route reaches these pins, and after trial 1's first stop the wires of 27 nets around ``counter[3]`` let the router past it. Clearing the wires around every pin of a changed net, signal nets alone (trial 3) or clock nets too (trial 4), did not. Whether the pin's own reset net was among the changed nets, and which kept wire the router takes as blocking the pin, were not traced. The cause of DRT-1231 therefore stands as in the run O trials: not found.

What follows
------------

- With this build's router, no trial kept the wires of the untouched nets through a detailed route. The nearest step, taking the wires off one pin at a time as the router names it, moved to a new pin at each attempt, about 5 minutes each, with hundreds of reset pins on the changed nets.
- Trial 4 took off 395 clock wires before routing, so even had it finished, the clock nets would not all have kept their wires.
- The release round therefore routes every net again, as in run Q, and the count of nets with a new wire stays in its report. The round's slew misses were closed instead by its repair margin (runs/2026-12-22-release-1.1.rst).
- ``ECO_ROUTE=kept`` is merged as a trial mode of the round, off unless the variable is set, which no make target does. It does not finish on this design.

Not checked: any figure after routing for these trials, and the router's reason for refusing the pin.
