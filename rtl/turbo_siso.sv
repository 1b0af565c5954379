module turbo_siso (
  input  logic              clk,
  input  logic              rst_n,

  // pass enable, one copy for each group of registers
  input  logic              forward_enable,
  input  logic              acquire_enable,
  input  logic              backward_enable,
  input  logic              recompute_enable,
  input  logic              buffer_enable,
  input  logic              llr_enable,

  input  logic              interleaved_next,
  input  logic              hard,

  // steps from the fetch pipeline, into the forward recursion and the buffer
  input  logic              step_valid,
  input  logic [28:0]       step_data,
  input  logic [1:0]        step_slot,
  input  logic [4:0]        step_position,
  input  logic              step_keep,
  input  logic              forward_start,
  output logic [143:0]      alpha_store,
  output logic              alpha_store_valid,

  // acquisition
  input  logic              acquire_read,
  input  logic [3:0]        acquire_select,
  input  logic              acquire_init,
  input  logic              acquire_terminated,
  input  logic              acquire_last,

  // backward recursion
  input  logic              backward_read,
  input  logic [3:0]        backward_select,
  input  logic              backward_init,
  input  logic              backward_terminated,
  input  logic              backward_step,
  input  logic              backward_output,
  input  logic [4:0]        backward_entry,
  input  logic              backward_half,
  input  logic [1:0]        backward_alpha_select,
  input  logic              short_window,

  // forward metric recompute
  input  logic              recompute_first,
  input  logic              recompute_load,
  input  logic              recompute_second,
  input  logic [2:0][11:0]  recompute_tap,
  input  logic [143:0]      alpha_load,

  // extrinsic output
  output logic              out_valid,
  output logic [4:0]        out_entry,
  output logic              out_half,
  output logic              out_short,
  output logic [7:0]        out_bank0,
  output logic [7:0]        out_bank1
);

  localparam logic [143:0] TERMINATED = {{15{9'h180}}, 9'h000};

  typedef struct packed {
    logic signed [4:0] parity;
    logic [11:0]       field1;
    logic [11:0]       field0;
  } stored_t;

  typedef struct packed {
    logic signed [4:0] channel1;
    logic signed [4:0] channel0;
    logic signed [4:0] parity;
    logic signed [7:0] systematic1;
    logic signed [7:0] systematic0;
  } step_t;

  // decoder 1 adds Y to the channel value here, which never saturates
  function automatic step_t unpack(input stored_t stored, input logic second_decoder);
    step_t step;
    step.parity = stored.parity;
    step.channel0 = stored.field0[4:0];
    step.channel1 = stored.field1[4:0];
    if (second_decoder) begin
      step.systematic0 = stored.field0[7:0];
      step.systematic1 = stored.field1[7:0];
    end else begin
      step.systematic0 = 8'(signed'(stored.field0[4:0])) + 8'(signed'(stored.field0[11:5]));
      step.systematic1 = 8'(signed'(stored.field1[4:0])) + 8'(signed'(stored.field1[11:5]));
    end
    return step;
  endfunction

  // window buffer
  logic [28:0] acquire_tail;
  logic [28:0] backward_tail;
  logic [28:0] tap;

  turbo_window_buffer #(
    .WIDTH (29)
  ) u_buffer (
    .clk            (clk),
    .enable         (buffer_enable),
    .write          (step_valid),
    .write_slot     (step_slot),
    .write_position (step_position),
    .write_data     (step_data),
    .a_rotate       (acquire_read),
    .a_select       (acquire_select),
    .b_rotate       (backward_read),
    .b_select       (backward_select),
    .short_window   (short_window),
    .tap_select     (recompute_tap),
    .a_tail         (acquire_tail),
    .b_tail         (backward_tail),
    .tap            (tap)
  );

  // branch metrics, one unit per recursion
  step_t forward_in;
  step_t acquire_in;
  step_t backward_in;
  step_t recompute_in;

  logic [15:0][8:0] forward_branch_next;
  logic [15:0][8:0] acquire_branch_next;
  logic [15:0][8:0] backward_branch_next;
  logic [15:0][8:0] recompute_branch_next;

  // The pass parity selects the inputs of every branch unit and of the LLR unit, so each of
  // them takes its own register copy, loaded from the schedule's next pass.
  logic forward_interleaved;
  logic acquire_interleaved;
  logic backward_interleaved;
  logic recompute_interleaved;
  logic llr_interleaved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_interleaved <= 1'b0;
      acquire_interleaved <= 1'b0;
      backward_interleaved <= 1'b0;
      recompute_interleaved <= 1'b0;
      llr_interleaved <= 1'b0;
    end else begin
      forward_interleaved <= interleaved_next;
      acquire_interleaved <= interleaved_next;
      backward_interleaved <= interleaved_next;
      recompute_interleaved <= interleaved_next;
      llr_interleaved <= interleaved_next;
    end
  end

  assign forward_in = unpack(stored_t'(step_data), forward_interleaved);
  assign acquire_in = unpack(stored_t'(acquire_tail), acquire_interleaved);
  assign backward_in = unpack(stored_t'(backward_tail), backward_interleaved);

  assign recompute_in = unpack(stored_t'(tap), recompute_interleaved);

  turbo_branch u_forward_branch (
    .systematic0 (forward_in.systematic0),
    .systematic1 (forward_in.systematic1),
    .parity0     (forward_interleaved ? 5'sd0 : forward_in.parity),
    .parity1     (forward_interleaved ? forward_in.parity : 5'sd0),
    .branch      (forward_branch_next)
  );

  turbo_branch u_acquire_branch (
    .systematic0 (acquire_in.systematic0),
    .systematic1 (acquire_in.systematic1),
    .parity0     (acquire_interleaved ? 5'sd0 : acquire_in.parity),
    .parity1     (acquire_interleaved ? acquire_in.parity : 5'sd0),
    .branch      (acquire_branch_next)
  );

  turbo_branch u_backward_branch (
    .systematic0 (backward_in.systematic0),
    .systematic1 (backward_in.systematic1),
    .parity0     (backward_interleaved ? 5'sd0 : backward_in.parity),
    .parity1     (backward_interleaved ? backward_in.parity : 5'sd0),
    .branch      (backward_branch_next)
  );

  turbo_branch u_recompute_branch (
    .systematic0 (recompute_in.systematic0),
    .systematic1 (recompute_in.systematic1),
    .parity0     (recompute_interleaved ? 5'sd0 : recompute_in.parity),
    .parity1     (recompute_interleaved ? recompute_in.parity : 5'sd0),
    .branch      (recompute_branch_next)
  );

  // control one cycle on
  logic forward_step;
  logic forward_keep;
  logic acquire_step;
  logic acquire_done;
  logic backward_acs;
  logic llr_valid;
  logic [4:0] llr_entry;
  logic llr_half;
  logic llr_short;
  logic [1:0][1:0] llr_alpha_select;
  logic recompute_stage1;
  logic recompute_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_step <= 1'b0;
      forward_keep <= 1'b0;
      acquire_step <= 1'b0;
      acquire_done <= 1'b0;
      backward_acs <= 1'b0;
      llr_valid <= 1'b0;
      recompute_stage1 <= 1'b0;
      recompute_stage2 <= 1'b0;
      alpha_store_valid <= 1'b0;
    end else begin
      if (forward_enable) begin
        forward_step <= step_valid;
        forward_keep <= step_valid & step_keep;
        alpha_store_valid <= forward_step & forward_keep;
      end
      if (acquire_enable) begin
        acquire_step <= acquire_read;
        acquire_done <= acquire_read & acquire_last;
      end
      if (backward_enable) begin
        backward_acs <= backward_read & backward_step;
        llr_valid <= backward_read & backward_output;
      end
      if (recompute_enable) begin
        recompute_stage1 <= recompute_first;
        recompute_stage2 <= recompute_second;
      end
    end
  end

  // branch registers
  logic [15:0][8:0] forward_branch;
  logic [15:0][8:0] acquire_branch;
  logic [15:0][8:0] backward_branch;
  logic [15:0][8:0] recompute_branch;
  step_t            backward_raw;

  always_ff @(posedge clk) begin
    if (forward_enable && step_valid) begin
      forward_branch <= forward_branch_next;
    end
    if (acquire_enable && acquire_read) begin
      acquire_branch <= acquire_branch_next;
    end
    if (backward_enable && backward_read) begin
      backward_branch <= backward_branch_next;
      backward_raw <= backward_in;
      llr_entry <= backward_entry;
      llr_half <= backward_half;
      llr_short <= backward_terminated;
      for (int copy = 0; copy < 2; copy++) begin
        llr_alpha_select[copy] <= backward_alpha_select;
      end
    end
    if (recompute_enable && (recompute_first || recompute_second)) begin
      recompute_branch <= recompute_branch_next;
    end
  end

  // recursions
  logic [143:0] forward_metric;
  logic [143:0] acquire_metric;
  logic [143:0] backward_metric;
  logic [143:0] handoff;
  logic [143:0] forward_next;
  logic [143:0] acquire_next;
  logic [143:0] backward_next;

  turbo_acs #(
    .BACKWARD (1'b0)
  ) u_forward_acs (
    .metric (forward_metric),
    .branch (forward_branch),
    .result (forward_next)
  );

  turbo_acs #(
    .BACKWARD (1'b1)
  ) u_acquire_acs (
    .metric (acquire_metric),
    .branch (acquire_branch),
    .result (acquire_next)
  );

  turbo_acs #(
    .BACKWARD (1'b1)
  ) u_backward_acs (
    .metric (backward_metric),
    .branch (backward_branch),
    .result (backward_next)
  );

  always_ff @(posedge clk) begin
    if (forward_enable) begin
      if (forward_start) begin
        forward_metric <= TERMINATED;
      end else if (forward_step) begin
        forward_metric <= forward_next;
      end
      if (forward_step && forward_keep) begin
        alpha_store <= forward_metric;
      end
    end
  end

  // The last acquisition step goes straight to the handoff register, so the
  // next acquisition can be initialized in the same cycle.
  always_ff @(posedge clk) begin
    if (acquire_enable) begin
      if (acquire_init) begin
        acquire_metric <= acquire_terminated ? TERMINATED : '0;
      end else if (acquire_step) begin
        acquire_metric <= acquire_next;
      end
      if (acquire_done) begin
        handoff <= acquire_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (backward_enable) begin
      if (backward_init) begin
        backward_metric <= backward_terminated ? TERMINATED : handoff;
      end else if (backward_acs) begin
        backward_metric <= backward_next;
      end
    end
  end

  // One recompute unit serves both missing steps of a group. It is fed from
  // its own register so that no select sits in front of the adders.
  logic [143:0] recompute_metric;
  logic [143:0] alpha_row;
  logic [143:0] alpha_plus1;
  logic [143:0] alpha_plus2;
  logic [143:0] alpha_held;
  logic [143:0] recompute_next;

  turbo_acs #(
    .BACKWARD (1'b0)
  ) u_recompute_acs (
    .metric (recompute_metric),
    .branch (recompute_branch),
    .result (recompute_next)
  );

  always_ff @(posedge clk) begin
    if (recompute_enable) begin
      if (recompute_load) begin
        recompute_metric <= alpha_load;
        alpha_row <= alpha_load;
      end else if (recompute_stage1) begin
        recompute_metric <= recompute_next;
      end
      if (recompute_stage1) begin
        alpha_plus1 <= recompute_next;
      end
      if (recompute_stage2) begin
        alpha_plus2 <= recompute_next;
        alpha_held <= alpha_row;
      end
    end
  end

  // extrinsic
  // The alpha select comes in two copies, each serving eight states.
  logic [143:0] llr_alpha;

  always_comb begin
    for (int state = 0; state < 16; state++) begin
      case (llr_alpha_select[state / 8])
        2'd0: llr_alpha[9 * state +: 9] = alpha_plus2[9 * state +: 9];
        2'd1: llr_alpha[9 * state +: 9] = alpha_plus1[9 * state +: 9];
        default: llr_alpha[9 * state +: 9] = alpha_held[9 * state +: 9];
      endcase
    end
  end

  turbo_llr u_llr (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (llr_enable),
    .in_valid    (llr_valid),
    .in_entry    (llr_entry),
    .in_half     (llr_half),
    .in_short    (llr_short),
    .alpha       (llr_alpha),
    .beta        (backward_metric),
    .systematic0 (backward_raw.systematic0),
    .systematic1 (backward_raw.systematic1),
    .parity0     (llr_interleaved ? 5'sd0 : backward_raw.parity),
    .parity1     (llr_interleaved ? backward_raw.parity : 5'sd0),
    .channel0    (backward_raw.channel0),
    .channel1    (backward_raw.channel1),
    .interleaved (llr_interleaved),
    .hard        (hard),
    .out_valid   (out_valid),
    .out_entry   (out_entry),
    .out_half    (out_half),
    .out_short   (out_short),
    .out_bank0   (out_bank0),
    .out_bank1   (out_bank1)
  );

endmodule
