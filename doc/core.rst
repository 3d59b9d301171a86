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
     - byte address of the access (a byte or halfword access gives its own address)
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

Each side runs a four-phase handshake (``link_handshake``). Leaving reset, a side raises its request and holds it until the other side acknowledges. A side that sees the request drops its ``link_up`` flag and raises its acknowledge in the same cycle. The request then falls, the acknowledge follows it, and only then does the side take up traffic again. ``link_up`` is set only when a side's own handshake is done and no request from the other side is seen. While it is low, the side offers nothing and accepts nothing, and its halves of both FIFOs read as empty and full. Because a request is held until it is acknowledged, a reset pulse shorter than a cycle of the other clock is never missed.

The FIFO pointers have no reset of their own, so a reset leaves them where they were while the other side may still read them. A side returns its pointers to zero only while its own ``link_up`` is low and it sees the other side's request or acknowledge. The other side's ``link_up`` is then low as well, and it comes up again only after the pointers' zero has passed its synchronizers.

What is seen at the ports:

- While ``rst_bus_n`` is low, ``bus_req_valid`` and ``bus_rsp_ready`` are low. They stay low until the handshake in both directions has ended.
- After ``rst_core_n`` falls, ``bus_req_valid`` and ``bus_rsp_ready`` fall within three ``clk_bus`` cycles and stay low until the handshake has ended. ``bus_req_valid`` may fall with no transfer only in this case.
- Requests still in the request FIFO when the bus side's ``link_up`` falls are dropped.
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
- A division, and a multiply on the iterative unit, holds execute for 35 cycles, 34 more than a one-cycle instruction. Division by zero and overflow give the RISC-V results.
- Branches are predicted in decode by a table of two-bit counters indexed by the PC, and JAL is always taken there. Branches and JALR are resolved in execute. A taken prediction costs one bubble, and a misprediction two.
- Traps, ``mret`` and halts are taken in the memory stage.
- ``ecall`` and ``ebreak`` halt the core once every posted write has its response. An error response to a posted write also halts the core. Requests already handed to the bridge, and a cache miss already begun, still go out. Only a core reset leaves the halt.
- ``fence``, ``fence.i`` and ``wfi`` execute as no-ops. ``fence.i`` does not make the instruction cache coherent, so code written by the core itself must reach memory and its line must be evicted before it is run. There is no interrupt and no privilege mode other than machine mode.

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

Any other CSR, or a write to a read-only one, is an illegal instruction. ``minstret`` counts retired instructions as RISC-V defines, so a read gives the count of the instructions before it, and the instruction that writes it is not counted. An instruction that reads or writes it waits in execute until the instruction ahead has left the memory stage.

.. list-table:: Trap causes
   :header-rows: 1

   * - ``mcause``
     - cause
   * - 0
     - JAL, JALR or taken branch to a target that is not word aligned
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
- The replacement is a tree pseudo-LRU for each set. An invalid way is filled first, the lowest if there are several. Node n of the tree has children 2n + 1 and 2n + 2, and a node bit of 1 points to the upper half. A fetch or load hit, a store hit and the last beat of a cached refill, failed or not, set the nodes on the way's path to point away from it. Uncached accesses leave the tree alone, and a core reset clears every node.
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

A burst has a 16-byte aligned address in the cached range. A slave that fails one beat of a burst must still send all four. The bridge has one transfer on the bus at a time, and ``bus_rsp_ready`` is high only while a transfer is outstanding. Writes are posted. A write is handed to the bridge while the request FIFO has room and fewer than 7 writes await their responses. The bridge serves the data cache before the instruction cache. A fetch on a path that is later flushed is still sent to the bus, at any address that a fetched jump or branch leads to, uncached ones included.

Testbench
---------

``core_tb`` runs the design as ``dut`` against a memory model on ``clk_bus``. The model stalls requests and beats at random and fails every access at 0x8000_0000 and above, and the second beat of the line at 0x7_FF00. The program images are written by ``make_program.tcl``, which also computes the expected results, and the build compares them with the committed ones. Each run ends with the program's ``ebreak``, after which the testbench compares memory with the expected words and the trap causes that the program logs. ``make bench-core`` and ``make bench-core-small`` build and run both tops (``CORE_SMALL`` selects the reduced one).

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
   * - ``+test=counters``
     - ``csrw minstret`` followed by reads of ``minstret`` and ``instret``, with cold caches, after a taken branch and behind a load miss; each read gives the count of the instructions before it, and the written value is what the next instruction reads
   * - ``+test=replacement``
     - loads of lines 2, 2, 3, 1, 4, 4 of one set, an uncached load that maps to the set, then lines 5, 3, 2, 4; the load of line 2 must miss (not run on the reduced core, which has no data cache)
   * - ``+test=jumps``
     - JALR, JAL and taken branches to targets with bit 1 set trap with ``mcause`` 0 at the jump and write no ``rd``; a JALR target with only bit 0 set and a branch that is not taken do not trap
   * - ``+test=core_reset_idle``
     - ``rst_core_n`` with the bridge idle, repeated until the request FIFO has stood at each of its eight positions; the first request after each reset is the fetch of the reset vector
   * - ``+test=bus_reset_load``, ``bus_reset_refill``, ``bus_reset_fetch``, ``bus_reset_write``
     - ``rst_bus_n`` with the slave holding the response of an uncached load, a data refill, an instruction refill or a posted write, at every response FIFO position; a cut read ends in its access fault on that instruction and is read again, a refill leaves its line invalid, and every reset that loses a write gives one ``mcause`` 7

