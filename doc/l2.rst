L2 slice test block
===================

The L2 slice is the second full-size test case of anahuac-pwr. It is a non-coherent, write-back, write-allocate cache slice between an L1 request port and a memory port, on one clock (``clk_req``) with one mode (``func``). It holds 8 KB in 8 ways of 64 sets with 16-byte lines. Every way has one ``fakeram7_64x21`` macro for its tags and one ``fakeram7_256x32`` macro for its data, so the slice holds 16 macros. Valid, dirty and replacement state live in flops. The RTL is in ``blocks/l2/rtl`` (top ``l2_top``) and the testbench in ``blocks/l2/tb``.

The slice serves one request at a time, in order. A hit is answered from the arrays. A miss first writes back a dirty victim, then reads the line from memory, and only then answers. At most one miss is open, so no two requests are ever open on one line and responses come in request order. A request that arrives meanwhile waits at the port with ``req_ready`` low.

Ports
-----

Both interfaces transfer when valid and ready are high at a rising edge of ``clk_req``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk_req``
     - in
     - 1
     - clock of the whole slice
   * - ``rst_req_n``
     - in
     - 1
     - reset, active low, asserted asynchronously
   * - ``req_valid``
     - in
     - 1
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - the request is taken in this cycle; low in reset and while a request is served
   * - ``req_write``
     - in
     - 1
     - 1 for a write
   * - ``req_addr``
     - in
     - 31
     - byte address, word aligned (bits 1 and 0 are ignored)
   * - ``req_wdata``
     - in
     - 32
     - write data, in byte lanes
   * - ``req_wstrb``
     - in
     - 4
     - byte enables of a write
   * - ``resp_valid``
     - out
     - 1
     - a response is offered
   * - ``resp_ready``
     - in
     - 1
     - the response is taken in this cycle
   * - ``resp_rdata``
     - out
     - 32
     - for a read the word at the address, for a write the word as it stands after the write
   * - ``mem_req_valid``
     - out
     - 1
     - a memory request is offered
   * - ``mem_req_ready``
     - in
     - 1
     - the memory request is taken in this cycle
   * - ``mem_req_write``
     - out
     - 1
     - 1 for a write beat, 0 for a line read
   * - ``mem_req_addr``
     - out
     - 27
     - line address (byte address bits 30 to 4)
   * - ``mem_req_beat``
     - out
     - 2
     - word of the line carried by a write beat
   * - ``mem_req_wdata``
     - out
     - 32
     - data of a write beat
   * - ``mem_resp_valid``
     - in
     - 1
     - a read beat is offered
   * - ``mem_resp_ready``
     - out
     - 1
     - low in reset, high otherwise
   * - ``mem_resp_rdata``
     - in
     - 32
     - data of a read beat
   * - ``mem_idle``
     - in
     - 1
     - high exactly when the memory owes no read beat

There is no ``resp_error``, because the arrays carry no check bits (see Sizes).

Sizes
-----

The sizes follow from the macros that have a LEF and a Liberty in the platform and from the memory port.

- Line. The memory port moves a line in four beats of 32 bits, so a line is 16 bytes and the offset takes address bits 3 to 0.
- Sets. The tag macros are 64 words deep, so there are 64 sets, indexed by address bits 9 to 4.
- Tag. A 31-bit address leaves 31 - 6 - 4 = 21 bits (bits 30 to 10), which is exactly the width of ``fakeram7_64x21``. Valid and dirty bits are in flops, so the macro needs no room for them.
- Data. One way holds 64 sets of four words, 256 words of 32 bits, which is one ``fakeram7_256x32``. A word is addressed by the set and the word of the line (address bits 9 to 2).
- Ways. We use 8 ways, a common associativity for an L2, so the slice holds 8 KB. Every way adds one tag and one data macro (413 um²), so the way count sets the macro area below.
- Check bits. None. The only data sizes with spare bits (``256x34``) leave two bits a word, which can detect but never correct an error, and would add 7% to the macro area, which is already above its limit.
- Replacement state. A pseudo-LRU tree of 7 bits for each set.

The flops of the line state come to 64 x (8 + 8 + 7) = 1,472.

.. list-table:: Macro area (um², from the LEF sizes)
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area
   * - ``fakeram7_64x21``
     - 5.51 x 11.2
     - 8
     - 494
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 8
     - 2,809
   * - total
     -
     - 16
     - 3,303

