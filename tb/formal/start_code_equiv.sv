module start_code_equiv (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sym_valid,
  input  logic [19:0] sym_data,
  input  logic        sym_last,
  input  logic        config_valid,
  input  logic [1:0]  config_code,
  input  logic [3:0]  config_ldpc_iter,
  input  logic [3:0]  config_turbo_iter,
  input  logic        config_early_stop,
  input  logic [1:0]  bank_read,
  input  logic        ldpc_release,
  input  logic        turbo_release,

  input  logic        ldpc_can_start,
  input  logic        ldpc_owns_memory,
  input  logic        turbo_can_start,
  input  logic        turbo_owns_memory,
  input  logic        ldpc_hd_valid,
  input  logic        ldpc_hd_wide,
  input  logic [31:0] ldpc_hd_data,
  input  logic        ldpc_hd_last,
  input  logic [7:0]  ldpc_hd_status,
  input  logic        turbo_hd_valid,
  input  logic        turbo_hd_wide,
  input  logic [31:0] turbo_hd_data,
  input  logic        turbo_hd_last,
  input  logic [7:0]  turbo_hd_status,
  input  logic        hd_ready,
  input  logic        sent_valid,
  input  logic [7:0]  sent_status,
  input  logic        counter_clear
);

  logic        head_valid;
  logic [1:0]  head_code;
  logic [3:0]  head_iter;
  logic        head_early;
  logic [8:0]  head_word;
  logic        head_lenerr;

  typedef struct packed {
    logic        head_pop;
    logic        ldpc_start;
    logic        turbo_start;
    logic [1:0]  start_code;
    logic [3:0]  start_iter;
    logic        start_early;
    logic [8:0]  start_word;
    logic        start_lenerr;
    logic        ldpc_hd_ready;
    logic        turbo_hd_ready;
    logic        hd_valid;
    logic        hd_wide;
    logic [31:0] hd_data;
    logic        hd_last;
    logic [7:0]  hd_status;
    logic [31:0] count_codewords;
    logic [31:0] count_converged;
    logic [31:0] count_length_errors;
    logic [31:0] count_iterations;
  } control_outputs_t;

  control_outputs_t clean;
  control_outputs_t mutant;

  // the input buffer as built, so that the head descriptor behaves as in the design
  input_buffer u_input_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .sym_valid         (sym_valid),
    .sym_ready         (),
    .sym_data          (sym_data),
    .sym_last          (sym_last),
    .config_valid      (config_valid),
    .config_code       (config_code),
    .config_ldpc_iter  (config_ldpc_iter),
    .config_turbo_iter (config_turbo_iter),
    .config_early_stop (config_early_stop),
    .write_request     (),
    .write_address     (),
    .write_data        (),
    .bank_read         (bank_read),
    .ldpc_release      (ldpc_release),
    .turbo_release     (turbo_release),
    .head_valid        (head_valid),
    .head_code         (head_code),
    .head_iter         (head_iter),
    .head_early        (head_early),
    .head_word         (head_word),
    .head_lenerr       (head_lenerr),
    .head_pop          (clean.head_pop)
  );

  decoder_control u_clean (
    .clk                 (clk),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head_code           (head_code),
    .head_iter           (head_iter),
    .head_early          (head_early),
    .head_word           (head_word),
    .head_lenerr         (head_lenerr),
    .head_pop            (clean.head_pop),
    .ldpc_can_start      (ldpc_can_start),
    .ldpc_owns_memory    (ldpc_owns_memory),
    .turbo_can_start     (turbo_can_start),
    .turbo_owns_memory   (turbo_owns_memory),
    .ldpc_start          (clean.ldpc_start),
    .turbo_start         (clean.turbo_start),
    .start_code          (clean.start_code),
    .start_iter          (clean.start_iter),
    .start_early         (clean.start_early),
    .start_word          (clean.start_word),
    .start_lenerr        (clean.start_lenerr),
    .ldpc_hd_valid       (ldpc_hd_valid),
    .ldpc_hd_ready       (clean.ldpc_hd_ready),
    .ldpc_hd_wide        (ldpc_hd_wide),
    .ldpc_hd_data        (ldpc_hd_data),
    .ldpc_hd_last        (ldpc_hd_last),
    .ldpc_hd_status      (ldpc_hd_status),
    .turbo_hd_valid      (turbo_hd_valid),
    .turbo_hd_ready      (clean.turbo_hd_ready),
    .turbo_hd_wide       (turbo_hd_wide),
    .turbo_hd_data       (turbo_hd_data),
    .turbo_hd_last       (turbo_hd_last),
    .turbo_hd_status     (turbo_hd_status),
    .hd_valid            (clean.hd_valid),
    .hd_ready            (hd_ready),
    .hd_wide             (clean.hd_wide),
    .hd_data             (clean.hd_data),
    .hd_last             (clean.hd_last),
    .hd_status           (clean.hd_status),
    .sent_valid          (sent_valid),
    .sent_status         (sent_status),
    .counter_clear       (counter_clear),
    .count_codewords     (clean.count_codewords),
    .count_converged     (clean.count_converged),
    .count_length_errors (clean.count_length_errors),
    .count_iterations    (clean.count_iterations)
  );

  decoder_control_mutant u_mutant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head_code           (head_code),
    .head_iter           (head_iter),
    .head_early          (head_early),
    .head_word           (head_word),
    .head_lenerr         (head_lenerr),
    .head_pop            (mutant.head_pop),
    .ldpc_can_start      (ldpc_can_start),
    .ldpc_owns_memory    (ldpc_owns_memory),
    .turbo_can_start     (turbo_can_start),
    .turbo_owns_memory   (turbo_owns_memory),
    .ldpc_start          (mutant.ldpc_start),
    .turbo_start         (mutant.turbo_start),
    .start_code          (mutant.start_code),
    .start_iter          (mutant.start_iter),
    .start_early         (mutant.start_early),
    .start_word          (mutant.start_word),
    .start_lenerr        (mutant.start_lenerr),
    .ldpc_hd_valid       (ldpc_hd_valid),
    .ldpc_hd_ready       (mutant.ldpc_hd_ready),
    .ldpc_hd_wide        (ldpc_hd_wide),
    .ldpc_hd_data        (ldpc_hd_data),
    .ldpc_hd_last        (ldpc_hd_last),
    .ldpc_hd_status      (ldpc_hd_status),
    .turbo_hd_valid      (turbo_hd_valid),
    .turbo_hd_ready      (mutant.turbo_hd_ready),
    .turbo_hd_wide       (turbo_hd_wide),
    .turbo_hd_data       (turbo_hd_data),
    .turbo_hd_last       (turbo_hd_last),
    .turbo_hd_status     (turbo_hd_status),
    .hd_valid            (mutant.hd_valid),
    .hd_ready            (hd_ready),
    .hd_wide             (mutant.hd_wide),
    .hd_data             (mutant.hd_data),
    .hd_last             (mutant.hd_last),
    .hd_status           (mutant.hd_status),
    .sent_valid          (sent_valid),
    .sent_status         (sent_status),
    .counter_clear       (counter_clear),
    .count_codewords     (mutant.count_codewords),
    .count_converged     (mutant.count_converged),
    .count_length_errors (mutant.count_length_errors),
    .count_iterations    (mutant.count_iterations)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The only reader of start_code is the LDPC decoder's rate register, which loads it under
  // ldpc_start alone, so start_code is compared in the cycles of a start and the rest always.
  control_outputs_t compared_clean;
  control_outputs_t compared_mutant;

  always_comb begin
    compared_clean = clean;
    compared_mutant = mutant;
    if (!clean.ldpc_start && !clean.turbo_start) begin
      compared_clean.start_code = '0;
      compared_mutant.start_code = '0;
    end
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (compared_clean == compared_mutant);
    end
  end

endmodule
