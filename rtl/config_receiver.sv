module config_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_reset_n,

  input  logic        config_request,
  input  logic [10:0] config_word,
  output logic        config_acknowledge,

  input  logic        clear_request,
  output logic        clear_acknowledge,

  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  output logic [31:0] snapshot_codewords,
  output logic [31:0] snapshot_converged,
  output logic [31:0] snapshot_length_errors,
  output logic [31:0] snapshot_iterations,

  input  logic [31:0] count_codewords,
  input  logic [31:0] count_converged,
  input  logic [31:0] count_length_errors,
  input  logic [31:0] count_iterations,
  output logic        counter_clear,

  output logic        config_valid,
  output logic [1:0]  config_code,
  output logic [3:0]  config_ldpc_iter,
  output logic [3:0]  config_turbo_iter,
  output logic        config_early_stop
);

  logic link_rst_n;
  logic config_request_sync;
  logic clear_request_sync;
  logic snapshot_acknowledge_sync;
  logic take_config;
  logic take_clear;
  logic send_snapshot;

  // handshake state and the flag that a copy is held are cleared by either reset, so both
  // sides restart together and sym_ready falls in the first cycle after even a short apb reset
  assign link_rst_n = rst_n & apb_reset_n;

  synchronizer u_config_request (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  synchronizer u_clear_request (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (clear_request),
    .q     (clear_request_sync)
  );

  synchronizer u_snapshot_acknowledge (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  assign take_config = (config_request_sync != config_acknowledge);
  assign take_clear = (clear_request_sync != clear_acknowledge);
  assign send_snapshot = (snapshot_request == snapshot_acknowledge_sync);

  // configuration copy
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      config_acknowledge <= 1'b0;
      config_valid       <= 1'b0;
    end else if (take_config) begin
      config_acknowledge <= config_request_sync;
      config_valid       <= 1'b1;
    end
  end

  // config_word is held by the apb side from the request toggle until the acknowledge returns.
  // The two flip-flops behind take_config are cleared at slightly different moments, so an apb
  // reset can pulse it. The fields therefore do not load while the link reset is asserted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_code       <= 2'd0;
      config_ldpc_iter  <= 4'd10;
      config_turbo_iter <= 4'd8;
      config_early_stop <= 1'b1;
    end else if (take_config && link_rst_n) begin
      config_code       <= config_word[1:0];
      config_ldpc_iter  <= config_word[5:2];
      config_turbo_iter <= config_word[9:6];
      config_early_stop <= config_word[10];
    end
  end

  // counter clear
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      clear_acknowledge <= 1'b0;
    end else if (take_clear) begin
      clear_acknowledge <= clear_request_sync;
    end
  end

  // reset with the flip-flops behind take_clear, so that their reset pulse is never captured
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= take_clear;
    end
  end

  // counter snapshots
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (send_snapshot) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_codewords     <= '0;
      snapshot_converged     <= '0;
      snapshot_length_errors <= '0;
      snapshot_iterations    <= '0;
    end else if (send_snapshot) begin
      snapshot_codewords     <= count_codewords;
      snapshot_converged     <= count_converged;
      snapshot_length_errors <= count_length_errors;
      snapshot_iterations    <= count_iterations;
    end
  end

endmodule