The stock flow's start (runs/l2/start) has 13,669 standard cells of 1,856 um² on a core of 10,498 um², so the macros take 30.5% of the core and the cells and macros together 48.2%. The core is sized by the macros rather than by a utilization (see Floorplan), because each of the sixteen pin edges needs a channel for the logic that meets it.

Two targets of the test block are missed. The first is the size, 13,669 cells against about 25,000. A way brings one tag and one data macro (413 um²) and about 1,700 final cells of line state and set multiplexers, and the line is already the smallest that fills a data macro, so cells and macros grow together with the ways or the sets. Sixteen ways would reach about 25,000 cells, with 32 macros. The second is the utilization, 48% against about 65%. At 65% the core would be about 7,800 um², some 88 um on a side, and the sixteen macros with a channel at each pin edge need 77.4 x 114.4 um before any room for the logic between the tiers. We keep 8 ways, a usual L2 associativity, and both misses stand in the known issues.

Floorplan
---------

The flow places the macros with a script of the block's own (``blocks/l2/flow/macro_place.tcl``). Each way's data macro stands with its tag macro above it (bottom tier) or below it (top tier). Two ways stand back to back, the left one in R0 and the right one in MY, so that every macro's pins (left edge, M4) face a 12 um channel. A tier holds two such pairs, which makes it 12 + 2 x (2 x 8.36 + 4 + 12) = 77.4 um wide and 42 + 4 + 11.2 = 57.2 um tall. The core is 78 x 135 um, so 20 um lie between the tiers for the control logic. Pins stay off the top and bottom edges. The clock is 800 ps, set by the rule of the test blocks (runs/l2/period.md), and both ports leave 40% of the cycle to the slice (``blocks/l2/sdc/func.sdc``).

Operation
---------

A request is registered when it is taken. In the next cycle (``LOOKUP``) every tag macro and every data macro reads the request's set, the data macros at the request's word, and the set's valid, dirty and replacement flops are registered. In the cycle after (``COMPARE``) the tags are compared, the victim is chosen from the registered flags beside the compare, and the hit way's word is registered. The response register is loaded in the next cycle (``RESPOND``), and ``resp_valid`` rises at the edge that ends it.

- A read hit raises ``resp_valid`` on the third rising edge after the take, so its response can be taken on the fourth, which is also the first edge at which the next request can be taken. A write hit answers one cycle later. The slice serves a read hit every four cycles.
- A write hit writes the merged word into its way one cycle later. The macros have no write mask, so the bytes that ``req_wstrb`` leaves out are taken from the word read at lookup.
- A miss marks the victim invalid at once. A dirty victim's four words are read into a line buffer (five cycles) and written back as beats 0 to 3. The line read follows. Each read beat is registered and written into the victim's data macro in the next cycle, with the request's bytes merged into its own word for a write. The tag is written with the last word, and the line becomes valid, dirty for a write and clean for a read.
- ``resp_valid`` stays high until ``resp_ready``. A request can be taken while its predecessor's response still waits, but its own response waits until the port is free.

Our macro models (``blocks/l2/rtl/ram``) are those of the core. A write replaces the word, and ``rd_out`` keeps its value during a write and while ``ce_in`` is low. The slice uses ``rd_out`` only in the cycle after a read.

