Apatite-TTS specification
=========================

Apatite-TTS is the four-port time-triggered SpaceFibre switching core of a payload network ASIC. It is one flat block, ``apatite_tts``, in sky130_fd_sc_hd at 75 MHz, with about 35,000 cells and nine SRAM macros. Words arrive from the receive halves of four lane controllers on the west edge, wait per virtual channel (VC) in eight buffer SRAMs, and leave through a 4x4 crossbar to the transmit halves on the east edge. A slot unit opens each virtual network (VN) at each output from a 64-slot schedule held in a ninth SRAM. This is the time-slot guardian with scheduling tables replicated in the switch that is proposed in "Possible requirements for the SpaceFibre network layer" (Leoni and Siegle, 2017, slides 7 and 8). A register port on its own clock configures the core.

What is seen at the ports and registers is specified in the Apatite-TTS interface document, and we do not repeat it here. Requirements are cited from the statement of work, and findings of the design review by their number (R1 to R20).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - unit
     - count
     - contents
   * - ``buffer_manager``
     - 4
     - input register (S1), lookup register (S2), per-VC write pointer, release pointer, outstanding credits and discard state, a 12-entry ``frame_list`` per VC, one read slot per output, the read arbiter, read registers (S6), the credit output register and two ``buffer_sram``
   * - ``route_lookup``
     - 1
     - 256-entry table in flops (16 groups of 16 entries, each on a gated clock), path addressing, four lookups registered at S2
   * - ``egress_scheduler``
     - 4
     - credit input register, eight credit counters, eligibility, 32-way ``round_robin``, frame state, slot-end cut and the timing of its EEP word
   * - ``crossbar``
     - 1
     - crossbar registers (S7) with the 2:1 select between the two buffers of an input, output registers (S8) with the 4:1 select and EEP insertion
   * - ``slot_unit``
     - 1
     - time-code register, ``schedule_sram`` and its port arbitration, prefetch, bank and swap state, gate register, remaining-time counter, fit flags
   * - ``register_file``
     - 1
     - address decode, ``CTRL``, ``SLOT_LEN``, ``GUARD``, ``MAXTIME``, ``STATUS``, ``DISCARD`` and ``CUT``
   * - ``register_port``
     - 1
     - reg_clk registers on every ``reg_*`` pin, the four-phase handshake and its synchronizers, a ``reset_sync`` for ``reg_rst_n`` and the reset notices between the two domains
   * - wrappers
     -
     - ``buffer_sram`` (32x512), ``schedule_sram`` (32x256), ``clock_gate`` (sdlclkp), ``sync_2ff``, ``reset_sync``

The sizing parameter is ``NUM_VC``, the VCs per port. It was planned at 8 and may be 4 to 8. We build with 4, whose synthesized count of 35,374 cells lies nearest the planned 35,000 (runs/2026-12-20-synthesis.rst). Figures in this note that depend on it are given for both. VN number equals VC number, and a frame keeps its VC from input to output. Header deletion is not done, and a frame leaves word for word as it arrived. With fewer than eight VCs, the missing VCs get no credit, and a word on one of them is an overrun.

With 5 to 8 VCs, VC v of input p lives in buffer v/4 of that input, at addresses ``128 (v mod 4)`` to ``128 (v mod 4) + 127``. With 4 VCs each region is 256 words, VCs 0 and 1 in the first buffer and VCs 2 and 3 in the second, so the eight buffer SRAMs are used at every size. The SRAM word holds the 32 data bits only, and frame boundaries are kept in the frame list.

Pipeline and latency
--------------------

Each port moves one word per cycle in each direction. A header goes through eight registers, one edge each, with no bypass.

.. list-table::
   :header-rows: 1
   :widths: 6 18 22 10 44

   * - stage
     - register
     - place
     - header at
     - what happens to the header
   * - S1
     - input register
     - west edge, row p
     - edge n
     - rx pins sampled
   * - S2
     - lookup register
     - east region, route result at centre height
     - n+1
     - bits 7:0 give the output, from the path address or the table
   * - S3
     - buffer write
     - SRAM port 0, frame list
     - n+2
     - word written, frame entry opened, the VC's oldest frame posted to its output's scheduler
   * - S4
     - grant
     - east
     - n+3
     - gate, fit, credit, idle output and round robin in one cycle, read slot of the input loaded
   * - S5
     - SRAM read
     - SRAM port 1
     - n+4
     - a fresh header takes the input's read first
   * - S6
     - read register
     - read channel, within 60 um of dout1
     - n+5
     - dout1 captured with the word's output tag, end code and VC
   * - S7
     - crossbar register
     - east
     - n+6
     - word has crossed the macro field, 2:1 select between the input's two buffers
   * - S8
     - output register
     - east edge, row o
     - n+7
     - 4:1 select by the output's current input, tx pins driven

The downstream lane controller samples the header at edge n+8. We get this figure for every frame that meets the conditions of the latency rule (gate open, fit flag set, credit available, output idle, no earlier frame on its VC, no grant hold, and no other frame granted at its output in that cycle):

- A word written at S3 on edge n+2 becomes visible to the read side one edge later. The earliest read is therefore at n+4, the two-cycle read-after-write gap that the buffer wrapper needs.
- A header can wait only at S4 and S5. At S4 it waits only if one of the conditions fails.
- At S5 the read arbiter first takes a header granted in the cycle after its write (a fresh header). Only one word arrives per input per cycle, so an input has at most one fresh header at a time, and it is not delayed. A header of the same input that had waited and is granted in the same cycle for another output is read later (R17).

