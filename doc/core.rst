Core test block
===============

The core is the full-size test case of anahuac-pwr. It is an in-order RV32IM pipeline with an instruction cache and a data cache, and it reaches memory over a bus on its own clock. Its RTL is in ``blocks/core/rtl`` and its testbench in ``blocks/core/tb``. Two tops share the RTL: ``core_top`` is the full configuration and ``core_small`` the reduced one that CI runs through the flow.

Ports
-----

Both tops have the same ports. Every bus signal belongs to ``clk_bus``.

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
   * - ``bus_req_valid``
     - out
     - 1
     - a request is offered
   * - ``bus_req_ready``
     - in
     - 1
     - the request is taken in this cycle
   * - ``bus_req_addr``
     - out
     - 32
     - byte address
   * - ``bus_req_write``
     - out
     - 1
     - 1 for a write
   * - ``bus_req_burst``
     - out
     - 1
     - 1 for a four-beat read of a 16-byte line
   * - ``bus_req_wdata``
     - out
     - 32
     - write data, in byte lanes
   * - ``bus_req_wstrb``
     - out
     - 4
     - byte enables of a write
   * - ``bus_rsp_valid``
     - in
     - 1
     - a response beat is offered
   * - ``bus_rsp_ready``
     - out
     - 1
     - the beat is taken in this cycle
   * - ``bus_rsp_rdata``
     - in
     - 32
     - read data
   * - ``bus_rsp_error``
     - in
     - 1
     - the beat failed
   * - ``bus_rsp_last``
     - in
     - 1
     - last beat of the response
   * - ``core_halted``
     - out
     - 1
     - registered on the core clock; the core has stopped

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - ``core_top``
     - ``core_small``
     - meaning
   * - ``INSTRUCTION_WAYS``
     - 2
     - 1
     - ways of the instruction cache
   * - ``DATA_WAYS``
     - 4
     - 0
     - ways of the data cache; 0 sends every data access over the bus
   * - ``REGISTERS``
     - 32
     - 16
     - 16 gives the RV32E register file, and instructions naming x16 to x31 are illegal
   * - ``MULTIPLIER_PIPELINED``
     - 1
     - 0
     - two-stage multiplier, or the iterative unit that also divides
   * - ``PREDICTOR_ENTRIES``
     - 64
     - 0
     - two-bit counters of the branch history table; 0 predicts not taken
   * - ``FIFO_DEPTH_LOG2``
     - 2
     - 2
     - depth of each bus FIFO is 4
   * - ``RESET_VECTOR``
     - 0
     - 0
     - first fetch address

The full configuration holds 12 macros (each way has one ``fakeram7_256x32`` for data and one ``fakeram7_64x21`` for tags). The reduced one holds 2.

Clocks and resets
-----------------

A 2:1 clock mux (``clock_mux``) selects ``clk_core`` or ``dbg_clk`` for the whole core domain. ``dbg_sel`` is static. It may change only while reset is asserted and both clocks are stopped. The mux is the only cell on the clock path. The bus domain runs on ``clk_bus`` alone.

Each domain has its own reset. It is asserted asynchronously and released on the second rising edge of the domain's clock by a two-flop synchronizer (``reset_sync``). Only these crossings join the domains:

- the request FIFO and the response FIFO, with Gray-coded pointers through two-flop synchronizers;
- the reset handshake below, two level signals each way through two-flop synchronizers.

Reset of one domain alone
-------------------------

If only the bus side were reset, its FIFO read pointer would return to 0 while the core's write pointer stayed, and old requests would be replayed. We prevent this with one rule. A reset of either domain clears both sides of both FIFOs, and no port moves until both sides are clear.