Macro inputs come only from flops, and macro outputs reach only flops (the hit word, the line buffer and the victim's tag), so no path runs from a macro through the compare to a port or back into a macro in one cycle. No input port reaches a macro pin in the same cycle.

Replacement
-----------

The victim is the invalid way with the lowest index, if the set has one. Otherwise it is the way that the set's pseudo-LRU tree points to. Node n of the tree has children 2n + 1 and 2n + 2, and a node bit of 1 points to the upper half. A hit and a fill each set the nodes on the way's path to point away from it.

Memory port
-----------

The slice offers either a write beat or a line read, one at a time, and holds every field until the memory takes it.

- A writeback is four write beats of one line, beat 0 first. The memory keeps the line only when it has taken beat 3, and it drops an unfinished burst when a read or another beat 0 arrives.
- A line read is one request, answered by four beats in word order. The slice has at most one read open, and ``mem_resp_ready`` is high whenever the slice is out of reset. A beat that arrives while the slice has no read of its own open is taken and dropped.
- The slice registers ``mem_idle``. After a reset no read is offered until ``mem_idle`` has been seen high, so every beat still owed from before the reset has been dropped before the slice's own read is taken.

These rules are checked by a Murphi model of the memory port with reset (``make model``), at two lines, two values and a memory that holds two reads.

Reset
-----

``rst_req_n`` is asserted asynchronously and released on the second rising edge of ``clk_req`` by a two-flop synchronizer (``reset_sync``). The synchronized reset clears every flop of the slice, including every valid, dirty and replacement bit, so after any reset every line is invalid. Dirty lines are not written back, and their data is lost.

What is seen at the ports:

- While ``rst_req_n`` is low, ``req_ready``, ``resp_valid``, ``mem_req_valid`` and ``mem_resp_ready`` are low.
- ``req_ready`` and ``mem_resp_ready`` rise on the third rising edge after ``rst_req_n`` is released, so a request offered from the first cycle after the release is taken on the fourth edge.
- A request that was taken but not answered gets no response, and a response that was offered but not taken is dropped.

An open memory transfer ends as follows:

- A memory request that was offered but not taken is withdrawn. This is the only case in which ``mem_req_valid`` falls without a transfer.
- A writeback cut between its beats is never finished. The memory drops the unfinished burst when the next read or beat 0 arrives, so its copy of the line keeps its old value.
- A line read that was taken is still answered by the memory. Its beats are taken and dropped, since the slice has no read open.
- The first miss after the reset waits for ``mem_idle`` before its read goes out, so it never takes a stale beat as its own.

Testbench
---------

``l2_tb`` runs the slice against a memory model and a reference cache, both on ``clk_req``. The memory model follows the memory port rules. It has no reset, so beats owed before a slice reset are sent after it, and it drives ``mem_idle`` from its count of owed beats. It stalls ``mem_req_ready`` and ``resp_ready`` in random stretches and leaves random gaps between read beats. Requests come from four sets and twelve tags, so lines are evicted often, with one in sixteen to a random far line. Four in ten are writes, and one write in four has random strobes.

The reference cache is written from the rules of this document. It predicts every response, every memory request (the victim's writeback beats with their data, then the line read), the victim of every miss, and what memory holds after each finished writeback. The testbench checks:

- every response and every memory request against the prediction;
- that no port is open while ``rst_req_n`` is low, and that ``mem_resp_ready`` is high from the third edge after the release;
- that a request and a response are held until taken;
- that write beats come in order, and that a line read is never offered while the memory owes beats;
- that the request offered at a release is taken on the fourth edge;
- at the end, that memory holds what the reference says.

Resets fall and rise in mid-cycle, and each is followed by a new request from the first cycle after the release. Each run ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=traffic``
     - 6,000 requests with no reset: hits, misses, dirty writebacks and back-pressure at both ports
   * - ``+test=traffic +seed=2``
     - the same with another pattern
   * - ``+test=resets``, seeds 1 to 3
     - six rounds of a reset at each of these points: in mid-miss before any memory request, between writeback beats, between a line read and its first beat (the beats are held until the first miss after the reset is waiting), between read beats, in mid-traffic, and twice in a row; the run fails unless every point was reached and a stale beat was dropped while the first miss after a reset waited
   * - ``+test=random_resets``, seeds 1 and 2
     - resets at random times in traffic

``make bench-l2`` builds the testbench with Verilator and runs all seven in about 20 seconds. ``+requests`` sets the number of requests and ``+period_ns`` the clock period.

Each of these faults in a copy of ``l2_top`` made the reset runs fail: ignoring ``mem_idle`` after reset, keeping the valid bits through reset, offering ``req_ready`` in reset, leaving the replacement state untouched by hits, and not marking a line dirty on a write hit.

Size and timing
---------------

We ran ORFS synthesis alone (``SYNTH_HDL_FRONTEND = slang``, LVT, RVT and SLVT, adders left to ABC, ``ABC_CLOCK_PERIOD_IN_PS`` of 1200) with the macros as black boxes.

.. list-table::
   :header-rows: 1

   * - configuration
     - standard cells
     - flops
     - cell area (um²)
   * - 4 ways
     - 6,173
     - 1,044
     -
   * - 8 ways (``l2_top``)
     - 10,632
     - 1,830
     - 1,589
   * - 16 ways
     - 20,108
     - 3,364
     - 

The 4-way and 16-way rows set ``WAYS`` at the top. The flops are 1,472 of line state, the line buffer, and the request, response and control registers. The line state and its set multiplexers make up most of the cells, so the count follows the way count. The stock flow took the 8-way slice from 10,632 to 13,669 cells (runs/l2/start).

A timing report of the synthesized netlist at the slow corner, with no wire and the reset network excluded, gives 613 ps for the longest path (from the set index through the replacement bits to a replacement flop). After the flow the start's slow setup WNS is 52.45 ps at 800 ps.