The latency is therefore 8 cycles with no spread, which is what the bench's latency run must print (``FIGURE latency_max`` and ``FIGURE latency_min``, both 8).

Every other read, including the header of a frame that had waited, goes round robin over the input's open frames, one per output at most. A fresh read leaves the round-robin pointer where it was, so fresh headers cannot push an open frame's turn further away, and an open frame waits for at most one read of each other open frame besides the fresh headers (R19). When an output gets no word in a cycle, its ``txP_valid`` drops for that cycle. Each word carries its output tag from S5 to S8, and S8 selects by the output's current input.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - quantity
     - value
     - basis
   * - core word rate per port direction
     - 2.4 Gbit/s
     - 32 bits at 75 MHz
   * - lane data rate
     - 2.0 Gbit/s
     - 2.5 Gbaud with 8b/10b coding
   * - lane pace at the core clock
     - 1.2 cycles per word
     - 75 MHz x 32 bits / 2.0 Gbit/s
   * - headroom over the lane
     - 20%
     - 2.4 / 2.0

Full rate needs each input to feed one output at a time. Inputs that feed distinct outputs do not block each other, because each input reads its buffers independently and the crossbar is 4x4. Two outputs fed by one input divide its word rate between them.

The bench's workload run prints ``FIGURE port_mbps``, the slowest of the eight port directions in Mbit/s, measured within one slot with every gate open. The goal is at least 2400, which is one word in every cycle of the measured window.

Ingress flow control
--------------------

Credits are per word and per VC. The buffer manager pulses ``rxP_credit[v]`` for at most one word per VC per cycle and keeps two limits for each VC:

- outstanding credits plus stored frames at most 12, because any credited word could open a frame
- outstanding credits plus stored words at most the region size (256 words with 4 VCs, 128 with 5 to 8), counted from the release pointer

After ``rst_n`` is released each VC therefore hands out 12 credits, one per cycle.

A stored word is released when it is read, and a frame entry when its end word is read. Each VC has one read pointer, which is also its release pointer, and space returns in order. A VC therefore has one open frame at a time. Its next frame is granted once the current one has been read out, or in the cycle of the current frame's last read when both go to the same output.

The frame-list depth comes from the credit loop. We take a lane controller that samples a credit pulse one edge after we drive it and returns the credited word to S1 within four further cycles. The worst case for entries is a stream of one-word frames on one VC.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event for one credit
   * - c
     - credit register pulses ``rxP_credit[v]``, and the outstanding count takes it
   * - c+1
     - lane controller samples the pulse
   * - c+5
     - latest edge at which the credited word is sampled into S1
   * - c+6
     - S2, the word is matched against an outstanding credit
   * - c+7
     - S3, word written, entry opened and closed (one-word frame)
   * - c+8
     - S4, granted
   * - c+9
     - S5, read, and the word and the entry are released
   * - c+10
     - the same entry goes out again as a credit pulse

Each entry comes round once in 10 cycles, and one word per cycle on one VC therefore needs 10 entries in the loop. We keep 12, which leaves two cycles for a lane controller that answers late or a grant that comes a cycle late. Long frames are limited by words, not entries, and the 128 words per VC are far above the 10 that the loop needs. The rest of the region holds frames that wait for their slot. A VC that has filled its 128 words stops getting credits, and its lane controller waits.

A header whose address has no valid route is found at S2. Its frame is not written, each of its words returns its credit as it arrives, and ``DISCARD[p]`` counts the frame once. A word that arrives without an outstanding credit is dropped and sets ``STATUS.OVERRUN[p]``. An end code of 11 is stored as an EEP and sets ``STATUS.BAD_END[p]``.

Egress credit and the end reserve
---------------------------------

Each output has a credit counter per VC. A pulse on ``txP_credit[v]`` is registered at the east edge and counted one edge later. A read for this output takes one credit at the edge at which the read is made, and so does the EEP of a cut. The counter saturates at 255, and the downstream side must not grant more than 255 words on one VC.

We reserve one credit for the end of a frame:

- a word that does not end its frame is read only while the counter is at least 2
- a word that ends its frame is read while the counter is at least 1
- a frame is granted only if at least 2 credits will be left when its header is read

While a frame is open the counter therefore does not fall below 1, and the EEP of a cut always finds its credit. The grant cycle can also be the cycle of the current frame's last read (see Grant), and that read takes one more credit before the new header is read. A VC that is also the VC of the output's current frame therefore needs at least 3 credits to be granted. This is the fix for R3.

To keep one word per cycle on one VC, the credits in flight must cover the egress loop. A word read at edge r is sampled downstream at r+4. If the downstream side launches its credit pulse d cycles after the edge at which it samples the word, the pulse is registered at r+5+d and counted at r+6+d, and it can be used for a read at r+7+d. The downstream side must therefore be able to grant at least d+8 words per VC (d+7 in the loop plus the reserved one). Back-to-back frames on one VC need at least 3.

Grant
-----

Each output grants at most one frame per cycle. The terms of the grant are registered one cycle ahead, so that the grant cycle holds only their AND, the 32-way round robin and the load of the read slot:

- The frame list of each VC decodes the outputs of its first two entries one cycle early. It posts the oldest frame of the VC, or the next one when the oldest is already granted.
- The slot unit registers the gates, the grant hold and the fit flags, the latter from the value that remaining will hold in the grant cycle.
- Each credit counter registers three flags of its next value (at least 1, equal to 2, more than 2).

