`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;
  localparam int DEPTH = 4096;
  localparam realtime HALF_PERIOD = 20.0;

  logic        clk_core = 1'b0;
  logic        clk_apb = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  wire         sym_ready;
  wire         dec_valid;
  wire  [31:0] dec_data;
  wire         dec_last;
  wire  [7:0]  dec_status;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;

  fec_decoder dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .clk_apb    (clk_apb),
    .rst_apb_n  (1'b1),
    .sym_valid  (1'b0),
    .sym_ready  (sym_ready),
    .sym_data   (20'd0),
    .sym_last   (1'b0),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b0),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .dec_status (dec_status),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'd0),
    .apb_wdata  (32'd0),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // both clocks at the shift rate, clk_apb a quarter period behind
  always #(HALF_PERIOD) clk_core = ~clk_core;

  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) clk_apb = ~clk_apb;
  end

  int         length [CHAINS];
  int         cycle [CHAINS];
  logic [31:0] pattern [CHAINS];
  bit         sent [CHAINS][DEPTH];
  logic       received [CHAINS][DEPTH];
  int         mismatches [CHAINS];
  int         unknowns [CHAINS];
  int         first_mismatch [CHAINS];
  bit         done [CHAINS];

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        value = -1;
      end
      length[chain] = value;
      cycle[chain] = 0;
      pattern[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_mismatch[chain] = -1;
      done[chain] = 0;
    end
  end

  // Output is sampled and the next input bit applied on the falling edge, so bit n
  // of the input stream is expected at the output on falling edge n + length.
  task automatic shift(input int chain);
    int n;
    n = cycle[chain];
    if (done[chain] || length[chain] < 1 || length[chain] + MARGIN > DEPTH) begin
      done[chain] = 1;
      return;
    end
    received[chain][n] = scan_out[chain];
    if (n >= length[chain]) begin
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
      end
      if (scan_out[chain] !== sent[chain][n - length[chain]]) begin
        mismatches[chain]++;
        if (first_mismatch[chain] < 0) begin
          first_mismatch[chain] = n;
        end
      end
    end
    if (n == length[chain] + MARGIN - 1) begin
      done[chain] = 1;
      return;
    end
    pattern[chain] = pattern[chain] ^ (pattern[chain] << 13);
    pattern[chain] = pattern[chain] ^ (pattern[chain] >> 17);
    pattern[chain] = pattern[chain] ^ (pattern[chain] << 5);
    sent[chain][n] = pattern[chain][0];
    scan_in[chain] = pattern[chain][0];
    cycle[chain] = n + 1;
  endtask

  always @(negedge clk_core) begin
    for (int chain = 0; chain < CHAINS - 1; chain++) begin
      shift(chain);
    end
  end

  always @(negedge clk_apb) begin
    shift(CHAINS - 1);
  end

  // shortest delay that explains the whole output window, for the failure message
  function automatic int measured_delay(input int chain);
    int last;
    bit match;
    last = length[chain] + MARGIN - 1;
    for (int delay = 1; delay < last - 32; delay++) begin
      match = 1;
      for (int n = (delay > length[chain] ? delay : length[chain]); n <= last; n++) begin
        if (received[chain][n] !== sent[chain][n - delay]) begin
          match = 0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    bit all_done;
    int failures;
    string verdict;
    string clock_name;
    do begin
      @(posedge clk_core);
      all_done = 1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        all_done = all_done & done[chain];
      end
    end while (!all_done);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_name = chain == CHAINS - 1 ? "clk_apb" : "clk_core";
      if (length[chain] < 1 || length[chain] + MARGIN > DEPTH) begin
        verdict = "FAIL (no usable +length argument)";
      end else if (mismatches[chain] == 0 && unknowns[chain] == 0) begin
        verdict = "PASS";
      end else begin
        verdict = $sformatf("FAIL (%0d of %0d bits wrong, %0d unknown, first at cycle %0d, stream matches at delay %0d)",
                            mismatches[chain], MARGIN, unknowns[chain], first_mismatch[chain],
                            measured_delay(chain));
      end
      if (verdict != "PASS") begin
        failures++;
      end
      $display("chain %0d  %-8s  length %4d  %s", chain, clock_name, length[chain], verdict);
    end
    $display("%s", failures == 0 ? "SCAN PASS" : "SCAN FAIL");
    $finish;
  end

endmodule
