Apatite-TTS interface
=====================

Apatite-TTS is the four-port time-triggered SpaceFibre switching core. Frames enter from the lane controllers' receive halves on the west edge, are stored per virtual channel, and leave to the transmit halves on the east edge when the slot schedule opens their virtual network at the output. This note gives what is seen at the ports and registers, fully enough to build a testbench from. Every time below is in cycles of ``clk`` (13.333 ns) unless it names ``reg_clk``.

Ports
-----

Every input is sampled on the rising edge of its clock, and every output is driven from a register clocked by that edge. ``P`` is 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``lane_rst_n``
     - out
     - 1
     - clk
     - core reset for the lane controllers, active low, asserted with ``rst_n`` and released one cycle after the core (see Resets)
   * - ``rxP_valid``
     - in
     - 1
     - clk
     - a word is offered on ``rxP_data``
   * - ``rxP_data``
     - in
     - 32
     - clk
     - word; in a header, bits 7:0 are the destination address
   * - ``rxP_end``
     - in
     - 2
     - clk
     - 00 none, 01 EOP, 10 EEP, 11 taken as EEP and flagged
   * - ``rxP_vc``
     - in
     - 3
     - clk
     - virtual channel of the word
   * - ``rxP_credit``
     - out
     - 8
     - clk
     - one pulse on bit v returns one word of space on VC v
   * - ``txP_valid``
     - out
     - 1
     - clk
     - a word is sent on ``txP_data``
   * - ``txP_data``
     - out
     - 32
     - clk
     - word, 0 while ``txP_valid`` is low
   * - ``txP_end``
     - out
     - 2
     - clk
     - 00 none, 01 EOP, 10 EEP
   * - ``txP_vc``
     - out
     - 3
     - clk
     - virtual channel of the word, the same as at its input
   * - ``txP_credit``
     - in
     - 8
     - clk
     - one pulse on bit v grants one word on VC v downstream
   * - ``tc_valid``
     - in
     - 1
     - clk
     - a time code is offered
   * - ``tc_value``
     - in
     - 6
     - clk
     - slot number that starts now
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 25 MHz or slower, asynchronous to ``clk`` at any phase
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - reg_clk
     - 1 write, 0 read
   * - ``reg_addr``
     - in
     - 10
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - clk
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     - clk, reg_clk
     - chains 0 to 7 in ``clk``, chain 8 in ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - clk, reg_clk
     - chain outputs, gated by ``test_mode``, so held low in functional mode

Frames
------

A frame is a run of words on one VC of one input. Its first word is the header and its last word has a nonzero end code. A one-word frame has its end code on the header. Words of different VCs may interleave on an input from one cycle to the next, and a frame keeps its VC from input to output. Header deletion is not done, so a frame leaves word for word as it arrived, with end code 11 sent as 10.

The destination address is bits 7:0 of the header.

.. list-table::
   :header-rows: 1

   * - address
     - routing
   * - 1 to 4
     - path address: output ``address - 1``
   * - 0 and 5 to 255
     - route table entry ``address``: output from the entry if it is valid, else the frame is discarded
   
A discarded frame is dropped whole at its input, end word included, its words' credits are returned, and ``DISCARD[P]`` counts it once.

Ingress flow control
--------------------

Credits are per word and per VC. The block drives ``rxP_credit[v]`` high for one cycle for each word of space it grants on VC v, and the lane controller sends at most one word per credit received. The core is built with four VCs per port (``NUM_VC`` = 4, VCs 0 to 3). Each VC has a region of 256 words in the port's two buffer SRAMs and a list of 12 frame entries. VCs 4 to 7 get no credit, so a word on them is an overrun. Built with five to eight VCs, each region is 128 words. Because any credited word could start a frame, the block keeps the credits outstanding on a VC no higher than its free words and no higher than its free frame entries. At most one credit pulse per VC is given in a cycle. After ``rst_n`` is released each VC therefore hands out 12 initial credits, one per cycle, and then one more for each word or entry that is freed.

A word that arrives on a VC with no credit outstanding is dropped and sets ``STATUS.OVERRUN[P]``. A word with end code 11 ends its frame as an EEP and sets ``STATUS.BAD_END[P]``. This holds for every credited word, also one that is dropped. A word dropped for overrun sets only ``OVERRUN``.

Egress flow control
-------------------