The 32 channels of an output (input p, VC v, index 8p + v) are served round robin, starting after the channel granted last. The round robin is a prefix OR over 32 bits in five levels, and is built from two- and three-input gates because four-input gates are not on the approved list.

The only term from the same cycle is the start condition. An output may grant when it is idle, when its current frame's last word is being read in this cycle (``read_last`` from the input's read arbiter), or when its frame is cut in this cycle. The start condition enables the result of the round robin and is not in series with it. The next frame is therefore granted in the cycle that reads the last word of the current one, its header is read on the next edge, and back-to-back frames leave with no idle cycle between them. While the oldest frame of a VC is granted, the next one is eligible only at the output that carries the oldest, and only while that output is not withdrawing it. It can therefore be granted only in the cycle that reads the oldest frame's last word or cuts it, and never while the oldest still uses the VC's only read pointer. The pointer then moves from the end of one frame straight to the next header, and one-word frames on one VC leave at one per cycle (R11, R20).

Slot unit
---------

A time code is sampled into the time-code register at edge t, and the slot unit compares it with the current slot s.

- An expected code has the value s+1 (modulo 64) and finds the prefetched row ready. At edge t+1 the gate register takes that row, remaining takes ``SLOT_LEN``, the fit flags take their new values, the slot number changes and ``slot_end`` pulses for one cycle. The read of row s+2 for the following slot starts at once.
- Any other value is unexpected, and so is the first time code after reset. ``grant_hold`` and ``STATUS.UNEXPECTED_TC`` are set at t+1. The slot's row is read on port 1 at t+2 and captured at t+3, and the gate register takes it at t+4, when the hold is dropped. Grants are held at edges t+2 to t+4, and the first new grant is at t+5. Remaining, the fit flags, the slot number and ``slot_end`` still change at t+1.

The prefetch reads row s+1 from the bank that will be active after any pending swap, and takes three edges from its start to the captured row. It starts on the edge after a time code that found its row, on the edge after the hold of one that did not, and again when a swap request reaches the slot unit, which discards any row in flight or captured. A time code therefore finds no prefetched row when it is sampled less than three cycles after an expected time code, less than six cycles after one that found no row, or less than three cycles after a swap request. It is handled like an unexpected code but does not set ``STATUS.UNEXPECTED_TC``. The prefetch register keeps the bank and slot of its row, and a time code takes the row only when both match the bank that is active after it and the new slot, so the gate register never loads a row of the retired bank (R18). Apart from an unexpected time code, this is the only case in which a header that meets the other conditions of the latency rule has to wait.

``CTRL.SCHED_EN`` is cleared by ``rst_n``. While it is 0 the gate register is held at 0. While it is 1 the gate register is loaded only at time codes, and the gates open at the first time code after software sets it. This keeps frames from leaving on an unwritten or half-written schedule after power-up, scan or a core reset (R8).

Swaps and schedule writes (R9):

- Writing 1 to ``CTRL.SWAP`` sets swap pending and starts a new prefetch of row s+1 from the other bank. The active bank changes at the next time code, and swap pending clears there. Take swap pending set on edge p. A time code sampled on edge p or p+1 takes the new bank with grants held until its row is read, one sampled on p+2 or later finds the row prefetched, and one sampled on p-1 or earlier is already past, so the swap waits for the boundary after it.
- A time code sampled after ``reg_ack`` has risen for that write always finds the new prefetch in, because the acknowledge takes at least two reg_clk cycles (80 ns, six core cycles) after the core has done the write.
- A ``SCHED`` write while a swap is pending is acknowledged, leaves the row as it was, and sets ``STATUS.WRITE_REFUSED``.
- A ``SCHED`` write that meets a port 1 read of the same row in the same cycle waits one cycle, because the macro does not define a read of a row that is being written.
- A write to a row of the active bank takes effect the next time that row is read, which is the prefetch one slot before its turn.

Frame time and fit
------------------

The fit flag of VN v is set when ``MAXTIME[v] + GUARD <= remaining``. Remaining is loaded with ``SLOT_LEN`` at edge t+1, falls by one at each later edge, and stops at 0. A grant at edge g uses the value that remaining holds in the cycle before g.

``SLOT_LEN`` is set to the time-code period P less one cycle, so that the value seen by a grant at g is the number of cycles from g to the next slot boundary at t+P+1.

``MAXTIME[v]`` is the time of VN v's longest frame at the output, from the grant to the edge at which the downstream side samples its last word. A word read at edge r is in S6 at r+1, S7 at r+2 and S8 at r+3, and is sampled downstream at r+4. If a frame granted at edge g has its words read at k cycles per word or faster, its last word is read by g + ceil(k L) and sampled by g + ceil(k L) + 4. We set

``MAXTIME[v] = ceil(k L) + 4``

with L the longest frame of VN v in words, header and end word included, and k the slowest pace that a frame of VN v can meet. Software programs ``MAXTIME`` and the block only compares it, so k must cover the worst case that the network configuration allows. Three limits set it:

- Output. The downstream side returns credit at its lane pace, one word in 1.2 cycles.
- Input interleaving. A frame is forwarded while it still arrives. Its input delivers one word in 1.2 cycles, and the lane controller interleaves the VCs that have words to send, one word each in turn. With N VCs sending on that input, the frame gets one word in 1.2 N cycles. N is ``NUM_VC`` unless the network configuration guarantees that fewer VCs send on that input while a frame of VN v can be open there, for example when the upstream schedule opens VN v alone on that link.
- Shared reads. The input reads one word per cycle. When no other output can take a frame from that input while a frame of VN v is open (m = 1), the frame has every read. When m outputs can (m is at most 4 and at most ``NUM_VC``), the fresh headers for the other outputs are read first. There is at most one for each word that arrives, so they take at most five reads in six. The other reads go round robin over at most m open frames, and the frame gets at least one read in 6m cycles (R19).

