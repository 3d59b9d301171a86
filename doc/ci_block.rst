CI test block
=============

The CI block is the small test case that runs through the stock flow and the whole anahuac-pwr chain inside CI. It has a three-stage datapath on the core clock behind one ``fakeram7_256x32`` macro, and its results reach a second, asynchronous clock (``clk_bus``) through a Gray-coded FIFO. The same static clock mux as on the core selects a slow debug clock onto the core domain, which gives the two modes ``func`` and ``debug``. The RTL is in ``blocks/ci/rtl``, the testbench in ``blocks/ci/tb`` and the flow settings in ``blocks/ci/flow``. After the stock flow the block holds about 3,000 standard cells at 65% utilization, 159 of them hold buffers.

Ports
-----

``cmd_*`` belong to the core domain and ``bus_*`` to ``clk_bus``. Both interfaces transfer when valid and ready are high at a rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``clk_bus``
     - in
     - 1
     - bus clock, asynchronous to ``clk_core`` and ``dbg_clk``
   * - ``dbg_clk``
     - in
     - 1
     - slow debug clock
   * - ``dbg_sel``
     - in
     - 1
     - static; 1 runs the core domain on ``dbg_clk``
   * - ``rst_core_n``
     - in
     - 1
     - core domain reset, active low
   * - ``rst_bus_n``
     - in
     - 1
     - bus domain reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - a command is offered; it must stay unchanged until taken
   * - ``cmd_ready``
     - out
     - 1
     - the command is taken in this cycle
   * - ``cmd_op``
     - in
     - 3
     - operation, see below
   * - ``cmd_addr``
     - in
     - 8
     - RAM word address
   * - ``cmd_data``
     - in
     - 32
     - operand, or the word to write
   * - ``bus_valid``
     - out
     - 1
     - a result is offered; it stays unchanged until taken, except at a bus reset
   * - ``bus_ready``
     - in
     - 1
     - the result is taken in this cycle
   * - ``bus_data``
     - out
     - 32
     - result

Operations
----------

Every operation except a write reads the word at ``cmd_addr`` (``A``) and gives one result, in command order. ``B`` is ``cmd_data``.

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - name
     - result
   * - 0
     - write
     - none; the RAM word becomes ``B``
   * - 1
     - read
     - ``A``
   * - 2
     - add
     - ``A + B``
   * - 3
     - subtract
     - ``A - B``
   * - 4
     - shift left
     - ``A << B[4:0]``
   * - 5
     - shift right arithmetic
     - ``A >>> B[4:0]``, signed
   * - 6
     - minimum
     - the smaller of ``A`` and ``B``, signed
   * - 7
     - multiply
     - ``A[7:0] * B[7:0]``, unsigned

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - ``MULTIPLY_WIDTH``
     - 8
     - operand bits of the multiplier; 0 removes it, and a multiply then gives 0
   * - ``FIFO_DEPTH_LOG2``
     - 2
     - the result FIFO holds 4 words (2 at least)

Registers
---------

The block has no register that software reads or writes. Its state is the following.

.. list-table::
   :header-rows: 1

   * - register
     - domain
     - reset
     - contents
   * - RAM (``pipeline.ram``)
     - core
     - none
     - 256 words of 32 bits; a reset leaves them as they were
   * - issue stage (``issue_*``)
     - core
     - valid cleared
     - the command taken; it drives the RAM
   * - operate stage (``operate_*``)
     - core
     - valid cleared
     - operation and operand, beside the RAM's read word
   * - result stage (``result_*``)
     - core
     - valid cleared
     - the result, waiting for room in the FIFO
   * - FIFO words (``result_fifo.storage``)
     - core
     - none
     - 4 words of 32 bits
   * - FIFO pointers
     - one each
     - cleared by the handshake
     - Gray and binary counts of 3 bits on each side
   * - link handshake (``core_link``, ``bus_link``)
     - one each
     - request set, others cleared
     - see below
   * - output register (``bus_valid``, ``bus_data``)
     - bus
     - valid cleared
     - the result offered on the bus

A stage moves when the next one is empty or moves in the same cycle. The RAM is enabled only when the issue stage moves, so the read word stays on ``rd_out`` while the operate stage waits. A write ends in the issue stage. The throughput is one command a cycle while ``bus_ready`` keeps up.

Our RAM model (``blocks/ci/rtl/ram``) reads synchronously. A write replaces the word, and ``rd_out`` keeps its value during a write and while ``ce_in`` is low. The block never reads ``rd_out`` after a write without reading the RAM again.