Each output keeps a credit counter per VC, cleared by ``rst_n`` and counting up by one for each pulse on ``txP_credit[v]``, saturating at 255. A pulse and a word sent in the same cycle leave the counter unchanged. The block never sends more words on a VC than it has been granted. One credit is held back for the end of a frame: a frame starts only with at least two credits, and a word that does not end the frame is sent only while at least two remain, so an EEP can always be sent.

An output carries one frame at a time, and its words leave in order. ``txP_valid`` may drop between two words of a frame when the word's read is delayed, either by the output's credit or by the input's other open frames. The next frame can start in the cycle after the last word of the previous one.

Scheduling
----------

A header waits in its VC's buffer until its output grants it. The output grants one frame per cycle at most, when all of these hold:

- the output is idle, or its current frame's last word is being read;
- the schedule is enabled and the active slot's gate for the frame's VC at that output is open;
- the fit flag of the frame's VC is set, that is ``MAXTIME[v] + GUARD <= remaining``, where ``remaining`` is loaded with ``SLOT_LEN`` at each time code and counts down to 0;
- the output credit for the VC is at least 2, counting the reads already issued;
- the frame is the oldest frame of its VC at that input (a VC delivers in order);
- grants are not held after an unexpected time code.

The 32 input channels of an output (input p, VC v, index ``8p + v``) are served round-robin, starting after the channel granted last. Between frames of different input channels the order at one output follows from this rule. A testbench may instead treat that order as free, since it depends on arrival cycles, but the order of frames within one input channel is fixed.

An input channel has one frame open at a time, because its words are read through one pointer. Its next frame can be granted in the cycle that reads the last word of the open one when both go to the same output, and one cycle later when they go to different outputs. One-word frames on one channel to one output therefore leave at one per cycle.

Each input reads one word per cycle from its buffer, shared among its open frames (at most one per output). The header of a frame that is granted without waiting, as in the latency rule below, is read first. Every other read, headers included, goes round robin, and a first-read header does not move the round-robin order. Two outputs served by one input therefore share that input's word rate.

Software sets ``MAXTIME[v]`` by the rule in the Apatite-TTS specification, section Frame time and fit, from the longest frame of VN v, the number of VCs that can send on an input while such a frame is open, and the number of outputs that can take frames from that input at the same time. With ``MAXTIME`` set so, a granted frame is not cut by a time code that comes on time or up to ``GUARD + 4`` cycles early, as long as each lane controller sends the words of its VCs in turn and no faster than its lane, and the downstream side returns credit at its lane pace.

Latency
-------

A header sampled at ``rxP`` on edge n is first sampled at ``txO`` on edge n+8, when its gate is open, its fit flag and credit hold, output O is idle, its VC holds no earlier frame and no other frame is granted at output O in that cycle. This holds for every such frame, so the latency is exactly 8 cycles with no spread.

Slot schedule
-------------

A time code (``tc_valid`` high for one cycle) ends the current slot and starts slot ``tc_value``. The schedule SRAM holds two banks of 64 rows. Row ``64b + s`` holds the gates of slot s in bank b: bit ``8o + v`` is 1 when VN v may start frames at output O in that slot. VN number equals VC number. Bits of VNs at or above ``NUM_VC`` are stored but have no effect.

- During slot s the block reads row s+1 of the bank that will be active after any pending swap. When the time code brings s+1, the gates, the remaining-time counter and the fit flags change together, one cycle after the time code is sampled.
- A time code with any other value holds every grant until that slot's row has been read, at most 4 cycles, and sets ``STATUS.UNEXPECTED_TC``. The first time code after reset is always unexpected.
- A time code sampled less than 3 cycles after an expected time code, or less than 6 cycles after one that found no prefetched row, finds no prefetched row either. Grants are held in the same way, but ``STATUS.UNEXPECTED_TC`` is not set.
- ``CTRL.SCHED_EN``, cleared by ``rst_n``, keeps every gate closed. The gates are loaded only at a time code while it is set, so after software sets it the gates open at the next time code. Clearing it closes every gate at once.
- Writing 1 to ``CTRL.SWAP`` requests a swap. ``CTRL.SWAP`` reads 1 while the swap is pending, and the active bank changes at the next time code. A time code sampled before ``reg_req`` rises for that write keeps the old bank, and one sampled after ``reg_ack`` has risen takes the new bank with its row prefetched. A time code sampled in between either takes the new bank or leaves the swap pending for the next time code, and the testbench must accept both. When it takes the new bank, grants may be held for up to 4 cycles as above, without ``STATUS.UNEXPECTED_TC``. In every case the gates of a slot come from the bank that ``CTRL`` reports as active during that slot.

