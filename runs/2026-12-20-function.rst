Function checks on the four-VC RTL
==================================

Run: ``signoff run signoff/apatite_tts.toml --only lock,design,bench,coverage,mutants -v`` on commit 9228892 (``NUM_VC`` = 4), 3 minutes 11 seconds of wall time.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        15 of 15 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  mutants      2 of 2 items passed, 189 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (5 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   figures: bench_port_mbps=2400.1 bench_latency_max=8 bench_latency_min=8 lines_percent=100 branches_percent=99.517

All eleven runs pass, and the locked goals for throughput and latency are met on the RTL: the slowest port direction carries 2400.1 Mbit/s in the workload, and every frame of the latency run takes exactly 8 cycles. The only branch not reached is the ``test_mode`` arm of ``reset_sync``, which only the scan checks exercise.

The mutant score sits exactly on the bar. The four survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why the bench missed it
   * - 13
     - ``reset_sync.sv:12``, the register port's core-side handshake reset, second stage stuck at 1
     - the reg_clk side's own rule (an access only after ``reg_req`` was seen low) hides it in every reset case the bench drives
   * - 24
     - ``register_file.sv:193``, the clear of counter 1 stuck at 1
     - the counter with index 1 was not read after its events
   * - 29, 34
     - ``frame_list.sv:139``, the count compare behind the fresh-header priority of input 1, VC 0
     - no run makes that priority change a latency the interface guarantees

Better tests for these survivors are the next bench work, and the score stays at the bar until they land. Not run here: gate-level simulation, which needs the final netlist.

Better tests, and a new draw
----------------------------

The bench then gained a twelfth run (``test=counters``), which reads every event counter after each event, saturates every ``DISCARD`` counter and clears each one. The latency run now checks, on every input and VC, a frame whose header is granted in the same cycle as another output's frame at that input. The routing run reads and writes all 256 route entries, and the streams run puts both end codes at every list position. On the RTL before the frame-list change below, the draw with the default seed caught 28 of 30 and a second draw (``--seed 2``) 26 of 30, where the old bench caught 23.

The frame list was then restructured for timing (runs/2026-12-20-placement.rst), and its new expressions entered the draw. On commit 9236962 the bench catches 25 of 30 (bar 26), with 20 of 20 control mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 214 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: survivor 25 (all): rtl/frame_list.sv:152: 'push && count == 4'd2' stuck at 0 in ... next_request_popped
           note: survivor 30 (all): rtl/frame_list.sv:69: 'count == 4'(i + 1)' stuck at 0, in ... g_entry[4].close_kept
           note: survivor 32 (all): rtl/frame_list.sv:68: 'count == 4'(i + 1)' stuck at 1 in 'push && count == 4'(i + 1)'

Survivors 25, 30 and 32 need a list that holds a given number of frames while a header or an end word arrives in the same cycle as a pop, and no run drives every depth yet. Survivors 13 and 31 change nothing that the interface makes observable (13 only decides whether a write already in the core-side synchronizer is done when ``reg_rst_n`` alone is pulsed, which the interface leaves open). The miss stands in signoff/pending until the frame-list tests land.

The streams run then gained a depth sweep: each VC's list is filled to every depth from 1 to 12 behind a closed gate and drained while as many more frames arrive. On commit b0d01f8, in a clean clone run by ``.ci/run``, the draw catches 26 of 30 (86.7%, bar 85%) and 19 of 20 control mutants (95%):

.. code-block:: text

   note: survivor 13 (all): rtl/reset_sync.sv:12: u_register_port.core_reset.second_stage stuck at 1
   note: survivor 25 (all): rtl/frame_list.sv:152: 'push && count == 4'd2' stuck at 0 in ... next_request_popped
   note: survivor 31 (all): rtl/frame_list.sv:166: ... u_frame_list.count[1] stuck at 1 in 'count == 4'd2' ... posted_fresh
   note: survivor 32 (all): rtl/frame_list.sv:68: 'count == 4'(i + 1)' stuck at 1 in 'push && count == 4'(i + 1)'
   note: survivor 92 (control): rtl/frame_list.sv:68: 'count == 4'(i + 1)' stuck at 1 ... g_entry[11].push_popped

Survivor 30 is now caught, so the score meets the bar and the pending row is removed. Survivors 25 and 32 and control mutant 92 are still in the frame list's push-beside-pop decode, and better tests for them are open.

Directed cases of the second plan reading
-----------------------------------------

Commit 613aece adds the bench cases for R15 to R20 of the review table and the RTL changes for R15, R16 and R19. Each new directed case was also run on a scratch copy of the RTL with its fault put back, where it fails:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - with the fault put back
   * - R17, two headers of one input granted together
     - ``test=latency``
     - ``BENCH FAIL latency cycle 4869: frame 294 (in 0 vc 3, 3 words) granted with a header of its input waiting on a busy output: latency 9``
   * - R18, swap request just before a time code
     - ``test=schedule``
     - ``BENCH FAIL schedule cycle 5676: frame 181 (in 3 vc 1, 3 words) left output 2 in slot 11 with its gate closed in active bank 0``
   * - R19, interleaved frames and ``MAXTIME``
     - ``test=cut``
     - with ``MAXTIME`` from the one-frame lane-pace rule (52 for 40 words): ``frame 160 (in 0 vc 0, 40 words) cut with MAXTIME 52, header in with 96 cycles left, interleaved with another VC``
   * - R20, back-to-back frames on one VC
     - ``test=streams``
     - with only the head entry posted: 70 failures, ``... sent 24 of 24 words with idle cycles``

In the clean-clone CI run of 613aece the function checks gave::

   PASS  bench        16 of 16 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 49 s
   PASS  mutants      2 of 2 items passed, 140 s
           note: survivor 5 (all): rtl/sync_2ff.sv:13: u_register_port.host_echo_sync.q stuck at 1
           note: survivor 93 (control): rtl/frame_list.sv:68: 'count == 4'(i + 1)' stuck at 1 ... g_entry[11].push_popped

The draw now catches 29 of 30 and 19 of 20 control mutants. Survivor 5 skips the host side's wait for the echo of a core reset notice. Because each reset is held for at least one ``reg_clk`` period and the host side is released two ``reg_clk`` edges later, the notice is always seen, and only the restart becomes faster, within the interface's bound. Control mutant 93 changes entry 11 of a list only on a push and a pop in one cycle, which needs 12 stored frames and a push, and the credit rule never allows more than 12 frames and credits together. We found no stimulus at the ports for either.

The 12 runs take 6.2 s of simulation in all. Signoff's bench line (44 to 62 s here) includes the Verilator build.

The bench then gained the directed cases for R15 and R16. The core_reset run resets the core with inputs and outputs in mid-frame and the lanes holding unused credits, and then checks that no overrun is flagged, that no word of an interrupted frame leaves, and that all 16 input and 16 output VCs deliver again. The lane models run from ``lane_rst_n`` alone. The reg_reset run drops ``reg_rst_n`` at 44 offsets around a route table write and a ``SCHED`` write while traffic runs, and reads each entry back old or new whole (route write: 10 acknowledged, 26 done without ``reg_ack``, 8 not done). Simulation cannot show the setup-window part of R16, which rests on the reset-domain check and on static timing. With ``-j 3``, the function checks on this bench gave 16 of 16 bench items in 37 s, coverage of 541 of 541 lines and 232 of 232 branches, and mutants 29 of 30 with 19 of 20 control.

Weaknesses found while writing these cases, left open:

- With ``clk`` three times as fast as ``reg_clk``, the logic that matters only at other clock ratios is not reached. A hand mutant that ties the host side's field hold to 0 passes every run, as does survivor 5.
- After ``rst_n`` is released, an early ``reg_ack`` would be taken as an access done after the reset. The rule that ``reg_ack`` stays low from the fourth edge is checked only while ``rst_n`` is low.
- Gate-level simulation of this bench ran on the synthesized netlist of commit 9e6c7fe (``signoff run ... --only gatesim``, 80 s): all 12 runs pass there. The final netlist does not exist yet, so the check as a whole stays open.

Push beside pop at every list depth
-----------------------------------

The survivors of the b0d01f8 draw (13, 25, 31, 32 and control mutant 92) sit in the frame list's decode of a header stored in the cycle of a pop, and in a reset synchronizer of the register port. Since 613aece the same configuration draws 5 and 93 as its survivors, and 25 is caught there as mutant 26 by the one-word streams. We took each of the old survivors again on the present RTL.

The streams run now ends with a directed case on each of the 16 frame lists. A list is filled with 1 to 11 one-word frames behind a closed gate (slot 5). The time code for slot 6 and one more header are then placed so that the header is stored in the cycle that the head word is read, while the frame behind the head is granted. From the ports the case checks that:

- the header met the read (it was sampled 6 cycles before the head word left)
- the stored frames leave back to back
- the new frame follows as the Apatite-TTS interface, section Scheduling, gives, in the next cycle at the same output and one cycle later at another, but never under the 8-cycle latency.

At depth 2 the new frame is sent once to the same output and once to another, so a request posted from a stale entry shows either as an idle cycle or as a frame at the wrong output. The case makes 192 trials and lengthens the streams run from 9,269 to 15,209 cycles.

Each check was run on a scratch copy of the RTL, outside the repository, with one mutant put in for one frame list. All 12 runs pass on the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - first line of the new case
   * - 25 of b0d01f8, ``frame_list.sv:152`` ``push && count == 4'd2`` stuck at 0 in ``next_request_popped``, input 0 VC 3
     - ``BENCH FAIL streams cycle 10226: depth 2: frame 5118 (in 0 vc 3, 1 words) left 3 cycles after the head of its list, not 2``
   * - ``frame_list.sv:150``, the select of ``next_output_popped`` stuck at 0, input 3 VC 2
     - ``BENCH FAIL streams cycle 14216: output 0: header 0x00177102 vc 2 end 01 matches no waiting frame`` (the depth-2 frame for output 1)
   * - ``frame_list.sv:68`` stuck at 1 in ``push_popped`` of entry 9, input 1 VC 2
     - ``BENCH FAIL streams cycle 11609: output 1: frame 5432 (in 1 vc 2, 1 words) header end 00, expected 01``

The first two also fail the older one-word streams. The third passes every check that the bench had before, because it needs a header stored beside a pop with 11 frames in the list.

Signoff on commit 20abb3f with this bench, ``-j 3``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 158 s
           pass lines: 100 % (at least 90), 541 of 541 covered
           pass branches: 100 % (at least 90), 232 of 232 covered
   PASS  mutants      2 of 2 items passed, 378 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
           note: survivor 5 (all): rtl/sync_2ff.sv:13: u_register_port.host_echo_sync.q stuck at 1
           note: survivor 93 (control): rtl/frame_list.sv:68: 'count == 4'(i + 1)' stuck at 1 ... g_entry[11].push_popped

.. list-table::
   :header-rows: 1

   * - figure
     - bench of 20abb3f
     - this bench
   * - streams run
     - 9,269 cycles
     - 15,209 cycles
   * - ``rtl_simulation_s``
     - 8.4
     - 10.1
   * - mutants, all
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
   * - entry 9 of input 1 VC 2, ``push_popped`` stuck at 1
     - survives
     - caught by ``test=streams``

The draw does not move with the bench, so its score stays where it was. The two survivors, and the old ones not caught, are taken below.

Entries 10 and 11 (32 and 92 of b0d01f8, 93 now). With ``count == 4'(i + 1)`` stuck at 1, entry i takes the new frame whenever a header is stored in the cycle of a pop. The count does not change in that cycle, so the right entry, count - 1, takes it in both designs, and the mutant differs only in entry i when i is below count - 1 (a live entry is overwritten) or at or above the count (a free entry). The first needs a count of i + 2 with a header arriving, 12 for entry 10 and 13 for entry 11. A header is stored only on a credit outstanding at its VC, and the credit rule keeps stored frames plus outstanding credits at 12 or less, so a header never meets more than 11 frames. A free entry is never used before a push writes it, because the decode of the posted requests reads entries 0 to 2 only under their count, the head's end index is used only by a read of an open frame, and a pop moves a free entry down to a place that is still free. Both mutants are therefore equivalent.

Mutant 31 of b0d01f8 (``count[1]`` stuck at 1 in ``count == 4'd2`` of ``posted_fresh``, input 3 VC 3) also marks the posted frame fresh when the count is 0, with the head granted and a header stored at the last edge. A store cannot leave the count at 0, because that needs a pop of an empty list, and a pop needs a read slot open on the VC, which holds a frame of the list until that frame pops. It is equivalent.

On a scratch copy with these three mutants in turn, and on another with checks for a store at a count above 11, a pop of an empty list and a fresh grant at count 0 in all 16 lists, every run passes and no check fires. Signoff's own proof of each is undecided within its time limit.

Mutant 13 of b0d01f8 was the second stage of ``u_register_port.core_reset``, a synchronizer that 613aece removed when the core side of the port moved to the core reset and the reset notices.

Survivor 5 stays open. ``host_echo_sync`` carries back to ``reg_clk`` that the core has seen a host reset notice, and the notice is held until then. With its output stuck at 1 the notice clears on the first ``reg_clk`` edge after release. The core still sees it, because ``reg_rst_n`` is held low for at least 40 ns (Apatite-TTS interface, section Resets), three ``clk`` cycles. What is left at the ports is a faster restart. In the reg_reset run's accesses right after ``reg_rst_n``, ``reg_ack`` rises on the 11th ``reg_clk`` edge after release on the RTL and on the 9th with the mutant (a scratch copy of the bench with a print added). The interface bounds the restart from above only, at 8 ``reg_clk`` cycles, so both meet it. A test that kills this mutant needs a lower bound in the interface, which the bench does not set on its own.

Not run: gate-level simulation of the new case, and the case with other seeds. The equivalence arguments above are not machine proofs.