Each side runs a four-phase handshake (``link_handshake``). Leaving reset, a side raises its request and holds it until the other side acknowledges. A side acknowledges only while it holds its own half of both FIFOs at zero. The request then falls, the acknowledge follows it, and only then does the side take up traffic again. Each side has a ``link_up`` flag that is set only when its own handshake is done and no request from the other side is seen. While ``link_up`` is low, the side holds its FIFO pointers and pointer synchronizers at zero, offers nothing and accepts nothing. Because a request is held until it is acknowledged, a reset pulse shorter than a cycle of the other clock is never missed.

What is seen at the ports:

- While ``rst_bus_n`` is low, ``bus_req_valid`` and ``bus_rsp_ready`` are low. They stay low until the handshake in both directions has ended.
- After ``rst_core_n`` falls, ``bus_req_valid`` and ``bus_rsp_ready`` fall within three ``clk_bus`` cycles and stay low until the handshake has ended. ``bus_req_valid`` may fall with no transfer only in this case.
- Requests still in the request FIFO are dropped.
- A transfer that the bus had already taken when the link went down is completed on the bus once the link is up again. Its response beats are taken and dropped, and no new request is offered until its last beat.
- A slave on ``clk_bus`` must be reset with ``rst_bus_n``. After a bus reset the bridge expects no response for earlier requests.

What the core sees when the link goes down while it is running (a reset of the bus domain):

- A read that is waiting for its response ends with an error. A fetch becomes an instruction access fault (``mcause`` 1) and a load a load access fault (``mcause`` 5), taken precisely on that instruction. A fetch on a path that is later flushed leaves no trace.
- Posted writes that have no response yet may be lost. They raise a store access fault (``mcause`` 7) on the next instruction to reach the memory stage, unless a trap is taken first. Any trap clears this pending fault, so one link loss gives at most one trap.
- A bus access that has not yet been handed to the bridge waits until the link is up again. Cache hits go on.

A reset of the core domain restarts the core from ``RESET_VECTOR`` with both caches invalid.

Pipeline
--------

The pipeline has five stages: fetch, decode, execute, memory and write-back.

- Operands are read and forwarded in decode from execute, memory and write-back, so execute starts from registers. Loads and multiplies have their result only at the end of the memory stage, so an instruction that uses one waits in decode until the producer reaches write-back (two cycles at most).
- The multiplier computes two 17x33 partial products in execute and adds them in the memory stage.
- Division takes 34 cycles in execute. Division by zero and overflow give the RISC-V results.
- Branches are predicted in decode by a table of two-bit counters indexed by the PC, and JAL is always taken there. Branches and JALR are resolved in execute. A taken prediction costs one bubble, and a misprediction two.
- Traps, ``mret`` and halts are taken in the memory stage.
- ``ecall`` and ``ebreak`` halt the core once every posted write has its response. An error response to a posted write also halts the core. Only a core reset leaves the halt.
- ``fence`` and ``wfi`` execute as no-ops. There is no interrupt, no privilege mode other than machine mode, and no ``fence.i``, so code written by the core itself must reach memory and its line must be evicted before it is run.

.. list-table:: CSRs
   :header-rows: 1

   * - address
     - name
     - access
   * - 0x305
     - ``mtvec``
     - read and write, direct mode only
   * - 0x340
     - ``mscratch``
     - read and write
   * - 0x341
     - ``mepc``
     - read and write
   * - 0x342
     - ``mcause``
     - read and write, 4 bits
   * - 0xB00, 0xB80
     - ``mcycle``, ``mcycleh``
     - read and write
   * - 0xB02, 0xB82
     - ``minstret``, ``minstreth``
     - read and write
   * - 0xC00, 0xC80, 0xC02, 0xC82
     - ``cycle``, ``cycleh``, ``instret``, ``instreth``
     - read only

Any other CSR, or a write to a read-only one, is an illegal instruction.

.. list-table:: Trap causes
   :header-rows: 1

   * - ``mcause``
     - cause
   * - 1
     - error response to a fetch, or a fetch cut off by a bus reset
   * - 2
     - illegal instruction
   * - 4, 6
     - misaligned load, misaligned store
   * - 5
     - error response to a load, or a load cut off by a bus reset
   * - 7
     - posted writes lost in a bus reset