The clock periods come from ``+period_ns`` (core), ``+bus_period_ns`` (default 1.7) and ``+debug_period_ns`` (default 4.0). The reset runs go twice, with ``clk_core`` at 1.2 ns and ``clk_bus`` at 2.4 ns, and with ``clk_bus`` at 0.7 ns.

Netlist drop
------------

The drop is a revision of the core's RTL that adds a branch target buffer (BTB) to fetch. In release 1 every taken branch and every JAL is redirected from decode, which costs a bubble, and every JALR is redirected from execute, which costs two. With the BTB, fetch follows a hit in the same cycle, and decode and execute still check every prediction and correct it. The change moves logic on the next-PC path, which is among the core clock's critical paths: the BTB lookup feeds the fetch mux that addresses the instruction cache macros, decode checks the fetched target before its own redirect, and execute checks the JALR target before its redirect. Clocks, modes, ports and the 12 RAMs are those of release 1. The drop's SDC files differ in the period alone, and its macro placement also keeps every RAM on the power grid's straps.

Branch target buffer
~~~~~~~~~~~~~~~~~~~~

The BTB has 16 direct-mapped entries in flops, selected by PC bits 5 to 2. ``BTB_ENTRIES`` sets the count (a power of two of at least 2, or 0 for none) and defaults to 16 in both ``core_top`` and ``core_pipeline``.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - contents
   * - valid
     - 1
     - cleared by a core reset, and by an update whose target cannot be held
   * - tag
     - 6
     - the 6 PC bits just above the index (bits 11 to 6)
   * - target
     - 12
     - target bits 13 to 2; bits 31 to 14 are taken from the fetch PC
   * - taken
     - 1
     - 1 for JAL and JALR, and for a branch the direction that its history counter predicts after the update

A fetch hits when the entry is valid and its tag matches, and it is redirected to the entry's target when the taken bit is also set. Because the tag is partial, two transfers whose PCs differ by a multiple of 4 KB share an entry and a tag. Such a hit is an ordinary misprediction, and a fetch that follows it reaches the bus like any fetch on a flushed path, at an address that no fetched jump or branch names.

Execute updates the table when an instruction leaves it. A taken branch, JAL or JALR allocates its entry. An instruction that hit at fetch always rewrites its entry, so a branch that has stopped being taken loses its taken bit once its counter turns, and an instruction that is no transfer clears the entry that it hit. A target outside the 16 KB region of its own PC, or a JALR target that is not word aligned, clears the entry. Near targets (a loop, a local call and its return) are therefore predicted, and far calls and their returns are left to decode and execute as in release 1. The update is registered and written in the next cycle, so that the branch compare and the JALR adder do not reach the table's write enables.

Checks and corrections
~~~~~~~~~~~~~~~~~~~~~~

While an instruction waits in decode, ``fetch_pc`` holds the address that fetch went to after it, so decode compares its own next PC with ``fetch_pc`` and keeps no copy of the predicted target. A redirected branch counts as predicted taken in decode even if its history counter disagrees.

.. list-table::
   :header-rows: 1

   * - instruction fetched with a BTB redirect
     - check
     - when wrong
   * - JAL, or a branch
     - decode compares PC plus immediate with ``fetch_pc``
     - decode redirects to the decoded target (one bubble)
   * - JALR
     - execute compares rs1 plus immediate, bit 0 cleared, with the target that fetch used
     - execute redirects to the computed target (two bubbles)
   * - any other instruction
     - decode
     - decode redirects to PC + 4 (one bubble)
   * - a branch that resolves not taken
     - execute, as in release 1
     - execute redirects to PC + 4 (two bubbles)

A fetch with no redirect is predicted as in release 1. Both target compares test whether a + b equals the target from the carries that the sum needs at each bit, without a carry chain, because an adder followed by a 32-bit compare would lengthen the redirect paths.

Size and speed
~~~~~~~~~~~~~~

We ran ORFS synthesis alone on both file lists with the release-1 settings. The counts are of the RTL at commit ce0ea4e, and the 32-entry row of an earlier version of the drop.

