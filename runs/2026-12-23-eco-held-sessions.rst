ECO round holding the wires it does not change: route sessions with the wires in the way released
====================================================================================================

The held ECO round (``ECO_ROUTE=held``, runs/2026-12-22-eco-held-wires.rst) writes its patched design as DEF and routes the changed nets in a session of its own, in which every held wire is special wiring that the routers do not move. On run S's database the route left markers against held wires, and releasing those nets inside the same session failed twice: reconnecting a pin inside an incremental global route crashed the global router (signal 11 in ``grt::GlobalRouter::addDirtyNet``), and a plain global route of the released nets alone gave a guide that missed a clock pin (DRT-0218). The runs below take the step that record left untried: a session that finds held wires in the way names them and ends, and the round starts a new session from the same DEF with those nets released before any route.

All runs start from run S's filled database (``6_final.odb`` of eb4ccc0, release 1.1), as in the trials of that record, with the same repairs: 554 cells new or resized, 1,314 nets changed, no clock net changed (registers, latches, clock gates and clock buffers barred from resizing). Each session's route stops after 16 passes (``eco_held_route_iterations``). The DEF and the list of changed nets were the same, byte for byte, in every run of one hold mode with the same release before the first session (md5 compared for runs V and W); the first session's markers were the same at 8 and at 14 threads (V and W: 373; U and X: 33).

Change
------

``flow/scripts/eco_keep.tcl`` runs up to ``eco_held_sessions`` route sessions. Each gets the DEF, the changed nets and a list of held nets to release (``7_eco_held_release_N.txt``); it writes its own log (``logs/7_eco_held_route_N.log``), each route's marker report (``reports/7_eco_held_drc_N_R.rpt``) and a result keyed by the md5 of those inputs, its scripts, settings and thread count, so that a rerun of the round takes a session's result as it stands. ``flow/scripts/eco_held_route.tcl`` releases the listed nets before its global route; after a route whose markers leave held nets in the way it writes their names and ends. Only the last session's wires and diodes are copied back. ``flow/backend.mk`` now passes ``ECO_ROUTE`` and ``ECO_HELD_WIRES`` to the round and writes both into its stamp.

Rules for "in the way" that were run:

- named: a held net that a marker names (052e957);
- window: a held net that a marker names, or any of whose shapes lies within ``eco_held_window`` um of a marker on any layer, 3 um (runs W, X, Z) or 10 um (run Z2, b648106).

Runs Z and Z2 also release, before the first session, every held net with an li1 or met1 shape within 0.1 um of a pin of a net to be routed (``eco_held_pin_halo``, with ``ECO_HELD_WIRES=all`` only). Every run keeps the rule of the earlier record as well: a held net with an li1 or met1 shape within 0.2 um of a pin of a new, resized or moved cell is routed again.

From 5004ff0 to b648106 the held route, holding every unchanged wire, was the round's default; c1f8ec2 makes ``full`` the default again, as below.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - wires held, rule
     - sessions: markers after 16 passes / held nets released for the next session
     - outcome
   * - U, ``make backend-eco`` at 14 threads
     - clock nets (1,546 held, 37 released around changed pins), named
     - 1: 33 markers / 14 clock nets. 2: 20 markers naming no held net after 16 passes, then 38 after the diodes' route, again naming none
     - stopped in session 2. Its 20 markers lay where session 1's had been, between routed signal nets and clock nets that this session routed, so the named rule released nothing more.
   * - V, eco.tcl at 8 threads
     - every unchanged net's (46,339 held), named
     - 1: 373 / 220. 2: 49 / 22. 3: 46 / 19
     - stopped in session 4. Releasing the named nets moved the markers without ending them: 37 of session 3's 46 lay within 10 um of session 1's.
   * - W, ``make backend-eco`` at 14 threads
     - every unchanged net's (46,339 held, 1,195 released around changed pins), window
     - 1: 373 / 2,621. 2: 257 / 1,608. 3: 130 / 849. 4: 64 / 419. 5: 27 / 186. 6: 12 after its 16th pass
     - stopped at the end of session 6, before its report, for the pin rule below; 5,683 held nets (251 clock nets) were released by then, and 8,192 nets routed. Sessions took 10 to 15 minutes each.
   * - X, eco.tcl at 8 threads
     - clock nets, window
     - 1: 33 markers / 53 clock nets
     - stopped in session 2, to give run W the cores.
   * - Z, ``make backend-eco`` at 14 threads, 5004ff0
     - every unchanged net's (40,880 held), 1,195 released around changed pins and 5,459 within 0.1 um of a pin of a net to be routed, window of 3 um
     - 1: 379 / 2,420
     - stopped in session 2 for the wider window below.
   * - Z2, ``make backend-eco`` at 14 threads, b648106
     - as Z, window of 10 um
     - 1: 379 / 7,296. 2: 231 / 3,560. 3: 61 / 1,154. 4: 22 / 406. 5: 10 / 205. 6: 6 / 156. 7: 3 / 53. 8: 0 after its 10th pass, 0 after three antenna rounds
     - clean in session 8, routing 20,798 nets with 12,830 held nets released (554 of them clock nets of 1,335 held in session 1), 28,050 wires held; copied back, with setup -0.072 ns and two SRAM pins over the slew limit on the round's extraction (below). Sessions took 15 to 20 minutes each.

