module turbo_decoder (
  input  logic         clk,
  input  logic         rst_n,

  // dispatch
  input  logic         start,
  input  logic [1:0]   start_code,
  input  logic [3:0]   start_iter,
  input  logic         start_early,
  input  logic [8:0]   start_word,
  input  logic         start_lenerr,
  output logic         can_start,
  output logic         owns_memory,

  // input ring
  output logic         in0_ce,
  output logic [7:0]   in0_addr,
  input  logic [47:0]  in0_rdata,
  output logic         in1_ce,
  output logic [7:0]   in1_addr,
  input  logic [47:0]  in1_rdata,
  output logic         in_release,

  // posterior banks
  output logic         post0_ce,
  output logic         post0_we,
  output logic [7:0]   post0_addr,
  output logic [63:0]  post0_wdata,
  input  logic [63:0]  post0_rdata,
  output logic         post1_ce,
  output logic         post1_we,
  output logic [7:0]   post1_addr,
  output logic [63:0]  post1_wdata,
  input  logic [63:0]  post1_rdata,

  // check memories
  output logic         chk0_ce,
  output logic         chk0_we,
  output logic [7:0]   chk0_addr,
  output logic [63:0]  chk0_wdata,
  input  logic [63:0]  chk0_rdata,
  output logic         chk1_ce,
  output logic         chk1_we,
  output logic [7:0]   chk1_addr,
  output logic [63:0]  chk1_wdata,
  input  logic [63:0]  chk1_rdata,
  output logic         chk2_ce,
  output logic         chk2_we,
  output logic [7:0]   chk2_addr,
  output logic [31:0]  chk2_wdata,
  input  logic [31:0]  chk2_rdata,

  // hard decisions
  output logic         hd_valid,
  input  logic         hd_ready,
  output logic         hd_wide,
  output logic [31:0]  hd_data,
  output logic         hd_last,
  output logic [7:0]   hd_status
);

  logic         forward_enable;
  logic         acquire_enable;
  logic         backward_enable;
  logic         recompute_enable;
  logic         buffer_enable;
  logic         llr_enable;
  logic         output_enable;

  logic         chk_ce;
  logic         chk_we;
  logic [7:0]   chk_addr;
  logic [159:0] chk_wdata;
  logic [1:0]   hd_bits;

  logic         forward_restart;
  logic         forward_advance;
  logic [9:0]   forward_odd;
  logic [9:0]   forward_even;
  logic         inverse_restart;
  logic         inverse_advance;
  logic [9:0]   inverse_even;
  logic [9:0]   inverse_odd;

  logic         interleaved;
  logic         interleaved_next;
  logic         hard;
  logic         step_valid;
  logic [28:0]  step_data;
  logic [1:0]   step_slot;
  logic [4:0]   step_position;
  logic         step_keep;
  logic         forward_start;
  logic [143:0] alpha_store;
  logic         alpha_store_valid;
  logic         acquire_read;
  logic [3:0]   acquire_select;
  logic         acquire_init;
  logic         acquire_terminated;
  logic         acquire_last;
  logic         backward_read;
  logic [3:0]   backward_select;
  logic         backward_init;
  logic         backward_terminated;
  logic         backward_step;
  logic         backward_output;
  logic [4:0]   backward_entry;
  logic         backward_half;
  logic [1:0]   backward_alpha_select;
  logic         short_window;
  logic         recompute_first;
  logic         recompute_load;
  logic         recompute_second;
  logic [2:0][11:0] recompute_tap;
  logic [143:0] alpha_load;

  logic         out_valid;
  logic [4:0]   out_entry;
  logic         out_half;
  logic         out_short;
  logic [7:0]   out_bank0;
  logic [7:0]   out_bank1;

  logic         output_start;
  logic         write_request;
  logic [7:0]   write_address;
  logic [63:0]  write_bank0;
  logic [63:0]  write_bank1;
  logic [5:0]   pack_window;
  logic [4:0]   pack_entry;
  logic         pack_reading;
  logic         pack_last;
  logic         pack_done;
  logic         pack_done_next;

  turbo_schedule u_schedule (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .start                 (start),
    .start_iter            (start_iter),
    .start_word            (start_word),
    .start_lenerr          (start_lenerr),
    .can_start             (can_start),
    .owns_memory           (owns_memory),
    .forward_enable        (forward_enable),
    .acquire_enable        (acquire_enable),
    .backward_enable       (backward_enable),
    .recompute_enable      (recompute_enable),
    .buffer_enable         (buffer_enable),
    .llr_enable            (llr_enable),
    .output_enable         (output_enable),
    .in0_ce                (in0_ce),
    .in0_addr              (in0_addr),
    .in0_rdata             (in0_rdata),
    .in1_ce                (in1_ce),
    .in1_addr              (in1_addr),
    .in1_rdata             (in1_rdata),
    .in_release            (in_release),
    .post0_ce              (post0_ce),
    .post0_we              (post0_we),
    .post0_addr            (post0_addr),
    .post0_wdata           (post0_wdata),
    .post0_rdata           (post0_rdata),
    .post1_ce              (post1_ce),
    .post1_we              (post1_we),
    .post1_addr            (post1_addr),
    .post1_wdata           (post1_wdata),
    .post1_rdata           (post1_rdata),
    .chk_ce                (chk_ce),
    .chk_we                (chk_we),
    .chk_addr              (chk_addr),
    .chk_wdata             (chk_wdata),
    .chk_rdata             ({chk2_rdata, chk1_rdata, chk0_rdata}),
    .hd_valid              (hd_valid),
    .hd_ready              (hd_ready),
    .hd_bits               (hd_bits),
    .hd_last               (hd_last),
    .hd_status             (hd_status),
    .forward_restart       (forward_restart),
    .forward_advance       (forward_advance),
    .forward_odd           (forward_odd),
    .forward_even          (forward_even),
    .inverse_restart       (inverse_restart),
    .inverse_advance       (inverse_advance),
    .inverse_even          (inverse_even),
    .inverse_odd           (inverse_odd),
    .interleaved           (interleaved),
    .interleaved_next      (interleaved_next),
    .hard                  (hard),
    .step_valid            (step_valid),
    .step_data             (step_data),
    .step_slot             (step_slot),
    .step_position         (step_position),
    .step_keep             (step_keep),
    .forward_start         (forward_start),
    .alpha_store           (alpha_store),
    .alpha_store_valid     (alpha_store_valid),
    .acquire_read          (acquire_read),
    .acquire_select        (acquire_select),
    .acquire_init          (acquire_init),
    .acquire_terminated    (acquire_terminated),
    .acquire_last          (acquire_last),
    .backward_read         (backward_read),
    .backward_select       (backward_select),
    .backward_init         (backward_init),
    .backward_terminated   (backward_terminated),
    .backward_step         (backward_step),
    .backward_output       (backward_output),
    .backward_entry        (backward_entry),
    .backward_half         (backward_half),
    .backward_alpha_select (backward_alpha_select),
    .short_window          (short_window),
    .recompute_first       (recompute_first),
    .recompute_load        (recompute_load),
    .recompute_second      (recompute_second),
    .recompute_tap         (recompute_tap),
    .alpha_load            (alpha_load),
    .output_start          (output_start),
    .write_request         (write_request),
    .write_address         (write_address),
    .write_bank0           (write_bank0),
    .write_bank1           (write_bank1),
    .pack_window           (pack_window),
    .pack_entry            (pack_entry),
    .pack_reading          (pack_reading),
    .pack_last             (pack_last),
    .pack_done             (pack_done),
    .pack_done_next        (pack_done_next)
  );

  turbo_interleaver u_interleaver (
    .clk             (clk),
    .rst_n           (rst_n),
    .forward_restart (forward_restart),
    .forward_advance (forward_advance),
    .forward_odd     (forward_odd),
    .forward_even    (forward_even),
    .inverse_restart (inverse_restart),
    .inverse_advance (inverse_advance),
    .inverse_even    (inverse_even),
    .inverse_odd     (inverse_odd)
  );

  turbo_siso u_siso (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .forward_enable        (forward_enable),
    .acquire_enable        (acquire_enable),
    .backward_enable       (backward_enable),
    .recompute_enable      (recompute_enable),
    .buffer_enable         (buffer_enable),
    .llr_enable            (llr_enable),
    .interleaved_next      (interleaved_next),
    .hard                  (hard),
    .step_valid            (step_valid),
    .step_data             (step_data),
    .step_slot             (step_slot),
    .step_position         (step_position),
    .step_keep             (step_keep),
    .forward_start         (forward_start),
    .alpha_store           (alpha_store),
    .alpha_store_valid     (alpha_store_valid),
    .acquire_read          (acquire_read),
    .acquire_select        (acquire_select),
    .acquire_init          (acquire_init),
    .acquire_terminated    (acquire_terminated),
    .acquire_last          (acquire_last),
    .backward_read         (backward_read),
    .backward_select       (backward_select),
    .backward_init         (backward_init),
    .backward_terminated   (backward_terminated),
    .backward_step         (backward_step),
    .backward_output       (backward_output),
    .backward_entry        (backward_entry),
    .backward_half         (backward_half),
    .backward_alpha_select (backward_alpha_select),
    .short_window          (short_window),
    .recompute_first       (recompute_first),
    .recompute_load        (recompute_load),
    .recompute_second      (recompute_second),
    .recompute_tap         (recompute_tap),
    .alpha_load            (alpha_load),
    .out_valid             (out_valid),
    .out_entry             (out_entry),
    .out_half              (out_half),
    .out_short             (out_short),
    .out_bank0             (out_bank0),
    .out_bank1             (out_bank1)
  );

  turbo_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (output_enable),
    .pass_start    (output_start),
    .interleaved   (interleaved),
    .hard          (hard),
    .in_valid      (out_valid),
    .in_entry      (out_entry),
    .in_half       (out_half),
    .in_short      (out_short),
    .in_bank0      (out_bank0),
    .in_bank1      (out_bank1),
    .write_request (write_request),
    .write_address (write_address),
    .write_bank0   (write_bank0),
    .write_bank1   (write_bank1),
    .window        (pack_window),
    .entry         (pack_entry),
    .reading       (pack_reading),
    .last_write    (pack_last),
    .done          (pack_done),
    .done_next     (pack_done_next)
  );

  // one check row spans the three check memories
  assign chk0_ce = chk_ce;
  assign chk1_ce = chk_ce;
  assign chk2_ce = chk_ce;
  assign chk0_we = chk_we;
  assign chk1_we = chk_we;
  assign chk2_we = chk_we;
  assign chk0_addr = chk_addr;
  assign chk1_addr = chk_addr;
  assign chk2_addr = chk_addr;
  assign chk0_wdata = chk_wdata[63:0];
  assign chk1_wdata = chk_wdata[127:64];
  assign chk2_wdata = chk_wdata[159:128];

  assign hd_wide = 1'b0;
  assign hd_data = {30'd0, hd_bits};

endmodule
