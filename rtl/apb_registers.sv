module apb_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        config_request,
  output logic [10:0] config_word,
  input  logic        config_acknowledge,

  output logic        clear_request,
  input  logic        clear_acknowledge,

  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_codewords,
  input  logic [31:0] snapshot_converged,
  input  logic [31:0] snapshot_length_errors,
  input  logic [31:0] snapshot_iterations
);

  localparam logic [31:0] ID_VALUE = 32'h4645_4301;

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONFIG        = 10'h001;
  localparam logic [9:0] ADDR_STATUS        = 10'h002;
  localparam logic [9:0] ADDR_CODEWORDS     = 10'h004;
  localparam logic [9:0] ADDR_CONVERGED     = 10'h005;
  localparam logic [9:0] ADDR_LENGTH_ERRORS = 10'h006;
  localparam logic [9:0] ADDR_ITERATIONS    = 10'h007;
  localparam logic [9:0] ADDR_CLEAR         = 10'h008;

  logic        link_rst_n;
  logic        config_acknowledge_sync;
  logic        clear_acknowledge_sync;
  logic        snapshot_request_sync;

  logic [1:0]  config_code;
  logic [3:0]  config_ldpc_iter;
  logic [3:0]  config_turbo_iter;
  logic        config_early_stop;
  logic        config_unsent;
  logic        config_busy;
  logic        clear_unsent;
  logic        clear_busy;
  logic        config_pending;

  logic [31:0] codewords;
  logic [31:0] converged;
  logic [31:0] length_errors;
  logic [31:0] iterations;

  logic [9:0]  word_address;
  logic        aligned;
  logic        readable;
  logic        writable;
  logic        access_error;
  logic [31:0] read_value;
  logic        respond;
  logic        write_done;
  logic        write_config;
  logic        write_clear;
  logic        send_config;
  logic        send_clear;
  logic        take_snapshot;

  // handshake state is cleared by either reset, and both sides restart from the same state
  assign link_rst_n = rst_n & core_reset_n;

  synchronizer u_config_acknowledge (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  synchronizer u_clear_acknowledge (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (clear_acknowledge),
    .q     (clear_acknowledge_sync)
  );

  synchronizer u_snapshot_request (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  // address decode
  assign word_address = apb_addr[11:2];
  assign aligned = (apb_addr[1:0] == 2'b00);

  always_comb begin
    readable = 1'b0;
    writable = 1'b0;
    read_value = '0;
    case (word_address)
      ADDR_ID: begin
        readable = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CONFIG: begin
        readable = 1'b1;
        writable = 1'b1;
        read_value = {19'd0, config_early_stop, config_turbo_iter, config_ldpc_iter, 2'd0, config_code};
      end
      ADDR_STATUS: begin
        readable = 1'b1;
        read_value = {31'd0, config_pending};
      end
      ADDR_CODEWORDS: begin
        readable = 1'b1;
        read_value = codewords;
      end
      ADDR_CONVERGED: begin
        readable = 1'b1;
        read_value = converged;
      end
      ADDR_LENGTH_ERRORS: begin
        readable = 1'b1;
        read_value = length_errors;
      end
      ADDR_ITERATIONS: begin
        readable = 1'b1;
        read_value = iterations;
      end
      ADDR_CLEAR: begin
        readable = 1'b1;
        writable = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign access_error = !aligned || (apb_write ? !writable : !readable);

  // ready rises one cycle after a transfer is first seen selected, which is its access cycle,
  // or the second access cycle of a transfer whose setup cycle fell in reset
  assign respond = apb_sel && !apb_ready;
  assign write_done = apb_sel && apb_enable && apb_ready && apb_write && !apb_slverr;
  assign write_config = write_done && (word_address == ADDR_CONFIG);
  assign write_clear = write_done && (word_address == ADDR_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= '0;
    end else begin
      apb_ready  <= respond;
      apb_slverr <= respond && access_error;
      if (respond && !apb_write && !access_error) begin
        apb_rdata <= read_value;
      end else begin
        apb_rdata <= '0;
      end
    end
  end

  // CONFIG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_code       <= 2'd0;
      config_ldpc_iter  <= 4'd10;
      config_turbo_iter <= 4'd8;
      config_early_stop <= 1'b1;
    end else if (write_config) begin
      config_code       <= apb_wdata[1:0];
      config_ldpc_iter  <= apb_wdata[7:4];
      config_turbo_iter <= apb_wdata[11:8];
      config_early_stop <= apb_wdata[12];
    end
  end

  // configuration transfer
  assign config_busy = (config_request != config_acknowledge_sync);
  assign send_config = config_unsent && !config_busy;
  assign config_pending = config_unsent || config_busy;

  // the unsent flag leaves either reset set, which sends the core a full copy of CONFIG each
  // time one of the two domains has been reset
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      config_unsent  <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (write_config) begin
        config_unsent <= 1'b1;
      end else if (send_config) begin
        config_unsent <= 1'b0;
      end
      if (send_config) begin
        config_request <= ~config_request;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_word <= '0;
    end else if (send_config) begin
      config_word <= {config_early_stop, config_turbo_iter, config_ldpc_iter, config_code};
    end
  end

  // counter clear transfer
  assign clear_busy = (clear_request != clear_acknowledge_sync);
  assign send_clear = clear_unsent && !clear_busy;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      clear_unsent  <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      if (write_clear) begin
        clear_unsent <= 1'b1;
      end else if (send_clear) begin
        clear_unsent <= 1'b0;
      end
      if (send_clear) begin
        clear_request <= ~clear_request;
      end
    end
  end

  // counter snapshots
  assign take_snapshot = (snapshot_request_sync != snapshot_acknowledge);

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (take_snapshot) begin
      snapshot_acknowledge <= snapshot_request_sync;
    end
  end

  // The copies have no reset, so that a read after an apb reset still returns the counts. The
  // two flip-flops behind take_snapshot are cleared at slightly different moments, so either
  // reset can pulse it, and the copies do not load while the link reset is asserted.
  always_ff @(posedge clk) begin
    if (take_snapshot && link_rst_n) begin
      codewords     <= snapshot_codewords;
      converged     <= snapshot_converged;
      length_errors <= snapshot_length_errors;
      iterations    <= snapshot_iterations;
    end
  end

endmodule