Diagnosis
---------

The markers are met1 spacing and short markers, between a routed net and a held one or between two routed nets. Of run W's first 373, 325 lie within 0.3 um of a pin of a net that they name, 252 of them of a routed net (read on the session's DEF and marker report with a script outside the flow). The routed nets reach their pins on met1, among the held met1 stubs of their neighbours. Two causes were tried from there:

- Pin access. Before the first session, run Z also released every held net with an li1 or met1 shape within 0.1 um of any pin of a net to be routed (``eco_held_pin_halo``): 5,459 more nets, 211 of them clock nets, so that 7,968 nets were routed. Its first session still ended with 379 markers after 16 passes (run W's had 373 with 2,509 nets routed). So access to the routed pins alone is not what holds the router. The rule stays in the held mode, and run Z2 used it as well.
- Reach of the window. No marker of run W's sessions 2 to 5 lay within 3 um of an earlier session's, but 64 of 257, 24 of 130, 17 of 64 and 11 of 27 lay within 10 um, and 224, 115, 42 and 25 within 30 um. Each release let the router settle one spot and push the conflict just beyond the window, in the same crowded field (x from 1,870 to 2,800 um, y from 900 to 1,550 um, the route table and crossbar). On run Z's first session's DEF and markers, a window of 3 um holds 2,378 held nets (112 clock nets), 10 um 7,285 (289), 20 um 15,091 (459) and 30 um 21,745 (600). Run Z2 takes 10 um.

The session's own steps were checked outside the flow on run S's ``6_final.odb``. A round trip of 1,954 wires (every 29th net and every fifth clock net), decoded as the session writes them, destroyed and encoded as the round copies them, rebuilt every shape, 125 RECT codes included; moving one point by 0.46 um made the round's shape check stop (``keep: the wire of _00028_ differs from the route session's``). The decoder's ``getRect`` takes reference arguments that Tcl cannot pass, so before 5004ff0 the copy back would have stopped at the first RECT code (the first form of the round never reached it); from 5004ff0 the session reads the rectangle from the wire's own entries. The window procedure, run on trial V's DEF, read 513 nets at 3 um and stopped on a report with an unparsed marker box.

Tool lines
----------

Run W, the first session's log (``logs/7_eco_held_route_1.log``), then the sixth's last passes:

::

   held route: 46339 wires held as special wiring (1546 clock nets, 684229 shapes), 2509 nets to route, 0 of them released held nets (0 clock nets)
   [INFO DRT-0199]   Number of violations = 373.
   held route: route 0, 373 markers, 2621 held nets named by them or within 3.0 um, 46 antenna violations
   ...
   held route: 40656 wires held as special wiring (1295 clock nets, 529821 shapes), 8192 nets to route, 5683 of them released held nets (251 clock nets)
   [INFO DRT-0199]   Number of violations = 12.

Run U, the second session, clock wires held:

::

   held route: 1532 wires held as special wiring (1532 clock nets, 46121 shapes), 47316 nets to route, 14 of them released held nets (14 clock nets)
   held route: route 0, 20 markers naming 0 held nets, 75 antenna violations
   held route: route 1, 38 markers naming 0 held nets, 8 antenna violations

Run Z, the round before its first session:

::

   keep: 1195 more nets with a wire on a pin of a changed cell routed again, 37 of them clock nets
   keep: 5459 more nets with a wire within 0.1 um of a pin of a net to be routed routed again, 211 of them clock nets
   held route: route 0, 379 markers, 2420 held nets named by them or within 3.0 um, 60 antenna violations

