`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF = 3.636;
  localparam real APB_HALF = 10.0;
  localparam int PRINT_LIMIT = 5;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CODEWORDS = 12'h010;
  localparam logic [11:0] ADDR_UNUSED = 12'h0F0;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;

  // one iteration with early stop, LDPC rate 1/2 or turbo
  localparam logic [31:0] CONFIG_LDPC_ONE = 32'h0000_1810;
  localparam logic [31:0] CONFIG_TURBO_ONE = 32'h0000_1113;

  localparam int CODEWORD_TIMEOUT = 3000;
  localparam int TURBO_WAIT = 700;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n;
  logic        rst_apb_n;

  logic        sym_valid;
  logic        sym_ready;
  logic [19:0] sym_data;
  logic        sym_last;

  logic        dec_valid;
  logic        dec_ready;
  logic [31:0] dec_data;
  logic        dec_last;
  logic [7:0]  dec_status;

  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  fec_decoder dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_apb    (clk_apb),
    .rst_apb_n  (rst_apb_n),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sym_last   (sym_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #(CORE_HALF) clk_core = !clk_core;

  initial begin
    #2.5;
    forever #(APB_HALF) clk_apb = !clk_apb;
  end

  // checks
  // The control outputs are the handshakes of both streams and of APB, and dec_last and
  // dec_status, which qualify every decoded beat. dec_data and apb_rdata are data, so they are
  // checked only on a decoded beat or a completed read. scan_out is read only in scan mode.
  typedef enum int {
    SYM_READY, DEC_VALID, DEC_LAST, DEC_STATUS, DEC_DATA, APB_READY, APB_SLVERR, APB_RDATA
  } output_t;

  localparam int OUTPUTS = 8;

  int errors = 0;
  int failures [OUTPUTS];
  int core_edges = 0;
  int apb_edges = 0;
  int accesses = 0;
  int beats = 0;
  int decoded_beats = 0;
  int codewords = 0;
  bit checking = 1'b0;
  int apb_reset_edges = 0;

  function automatic string port_name(input output_t port);
    case (port)
      SYM_READY: return "sym_ready";
      DEC_VALID: return "dec_valid";
      DEC_LAST: return "dec_last";
      DEC_STATUS: return "dec_status";
      DEC_DATA: return "dec_data";
      APB_READY: return "apb_ready";
      APB_SLVERR: return "apb_slverr";
      default: return "apb_rdata";
    endcase
  endfunction

  task automatic fail(input output_t port, input string what);
    errors++;
    failures[port]++;
    if (failures[port] <= PRINT_LIMIT) begin
      $display("FAIL %0.3f ns: %s %s", $realtime, port_name(port), what);
    end
  endtask

  task automatic known(input output_t port, input logic [31:0] value);
    if (^value === 1'bx) begin
      fail(port, $sformatf("unknown (%0h)", value));
    end
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      core_edges++;
      known(SYM_READY, sym_ready);
      known(DEC_VALID, dec_valid);
      known(DEC_LAST, dec_last);
      known(DEC_STATUS, dec_status);
      if (dec_valid === 1'b1) begin
        known(DEC_DATA, dec_data);
      end

      if (!rst_core_n && sym_ready !== 1'b0) begin
        fail(SYM_READY, "not low in core reset");
      end
      if (!rst_core_n && dec_valid !== 1'b0) begin
        fail(DEC_VALID, "not low in core reset");
      end

      // sym_ready is a register, so it falls at the first core edge after an APB reset
      if (!rst_apb_n) begin
        apb_reset_edges++;
      end else begin
        apb_reset_edges = 0;
      end
      if (apb_reset_edges > 1 && sym_ready !== 1'b0) begin
        fail(SYM_READY, "not low in APB reset");
      end
    end
  end

  always @(posedge clk_apb) begin
    if (checking) begin
      apb_edges++;
      known(APB_READY, apb_ready);
      known(APB_SLVERR, apb_slverr);
      if (!rst_apb_n && apb_ready !== 1'b0) begin
        fail(APB_READY, "not low in APB reset");
      end
    end
  end

  // APB master
  task automatic apb_idle();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'bx;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] data,
                            output logic error);
    int cycles;

    #1;
    apb_sel = 1'b1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? write_data : 'x;
    @(posedge clk_apb);
    #1;
    apb_enable = 1'b1;

    // an access right after an APB reset waits up to four cycles
    cycles = 0;
    do begin
      @(posedge clk_apb);
      cycles++;
    end while (apb_ready !== 1'b1 && cycles < 8);
    data = apb_rdata;
    error = apb_slverr;
    accesses++;
    if (apb_ready !== 1'b1) begin
      fail(APB_READY, $sformatf("access to 0x%03h not complete after %0d cycles", address, cycles));
    end
    if (!write) begin
      known(APB_RDATA, data);
    end
    #1;
    apb_idle();
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic expected_error);
    logic [31:0] data;
    logic error;

    apb_access(1'b0, address, 'x, data, error);
    if (data !== expected || error !== expected_error) begin
      fail(APB_RDATA, $sformatf("read of 0x%03h gave %h error %b, expected %h error %b",
                                address, data, error, expected, expected_error));
    end
  endtask

  task automatic read_known(input logic [11:0] address);
    logic [31:0] data;
    logic error;

    apb_access(1'b0, address, 'x, data, error);
    if (error !== 1'b0) begin
      fail(APB_SLVERR, $sformatf("read of 0x%03h gave error %b", address, error));
    end
  endtask

  task automatic write_config(input logic [31:0] value);
    logic [31:0] data;
    logic error;

    apb_access(1'b1, ADDR_CONFIG, value, data, error);
    if (error !== 1'b0) begin
      fail(APB_SLVERR, $sformatf("write of CONFIG gave error %b", error));
    end
  endtask

  // symbol source
  // Every sixth beat carries sym_last, so the codewords are short and are padded with zero LLRs.
  // All LLRs are positive, so an LDPC codeword is clean after its first iteration.
  bit source_on = 1'b0;
  int source_cycle = 0;
  bit taken;

  task automatic symbol_idle();
    sym_valid = 1'b0;
    sym_data = 'x;
    sym_last = 1'bx;
  endtask

  always @(posedge clk_core) begin
    taken = (sym_valid === 1'b1 && sym_ready === 1'b1);
    if (taken) begin
      beats++;
    end
    #1;
    if (sym_valid !== 1'b1 || taken) begin
      source_cycle++;
      if (source_on && source_cycle % 4 != 0) begin
        sym_valid = 1'b1;
        sym_data = {4{5'(1 + beats % 15)}};
        sym_last = (beats % 6 == 5);
      end else begin
        symbol_idle();
      end
    end
  end

  // decoded stream sink, ready in two cycles of three
  bit sink_on = 1'b0;
  int sink_cycle = 0;

  always @(posedge clk_core) begin
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      decoded_beats++;
      if (dec_last === 1'b1) begin
        codewords++;
      end
    end
    #1;
    sink_cycle++;
    dec_ready = sink_on && (sink_cycle % 3 != 0);
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge clk_apb);
  endtask

  initial begin
    int cycles;

    rst_core_n = 1'bx;
    rst_apb_n = 1'bx;
    symbol_idle();
    apb_idle();
    dec_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 'x;

    // power-up with both resets
    #1;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    checking = 1'b1;
    core_cycles(16);
    #2.1;
    rst_apb_n = 1'b1;
    core_cycles(5);
    #1.3;
    rst_core_n = 1'b1;

    // LDPC rate 1/2 with one iteration, so that a codeword leaves early in the run
    apb_cycles(10);
    read_expect(ADDR_ID, 32'h4645_4301, 1'b0);
    read_known(ADDR_STATUS);
    read_expect(ADDR_UNUSED, 32'd0, 1'b1);
    write_config(CONFIG_LDPC_ONE);
    read_known(ADDR_STATUS);
    source_on = 1'b1;
    sink_on = 1'b1;
    cycles = 0;
    while (codewords == 0 && cycles < CODEWORD_TIMEOUT) begin
      core_cycles(1);
      cycles++;
    end
    if (codewords == 0) begin
      fail(DEC_LAST, $sformatf("no codeword left within %0d cycles", CODEWORD_TIMEOUT));
    end
    read_known(ADDR_CODEWORDS);

    // core reset alone, in traffic and while the next codeword decodes, then turbo
    write_config(CONFIG_TURBO_ONE);
    core_cycles(20);
    #0.7;
    rst_core_n = 1'b0;
    core_cycles(12);
    #2.9;
    rst_core_n = 1'b1;
    core_cycles(TURBO_WAIT);
    read_known(ADDR_CODEWORDS);

    // APB reset alone, with a read in the cycle in which it ends
    @(posedge clk_apb);
    #4.2;
    rst_apb_n = 1'b0;
    apb_cycles(6);
    #5.5;
    rst_apb_n = 1'b1;
    read_known(ADDR_STATUS);
    core_cycles(250);
    read_expect(ADDR_ID, 32'h4645_4301, 1'b0);
    read_known(ADDR_STATUS);

    checking = 1'b0;
    $display("checked %0d core edges and %0d APB edges, %0d APB accesses",
             core_edges, apb_edges, accesses);
    $display("%0d beats taken, %0d decoded beats and %0d codewords sent", beats, decoded_beats,
             codewords);
    for (int port = 0; port < OUTPUTS; port++) begin
      if (failures[port] > 0) begin
        $display("  %s: %0d failures", port_name(output_t'(port)), failures[port]);
      end
    end
    if (errors == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL (%0d)", errors);
    end
    $finish;
  end

endmodule