The pace is therefore k = 1.2 N for m = 1, and k = 6m for m of 2 or more, because 1.2 N is at most 9.6. For m = 1 the header reached S1 at least three edges before the grant, so the last word reaches S1 by g - 3 + 1.2 N (L - 1) and is read four edges later, within g + 1.2 N L.

The rule assumes that a frame reaches its lane controller at the lane pace or faster, and that the lane controller sends no other VC's words faster than its lane. A slower source or upstream switch needs its own pace in k, and a burst of B words above the lane pace adds up to B cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - senders and sharing
     - k
     - MAXTIME, L = 16
     - L = 64
     - L = 256
   * - N = 1, m = 1
     - 1.2
     - 24
     - 81
     - 312
   * - N = 2, m = 1
     - 2.4
     - 43
     - 158
     - 619
   * - N = 4, m = 1 (``NUM_VC`` = 4)
     - 4.8
     - 81
     - 312
     - 1233
   * - N = 8, m = 1 (``NUM_VC`` = 8)
     - 9.6
     - 158
     - 619
     - 2462
   * - m = 2
     - 12
     - 196
     - 772
     - 3076
   * - m = 4
     - 24
     - 388
     - 1540
     - 6148

In the case of R19, frames of 100 words on VN 0 and VN 1 arrive interleaved on one input for two outputs. At the lane pace alone ``MAXTIME`` was 124, both frames started in a slot with 140 cycles left, each got one word in 2.4 cycles, and both were cut. The rule gives m = 2 and ``MAXTIME`` 1204, so they start only in a slot that holds them. An input that the schedule lets feed one output at a time, with all four VCs sending, needs 484.

With the fit rule, the last word of a frame that was granted leaves the pins at least ``GUARD`` cycles before the next boundary, and its last read is at least ``GUARD + 4`` cycles before it. A time code may therefore arrive up to ``GUARD + 4`` cycles early without cutting a frame that fitted. ``GUARD`` is chosen from the jitter of the time-code distribution. The case of R2 (64 words, guard 8, remaining 72) needs at least 81 + 8 = 89, the figure for one VC sending on an input that feeds one output, and is not granted.

Slot end
--------

The slot boundary inside the core is edge t+1 for a time code sampled at edge t. Grants and reads up to and including edge t+1 belong to the old slot, and a frame whose last word is read by edge t+1 is complete. In the words of the interface, the cycle in which a time code is sampled is the cycle from t to t+1.

``slot_end`` is high from t+1 to t+2. Each output with an open frame cuts it in that cycle:

- No word is read at edge t+2 for any output.
- The EEP word (end code 10, data 0, the frame's VC) takes the place of a read at t+2 and follows the read pipeline. It is in S8 at t+5 and is sampled downstream at t+6.
- The words of the frame already read are ahead of it, and the last of them is in S8 by t+4.
- The EEP takes the reserved credit, and ``CUT[o]`` counts the frame.
- The output is free at once. A frame of the new slot can be granted at t+2, and its header is in S8 at t+6, after the EEP.

The rest of the cut frame is discarded at its input. Stored words are released (to the frame's end if it has arrived, or else to the write pointer), and the VC drops the frame's words that are still to come, up to and including its end word. Each dropped word returns its credit. Frames that were waiting and not granted are not affected, and wait for a later slot. This is the router behaviour of the synchronous traffic case of Leoni and Siegle (slide 14), where the wormhole is closed when the time slot changes. A truncated packet is ended with an EEP, as in "Effective, Robust TCP/IP over SpaceFibre" (Ferrer Florit, Farras Casas and Parkes, section II.C). That paper's Ethernet bridging is background only and has no part in this block.

A grant at edge t+1 is made on the old slot's terms, since the new gates are only loaded at that edge. Its frame is open in the slot-end cycle, but none of its words has been read, so the output withdraws the grant instead of cutting it. Nothing is sent, the frame stays at the head of its VC, and it is granted again under the new slot's gates. A lone EEP would carry no header into a slot that may not open its VN. This needs the old slot's fit flag to be still set at the boundary, which happens only when the time code comes more than ``MAXTIME[v] + GUARD`` cycles early.

Resets
------

Each reset is asserted asynchronously and released through a two-flop ``reset_sync`` in its domain. Outputs react to a release within three cycles of their clock. What each reset does alone at the ports and registers is given in the Apatite-TTS interface, section Resets. Behind it:

- ``rst_n`` goes through one ``reset_sync`` in the top, whose output clears the core registers. While it is low the credit outputs and ``txP_valid`` are low. No lane controller may send, and rx words and time codes are ignored. After release each VC hands out its 12 initial credits again. The schedule SRAM keeps its rows, but ``SCHED_EN`` is 0 and the first time code is unexpected, so no frame leaves until software has enabled the schedule again.
- The same synchronized reset clears a register beside the south edge that drives ``lane_rst_n`` (R15). The lane controllers clear their credit and frame state with it. It rises on the edge at which the core drives its first credit pulses, one edge after the core's release, and every first pulse, in either direction, is sampled by a side that has left reset. No pulse is lost and no stale credit survives. The register keeps the pin a timed clk output in scan modes too, where the synchronized reset follows ``rst_n``.
- The register port has a ``reset_sync`` for ``reg_rst_n`` in reg_clk and takes the core's synchronized reset for its clk side. Each half of the handshake is cleared asynchronously by its own reset only (R16). The other reset reaches it as a notice: a flop set by the reset, a ``sync_2ff`` into the other domain that clears the half synchronously while it is high, and a ``sync_2ff`` back that clears the notice once it has been seen. A reset shorter than a period of the other clock is therefore not missed, and the route table strobe, the schedule SRAM's ``csb0`` and ``web0``, and ``reg_ack`` change only on edges of their own clock.
- After its own reset the core side takes no request until its notice has been echoed, and then only one that it has seen low, so a request left up from before the reset is taken only after the host side has dropped it and raised it again. The host side starts no request while it is cleared or while its own notice is out. When the core reset notice clears a request that has not been acknowledged, it also sets the flag that is otherwise set only when ``reg_req`` is seen low. A request that the host still holds is therefore raised again once the notice has gone, and the core takes it, because it has seen the request low in the meantime. An access that the core had finished before the reset is then done a second time, with the outcome that the interface gives in its Resets section. An access whose ``reg_ack`` has risen leaves the flag clear, so it is not taken again until ``reg_req`` has been seen low (R7).
- A host reset drops the request at once, but the core can still take it for up to three clk cycles. The held address, write data and ``reg_we`` have no reset and load only when no request has been up in the last two reg_clk cycles, so the core never takes changed fields (R7).
- The core's read data register has no reset, because the host side may still capture a finished read in the first reg_clk cycles of a core reset, before it has seen the notice.
- The flag that requires ``reg_req`` to be seen low is cleared at the first edge of a host reset, found from a flop released by that reset and a copy of it one cycle later. A second host reset within about four reg_clk cycles of the release of the first is not found, and a request raised between the two can then still be taken. The interface therefore asks for five reg_clk cycles between two pulses of ``reg_rst_n``.
- With ``test_mode`` at 1 each ``reset_sync`` passes its reset pin straight through, and resets are controlled from the pins during scan.

The bench runs ``test=core_reset`` and ``test=reg_reset`` pulse each reset alone in mid-traffic and make an access in the first cycle after each reset ends. ``tests/cases/reset_domains`` lists, on the RTL as Yosys elaborates it, every flop whose asynchronous clear or set comes from the other domain's reset, and fails if any lies outside a ``reset_sync``.

Register port crossing
----------------------

Every ``reg_*`` input is registered in reg_clk flops at the north edge, and ``reg_ack`` and ``reg_rdata`` come from reg_clk flops (R10). The request crosses into clk through a ``sync_2ff`` and the acknowledge back through another. The address and write data are held in reg_clk registers while the request is up and for two reg_clk cycles after it falls, and the core reads them only after its synchronized request, which is at least one full core cycle after they were loaded. The read data is held in the core while the acknowledge is up and is captured in reg_clk on the synchronized acknowledge, two reg_clk cycles later.

The two reset notices and their echoes cross through four more ``sync_2ff``. Every crossing is therefore bounded with ``set_max_delay`` of 13.333 ns (one core period) and no hold check, which is the longest bound allowed. An access takes about 10 reg_clk cycles.

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 16 30

   * - mode
     - test_mode
     - scan_en
     - clk period
     - reg_clk period
     - use
   * - ``func``
     - 0
     - 0
     - 13.333 ns
     - 40 ns
     - operation
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns
     - scan load and unload
   * - ``capture``
     - 1
     - free
     - 40 ns
     - 40 ns
     - scan capture

The clocks are asynchronous to each other. Uncertainty is 0.4 ns for setup and 0.05 ns for hold, with 5% OCV on cells and nets and 10% on the SRAMs, whose views are typical only. Timing is checked at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The ss corner sets the setup budgets and ff the hold margins.

Scan is full, with nine chains. Chains 0 to 7 hold the clk flops, balanced in length, and chain 8 holds the reg_clk flops of the register port. No chain crosses a clock domain, and no lockup latch is needed. The chains are stitched in the layout flow, and the RTL ties ``scan_out`` to 0. Because the interface holds ``scan_out`` low in functional mode, the flow drives each ``scan_out`` through an AND with ``test_mode``. The SRAMs are not in the chains.

The kit's scan flops with a reset, a set or an enable have five inputs and are not on the approved list. The layout flow therefore makes each plain flop (``dfxtp``) its scan twin ``sdfxtp``, and puts a ``mux2`` in front of the D pin of each flop with a reset or set, with ``scan_en`` on S and the scan data on A1. Each enable flop (``edfxtp``) becomes ``sdfxtp`` behind a ``mux2`` that holds Q while its enable is low.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_4`` behind ``clock_gate``, with ``scan_en`` on SCE to open them during shift. They are used where a group of registers loads rarely: the route table groups, the captured schedule rows and the configuration registers. Each gate is placed beside its registers, so that its clock arrives close to theirs and the enable keeps nearly the whole cycle.

Approved cells
--------------

The program's parts board has qualified only part of sky130_fd_sc_hd. ``flow/approved_cells.tcl`` builds the approved list from the installed kit at each build, reading the typical Liberty and the cell LEF, and prints the number of cells it removes. It removes:

- every cell with five or more input pins, flops included
- four-input AND, OR, NAND and NOR, with or without inverted inputs
- 4:1 muxes
- drive strength 0, and drives above 8 except ``clkbuf``
- latches other than the integrated clock gates
- flops with both set and reset
- the ``lpflow`` cells

The drive strength is the number that ends the name of a cell with an output. Fill, decap, tap and antenna diode cells have no output and stay on the list. No checkpoint may hold an instance outside the list, and that includes clock tree, hold, antenna, tap and fill cells. Synthesis, repair, clock tree synthesis and filling all take the list as their only cells. The removed gates lengthen the paths that the statement of work lists among its known risks: the 32-way round robin, the 256-entry table read, the 4:1 crossbar select and the read address select. Each is built from two- and three-input gates and 2:1 muxes.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall, and utilization is 46%, counted as sign-off counts it (standard cells with taps plus macros, over the core area). We take the core as the outline, because utilization is counted over it, and the die adds 10 um on each side for pin access.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - quantity
     - value
     - basis
   * - buffer SRAM (sky130_sram_2kbyte_1rw1r_32x512_8)
     - 683.10 x 416.54 um
     - LEF, 284,538 um2 each
   * - schedule SRAM (sky130_sram_1kbyte_1rw1r_32x256_8)
     - 479.78 x 397.50 um
     - LEF, 190,713 um2
   * - macro area M
     - 2,467,020 um2
     - 8 buffers and 1 schedule SRAM
   * - placed cells with taps and scan C
     - 350,000 um2
     - plan estimate, replaced at RTL freeze by the measured area
   * - core area A = (M + C) / 0.46
     - 6,123,957 um2
     -
   * - core width x height
     - 3030 x 2020 um
     - height sqrt(A / 1.5), width 1.5 x height
   * - utilization at that core
     - 46.0%
     - (M + C) / (3030 x 2020 um)
   * - die
     - 3050 x 2040 um
     - 10 um margin

Each 10,000 um2 of cell area above the estimate adds 21,700 um2 of core, about 5 um of width and 4 um of height. The outline is fixed at RTL freeze from the measured area.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 613aece, after the last changes that the second reading of the plan called for (R15, R16 and R19). The one later change is in the register port's reset handshake and adds a few gates. The placement of that commit in CI measured 491,175 um2 of placed cells with taps and scan, 40% above the plan's estimate. The floorplan takes that figure, and the outline is fixed from it:

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - quantity
     - value
     - basis
   * - placed cells with taps and scan C
     - 491,175 um2
     - CI placement of commit 613aece
   * - core area A = (M + C) / 0.46
     - 6,427,102 um2
     - rounded to whole rows and sites
   * - core width x height
     - 3105.00 x 2069.92 um
     - 761 rows of 2.72 um, 6750 sites of 0.46 um
   * - utilization at that core
     - 46.0%
     - (M + C) / A
   * - die
     - 3125.24 x 2091.68 um, 6,537,002 um2
     - 10.12 um and 10.88 um margins, whole sites and rows

Macro field
~~~~~~~~~~~

The buffer SRAMs form a field of 2 columns by 4 rows in the middle of the core. Row p holds input port p, with port 0 to the south. The west column holds the first buffer of each input (VCs 0 and 1 with 4 VCs, VCs 0 to 3 with 8) and the east column the second.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - macro
     - x (core)
     - y (core)
     - orientation
   * - buffers of row 0 (input 0)
     - 350.0 and 1103.1
     - 71.9
     - R0
   * - buffers of row 1 (input 1)
     - 350.0 and 1103.1
     - 558.5
     - MX
   * - buffers of row 2 (input 2)
     - 350.0 and 1103.1
     - 1045.0
     - R0
   * - buffers of row 3 (input 3)
     - 350.0 and 1103.1
     - 1531.5
     - MX
   * - schedule SRAM
     - 2350.2
     - 1550.6
     - MX

The positions are lower-left corners before the flow snaps the rows so that the pins on the macros' top and bottom edges land on routing tracks. The field is 1436.2 um wide (x 350.0 to 1786.2). The west region is 350 um wide and the east region 1243.8 um. The stack is 4 x 416.54 + 3 x 70 = 1876.2 um tall, which leaves 71.9 um strips to the south and north. The stack needs at least 40 um strips, or 1956.2 um of core height, so the floorplan holds for any cell area above about 173,000 um2.

The plan gave the west region 700 um. Global placement left it nearly empty in every run, because the ingress logic shares most of its nets with the frame lists, the read sides and the schedulers, so the placer put it in the east region with them. Each header then crossed the west region and the field to the route lookup, and each write crossed the field back to the west column's write pins. These were the two worst classes of path after routing in release run I (-0.566 ns and -0.526 ns at ss). With the west region at 350 um, the path from the west pins to the lookup is 350 um shorter, while the return to the west column's write pins still crosses the field's width. The east region then has room for the logic beside the field. At global route the ingress lookup class improved from -0.324 to -0.094 ns and the SRAM write class from -0.285 to +0.017 ns, against the same stage of run I. The routed figures are in the run record. Placements that held the ingress logic in the west region by fences or fixed seeds missed timing by more (runs/2026-12-20-ingress.rst).

The pin sides of the buffer SRAM, read from its LEF (R13):

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - pins (R0)
     - edge
     - position
   * - ``din0``, ``wmask0``
     - bottom
     - x 91 to 296, the west part
   * - ``addr0``
     - west side (7), bottom (2)
     - west end
   * - ``clk0``, ``csb0``, ``web0``
     - west side
     - y 40 to 50
   * - ``dout1``
     - top
     - x 144 to 531, the middle
   * - ``addr1``
     - east side (5), top (2), bottom (2)
     - east end
   * - ``clk1``
     - top
     - x 654
   * - ``csb1``
     - east side
     - y 396
   * - ``dout0``
     - bottom
     - not used, port 0 only writes

Rows alternate R0 and MX. The read-data edges of rows 0 and 1 face each other in the channel between them, and likewise rows 2 and 3. The write edges face the channel between rows 1 and 2 and the south and north strips. Write pins are at the west end of each macro, read data in its middle, and the read address at its east end. The schedule SRAM is MX at the north end of the east region. Its ``dout1`` faces south toward the slot unit and its port 0 pins face north toward the register port. It stands 200 um from the core's east edge rather than one channel from the field, because port 3's frame lists need the east region beside row 3 (runs/2026-12-20-backend.rst). At the frozen outline its lower-left corner is at x 2435.24.

Regions and channels:

- The west region holds the input registers and the lookup registers that drive each port's write data, at the height of its row.
- The east region holds the route lookup at centre height, the write pointers, credit logic and read arbiters of each row, the schedulers, the crossbar and output registers and the credit inputs. The slot unit, register file and register port are in its north-east corner. The route table is written and read back by the register file, and held in the west region it put 2 mm between the table and the register file's read register.
- The channels between macro rows and the central column channel are 70 um wide. With a 5 um keep-out around each macro, a channel keeps 60 um of rows (22 rows).
- Soft blockages, 70 um deep, cover both mouths of each channel. They keep region logic out of the channels while the resizer can still place buffers there.
- During global placement, partial blockages hold the channel between rows 1 and 2 and the column channel to 20% cell density and the channel between rows 2 and 3 to 30%. Without them the placer packed the channels and global routing overflowed along them. The channel between rows 0 and 1 has no limit, because a limit there cost setup in the read paths of ports 0 and 1. The blockages are removed before legalization.

Read registers
~~~~~~~~~~~~~~

Each buffer read takes the address at a rising edge, and ``dout1`` is valid 0.38 to 0.53 ns after the following falling edge by the typical view. It must be captured by the read register at the next rising edge, with only the register's scan mux between the pin and the register.

- The data arrives at 7.25 ns, the falling edge at 6.667 ns plus 0.529 ns with the 10% derate.
- It is required at the mux input by 12.0 ns, the period less 0.4 ns of uncertainty, 0.62 ns through the scan mux and 0.31 ns of register setup at ss.
- The slack of about 4.75 ns is an estimate from the typical view. The path holds while the true slow-corner delay of ``dout1`` stays below about 5.3 ns.

The load on ``dout1`` may not exceed 27.6 fF, which is also the top of the view's delay table. The largest wire capacitance in the flow's RC table is met3, 0.215 fF/um, and extraction runs about 11% above it. We take 0.239 fF/um. With about 2 fF for the register's D pin, 107 um of routed wire reaches the limit. We place each read register within 60 um of its ``dout1`` pin. At 60 um the load is 16.3 fF (59% of the limit), and the router may detour by a factor of 1.8 before the limit is reached. Each macro's registers sit in the half of the read channel next to it, at most 35 um from the macro edge. The port 0 read data of the schedule SRAM follows the same rule.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - edge
     - pins
     - count
     - placement
   * - west
     - ``rxP_*``, ``rxP_credit`` (46 per port)
     - 184
     - port p within the height of row p (416.5 um), 9.1 um pitch, met3
   * - east
     - ``txP_*``, ``txP_credit`` (46 per port)
     - 184
     - port p within the height of row p, 9.1 um pitch, met3
   * - north
     - ``tc_valid``, ``tc_value``, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 86
     - over the east region (1243.8 um), 14.5 um pitch, met2
   * - south
     - ``clk``, ``rst_n``, ``lane_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 23
     - ``clk`` below the central column channel, the rest beside it, met2

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - layer
     - width
     - pitch per net
     - extent
   * - met1
     - 0.48 um
     - every row
     - cell rails
   * - met4
     - 1.6 um
     - 27.14 um
     - everywhere outside the macros, channels and strips included
   * - met5
     - 1.6 um
     - 27.2 um
     - horizontal over the whole block, macros included, as the block's supply pins

The met5 straps join each SRAM's met4 ring on its west and east sides. A channel or strip at least 27.2 um tall holds a met5 strap of each net, so the met4 segments in the 70 um channels reach met5 and the rows there are powered (R12). Signals use met1 to met4 only.

The supplies are fed where the chip grid meets the met5 straps, at the west and east ends of each strap. The static drop is judged at the typical corner, where 3% of 1.80 V is 54 mV, with each SRAM taken as 5 mW (estimate).

- There are 74 straps per net, each 3030 um long, at 53.97 ohm end to end (0.0285 ohm per square).
- The buffer SRAMs sit near the middle of the straps. Two macros per row (5.6 mA) spread over the 15 straps that cross the row give 0.37 mA per strap, and a load in the middle of a strap fed at both ends sees a quarter of its resistance. They add 5.0 mV.
- Cell current spread along the straps sees an eighth of their resistance, which is 0.051 mV per mW of cell power.
- The met4 and met1 segments between straps are 27 um long and add less than 0.1 mV.

The drop is therefore about 5 mV plus 0.05 mV per mW of cells, which stays within 3% for cell power up to about 0.95 W. We keep the stock pitches for that reason. These are estimates, and the sign-off figure is the one that counts. The sign-off IR check must be fed at the strap ends (as ``power.sources``), not along whole straps, or it leaves the strap drop out.

Drops add through a hierarchy, and a limit on the drop at a cell has to be divided between the levels that feed it. This block is flat and is the only level inside its outline, so its whole 3% is for the path from the met5 feed points down to the cell rails and macro pins. The drop of the chip grid up to those feed points is the chip's share, is outside this block, and has to be budgeted by chip integration on top of ours.

Clock trees
-----------

``clk`` has one tree. Its pin is on the south edge below the central column channel (about x = 1068 um in core coordinates). The tree builder roots the tree at the centre of its sinks, nearly all of which are east of the field, so the column channel carries only the branches to the SRAM clock pins and to the west region. The clock pins of the SRAMs (``clk0`` on the west side of each buffer, ``clk1`` on its read edge) are sinks of the same tree and are balanced with the register leaves. The tree is built from ``clkbuf`` cells, which keep rise and fall close and the falling edge at the SRAMs near mid-cycle, as the half-cycle read needs. Port budgets count from the mean clock arrival at the registers, so the port registers are kept close to that mean.

``reg_clk`` has a separate small tree at the north, from its pin over the east region to the register port's reg_clk flops.

Timing budgets
--------------

The port budgets count from the mean clock arrival at the port registers. The inside budget is the period less the outside delay and the 0.4 ns setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 32

   * - interface
     - clock
     - outside
     - inside
     - inside path
   * - ``rxP_*`` inputs (west)
     - clk, 13.333 ns
     - 6.0 ns
     - 6.93 ns
     - pin to S1 beside it
   * - ``rxP_credit`` outputs (west)
     - clk
     - 6.0 ns
     - 6.93 ns
     - credit register in the east region, 1.8 to 2.5 mm of wire to the pin
   * - ``txP_*`` outputs (east)
     - clk
     - 5.3 ns
     - 7.63 ns
     - S8 beside the pin
   * - ``txP_credit`` inputs (east)
     - clk
     - 5.3 ns
     - 7.63 ns
     - pin to the credit input register
   * - ``tc_*`` inputs (north)
     - clk
     - 6.7 ns
     - 6.23 ns
     - pin to the time-code register
   * - ``reg_*`` (north)
     - reg_clk, 40 ns
     - 16 ns
     - 23.6 ns
     - pin to or from reg_clk flops
   * - ``scan_*`` (south)
     - clk, 40 ns in shift and capture
     - 16 ns
     - 23.6 ns
     - pin to the chain ends
   * - ``lane_rst_n`` (south)
     - clk
     - 5.3 ns
     - 7.63 ns
     - lane reset register beside the pin

``lane_rst_n`` leaves the south edge for the lane controllers on both sides and takes the tighter of their two budgets, the east edge's. The specification's port limits name no budget for it, so sign-off holds it only to the constraints.

The inputs have a minimum outside delay of 0 ns, and the hold check at ff needs a small delay from pin to register. Drivers are ``sky130_fd_sc_hd__buf_4`` and loads 10 fF.

Inside the core each stage has 12.93 ns at ss. A register costs about 1.7 ns of it (0.79 ns clock to output, and about 0.93 ns for the scan mux and setup), a gate level 0.2 to 0.35 ns, a 2:1 mux about 0.75 ns, and a buffered wire about 1.3 ns per mm. The figures below are estimates from the ss Liberty and the floorplan distances, before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - stage
     - main path
     - longest wire
     - estimate at ss
   * - S1 to S2
     - input register at the west pins, route table read (256 entries) in the east region, route register
     - 1.8 to 2.5 mm
     - 9 to 10 ns
   * - S2 to S3
     - ``word_vc`` at the west pins, write pointer select in the east region, ``addr0`` of the west buffer, frame list
     - 1.8 mm out, 1.44 mm back
     - 9 to 10 ns
   * - S3 to S4
     - credit flags to the read arbiter, ``read_last`` to the scheduler, start, grant back to the read slots
     - 3 x 0.8 mm
     - 9 to 10 ns
   * - S4 to S5
     - read arbiter, read pointer select, ``addr1`` of the west buffer
     - 0.8 mm
     - 7 to 8 ns
   * - S5 to S6
     - half-cycle SRAM read
     - 60 um
     - 7.25 ns arrival, 5 ns slack
   * - S6 to S7
     - read register across the field, 2:1 select
     - 1.4 mm
     - 4 to 5 ns
   * - S7 to S8
     - 4:1 select in two levels to the output register
     - 0.8 mm
     - 4 ns

The distances of S1 to S2 and S2 to S3 are those of the 350 um west region as placed (R22). The input registers and the write data registers stand at the west pins, while the route lookup, the write pointers and the credit logic stand in the east region, so a header's control crosses the field three times: to the lookup, back to the write address, and out again with the read data. Each port's ``rx_credit`` registers drive their pins with no logic between, so their 1.8 to 2.5 mm of wire lies inside the 6.93 ns budget of the ``rxP_credit`` outputs (R23). The routed slack of each class is in the release record.

The grant cycle and the two ingress stages are the longest. The plan review had expected the grant cycle. The 32-way round robin (about 4.2 ns) runs beside the read arbiter path and meets it at the start condition.

Exceptions:

- The register port crossings and the asynchronous reset inputs are bounded with ``set_max_delay`` of 13.333 ns, as derived in Register port crossing.
- The SRAM ``addr`` and ``wmask`` pins carry a 0.04 ns slew limit that no cell meets. They are listed as macro pin exceptions for that reason, and are held to the design's 0.5 ns limit.

Estimates
---------

These figures rest on estimates and are replaced by measured ones as runs are made:

- the SRAM timing (the half-cycle read, the address setup and the grant-to-pin delay through the read), because the SRAM Liberty is typical only
- the 5 mW per SRAM in the IR drop
- the cell area of 350,000 um2 and the outline derived from it
- the stage estimates in Timing budgets