Outcome
-------

On this build the wires of untouched nets can be kept only as special wiring in a route session of its own, and on run S's database only run Z2 came through, in its eighth session, after seven sessions of releases and about two and a half hours. Holding the clock wires alone, the second session was left with markers between routed nets that no release rule reached. Holding every unchanged wire, each session settled the spots named by the last and raised new ones 3 to 30 um away; after six sessions (the round ran 90 minutes at 14 threads, for most of them beside trial X; run S's whole full round took 27 minutes) 12 markers were left and 5,683 of 46,339 held nets had been released, 251 of them clock nets. A release by pin (run Z) routed more nets in the first session without fewer markers. A window of 10 um (run Z2) brought the markers down faster, 379, 231, 61, 22, 10, 6 and 3 in seven sessions, and the eighth ended its first route with none, at the cost of routing 20,798 nets, two fifths of the design, with 554 clock nets released.

Run Z2's eighth session met no marker after 10 passes, and three antenna rounds later none, with 359 diodes. The round copied the 20,798 routed wires back, every one shape for shape, and wrote its routed database and report; the sessions and the copy took from 03:48 to 06:12 UTC, where run S's whole full round took 27 minutes:

::

   held route: route 3, 0 markers, 0 held nets named by them or within 10.0 um, 0 antenna violations
   held route: 20798 changed nets routed, 359 new cells, 0 DRC markers, 0 antenna violations
   keep: 20798 wires of changed nets and 359 new cells copied; 12830 held nets released in the route session (554 clock nets); 28050 wires held, 0 DRC markers, 0 antenna violations in the route session

The round's own report (``7_eco_router.rpt``), each line on its own extraction:

::

   router DRC markers: 0
   antenna violations: 1
   nets with a new wire: 44185 of 48744, 1472 of them clock nets
   before: setup -0.183 ns at ss_100C_1v60, hold 0.086 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.298 outputs 0.268, reg_clk inputs 0.077 outputs 0.040
     pins over 0.5 ns at ss: clock 0 (0.000), sram 1 (0.594), cell 31 (1.012), diode 59 (1.012)
   after: setup -0.072 ns at ss_100C_1v60, hold 0.092 ns at ff_n40C_1v95
     port registers off the mean (ns): clk inputs 0.313 outputs 0.305, reg_clk inputs 0.071 outputs 0.038
     pins over 0.5 ns at ss: clock 0 (0.000), sram 2 (0.574), cell 0 (0.000), diode 0 (0.000)

Against run S's full round on the same database (setup +0.047 ns, no pin over the slew limit, runs/2026-12-22-release-1.1.rst), the held round leaves setup at -0.072 ns and two SRAM input pins over the limit at 0.574 ns, on its own extraction. Its repairs could not resize registers or clock cells, and read +0.077 ns on the estimates before routing. The count of nets with a new wire, 44,185, does not match the 20,798 wires that the round routed: it compares each net's shapes with those read before the round's first extraction, and the 28,050 held wires were put back after that extraction. Whether the extraction splits the shapes it reads, so that the count misreads held wires as new, was not traced. The round's check reads one antenna violation (one net, two pins) where the session read none; it was not traced either.

The stage then stopped after its report: ``Error: eco.tcl, 345 invalid command name "44185"``. eco.tcl has 344 lines in the form that the run started with, and c1f8ec2 added three while it ran; OpenROAD reads its script as it goes, so the run read the new file's tail (trial 6 of the earlier record stopped the same way, on ``STA-0341``). The routed database ``7_eco_route.odb`` was written before the report, but fill, GDS and the stage's report were not made, and no sign-off was run on it.

What stays in main (c1f8ec2): the round's default is ``full`` again, as in release 1.1. ``ECO_ROUTE=held`` selects the held route in sessions, with ``ECO_HELD_WIRES=all`` (the default of that mode) or ``clock``; ``make`` passes both and writes them into the round's stamp, and no make target sets them. The session steps, the window of 10 um, the pin rule and the RECT copy are in flow/scripts/eco_keep.tcl and flow/scripts/eco_held_route.tcl.

Not tried: a session run past 16 passes with a window of 3 um (run T's clock-held route stood at 28 to 57 markers from pass 13 to 55, its stubborn-tile passes taking 25 minutes each); more than six sessions with a window of 3 um; a global route that weighs the held wires, since the first pass of each session met 28,000 to 48,000 markers, about as many as the full route's 44,462 with a fraction of its nets.