Take a time code sampled on edge t. A frame that was granted before edge t+1 and whose last word has not been read by edge t+1 is cut. Its output sends the words already read, then one word with end code 10, data 0 and the frame's VC. The rest of the frame is discarded at its input, including words that have not arrived yet, up to and including its end word, and their credits are returned. ``CUT[O]`` counts each cut frame. A granted frame none of whose words has been read by edge t+1 (a frame granted on edge t+1 on the old slot's gates, or one whose header read waits behind the input's other reads) is withdrawn instead: nothing is sent, it stays at the head of its VC and is granted again under the new slot's gates. The words already read are sampled downstream by edge t+5, and the EEP word on edge t+6.

``remaining`` is loaded on edge t+1 and a grant on edge g uses the value it holds in the cycle before g. ``SLOT_LEN`` is therefore set to the time-code period less one cycle, so that ``remaining`` counts the cycles to the next slot boundary.

Registers
---------

``reg_addr`` is a word address. Unlisted addresses, and bits outside a register's fields, read 0 and ignore writes. The register file is in the ``clk`` domain and is cleared by ``rst_n`` only.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000 to 0x0FF
     - ``ROUTE[a]``
     - rw
     - 0
     - bit 2 valid, bits 1:0 output, for destination address a
   * - 0x100 to 0x17F
     - ``SCHED[r]``
     - rw
     - none
     - schedule SRAM row r (bank 0 rows 0 to 63, bank 1 rows 64 to 127); bit ``8o + v`` opens VN v at output o
   * - 0x180
     - ``CTRL``
     - rw
     - 0
     - bit 0 ``SCHED_EN``; bit 1 ``SWAP`` (write 1 to request, reads 1 while pending); bit 2 active bank (read only)
   * - 0x181
     - ``SLOT_LEN``
     - rw
     - 0
     - bits 15:0, slot length in cycles, loaded into ``remaining`` at each time code
   * - 0x182
     - ``GUARD``
     - rw
     - 0
     - bits 15:0, guard band in cycles
   * - 0x183
     - ``SLOT``
     - ro
     - 0
     - bits 5:0 current slot number
   * - 0x184
     - ``STATUS``
     - rw1c
     - 0
     - bit 0 ``WRITE_REFUSED``, bit 1 ``UNEXPECTED_TC``, bits 7:4 ``OVERRUN[3:0]``, bits 11:8 ``BAD_END[3:0]``
   * - 0x188 to 0x18F
     - ``MAXTIME[v]``
     - rw
     - 0
     - bits 15:0, the longest frame of VN v as time at the output, in cycles, with the grant-to-pin delay
   * - 0x190 to 0x193
     - ``DISCARD[p]``
     - wc
     - 0
     - bits 15:0 frames discarded at input p for want of a route, saturating; any write clears it, a read does not
   * - 0x194 to 0x197
     - ``CUT[o]``
     - wc
     - 0
     - bits 15:0 frames cut at output o, saturating; any write clears it, a read does not

With ``SCHED_EN`` clear every gate is closed, so no frame leaves until software has configured the schedule.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until it sees ``reg_ack`` high. The block raises ``reg_ack`` once the access has been done in the core, with read data on ``reg_rdata``. The host then drops ``reg_req``, and the block drops ``reg_ack``. An access takes about 10 ``reg_clk`` cycles, because the request and acknowledge each pass a two-flop synchronizer.

- A write to ``SCHED`` while a swap is pending is refused: it is acknowledged, the row is left as it was, and ``STATUS.WRITE_REFUSED`` is set. A write that meets the slot unit's read of the same row waits one cycle and then takes effect.
- A write to the active bank takes effect the next time its row is read.
- A route table write and a lookup of that entry may meet. A header sampled after ``reg_ack`` has risen for the write uses the new entry, and one sampled before the request is raised uses the old one. Between those, either entry may be used, and the testbench must accept both.

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a synchronizer in their own domain, so an output reacts to release within 3 cycles of its clock. Each must be held low for at least one ``reg_clk`` period (40 ns), and ``reg_rst_n`` must stay high for at least 5 ``reg_clk`` cycles between two pulses. A reset clears its own half of the register port at once and reaches the other half through a synchronizer, so ``rst_n`` moves ``reg_ack`` only on rising edges of ``reg_clk``, and ``reg_rst_n`` moves the core's side of an access only on edges of ``clk``.

