// In-order five-stage RV32IM pipeline with machine-mode traps, a branch history table and a branch target buffer.
module core_pipeline #(
  parameter int          REGISTERS            = 32,       // 16 gives the RV32E register file
  parameter bit          MULTIPLIER_PIPELINED = 1'b1,
  parameter int          PREDICTOR_ENTRIES    = 64,       // 0 predicts every branch not taken
  parameter int          BTB_ENTRIES          = 16,       // 0 leaves every redirect to decode and execute
  parameter logic [31:0] RESET_VECTOR         = 32'h0000_0000
) (
  input  logic        clock,
  input  logic        reset_n,

  // INSTRUCTION CACHE
  output logic        fetch_load,
  output logic [9:2]  fetch_load_address,
  output logic        fetch_valid,
  output logic [31:0] fetch_address,
  input  logic        fetch_done,
  input  logic        fetch_error,
  input  logic [31:0] fetch_instruction,

  // DATA CACHE
  output logic        memory_load,
  output logic [9:2]  memory_load_address,
  input  logic        memory_lookup_ready,
  output logic        memory_valid,
  output logic        memory_hold,
  output logic [31:0] memory_address,
  output logic        memory_write,
  output logic [31:0] memory_write_data,
  output logic [3:0]  memory_write_strobe,
  input  logic        memory_done,
  input  logic        memory_error,
  input  logic [31:0] memory_read_data,
  input  logic        memory_started,

  // BUS STATUS
  input  logic        writes_outstanding,
  input  logic        write_error,
  input  logic        writes_lost,

  output logic        halted
);

  localparam int INDEX_BITS = $clog2(REGISTERS);

  typedef enum logic [6:0] {
    OPCODE_LUI      = 7'b0110111,
    OPCODE_AUIPC    = 7'b0010111,
    OPCODE_JAL      = 7'b1101111,
    OPCODE_JALR     = 7'b1100111,
    OPCODE_BRANCH   = 7'b1100011,
    OPCODE_LOAD     = 7'b0000011,
    OPCODE_STORE    = 7'b0100011,
    OPCODE_OP_IMM   = 7'b0010011,
    OPCODE_OP       = 7'b0110011,
    OPCODE_MISC_MEM = 7'b0001111,
    OPCODE_SYSTEM   = 7'b1110011
  } opcode_t;

  localparam logic [3:0] CAUSE_FETCH_MISALIGNED = 4'd0;
  localparam logic [3:0] CAUSE_FETCH_FAULT      = 4'd1;
  localparam logic [3:0] CAUSE_ILLEGAL          = 4'd2;
  localparam logic [3:0] CAUSE_LOAD_MISALIGNED  = 4'd4;
  localparam logic [3:0] CAUSE_LOAD_FAULT       = 4'd5;
  localparam logic [3:0] CAUSE_STORE_MISALIGNED = 4'd6;
  localparam logic [3:0] CAUSE_STORE_FAULT      = 4'd7;

  typedef struct packed {
    logic        alternate;          // SUB, SRA
    logic [2:0]  alu_operation;      // funct3 of OP and OP-IMM, else add
    logic [2:0]  function3;
    logic        operand_a_pc;
    logic        operand_a_zero;
    logic        operand_b_immediate;
    logic        branch;
    logic        jump;
    logic        jump_register;
    logic        load;
    logic        store;
    logic        multiply;           // pipelined multiplier
    logic        iterative;          // divider, or multiplier when iterative
    logic        csr;
    logic [1:0]  csr_operation;      // 1 write, 2 set, 3 clear
    logic        csr_immediate;
    logic        csr_writes;
    logic        counter;            // minstret or instret, either half
    logic        mret;
    logic        halt;
    logic        write_rd;
    logic        exception;
    logic [3:0]  cause;
  } control_t;

  // PIPELINE REGISTERS
  logic        halt_request;
  logic [31:0] fetch_pc;

  logic        id_valid, id_fetch_error, id_btb_hit, id_btb_taken;
  logic [31:0] id_pc, id_instruction;

  logic        ex_valid, ex_predicted_taken, ex_btb_hit;
  control_t    ex_control;
  logic [31:0] ex_pc, ex_target, ex_immediate, ex_rs1_value, ex_rs2_value;
  logic [4:0]  ex_rd, ex_rs1;
  logic [11:0] ex_csr_address;

  logic        mem_valid, mem_load, mem_store, mem_unsigned, mem_multiply, mem_mret, mem_halt;
  logic        mem_write_rd, mem_exception, mem_counts;
  logic [3:0]  mem_cause;
  logic [1:0]  mem_size;
  logic [4:0]  mem_rd;
  logic [31:2] mem_pc;
  logic [31:0] mem_result, mem_address, mem_store_data;
  logic [3:0]  mem_strobe;

  logic        ex_advance, branch_taken;

  logic        wb_valid, wb_write_rd, wb_counts;
  logic [4:0]  wb_rd;
  logic [31:0] wb_value;

  logic        store_fault_pending;
  logic [31:2] mtvec, mepc;
  logic [31:0] mscratch;
  logic [3:0]  mcause;
  logic [63:0] mcycle, minstret;

  // DECODE
  wire [6:0]  opcode = id_instruction[6:0];
  wire [2:0]  funct3 = id_instruction[14:12];
  wire [6:0]  funct7 = id_instruction[31:25];
  wire [4:0]  rd     = id_instruction[11:7];
  wire [4:0]  rs1    = id_instruction[19:15];
  wire [4:0]  rs2    = id_instruction[24:20];
  wire [11:0] csr_address = id_instruction[31:20];

  wire [31:0] immediate_i = {{20{id_instruction[31]}}, id_instruction[31:20]};
  wire [31:0] immediate_s = {{20{id_instruction[31]}}, id_instruction[31:25], id_instruction[11:7]};
  wire [31:0] immediate_b = {{19{id_instruction[31]}}, id_instruction[31], id_instruction[7],
                             id_instruction[30:25], id_instruction[11:8], 1'b0};
  wire [31:0] immediate_u = {id_instruction[31:12], 12'd0};
  wire [31:0] immediate_j = {{11{id_instruction[31]}}, id_instruction[31], id_instruction[19:12],
                             id_instruction[20], id_instruction[30:21], 1'b0};

  control_t    control;
  logic        uses_rs1, uses_rs2, legal;
  logic [31:0] immediate;

  wire csr_known = csr_address inside {12'h305, 12'h340, 12'h341, 12'h342, 12'hB00, 12'hB80,
                                       12'hB02, 12'hB82, 12'hC00, 12'hC80, 12'hC02, 12'hC82};
  wire csr_writes = funct3[1:0] == 2'd1 || rs1 != 5'd0;

  always_comb begin
    control   = '0;
    uses_rs1  = 1'b0;
    uses_rs2  = 1'b0;
    legal     = 1'b0;
    immediate = immediate_i;

    control.function3 = funct3;
    control.write_rd  = rd != 5'd0;

    case (opcode_t'(opcode))
      OPCODE_LUI: begin
        legal                       = 1'b1;
        control.operand_a_zero      = 1'b1;
        control.operand_b_immediate = 1'b1;
        immediate                   = immediate_u;
      end

      OPCODE_AUIPC: begin
        legal                       = 1'b1;
        control.operand_a_pc        = 1'b1;
        control.operand_b_immediate = 1'b1;
        immediate                   = immediate_u;
      end

      OPCODE_JAL: begin
        legal        = 1'b1;
        control.jump = 1'b1;
        immediate    = immediate_j;
      end

      OPCODE_JALR: begin
        legal                       = funct3 == 3'd0;
        uses_rs1                    = 1'b1;
        control.jump_register       = 1'b1;
        control.operand_b_immediate = 1'b1;
      end

      OPCODE_BRANCH: begin
        legal            = funct3[2:1] != 2'b01;
        uses_rs1         = 1'b1;
        uses_rs2         = 1'b1;
        control.branch   = 1'b1;
        control.write_rd = 1'b0;
        immediate        = immediate_b;
      end

      OPCODE_LOAD: begin
        legal                       = funct3 inside {3'd0, 3'd1, 3'd2, 3'd4, 3'd5};
        uses_rs1                    = 1'b1;
        control.load                = 1'b1;
        control.operand_b_immediate = 1'b1;
      end

      OPCODE_STORE: begin
        legal                       = funct3 inside {3'd0, 3'd1, 3'd2};
        uses_rs1                    = 1'b1;
        uses_rs2                    = 1'b1;
        control.store               = 1'b1;
        control.operand_b_immediate = 1'b1;
        control.write_rd            = 1'b0;
        immediate                   = immediate_s;
      end

      OPCODE_OP_IMM: begin
        legal                       = funct3 == 3'd1 ? funct7 == 7'd0 :
                                      funct3 == 3'd5 ? funct7 inside {7'h00, 7'h20} : 1'b1;
        uses_rs1                    = 1'b1;
        control.operand_b_immediate = 1'b1;
        control.alu_operation       = funct3;
        control.alternate           = funct3 == 3'd5 && funct7[5];
      end

      OPCODE_OP: begin
        uses_rs1 = 1'b1;
        uses_rs2 = 1'b1;
        if (funct7 == 7'h01) begin
          legal             = 1'b1;
          control.multiply  = MULTIPLIER_PIPELINED && !funct3[2];
          control.iterative = !MULTIPLIER_PIPELINED || funct3[2];
        end else begin
          legal                 = funct7 == 7'h00 || (funct7 == 7'h20 && (funct3 == 3'd0 || funct3 == 3'd5));
          control.alu_operation = funct3;
          control.alternate     = funct7[5];
        end
      end

      OPCODE_MISC_MEM: begin
        legal            = funct3[2:1] == 2'b00;
        control.write_rd = 1'b0;
      end

      OPCODE_SYSTEM: begin
        control.write_rd = 1'b0;
        if (funct3 == 3'd0) begin
          legal        = rd == 5'd0 && rs1 == 5'd0 &&
                         csr_address inside {12'h000, 12'h001, 12'h302, 12'h105};
          control.halt = csr_address[11:1] == 11'd0;
          control.mret = csr_address == 12'h302;
        end else begin
          legal                 = funct3 != 3'd4 && csr_known && !(csr_address[11:10] == 2'b11 && csr_writes);
          uses_rs1              = !funct3[2];
          control.csr           = 1'b1;
          control.csr_operation = funct3[1:0];
          control.csr_immediate = funct3[2];
          control.csr_writes    = csr_writes;
          control.counter       = csr_address inside {12'hB02, 12'hB82, 12'hC02, 12'hC82};
          control.write_rd      = rd != 5'd0;
        end
      end

      default: ;
    endcase

    if (id_instruction[1:0] != 2'b11) legal = 1'b0;

    if (REGISTERS < 32 && ((uses_rs1 && rs1[4]) || (uses_rs2 && rs2[4]) || (control.write_rd && rd[4])))
      legal = 1'b0;

    if (id_fetch_error || !legal) begin
      control           = '0;
      control.exception = 1'b1;
      control.cause     = id_fetch_error ? CAUSE_FETCH_FAULT : CAUSE_ILLEGAL;
      uses_rs1          = 1'b0;
      uses_rs2          = 1'b0;
    end
  end

  // REGISTER FILE
  logic [31:0] register_file [1:REGISTERS-1];

  always_ff @(posedge clock)
    if (wb_valid && wb_write_rd && wb_rd[INDEX_BITS-1:0] != '0)
      register_file[wb_rd[INDEX_BITS-1:0]] <= wb_value;

  // FORWARDING
  // Loads and pipelined multiplies have no result before WB, so a consumer
  // waits in ID until the producer reaches WB.
  logic [31:0] ex_result;

  wire ex_late  = ex_control.load || ex_control.multiply;
  wire mem_late = mem_load || mem_multiply;

  function automatic logic [31:0] operand(input logic [4:0] index);
    if (index[INDEX_BITS-1:0] == '0)                      operand = '0;
    else if (ex_valid && ex_control.write_rd && ex_rd == index)  operand = ex_result;
    else if (mem_valid && mem_write_rd && mem_rd == index)       operand = mem_result;
    else if (wb_valid && wb_write_rd && wb_rd == index)          operand = wb_value;
    else                                                         operand = register_file[index[INDEX_BITS-1:0]];
  endfunction

  function automatic logic waits_for(input logic [4:0] index);
    waits_for = index != 5'd0 &&
                ((ex_valid && ex_control.write_rd && ex_late && ex_rd == index) ||
                 (mem_valid && mem_write_rd && mem_late && mem_rd == index));
  endfunction

  wire hazard = (uses_rs1 && waits_for(rs1)) || (uses_rs2 && waits_for(rs2));

  // Tests a + b == sum from the carries that the sum needs at every bit, so
  // the target checks need no carry chain.
  function automatic logic sum_equals(input logic [31:0] a, input logic [31:0] b, input logic [31:0] sum);
    logic [31:0] needed_carry;
    needed_carry = {(a[30:0] & b[30:0]) | ((a[30:0] | b[30:0]) & ~sum[30:0]), 1'b0};
    sum_equals   = (a ^ b ^ sum) == needed_carry;
  endfunction

  // BRANCH PREDICTION
  logic predict_taken, predict_next_taken;
  wire  [31:0] id_target = id_pc + (control.jump ? immediate_j : immediate_b);

  if (PREDICTOR_ENTRIES > 0) begin : g_predictor
    localparam int PREDICTOR_BITS = $clog2(PREDICTOR_ENTRIES);

    logic [1:0] counters [PREDICTOR_ENTRIES];

    wire [PREDICTOR_BITS-1:0] read_index   = id_pc[PREDICTOR_BITS+1:2];
    wire [PREDICTOR_BITS-1:0] update_index = ex_pc[PREDICTOR_BITS+1:2];
    wire [1:0]                counter      = counters[update_index];
    wire                      update       = ex_valid && ex_control.branch && ex_advance;

    assign predict_taken      = counters[read_index][1];
    assign predict_next_taken = branch_taken ? |counter : &counter;

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n) begin
        for (int entry = 0; entry < PREDICTOR_ENTRIES; entry++) counters[entry] <= 2'b01;
      end else if (update) begin
        if (branch_taken && counter != 2'b11)       counters[update_index] <= counter + 1'b1;
        else if (!branch_taken && counter != 2'b00) counters[update_index] <= counter - 1'b1;
      end
  end else begin : g_no_predictor
    assign predict_taken      = 1'b0;
    assign predict_next_taken = branch_taken;
  end

  // Fetch has already gone to the BTB's target when id_btb_taken is set, and
  // fetch_pc holds the address that it went to for as long as the
  // instruction stays in decode. A taken branch or JAL keeps that path if the
  // target matches, and anything else but a JALR is sent back to pc + 4.
  // Opcode bit 2 picks the immediate of the compare, to keep the decoder off
  // this path.
  wire        id_predicts_taken    = control.jump || (control.branch && (id_btb_taken || predict_taken));
  wire [31:0] id_link              = id_pc + 32'd4;
  wire        id_target_fetched    = id_btb_taken &&
                                     sum_equals(id_pc, id_instruction[2] ? immediate_j : immediate_b, fetch_pc);
  wire        id_predicts_redirect = id_predicts_taken ? !id_target_fetched
                                                       : id_btb_taken && !control.jump_register;
  wire [31:0] id_redirect_target   = id_predicts_taken ? id_target : id_link;

  // EXECUTE
  logic [31:0] alu_a, alu_b, alu_result, csr_value, csr_new_value;
  logic        iterative_busy, iterative_done, iterative_start;
  logic [31:0] iterative_result;

  always_comb begin
    alu_a = ex_control.operand_a_pc ? ex_pc : ex_control.operand_a_zero ? 32'd0 : ex_rs1_value;
    alu_b = ex_control.operand_b_immediate ? ex_immediate : ex_rs2_value;

    case (ex_control.alu_operation)
      3'd0:    alu_result = ex_control.alternate ? alu_a - alu_b : alu_a + alu_b;
      3'd1:    alu_result = alu_a << alu_b[4:0];
      3'd2:    alu_result = {31'd0, $signed(alu_a) < $signed(alu_b)};
      3'd3:    alu_result = {31'd0, alu_a < alu_b};
      3'd4:    alu_result = alu_a ^ alu_b;
      3'd5:    alu_result = ex_control.alternate ? 32'($signed(alu_a) >>> alu_b[4:0]) : alu_a >> alu_b[4:0];
      3'd6:    alu_result = alu_a | alu_b;
      default: alu_result = alu_a & alu_b;
    endcase

    case (ex_control.function3)
      3'd0:    branch_taken = ex_rs1_value == ex_rs2_value;
      3'd1:    branch_taken = ex_rs1_value != ex_rs2_value;
      3'd4:    branch_taken = $signed(ex_rs1_value) < $signed(ex_rs2_value);
      3'd5:    branch_taken = $signed(ex_rs1_value) >= $signed(ex_rs2_value);
      3'd6:    branch_taken = ex_rs1_value < ex_rs2_value;
      default: branch_taken = ex_rs1_value >= ex_rs2_value;
    endcase
  end

  wire [31:0] ex_link = ex_pc + 32'd4;

  // The instruction in write-back is counted at the end of this cycle
  wire [63:0] minstret_next = minstret + 1'b1;
  wire [63:0] minstret_read = wb_counts ? minstret_next : minstret;

  always_comb begin
    case (ex_csr_address)
      12'h305:          csr_value = {mtvec, 2'b00};
      12'h340:          csr_value = mscratch;
      12'h341:          csr_value = {mepc, 2'b00};
      12'h342:          csr_value = {28'd0, mcause};
      12'hB00, 12'hC00: csr_value = mcycle[31:0];
      12'hB80, 12'hC80: csr_value = mcycle[63:32];
      12'hB02, 12'hC02: csr_value = minstret_read[31:0];
      default:          csr_value = minstret_read[63:32];
    endcase

    case (ex_control.csr_operation)
      2'd1:    csr_new_value = ex_control.csr_immediate ? {27'd0, ex_rs1} : ex_rs1_value;
      2'd2:    csr_new_value = csr_value | (ex_control.csr_immediate ? {27'd0, ex_rs1} : ex_rs1_value);
      default: csr_new_value = csr_value & ~(ex_control.csr_immediate ? {27'd0, ex_rs1} : ex_rs1_value);
    endcase

    if (ex_control.jump || ex_control.jump_register) ex_result = ex_link;
    else if (ex_control.csr)                         ex_result = csr_value;
    else if (ex_control.iterative)                   ex_result = iterative_result;
    else                                             ex_result = alu_result;
  end

  // A JALR is predicted only from the BTB, with its target carried in ex_target.
  wire ex_jump_target_fetched = sum_equals(ex_rs1_value, ex_immediate,
                                           {ex_target[31:1], ex_rs1_value[0] ^ ex_immediate[0]});
  wire ex_mispredict = (ex_control.branch && branch_taken != ex_predicted_taken) ||
                       (ex_control.jump_register && !(ex_predicted_taken && ex_jump_target_fetched));
  wire [31:0] ex_redirect_target = ex_control.jump_register ? {alu_result[31:1], 1'b0} :
                                   branch_taken ? ex_target : ex_link;

  // JAL, JALR and taken branches trap in memory when the target has bit 1 set
  wire ex_target_misaligned = ex_control.jump_register ? alu_result[1] :
                              (ex_control.jump || (ex_control.branch && branch_taken)) && ex_target[1];

  wire ex_misaligned = (ex_control.load || ex_control.store) &&
                       (ex_control.function3[1] ? alu_result[1:0] != 2'b00 :
                        ex_control.function3[0] && alu_result[0]);

  // MEMORY STAGE
  logic [31:0] load_value, multiply_result, mem_value;

  wire mem_access       = mem_valid && (mem_load || mem_store) && !mem_exception;
  wire take_store_fault = mem_valid && store_fault_pending && !mem_exception && !memory_started;
  wire load_fault       = memory_valid && memory_done && memory_error;
  wire trap             = !halted && (mem_valid && mem_exception || take_store_fault || load_fault);
  wire [3:0] trap_cause = mem_exception ? mem_cause : take_store_fault ? CAUSE_STORE_FAULT : CAUSE_LOAD_FAULT;
  wire mem_wait         = (memory_valid && !memory_done) || (mem_halt && writes_outstanding);
  wire mem_complete     = mem_valid && !halted && (trap || !mem_wait);
  wire mret_now         = mem_complete && !trap && mem_mret;
  wire halt_now         = mem_complete && !trap && mem_halt;
  wire mem_redirect     = trap || mret_now;
  wire flush_younger    = mem_redirect || halt_now;
  wire mem_free         = !mem_valid || mem_complete;

  assign memory_valid        = mem_access && !take_store_fault;
  assign memory_hold         = store_fault_pending || halted;
  assign memory_address      = mem_address;
  assign memory_write        = mem_store;
  assign memory_write_data   = mem_store_data;
  assign memory_write_strobe = mem_strobe;

  always_comb begin
    logic [15:0] shifted;
    shifted = 16'(memory_read_data >> {mem_address[1:0], 3'b000});
    case (mem_size)
      2'd0:    load_value = {{24{!mem_unsigned && shifted[7]}}, shifted[7:0]};
      2'd1:    load_value = {{16{!mem_unsigned && shifted[15]}}, shifted[15:0]};
      default: load_value = memory_read_data;
    endcase

    mem_value = mem_load ? load_value : mem_multiply ? multiply_result : mem_result;
  end

  // STAGE CONTROL
  wire ex_iterating  = ex_valid && ex_control.iterative && !iterative_done;
  wire ex_needs_port = ex_valid && (ex_control.load || ex_control.store) && !memory_lookup_ready;
  // A counter access waits in execute until the instruction ahead has left
  // memory, so that every older instruction is counted or in write-back.
  wire ex_counter_wait = ex_valid && ex_control.counter && mem_valid;
  assign ex_advance  = ex_valid && !halted && mem_free && !ex_iterating && !ex_needs_port && !flush_younger
                       && !ex_counter_wait;
  wire ex_redirect   = ex_advance && ex_mispredict;
  wire ex_free       = !ex_valid || ex_advance;
  wire id_advance    = id_valid && !hazard && ex_free && !halted && !flush_younger && !ex_redirect;
  wire id_redirect   = id_advance && id_predicts_redirect;
  wire if_advance    = fetch_done && (!id_valid || id_advance) && !halted && !flush_younger
                       && !ex_redirect && !id_redirect;

  assign iterative_start = ex_valid && ex_control.iterative && !iterative_busy && !iterative_done && !halted;

  // BRANCH TARGET BUFFER
  // Direct-mapped and tagged by the PC bits just above the index. A target is
  // held only inside the 16 KB region of its own branch, and fetch takes the
  // region bits from fetch_pc.
  localparam int BTB_INDEX_BITS  = BTB_ENTRIES > 1 ? $clog2(BTB_ENTRIES) : 1;
  localparam int BTB_TAG_LOW     = BTB_INDEX_BITS + 2;
  localparam int BTB_TAG_BITS    = 6;
  localparam int BTB_REGION_BITS = 14;

  logic        btb_hit, btb_taken;
  logic [31:0] btb_target;

  wire        ex_transfer     = ex_control.branch || ex_control.jump || ex_control.jump_register;
  wire        ex_taken        = !ex_control.branch || branch_taken;
  wire [31:0] ex_taken_target = ex_control.jump_register ? {alu_result[31:1], 1'b0} : ex_target;

  // Execute's outcome is written a cycle late, so that the branch compare and
  // the JALR adder stay clear of the table's write enables. Only taken
  // transfers allocate an entry, and every hit rewrites its entry, so a hit on
  // an instruction that is no transfer clears it.
  logic                                btb_update, btb_update_valid, btb_update_taken;
  logic [BTB_TAG_LOW+BTB_TAG_BITS-1:2] btb_update_pc;       // index and tag
  logic [BTB_REGION_BITS-1:2]          btb_update_target;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) btb_update <= 1'b0;
    else          btb_update <= ex_advance && (ex_btb_hit || (ex_transfer && ex_taken));

  always_ff @(posedge clock) begin
    btb_update_valid  <= ex_transfer && ex_taken_target[31:BTB_REGION_BITS] == ex_pc[31:BTB_REGION_BITS] &&
                         ex_taken_target[1:0] == 2'b00;
    btb_update_taken  <= !ex_control.branch || predict_next_taken;
    btb_update_pc     <= ex_pc[BTB_TAG_LOW+BTB_TAG_BITS-1:2];
    btb_update_target <= ex_taken_target[BTB_REGION_BITS-1:2];
  end

  if (BTB_ENTRIES > 0) begin : g_btb
    logic [BTB_ENTRIES-1:0]     valid, hints;
    logic [BTB_TAG_BITS-1:0]    tags    [BTB_ENTRIES];
    logic [BTB_REGION_BITS-1:2] targets [BTB_ENTRIES];

    wire [BTB_INDEX_BITS-1:0] read_index  = fetch_pc[BTB_TAG_LOW-1:2];
    wire [BTB_INDEX_BITS-1:0] write_index = btb_update_pc[BTB_TAG_LOW-1:2];

    always_ff @(posedge clock or negedge reset_n)
      if (!reset_n)        valid <= '0;
      else if (btb_update) valid[write_index] <= btb_update_valid;

    always_ff @(posedge clock)
      if (btb_update) begin
        hints[write_index]   <= btb_update_taken;
        tags[write_index]    <= btb_update_pc[BTB_TAG_LOW +: BTB_TAG_BITS];
        targets[write_index] <= btb_update_target;
      end

    assign btb_hit    = valid[read_index] && tags[read_index] == fetch_pc[BTB_TAG_LOW +: BTB_TAG_BITS];
    assign btb_taken  = btb_hit && hints[read_index];
    assign btb_target = {fetch_pc[31:BTB_REGION_BITS], targets[read_index], 2'b00};
  end else begin : g_no_btb
    assign btb_hit    = 1'b0;
    assign btb_taken  = 1'b0;
    assign btb_target = '0;
  end

  // FETCH
  logic [31:0] fetch_next;

  always_comb begin
    fetch_load = 1'b1;
    fetch_next = fetch_pc + 32'd4;
    if (trap)             fetch_next = {mtvec, 2'b00};
    else if (mret_now)    fetch_next = {mepc, 2'b00};
    else if (ex_redirect) fetch_next = ex_redirect_target;
    else if (id_redirect) fetch_next = id_redirect_target;
    else begin
      fetch_load = if_advance;
      if (btb_taken) fetch_next = btb_target;
    end
  end

  assign fetch_load_address = fetch_next[9:2];

  assign fetch_valid   = !halted;
  assign fetch_address = fetch_pc;

  assign memory_load         = ex_advance && (ex_control.load || ex_control.store);
  assign memory_load_address = alu_result[9:2];

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) fetch_pc <= RESET_VECTOR;
    else if (fetch_load) fetch_pc <= fetch_next;

  // IF TO ID
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      id_valid       <= 1'b0;
      id_fetch_error <= 1'b0;
      id_btb_hit     <= 1'b0;
      id_btb_taken   <= 1'b0;
      id_pc          <= '0;
      id_instruction <= '0;
    end else if (flush_younger || ex_redirect || id_redirect) begin
      id_valid <= 1'b0;
    end else if (if_advance) begin
      id_valid       <= 1'b1;
      id_fetch_error <= fetch_error;
      id_btb_hit     <= btb_hit;
      id_btb_taken   <= btb_taken;
      id_pc          <= fetch_pc;
      id_instruction <= fetch_instruction;
    end else if (id_advance) begin
      id_valid <= 1'b0;
    end

  // ID TO EX
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      ex_valid           <= 1'b0;
      ex_control         <= '0;
      ex_predicted_taken <= 1'b0;
      ex_btb_hit         <= 1'b0;
      ex_pc              <= '0;
      ex_target          <= '0;
      ex_immediate       <= '0;
      ex_rs1_value       <= '0;
      ex_rs2_value       <= '0;
      ex_rd              <= '0;
      ex_rs1             <= '0;
      ex_csr_address     <= '0;
    end else if (flush_younger) begin
      ex_valid <= 1'b0;
    end else if (id_advance) begin
      ex_valid           <= 1'b1;
      ex_control         <= control;
      ex_predicted_taken <= id_predicts_taken || (control.jump_register && id_btb_taken);
      ex_btb_hit         <= id_btb_hit;
      ex_pc              <= id_pc;
      ex_target          <= control.jump_register ? fetch_pc : id_target;
      ex_immediate       <= immediate;
      ex_rs1_value       <= operand(rs1);
      ex_rs2_value       <= operand(rs2);
      ex_rd              <= rd;
      ex_rs1             <= rs1;
      ex_csr_address     <= csr_address;
    end else if (ex_advance) begin
      ex_valid <= 1'b0;
    end

  // EX TO MEM
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      mem_valid      <= 1'b0;
      mem_load       <= 1'b0;
      mem_store      <= 1'b0;
      mem_unsigned   <= 1'b0;
      mem_multiply   <= 1'b0;
      mem_mret       <= 1'b0;
      mem_halt       <= 1'b0;
      mem_write_rd   <= 1'b0;
      mem_exception  <= 1'b0;
      mem_cause      <= '0;
      mem_counts     <= 1'b0;
      mem_size       <= '0;
      mem_rd         <= '0;
      mem_pc         <= '0;
      mem_result     <= '0;
      mem_address    <= '0;
      mem_store_data <= '0;
      mem_strobe     <= '0;
    end else if (mem_free && !halted) begin
      mem_valid      <= ex_advance;
      mem_load       <= ex_control.load;
      mem_store      <= ex_control.store;
      mem_unsigned   <= ex_control.function3[2];
      mem_multiply   <= ex_control.multiply;
      mem_mret       <= ex_control.mret;
      mem_halt       <= ex_control.halt;
      mem_write_rd   <= ex_control.write_rd;
      mem_exception  <= ex_control.exception || ex_misaligned || ex_target_misaligned;
      mem_counts     <= !(ex_control.counter && ex_control.csr_writes);
      mem_cause      <= ex_control.exception ? ex_control.cause :
                        ex_target_misaligned ? CAUSE_FETCH_MISALIGNED :
                        ex_control.load ? CAUSE_LOAD_MISALIGNED : CAUSE_STORE_MISALIGNED;
      mem_size       <= ex_control.function3[1:0];
      mem_rd         <= ex_rd;
      mem_pc         <= ex_pc[31:2];
      mem_result     <= ex_result;
      mem_address    <= alu_result;
      mem_store_data <= ex_rs2_value << {alu_result[1:0], 3'b000};
      mem_strobe     <= (ex_control.function3[1] ? 4'b1111 : ex_control.function3[0] ? 4'b0011 : 4'b0001)
                        << alu_result[1:0];
    end

  // MEM TO WB
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      wb_valid    <= 1'b0;
      wb_counts   <= 1'b0;
      wb_write_rd <= 1'b0;
      wb_rd       <= '0;
      wb_value    <= '0;
    end else begin
      wb_valid    <= mem_complete && !trap;
      wb_counts   <= mem_complete && !trap && mem_counts;
      wb_write_rd <= mem_write_rd;
      wb_rd       <= mem_rd;
      wb_value    <= mem_value;
    end

  // MULTIPLY AND DIVIDE
  if (MULTIPLIER_PIPELINED) begin : g_multiplier
    multiplier multiplier (
      .clock     (clock),
      .enable    (ex_advance && ex_control.multiply),
      .operation (ex_control.function3[1:0]),
      .operand_a (ex_rs1_value),
      .operand_b (ex_rs2_value),
      .result    (multiply_result)
    );
  end else begin : g_no_multiplier
    assign multiply_result = '0;
  end

  muldiv_iterative #(.MULTIPLY(!MULTIPLIER_PIPELINED)) muldiv (
    .clock     (clock),
    .reset_n   (reset_n),
    .start     (iterative_start),
    .abort     (ex_advance || flush_younger),
    .operation (ex_control.function3),
    .operand_a (ex_rs1_value),
    .operand_b (ex_rs2_value),
    .busy      (iterative_busy),
    .done      (iterative_done),
    .result    (iterative_result)
  );

  // MACHINE STATE
  wire csr_write = ex_advance && ex_control.csr && ex_control.csr_writes;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      halt_request        <= 1'b0;
      store_fault_pending <= 1'b0;
      mtvec               <= '0;
      mscratch            <= '0;
      mepc                <= '0;
      mcause              <= '0;
      mcycle              <= '0;
      minstret            <= '0;
    end else begin
      if (halt_now || write_error) halt_request <= 1'b1;

      if (writes_lost)  store_fault_pending <= 1'b1;
      else if (trap)    store_fault_pending <= 1'b0;

      if (trap) begin
        mepc   <= mem_pc;
        mcause <= trap_cause;
      end

      mcycle <= mcycle + 1'b1;
      // Every retired instruction is counted in write-back, except one that writes the count
      if (wb_counts) minstret <= minstret_next;

      if (csr_write)
        case (ex_csr_address)
          12'h305: mtvec              <= csr_new_value[31:2];
          12'h340: mscratch           <= csr_new_value;
          12'h341: mepc               <= csr_new_value[31:2];
          12'h342: mcause             <= csr_new_value[3:0];
          12'hB00: mcycle[31:0]       <= csr_new_value;
          12'hB80: mcycle[63:32]      <= csr_new_value;
          12'hB02: minstret[31:0]     <= csr_new_value;
          default: minstret[63:32]    <= csr_new_value;
        endcase
    end

  assign halted = halt_request;

endmodule