Clocks and resets
-----------------

A 2:1 clock mux (``clock_mux``) selects ``clk_core`` or ``dbg_clk`` for the whole core domain. ``dbg_sel`` may change only while both resets are asserted and both clocks are stopped. The bus domain runs on ``clk_bus`` alone.

Each domain has its own reset. It is asserted asynchronously and released on the second rising edge of the domain's clock by a two-flop synchronizer (``reset_sync``). ``cmd_ready`` is low while the core domain is in reset, and ``bus_valid`` is low while the bus domain is in reset. Only these signals cross between the domains:

- the FIFO pointers, in Gray code through two-flop synchronizers;
- the FIFO words, read only after the synchronized write pointer shows them;
- the handshake below, two level signals each way through two-flop synchronizers.

Reset of one domain alone
-------------------------

The FIFO pointers have no reset. An asynchronous reset of one side would move its pointer while the other side still reads it, and that side could then take stale words. Instead, each side runs a four-phase handshake (``link_control``), as on the core. Leaving reset, a side raises its request and holds it until the other side acknowledges. A side acknowledges once it has seen the request and taken its ``link_up`` flag down. A side holds its pointer at zero only while its own link is down and it sees the other side's request or acknowledge, so a pointer never moves while the other side reads it. When the request has fallen and the acknowledge has followed, both links come up with both pointers at zero. While its link is down, a side neither writes nor reads the FIFO. The handshake also brings both pointers to zero at power-up, when both resets are asserted together.

What is seen at the ports:

- A reset of the bus domain empties the FIFO and the output register, which loses at most 5 results. The datapath is not reset. Its results wait in the result stage and are delivered in order once the handshake has ended. Until the core side sees the request (three core cycles at most), it may still write results into the FIFO, and these are lost too.
- A reset of the core domain empties the datapath and the FIFO. Commands taken before it give no result, except results that the bus side takes from the FIFO before it sees the request. The word in the output register stays and is delivered. A write that was still in the issue stage may or may not reach the RAM.
- The first command after a core reset is taken at the third rising edge of the core clock after ``rst_core_n`` rises, if it is offered from the first.

Timing
------

The core period is 860 ps, the bus period 1,720 ps and the debug period 3,440 ps. The core period is set so that the stock flow ends with a func slow setup WNS of 5 to 10% of it (69.4 ps, 8.1%). ``blocks/ci/sdc`` holds one SDC for each mode and the flow's merged SDC, arranged as on the core. Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` with a hold false path: one bus period from the core domain to the bus domain, one core period to the pointer synchronizers and back from the bus domain. The block has no multicycle path and no false path within one clock. Half of each cycle is left to the logic outside the block at every port.

Testbench
---------

``ci_tb`` drives random commands on a few RAM words, so that results depend on earlier writes, and stalls ``bus_ready`` at random. A reference model computes every result when its command is taken, and each delivered word must be the next result owed. A reset may lose a run of results, at most 5 for a bus reset. Because equal results are common, the bench keeps every possible run as a hypothesis until the delivered words leave one. ``make bench-ci`` builds it with Verilator and runs the following. The clock periods come from ``+period_ns`` (default 0.8), ``+bus_period_ns`` (1.7) and ``+debug_period_ns`` (3.3).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=traffic`` (seeds 1 and 2)
     - 3,000 commands with random stalls; every result in order, none lost
   * - ``+test=core_reset`` (seeds 1 and 7)
     - 40 resets of the core domain alone in mid-traffic, every other one while the bus side drains a partly filled FIFO; ``cmd_ready`` is low for two edges after each release and takes the write offered since the first edge at the third; no stale word reaches the bus
   * - ``+test=bus_reset`` (seeds 1 and 2)
     - 40 resets of the bus domain alone with results waiting; ``bus_valid`` is low for two edges after each release while ``bus_ready`` is high from the first; at most 5 results lost, the datapath's results delivered
   * - ``+test=debug``
     - ``dbg_sel`` = 1 with ``clk_core`` stopped; the traffic run on ``dbg_clk``

Every run also checks that an offered result stays unchanged until it is taken. We showed each check failing once on a planted RTL fault: a subtract that adds, ``cmd_ready`` without the reset term, the FIFO read without the link flag, the output register dropping an untaken word, the RAM enabled while the operate stage waits, and a pointer cleared as soon as its own link falls (caught by the core reset seeds above).
