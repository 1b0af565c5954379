`timescale 1ns/1ps

module turbo_decoder_tb;

  localparam int WORDS = 447;
  localparam int MAX_CODEWORDS = 8;
  localparam int MAX_WRITES = MAX_CODEWORDS * 1694;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.636 clk = ~clk;

  // case files
  string      base;
  int         codewords;
  int         iterations;
  int         write_count;
  int         beat_count;
  logic [31:0] lengths [4];
  logic [39:0] ring [MAX_CODEWORDS * WORDS];
  logic [31:0] expected_beats [MAX_CODEWORDS * 56];
  logic [7:0]  expected_status [MAX_CODEWORDS];
  logic        length_errors [MAX_CODEWORDS];
  logic [143:0] expected_writes [MAX_WRITES];
  int         ready_period;
  int         ready_hold;
  int         load_period;
  int         ready_low_from;
  int         ready_low_for;

  // decoder
  logic         start;
  logic [8:0]   start_word;
  logic         start_lenerr;
  logic         can_start;
  logic         owns_memory;
  logic         in0_ce;
  logic [7:0]   in0_addr;
  logic [47:0]  in0_rdata;
  logic         in1_ce;
  logic [7:0]   in1_addr;
  logic [47:0]  in1_rdata;
  logic         in_release;
  logic         post0_ce;
  logic         post0_we;
  logic [7:0]   post0_addr;
  logic [63:0]  post0_wdata;
  logic [63:0]  post0_rdata;
  logic         post1_ce;
  logic         post1_we;
  logic [7:0]   post1_addr;
  logic [63:0]  post1_wdata;
  logic [63:0]  post1_rdata;
  logic         chk0_ce;
  logic         chk0_we;
  logic [7:0]   chk0_addr;
  logic [63:0]  chk0_wdata;
  logic [63:0]  chk0_rdata;
  logic         chk1_ce;
  logic         chk1_we;
  logic [7:0]   chk1_addr;
  logic [63:0]  chk1_wdata;
  logic [63:0]  chk1_rdata;
  logic         chk2_ce;
  logic         chk2_we;
  logic [7:0]   chk2_addr;
  logic [31:0]  chk2_wdata;
  logic [31:0]  chk2_rdata;
  logic         hd_valid;
  logic         hd_ready;
  logic         hd_wide;
  logic [31:0]  hd_data;
  logic         hd_last;
  logic [7:0]   hd_status;

  turbo_decoder u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_code   (2'd3),
    .start_iter   (4'(iterations)),
    .start_early  (1'b0),
    .start_word   (start_word),
    .start_lenerr (start_lenerr),
    .can_start    (can_start),
    .owns_memory  (owns_memory),
    .in0_ce       (in0_ce),
    .in0_addr     (in0_addr),
    .in0_rdata    (in0_rdata),
    .in1_ce       (in1_ce),
    .in1_addr     (in1_addr),
    .in1_rdata    (in1_rdata),
    .in_release   (in_release),
    .post0_ce     (post0_ce),
    .post0_we     (post0_we),
    .post0_addr   (post0_addr),
    .post0_wdata  (post0_wdata),
    .post0_rdata  (post0_rdata),
    .post1_ce     (post1_ce),
    .post1_we     (post1_we),
    .post1_addr   (post1_addr),
    .post1_wdata  (post1_wdata),
    .post1_rdata  (post1_rdata),
    .chk0_ce      (chk0_ce),
    .chk0_we      (chk0_we),
    .chk0_addr    (chk0_addr),
    .chk0_wdata   (chk0_wdata),
    .chk0_rdata   (chk0_rdata),
    .chk1_ce      (chk1_ce),
    .chk1_we      (chk1_we),
    .chk1_addr    (chk1_addr),
    .chk1_wdata   (chk1_wdata),
    .chk1_rdata   (chk1_rdata),
    .chk2_ce      (chk2_ce),
    .chk2_we      (chk2_we),
    .chk2_addr    (chk2_addr),
    .chk2_wdata   (chk2_wdata),
    .chk2_rdata   (chk2_rdata),
    .hd_valid     (hd_valid),
    .hd_ready     (hd_ready),
    .hd_wide      (hd_wide),
    .hd_data      (hd_data),
    .hd_last      (hd_last),
    .hd_status    (hd_status)
  );

  // input ring, loaded in cycles in which the decoder leaves the bank alone
  logic        load0_ce;
  logic        load1_ce;
  logic [7:0]  load_addr;
  logic [47:0] load_data;

  sram_256x48 u_input0 (
    .clk   (clk),
    .ce    (in0_ce | load0_ce),
    .we    (!in0_ce),
    .addr  (in0_ce ? in0_addr : load_addr),
    .wdata (load_data),
    .rdata (in0_rdata)
  );

  sram_256x48 u_input1 (
    .clk   (clk),
    .ce    (in1_ce | load1_ce),
    .we    (!in1_ce),
    .addr  (in1_ce ? in1_addr : load_addr),
    .wdata (load_data),
    .rdata (in1_rdata)
  );

  sram_256x64 u_post0 (.clk(clk), .ce(post0_ce), .we(post0_we), .addr(post0_addr), .wdata(post0_wdata), .rdata(post0_rdata));
  sram_256x64 u_post1 (.clk(clk), .ce(post1_ce), .we(post1_we), .addr(post1_addr), .wdata(post1_wdata), .rdata(post1_rdata));
  sram_256x64 u_check0 (.clk(clk), .ce(chk0_ce), .we(chk0_we), .addr(chk0_addr), .wdata(chk0_wdata), .rdata(chk0_rdata));
  sram_256x64 u_check1 (.clk(clk), .ce(chk1_ce), .we(chk1_we), .addr(chk1_addr), .wdata(chk1_wdata), .rdata(chk1_rdata));
  sram_256x32 u_check2 (.clk(clk), .ce(chk2_ce), .we(chk2_we), .addr(chk2_addr), .wdata(chk2_wdata), .rdata(chk2_rdata));

  int loaded;
  int released;
  int ring_index;
  int load_wait;
  int load_blocked;
  logic load_due;

  // a paced source offers one word every load_period cycles
  assign load_due = load_period == 0 || load_wait >= load_period;

  always_comb begin
    ring_index = loaded % 512;
    load0_ce = 1'b0;
    load1_ce = 1'b0;
    load_addr = 8'(ring_index >> 1);
    load_data = {8'd0, ring[loaded]};
    if (rst_n && load_due && loaded < codewords * WORDS && loaded - released < 512) begin
      if (ring_index % 2 == 0) begin
        load0_ce = !in0_ce;
      end else begin
        load1_ce = !in1_ce;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load0_ce || load1_ce) begin
      loaded <= loaded + 1;
      load_wait <= 1;
    end else begin
      load_wait <= load_wait + 1;
    end
    if (rst_n && load_due && loaded < codewords * WORDS && loaded - released >= 512) begin
      load_blocked <= load_blocked + 1;
    end
    if (in_release) begin
      released <= released + 1;
    end
  end

  // dispatch a codeword once all its words are in the ring
  int started;
  int cycle;
  int start_cycle [MAX_CODEWORDS];
  int last_cycle [MAX_CODEWORDS];
  int ready_after;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    start <= 1'b0;
    if (rst_n && !start && started < codewords && can_start && loaded >= (started + 1) * WORDS
        && cycle >= ready_after) begin
      start <= 1'b1;
      start_word <= 9'((started * WORDS) % 512);
      start_lenerr <= length_errors[started];
      start_cycle[started] <= cycle + 1;
      started <= started + 1;
    end
  end

  // decoded bits against the expected beats
  int   bits_seen;
  int   beats_seen;
  int   done;
  int   errors;
  logic [31:0] gathered;

  always_comb begin
    hd_ready = 1'b1;
    if (ready_period > 0 && (cycle % ready_period) < ready_hold) begin
      hd_ready = 1'b0;
    end
    if (cycle >= ready_low_from && cycle < ready_low_from + ready_low_for) begin
      hd_ready = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hd_valid && hd_ready) begin
      logic [31:0] word;
      int position;
      if (hd_wide) begin
        $display("error: wide beat from the turbo decoder");
        errors <= errors + 1;
      end
      position = bits_seen % 1784;
      word = gathered;
      word[position % 32] = hd_data[0];
      word[position % 32 + 1] = hd_data[1];
      bits_seen <= bits_seen + 2;
      if (position % 32 == 30 || position == 1782) begin
        if (word !== expected_beats[beats_seen]) begin
          if (errors < 10) begin
            $display("error: codeword %0d beat %0d is %08x, expected %08x", done, beats_seen % 56, word,
                     expected_beats[beats_seen]);
          end
          errors <= errors + 1;
        end
        beats_seen <= beats_seen + 1;
        gathered <= '0;
      end else begin
        gathered <= word;
      end
      if (hd_last != (position == 1782)) begin
        $display("error: hd_last %0d at bit %0d", hd_last, position);
        errors <= errors + 1;
      end
      if (hd_last) begin
        if (hd_status !== expected_status[done]) begin
          $display("error: codeword %0d status %02x, expected %02x", done, hd_status, expected_status[done]);
          errors <= errors + 1;
        end
        last_cycle[done] <= cycle;
        done <= done + 1;
      end
    end
  end

  // pass starts, for comparison with the schedule model
  int trace_passes;

  always_ff @(posedge clk) begin
    if (trace_passes != 0 && u_dut.u_schedule.pass_start) begin
      $display("pass start at cycle %0d", cycle);
    end
  end

  // posterior writes against the model, pass by pass
  int writes_seen;
  int write_errors;

  always_ff @(posedge clk) begin
    if (post0_ce && post0_we) begin
      logic [143:0] seen;
      seen = {post0_addr, post1_wdata, post0_wdata};
      if (writes_seen < write_count && seen !== expected_writes[writes_seen]) begin
        if (write_errors < 8) begin
          $display("error: posterior write %0d at cycle %0d: %036x, expected %036x", writes_seen, cycle, seen,
                   expected_writes[writes_seen]);
        end
        write_errors <= write_errors + 1;
      end
      writes_seen <= writes_seen + 1;
    end
  end

  initial begin
    int max_cycles;
    if (!$value$plusargs("case=%s", base)) begin
      $fatal(1, "no +case");
    end
    if (!$value$plusargs("ready_period=%d", ready_period)) begin
      ready_period = 0;
    end
    if (!$value$plusargs("ready_hold=%d", ready_hold)) begin
      ready_hold = 0;
    end
    if (!$value$plusargs("load_period=%d", load_period)) begin
      load_period = 0;
    end
    if (!$value$plusargs("trace_passes=%d", trace_passes)) begin
      trace_passes = 0;
    end
    if (!$value$plusargs("ready_low_from=%d", ready_low_from)) begin
      ready_low_from = 0;
    end
    if (!$value$plusargs("ready_low_for=%d", ready_low_for)) begin
      ready_low_for = 0;
    end
    $readmemh({base, ".len.hex"}, lengths);
    codewords = lengths[0];
    iterations = lengths[1];
    write_count = lengths[2];
    beat_count = lengths[3];
    $readmemh({base, ".ring.hex"}, ring);
    $readmemh({base, ".hd.hex"}, expected_beats);
    $readmemh({base, ".status.hex"}, expected_status);
    $readmemh({base, ".lenerr.hex"}, length_errors);
    $readmemh({base, ".post.hex"}, expected_writes);
    loaded = 0;
    released = 0;
    load_wait = 0;
    load_blocked = 0;
    started = 0;
    cycle = 0;
    bits_seen = 0;
    beats_seen = 0;
    done = 0;
    errors = 0;
    writes_seen = 0;
    write_errors = 0;
    gathered = '0;
    start = 1'b0;
    start_word = '0;
    start_lenerr = 1'b0;
    ready_after = 0;
    max_cycles = codewords * 30000 + 20000;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    while (done < codewords && cycle < max_cycles) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    for (int k = 0; k < done; k++) begin
      $display("codeword %0d: start %0d, last bit %0d, latency %0d%s", k, start_cycle[k], last_cycle[k],
               last_cycle[k] - start_cycle[k] + 1,
               (k > 0) ? $sformatf(", period %0d", start_cycle[k] - start_cycle[k - 1]) : "");
    end
    if (done < codewords) begin
      $display("error: %0d of %0d codewords decoded in %0d cycles (%0d started, %0d words loaded, %0d released)",
               done, codewords, cycle, started, loaded, released);
      errors = errors + 1;
    end
    if (beats_seen != beat_count) begin
      $display("error: %0d beats, expected %0d", beats_seen, beat_count);
      errors = errors + 1;
    end
    if (writes_seen != write_count) begin
      $display("error: %0d posterior writes, expected %0d", writes_seen, write_count);
      errors = errors + 1;
    end
    $display("posterior write mismatches: %0d", write_errors);
    $display("cycles the source waited for ring space: %0d", load_blocked);
    if (errors == 0 && write_errors == 0) begin
      $display("PASS %s", base);
    end else begin
      $display("FAIL %s: %0d errors", base, errors + write_errors);
    end
    $finish;
  end

endmodule