.. list-table::
   :header-rows: 1

   * - configuration
     - standard cells
     - flops
     - cell area (um²)
   * - release 1
     - 30,011
     - 2,999
     - 6,167
   * - drop, 16 entries
     - 32,329
     - 3,348
     - 6,469
   * - drop, 32 entries, earlier version
     - 34,590
     - 3,669
     - 6,741

The counts leave out the 12 macros. Our first version had 32 entries and grew the core by 15%, so we halved the table, which leaves a growth of 7.7%. The bench programs are small, and a 32-entry build of the final RTL made the same corrections in the drop's program, with the same result.

The bench reports the cycles from the core reset to the halt (``FIGURE cycles``) at the default periods. The release-1 program takes 5,512 cycles on release 1 and 5,406 on the drop. The drop's program takes 6,963 on the drop and 7,234 on release 1, where we ran it with the release-1 bench and ``+image=drop``.

Bench of the drop
~~~~~~~~~~~~~~~~~

``make bench-core-drop`` builds ``core_tb`` from the drop's file list with ``btb_monitor`` bound into ``core_pipeline``, and runs the release-1 runs and then the drop's program. ``+image=drop`` loads ``program_drop.hex`` and ``expected_drop.hex`` in place of the release-1 images. ``make_program_drop.tcl`` writes both images, and the build compares them with the committed ones. Its program is the release-1 program followed by these tests, each of which stores a result that the generator computes:

- a loop of 40 passes with a branch that alternates and a forward JAL;
- a branch that is taken in its first 12 passes and falls through in the next 12;
- 16 indirect calls through one JALR, to one function for eight calls and then to two functions in turn, with returns that always go back to the same place;
- a branch and a JAL paired with a branch and an ``addi`` 8 KB away, so that each hits the other's entry with the wrong target. The steps of this loop do not commute, so any pass down a wrong path changes its result.

``btb_monitor`` is a model of the table. It takes the table's updates as the design writes them and checks every cycle that the design's hit, taken bit and target for ``fetch_pc`` are the model's. At the halt it prints its counts as ``FIGURE btb_*`` lines. Every run must have fetch redirects from the BTB. With ``+btb_cases`` a run must also have a decode correction of a BTB redirect, a JALR corrected in execute, a JALR whose BTB target was right, and a BTB branch that fell through, and ``+test=core_reset`` must find live entries when the core reset comes. In ``+test=jumps`` it must see a JALR whose target is not word aligned come through a taken entry and clear it.

.. list-table::
   :header-rows: 1

   * - run
     - what it adds
   * - the release-1 runs
     - the release-1 program and its checks on the drop, with the model check
   * - ``+test=program +image=drop +btb_cases``
     - the tests above and every count
   * - the same with ``+seed=2``
     - another stall pattern
   * - ``+test=core_reset +image=drop +btb_cases``
     - a core reset in the copy loop with two live entries, after which the table is empty and the program completes
   * - ``+test=bus_reset +image=drop +btb_cases``
     - a bus reset in the copy loop; the entries stay and the program restarts from its handler and completes
   * - ``+test=debug +image=drop +btb_cases``
     - the drop's program on ``dbg_clk``

We checked that the bench fails on three faulty drops. A BTB that ignores its tag fails every run at the model check (``BTB at 00000448 predicts taken 1, model 0``). A decode that keeps every BTB target fails the drop's program on the aliased result (``word at 0000134c is 000007bc, expected 00000a29``). An execute that keeps every predicted JALR target fails at the count of JALR corrections.

Files
~~~~~

The release-1 files stay as they are, so the release-1 core and its start build from them alone. The drop's files replace release-1 files of the same name.

.. list-table::
   :header-rows: 1

   * - part
     - release 1
     - drop
   * - RTL
     - ``blocks/core/rtl/*.sv``
     - ``blocks/core/rtl_drop/core_pipeline.sv`` and ``core_top.sv``, with every other file from ``blocks/core/rtl``
   * - flow settings
     - ``blocks/core/flow/config.mk``
     - ``blocks/core/flow_drop/config.mk``, which includes the release-1 settings and sets ``VERILOG_FILES``, ``DESIGN_NICKNAME`` (``core_drop``), ``SDC_FILE``, ``ABC_CLOCK_PERIOD_IN_PS`` and ``MACRO_PLACEMENT_TCL``
   * - SDC, hooks
     - ``blocks/core/sdc``, ``blocks/core/flow``
     - ``blocks/core/sdc_drop``, ``blocks/core/flow_drop/macro_place.tcl``, and the other hooks in ``blocks/core/flow``
   * - bench
     - ``bench.mk``, ``core_tb.sv``, ``make_program.tcl`` and its images
     - ``bench_drop.mk``, ``core_tb.sv`` with ``btb_monitor.sv``, ``make_program_drop.tcl`` and its images

``run_flow.sh`` copies only ``rtl``, ``sdc`` and ``flow`` into its run folder and fingerprints only those, so a flow run of the drop must also copy and fingerprint ``rtl_drop`` and ``flow_drop``.
