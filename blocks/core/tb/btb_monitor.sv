// Reference model and event counts of the branch target buffer, bound into the drop's pipeline.
module btb_monitor #(
  parameter int ENTRIES = 16
) (
  input logic        clock,
  input logic        reset_n,
  input logic        halted,
  input logic        if_advance,
  input logic [31:0] fetch_pc,
  input logic        btb_taken,
  input logic [31:0] btb_target,
  input logic        btb_update,
  input logic        btb_update_valid,
  input logic        btb_update_taken,
  input logic [$clog2(ENTRIES)+7:2] btb_update_pc,   // index and tag
  input logic [13:2]                btb_update_target,
  input logic        id_redirect,
  input logic        id_btb_taken,
  input logic        ex_advance,
  input logic        ex_redirect,
  input logic        ex_branch,
  input logic        ex_jump_register,
  input logic        ex_btb_hit,
  input logic        ex_predicted_taken,
  input logic        branch_taken,
  input logic [31:0] ex_pc,
  input logic [31:0] ex_rs1_value,
  input logic [31:0] ex_immediate
);

  localparam int INDEX_BITS  = $clog2(ENTRIES);
  localparam int TAG_LOW     = INDEX_BITS + 2;
  localparam int TAG_BITS    = 6;
  localparam int REGION_BITS = 14;

  typedef struct packed {
    logic                   valid;
    logic                   taken;
    logic [TAG_BITS-1:0]    tag;
    logic [REGION_BITS-1:2] target;
  } entry_t;

  entry_t model [ENTRIES];

  int    redirects, decode_corrections, jump_corrections, jump_hits, fall_throughs;
  int    misaligned_jumps;          // JALRs to a target with bit 1 set that left execute on a taken entry
  bit    misaligned_update;         // such a JALR left execute in the last cycle
  logic [31:0] misaligned_pc, misaligned_target;
  int    entries_at_reset = 0;     // live entries when the last core reset came
  bit    reported;
  bit    cases;
  string test;

  initial begin
    cases = $test$plusargs("btb_cases");
    if (!$value$plusargs("test=%s", test)) test = "program";
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: BTB %s (at %0t)", message, $realtime);
    $finish;
  endtask

  // LOOKUP CHECK
  // Every cycle, the buffer must give exactly what the model gives for
  // fetch_pc: a hit only on a valid entry whose tag bits match, its target
  // inside the region of fetch_pc, and a redirect only with its taken hint.
  function automatic logic [31:0] model_target(input logic [31:0] pc);
    entry_t entry = model[pc[TAG_LOW-1:2]];
    return {pc[31:REGION_BITS], entry.target, 2'b00};
  endfunction

  function automatic logic model_taken(input logic [31:0] pc);
    entry_t entry = model[pc[TAG_LOW-1:2]];
    return entry.valid && entry.taken && entry.tag == pc[TAG_LOW +: TAG_BITS];
  endfunction

  always @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      automatic int live = 0;
      for (int index = 0; index < ENTRIES; index++) begin
        if (model[index].valid) live++;
        model[index] = '0;
      end
      if (live > 0) entries_at_reset = live;
      redirects          = 0;
      decode_corrections = 0;
      jump_corrections   = 0;
      jump_hits          = 0;
      fall_throughs      = 0;
      misaligned_jumps   = 0;
      misaligned_update  = 1'b0;
      reported           = 1'b0;
    end else begin
      if (btb_taken != model_taken(fetch_pc))
        fail($sformatf("at %h predicts taken %b, model %b", fetch_pc, btb_taken, model_taken(fetch_pc)));
      if (btb_taken && btb_target != model_target(fetch_pc))
        fail($sformatf("at %h gives target %h, model %h", fetch_pc, btb_target, model_target(fetch_pc)));

      // EVENTS
      if (if_advance && btb_taken)                                 redirects++;
      if (id_redirect && id_btb_taken)                             decode_corrections++;
      if (ex_redirect && ex_jump_register && ex_predicted_taken)   jump_corrections++;
      if (ex_advance && ex_jump_register && ex_predicted_taken && !ex_redirect) jump_hits++;
      if (ex_redirect && ex_branch && ex_btb_hit && ex_predicted_taken && !branch_taken) fall_throughs++;

      // MISALIGNED JALR
      // A JALR target that is not word aligned clears the entry, in the
      // update of the next cycle like any other.
      if (misaligned_update && !(btb_update && !btb_update_valid
                                 && btb_update_pc[TAG_LOW-1:2] == misaligned_pc[TAG_LOW-1:2]))
        fail($sformatf("JALR at %h to %h, which is not word aligned, did not clear its entry", misaligned_pc,
                       misaligned_target));
      misaligned_update = 1'b0;
      if (ex_advance && ex_jump_register && ((ex_rs1_value + ex_immediate) & 32'd2) != 0) begin
        misaligned_update = 1'b1;
        misaligned_pc     = ex_pc;
        misaligned_target = (ex_rs1_value + ex_immediate) & ~32'd1;
        if (ex_btb_hit && ex_predicted_taken) misaligned_jumps++;
      end

      // UPDATE
      if (btb_update)
        model[btb_update_pc[TAG_LOW-1:2]] = '{valid:  btb_update_valid,
                                              taken:  btb_update_taken,
                                              tag:    btb_update_pc[TAG_LOW +: TAG_BITS],
                                              target: btb_update_target};

      // SUMMARY AT HALT
      if (halted && !reported) begin
        reported = 1'b1;
        $display("FIGURE btb_redirects %0d", redirects);
        $display("FIGURE btb_decode_corrections %0d", decode_corrections);
        $display("FIGURE btb_jump_corrections %0d", jump_corrections);
        $display("FIGURE btb_jump_hits %0d", jump_hits);
        $display("FIGURE btb_fall_throughs %0d", fall_throughs);
        $display("FIGURE btb_entries_at_reset %0d", entries_at_reset);
        $display("FIGURE btb_misaligned_jumps %0d", misaligned_jumps);
        if (redirects == 0) fail("made no fetch redirect");
        if (test == "jumps" && misaligned_jumps == 0)
          fail("saw no JALR to a target that is not word aligned leave execute on a taken entry");
        if (cases) begin
          if (decode_corrections == 0) fail("hit with a wrong target was never corrected in decode");
          if (jump_corrections == 0)   fail("JALR target was never corrected in execute");
          if (jump_hits == 0)          fail("JALR target was never right");
          if (fall_throughs == 0)      fail("taken entry never fell through");
          if (test == "core_reset" && entries_at_reset == 0) fail("was empty when the core reset came");
        end
      end
    end

endmodule

bind core_pipeline btb_monitor #(.ENTRIES(BTB_ENTRIES)) btb_monitor (
  .clock              (clock),
  .reset_n            (reset_n),
  .halted             (halted),
  .if_advance         (if_advance),
  .fetch_pc           (fetch_pc),
  .btb_taken          (btb_taken),
  .btb_target         (btb_target),
  .btb_update         (btb_update),
  .btb_update_valid   (btb_update_valid),
  .btb_update_taken   (btb_update_taken),
  .btb_update_pc      (btb_update_pc),
  .btb_update_target  (btb_update_target),
  .id_redirect        (id_redirect),
  .id_btb_taken       (id_btb_taken),
  .ex_advance         (ex_advance),
  .ex_redirect        (ex_redirect),
  .ex_branch          (ex_control.branch),
  .ex_jump_register   (ex_control.jump_register),
  .ex_btb_hit         (ex_btb_hit),
  .ex_predicted_taken (ex_predicted_taken),
  .branch_taken       (branch_taken),
  .ex_pc              (ex_pc),
  .ex_rs1_value       (ex_rs1_value),
  .ex_immediate       (ex_immediate)
);