Caches
------

Both caches use the same module (``cache``). Each has 64 sets of 16-byte lines, and each way has one data macro of 256 words and one tag macro of 64 words. A tag word holds a valid bit and address bits 29 to 10. Addresses whose bits 31 and 30 are not both zero are uncached, and every such access is a single-word transfer.

- A lookup reads every way of a set in the cycle before the access reaches its stage. The tags are compared there and the hit way's word is selected.
- The replacement is a tree pseudo-LRU for each set, and an invalid way is filled first.
- A miss first writes the victim's tag as invalid, then sends a burst read. The four beats are written into the victim's data macro as they arrive, and the new tag is written with the last beat. If a beat had an error, the tag is left invalid and the access ends with the error. The set is then read again, so the access hits.
- After reset, every tag of every way is written as invalid, one set a cycle, before the first fetch.
- The data cache is write-through with no allocation on a write miss. A store hit writes the merged word into its way in the cycle that the store leaves the memory stage. A load or store that follows a store to a cached address waits one cycle for the macro port, hit or miss.

Our macro models (``blocks/core/rtl/ram``) read synchronously. A write replaces the word, and ``rd_out`` keeps its value during a write and while ``ce_in`` is low. The caches never read ``rd_out`` after a write without reading the macro again, so they do not depend on what a macro shows during a write.

Bus protocol
------------

Both channels transfer when valid and ready are high at a rising edge of ``clk_bus``. A request stays unchanged until it is taken, except after a core reset as described above. Every request gets a response, in request order:

.. list-table::
   :header-rows: 1

   * - request
     - response
   * - read, ``bus_req_burst`` = 0
     - one beat with ``bus_rsp_last`` = 1, the word that holds the address
   * - read, ``bus_req_burst`` = 1
     - four beats, the words of the aligned line in address order, ``bus_rsp_last`` on the fourth
   * - write
     - one beat with ``bus_rsp_last`` = 1; ``bus_rsp_rdata`` is ignored

A burst has a 16-byte aligned address in the cached range. A slave that fails one beat of a burst must still send all four. The bridge has one transfer on the bus at a time, and ``bus_rsp_ready`` is high only while a transfer is outstanding. Writes are posted. Up to 7 writes can await their responses, and the bridge serves the data cache before the instruction cache.

Testbench
---------

``core_tb`` runs the design as ``dut`` against a memory model on ``clk_bus``. The model stalls requests and beats at random and fails every access at 0x8000_0000 and above, and the second beat of the line at 0x7_FF00. The program image is written by ``make_program.tcl``, which also computes the expected results. Each run ends with the program's ``ebreak``, after which the testbench compares memory with the expected words and the trap causes that the program logs. ``make bench-core`` and ``make bench-core-small`` build and run both tops (``CORE_SMALL`` selects the reduced one).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``+test=program``
     - sort, checksum, every M instruction on edge operands, byte and halfword access, an illegal instruction, an uncached read, an error response and a failed refill; data and instruction lines that are refilled over another tag and must then hit with no bus read
   * - ``+test=program +seed=2``
     - the same with another stall pattern
   * - ``+test=core_reset``
     - ``rst_core_n`` alone, with a read held on the bus; the ports close, the held response is offered in the first bus cycle after the reset and dropped, the next request fetches the reset vector, and the program completes
   * - ``+test=bus_reset``
     - ``rst_bus_n`` alone, with a read held on the bus; the ports stay closed, a stray response offered from the first cycle after the reset is never taken, the load ends in a load access fault, and the program restarts from its handler and completes
   * - ``+test=debug``
     - ``dbg_sel`` = 1 with ``clk_core`` stopped; the program completes on ``dbg_clk``

The clock periods come from ``+period_ns`` (core), ``+bus_period_ns`` (default 1.7) and ``+debug_period_ns`` (default 4.0).
