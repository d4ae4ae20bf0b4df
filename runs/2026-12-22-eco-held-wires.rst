ECO round holding the wires it does not change: trials on run S
================================================================

Run S, release 1.1, routes every signal net again in its ECO round: 48,580 of 48,744 nets got a new wire, 1,581 of them clock nets (runs/2026-12-22-release-1.1.rst). The trials of runs O and Q kept the wires of untouched nets in the round's own session, and the detailed router stopped each time with DRT-1231 on a reset pin of an untouched register (runs/2026-12-22-eco-kept-wires.rst). The trials below take another way. The round writes its patched design as DEF and starts a session of its own from it. In that session every wire to keep becomes the special wiring of its net, which the global and detailed routers treat as fixed shapes and do not route. Only the other nets are routed there. Their wires, and the session's diodes, are then copied back into the round's database, code for code, and each copied wire is compared shape for shape with the one the session made.

All trials start from run S's filled database (``6_final.odb`` of eb4ccc0, in the release clone) with the round's own extraction before its edits, as ``make`` runs it. Trials 1 to 6 ran outside the flow, two or three beside one another at 6 or 8 threads; run T is ``make signoff`` on main. The mode is ``ECO_ROUTE=held`` (``flow/scripts/eco_keep.tcl``, ``flow/scripts/eco_held_route.tcl``), the round's default from d1bc842.

Repairs
-------

The repairs are those of the kept-wire trials, on the routed extraction, with design repair at a 20% slew margin:

::

   keep: extracted parasitics, sized: setup 0.169 ns at ss_100C_1v60, hold 0.086 ns at ff_n40C_1v95
   keep: extracted parasitics, repaired: setup 0.217 ns at ss_100C_1v60, hold 0.101 ns at ff_n40C_1v95
   keep: 569 cells new, resized or moved; 1466 nets changed, 34 of them clock nets

A resized register changes its clock net, so 34 clock nets would have been routed again. From trial 2 on, no cell may become a register, latch, clock gate or clock buffer of another size during the repairs (``set_dont_use`` on 188 library cells, lifted afterwards). Making the cells on clock nets dont_touch instead stopped ``repair_design``:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_slot_unit.row_data\[1\]$_DFF_PN0_/SCD' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net32160

With the bar, setup after the repairs reads +0.077 ns on the extraction and the estimates, against +0.217 ns with the registers free:

::

   keep: 188 register, latch, clock gate and clock buffer library cells barred from the repairs
   keep: extracted parasitics, repaired: setup 0.077 ns at ss_100C_1v60, hold 0.101 ns at ff_n40C_1v95
   keep: 554 cells new, resized or moved; 1314 nets changed, 0 of them clock nets

Routing
-------

.. list-table::
   :header-rows: 1

   * - trial
     - wires held
     - routed
     - detailed router's markers
   * - 1
     - every unchanged net's, registers free to resize: 47,344, 1,549 of them clock nets
     - 1,466 nets
     - The session first stopped in ``check_placement``, on every cell under held wiring (``DPL-0010 Blocked layers check failed (31528)``); that check was moved to the round. Run again, it was stopped at pass 14 with 533 markers, as trial 2 had taken its place.
   * - 2
     - every unchanged net's: 47,534, 1,583 of them clock nets
     - 1,314 nets
     - 18,944 after the first pass, 551 at pass 16, 614 at pass 43, where it was stopped. A two-pass look at the same DEF gave 9,989 markers: 8,325 on met1 and 964 on met2 between a changed and a held net, 497 between two changed nets; 2,951 of them lay within about 5 um of a changed cell.
   * - 3
     - as 2, less the 1,317 nets (43 clock nets) with an li1 or met1 shape within 0.3 um of a changed cell's outline
     - 2,631 nets
     - 28,934 after the first pass, 739, 447, then between 325 and 511; stopped at pass 43 with 331.
   * - 4
     - clock nets only: 1,546, less the 37 with an li1 or met1 shape within 0.2 um of a pin of a changed cell
     - 47,302 nets, every signal net
     - 44,154, 29,778, 28,824, 3,704, 605, 261, 166, 115, 78, 71, 70, 70, then between 28 and 57 up to pass 55 (28 met1 spacing markers), where the router's stubborn-tile passes took 25 minutes each and it was stopped. Run S's full round on the same database went 44,462, 27,148, 25,912, 3,429, 421, 259, 190, 89, 54, 43, 0.
   * - 5
     - as 4 with 1.0 um around the pins: 66 clock nets routed again
     - 47,331 nets
     - stopped in its second pass when trial 6 took its place.

Holding every unchanged wire leaves the router a few hundred markers between the new routes and the held wires that it cannot move; holding the clock wires alone leaves about 30. Trial 4's sequence of markers was the same, pass for pass, at 8 threads as at 14 in run T below. Trial 6 (as 4, at 6 threads) stopped at its start once with ``STA-0341 incomplete command at end of file``, read while the round's script was being edited; run again, it was stopped in its third pass, when run T took its place. No trial up to 6 ended with a clean route, so none of them reached the copy back.

Run T
-----

Run T is ``make signoff NUM_CORES=4 SIGNOFF_FLAGS=--record`` on main (553251a, then f7277ac and 99129b7 for the route session alone), with ``ECO_ROUTE=held`` as the round's default. Its build folder started as a copy of run S's, so every stage up to ``6_final`` was taken as it stood, since their inputs' content had not changed; the ECO round was the first stage to run.

The round's repairs and the wires it handed to the route session were those of trials 4 to 6: 554 cells new or resized, 0 clock nets changed by the repairs, 45,951 signal wires taken off, 37 clock nets released around changed pins, 1,546 clock wires held. In the route session, at 14 threads, the first route stopped after its 16 passes (eco_held_route_iterations) with the same markers as trial 4, pass for pass:

::

   44154, 29778, 28824, 3704, 605, 261, 166, 115, 78, 71, 70, 70, 34, 33, 33, 33, 33
   [INFO DRT-0199]   Number of violations = 33.
   Viol/Layer        met1
   Metal Spacing       33
   held route: round 0, 33 markers naming 14 held nets, 80 antenna violations

In the first form of run T (553251a) the first route ran to its 16 passes as well, and the antenna round after it started the router again with the full 64 passes; it was stopped there, and from f7277ac the antenna rounds and the releases share the capped routes. The 33 markers are met1 spacing between routed signal nets and 14 held clock nets. The round then releases those nets (their special wiring destroyed, the net made ordinary again) and routes them with the rest. Two forms were run:

- Reconnecting one pin of each released net inside ``global_route -start_incremental`` and ``-end_incremental`` crashed the global router, which holds no entry for a special net:

  ::

     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
      3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin

- A plain global route after the release routed the 14 nets alone (``GRT-0014 Routed nets: 14``, ``Found 0 clock nets``), and the detailed router refused one of them:

  ::

     [WARNING DRT-0215] Pin g_port\[2\].u_buffer_manager.g_channel\[1\].u_frame_list.head_closed$_DFF_PN1_/CLK not covered by guide.
     [ERROR DRT-0218] Guide is not connected to design for net clknet_leaf_202_clk_regs

So the round never reached its copy back, the shape check of the copied wires, or any figure after routing, and run T went no further than the ECO stage: its sign-off step ran on no final database and read ``SIGNOFF FAIL``, which decides nothing about the layout. Run T's signoff.csv was not kept.