.. list-table::
   :header-rows: 1

   * - event
     - result
   * - ``rst_n`` low
     - Every core register is cleared: buffers are emptied, route table entries are invalid, the schedule is disabled, counters and status are 0. ``lane_rst_n``, ``txP_valid`` and ``rxP_credit`` are low, and rx words and time codes are ignored. The schedule SRAM keeps its contents, and no register access is done in the core. Up to the third rising edge of ``reg_clk`` after ``rst_n`` falls, ``reg_ack`` can stay high, or rise for an access that the core finished before the reset, with that access's read data. A write acknowledged this way was done before the reset and is then cleared by it. From the fourth edge ``reg_ack`` is low until accesses start again. Any other access that the host holds up is done after the reset and acknowledged once.
   * - ``rst_n`` released
     - ``lane_rst_n`` rises one cycle after the core leaves reset, and each VC hands out its 12 initial credits again (see Lane controllers). Accesses start again within 7 ``reg_clk`` cycles. A request that is still up from before the reset is then taken if its ``reg_ack`` had not risen, and otherwise not until ``reg_req`` has been seen low.
   * - ``reg_rst_n`` low
     - ``reg_ack`` and the register port's ``reg_clk`` side are cleared at once, and the access in progress is abandoned without ``reg_ack``. The core side is cleared within 3 ``clk`` cycles, and until then a write whose request had reached the core may still be done, once and with its own address and data. Core registers and traffic are not affected.
   * - ``reg_rst_n`` released
     - Accesses start again within 8 ``reg_clk`` cycles. A new access is taken once ``reg_req`` has been seen low since ``reg_rst_n`` fell.

No access is done while the logic behind the port is in reset, and none is done again once its ``reg_ack`` has risen. An access that the core finished before a core reset, but whose ``reg_ack`` had not risen, is done a second time after the reset. The reset has cleared everything that the first one changed except a ``SCHED`` row, which the second writes with the same data, so the registers, the schedule and the read data are those of one access done after the reset. A repeated write to ``STATUS``, ``DISCARD[p]`` or ``CUT[o]`` therefore clears what has been flagged or counted since the reset ended, as one write after the reset would. A request raised in the first ``reg_clk`` cycle after either reset ends is done and acknowledged, once the port has started accesses again.

Lane controllers
~~~~~~~~~~~~~~~~

``lane_rst_n`` comes from a register that the core's synchronized reset clears. It falls asynchronously with ``rst_n`` and rises just after the ``clk`` edge that follows the core's release, which we call edge r, within the output budget of the specification. The lane controllers must take it as the reset of all their credit and frame state, without a synchronizer of their own, so that their first active edge is r+1. Their credit and frame state must not be cleared by any other reset, or credits are lost on one side.

While ``lane_rst_n`` is low, each lane controller must:

- hold ``rxP_valid`` low and set its count of credits received from the core to 0 on every VC
- forget the frame it was sending to the core on each VC, and drop the rest of that frame, up to and including its end word, because the core has dropped its start
- hold ``txP_credit`` low and set its count of credits given to the core to 0 on every VC
- end the frame it was receiving from the core on each VC, if any, with an EEP on its link, because the rest of that frame will not come

From edge r:

- The core drives its first initial credit pulse on each ``rxP_credit[v]`` at edge r, and one per cycle after that until each VC has 12. The lane controller samples the first at edge r+1.
- The lane controller may drive its first ``txP_credit`` pulse at edge r+1. It gives one credit for each word of space that it has free on the VC, and never more than 255 outstanding, because the core's counter saturates there. The core counts every pulse from then on.
- The first word that either side sends on a VC is the header of a new frame.

Test modes
----------

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are 1, and the nine chains shift from ``scan_in[i]`` to ``scan_out[i]`` on ``clk`` (chains 0 to 7) or ``reg_clk`` (chain 8) at up to 25 MHz. In capture mode ``test_mode`` is 1 and ``scan_en`` is free. With ``test_mode`` at 1 the synchronized resets follow the reset pins directly, and every clock gate is open while ``scan_en`` is 1. In shift and capture the tester must drive ``clk`` and ``reg_clk`` in phase from one 40 ns timing generator, because ``scan_en`` reaches the chains of both clocks. The tester drives ``scan_en`` against ``clk``: its budget counts from the mean clock arrival at the ``clk`` registers, like the other scan pins of chains 0 to 7, and reaches chain 8 through the related test clocks. The layout flow, whose clocks are the asynchronous functional ones, gives ``scan_en`` a second budget against ``reg_clk`` for chain 8 alone.
