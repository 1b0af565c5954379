`timescale 1ns / 1ps

module ldpc_decoder_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 64;
  localparam int MAX_LLRS = 32768;
  localparam int RING_WORDS = 512;
  localparam int TIMEOUT = 400000;
  localparam int UPDATE_STAGE [4] = '{8, 11, 15, 23};
  localparam int WRITE_STAGE [4] = '{10, 12, 16, 24};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.636 clk = ~clk;

  // decoder
  logic        start;
  logic [1:0]  start_code;
  logic [3:0]  start_iter;
  logic        start_early;
  logic [8:0]  start_word;
  logic        start_lenerr;
  logic        can_start;
  logic        owns_memory;
  logic        in0_ce;
  logic [7:0]  in0_addr;
  logic [47:0] in0_rdata;
  logic        in1_ce;
  logic [7:0]  in1_addr;
  logic [47:0] in1_rdata;
  logic        in_release;
  logic        post0_ce;
  logic        post0_we;
  logic [7:0]  post0_addr;
  logic [63:0] post0_wdata;
  logic [63:0] post0_rdata;
  logic        post1_ce;
  logic        post1_we;
  logic [7:0]  post1_addr;
  logic [63:0] post1_wdata;
  logic [63:0] post1_rdata;
  logic        chk0_ce;
  logic        chk0_we;
  logic [7:0]  chk0_addr;
  logic [63:0] chk0_wdata;
  logic [63:0] chk0_rdata;
  logic        chk1_ce;
  logic        chk1_we;
  logic [7:0]  chk1_addr;
  logic [63:0] chk1_wdata;
  logic [63:0] chk1_rdata;
  logic        chk2_ce;
  logic        chk2_we;
  logic [7:0]  chk2_addr;
  logic [31:0] chk2_wdata;
  logic [31:0] chk2_rdata;
  logic        hd_valid;
  logic        hd_ready;
  logic        hd_wide;
  logic [31:0] hd_data;
  logic        hd_last;
  logic [7:0]  hd_status;

  // input ring as the input buffer drives it
  logic        ring0_ce;
  logic        ring0_we;
  logic [7:0]  ring0_addr;
  logic [47:0] ring0_wdata;
  logic        ring1_ce;
  logic        ring1_we;
  logic [7:0]  ring1_addr;
  logic [47:0] ring1_wdata;

  ldpc_decoder u_dut (.*);

  sram_256x48 u_input0 (.clk(clk), .ce(ring0_ce), .we(ring0_we), .addr(ring0_addr), .wdata(ring0_wdata), .rdata(in0_rdata));
  sram_256x48 u_input1 (.clk(clk), .ce(ring1_ce), .we(ring1_we), .addr(ring1_addr), .wdata(ring1_wdata), .rdata(in1_rdata));
  sram_256x64 u_post0 (.clk(clk), .ce(post0_ce), .we(post0_we), .addr(post0_addr), .wdata(post0_wdata), .rdata(post0_rdata));
  sram_256x64 u_post1 (.clk(clk), .ce(post1_ce), .we(post1_we), .addr(post1_addr), .wdata(post1_wdata), .rdata(post1_rdata));
  sram_256x64 u_check0 (.clk(clk), .ce(chk0_ce), .we(chk0_we), .addr(chk0_addr), .wdata(chk0_wdata), .rdata(chk0_rdata));
  sram_256x64 u_check1 (.clk(clk), .ce(chk1_ce), .we(chk1_we), .addr(chk1_addr), .wdata(chk1_wdata), .rdata(chk1_rdata));
  sram_256x32 u_check2 (.clk(clk), .ce(chk2_ce), .we(chk2_we), .addr(chk2_addr), .wdata(chk2_wdata), .rdata(chk2_rdata));

  // case files, a second case may follow the first without a reset
  string       case_name;
  string       second_name;
  string       case_directory;
  logic [23:0] sym_beats [MAX_BEATS];
  logic [31:0] dec_beats [MAX_BEATS];
  logic [7:0]  statuses [MAX_WORDS];
  logic [31:0] config_value [1];
  logic [31:0] lengths [3];
  int          dec_count;
  int          codeword_count;
  int          backpressure;

  // codewords as the ring holds them
  logic [4:0]  llrs [MAX_LLRS];
  int          word_base [MAX_WORDS];
  int          word_length [MAX_WORDS];
  logic        word_lenerr [MAX_WORDS];
  logic [1:0]  word_code [MAX_WORDS];
  logic [3:0]  word_iter [MAX_WORDS];
  logic        word_early [MAX_WORDS];
  int          llr_total;

  function automatic int expected_llrs(input logic [1:0] rate);
    case (rate)
      2'd0: return 2048;
      2'd1: return 1536;
      default: return 1280;
    endcase
  endfunction

  task automatic load_case(input string name);
    logic [23:0] beats [MAX_BEATS];
    logic [31:0] decoded [MAX_BEATS];
    logic [7:0]  expected_status [MAX_WORDS];
    logic [1:0]  rate;
    int beat;
    int taken;
    int expected;
    int first;
    int codewords;
    $readmemh({case_directory, "/", name, ".len.hex"}, lengths);
    $readmemh({case_directory, "/", name, ".cfg.hex"}, config_value);
    $readmemh({case_directory, "/", name, ".sym.hex"}, beats, 0, lengths[0] - 1);
    $readmemh({case_directory, "/", name, ".dec.hex"}, decoded, 0, lengths[1] - 1);
    $readmemh({case_directory, "/", name, ".status.hex"}, expected_status, 0, lengths[2] - 1);
    for (int i = 0; i < lengths[1]; i++) begin
      dec_beats[dec_count + i] = decoded[i];
    end
    dec_count += lengths[1];
    for (int i = 0; i < lengths[2]; i++) begin
      statuses[codeword_count + i] = expected_status[i];
    end
    rate = config_value[0][1:0];
    expected = expected_llrs(rate);

    // frame by sym_last, pad short codewords with zeros and drop extra beats
    codewords = 0;
    beat = 0;
    while (beat < lengths[0]) begin
      first = beat;
      while (!beats[beat][20]) begin
        beat++;
      end
      beat++;
      taken = 0;
      if (llr_total + expected > MAX_LLRS) begin
        $fatal(1, "%s: the cases hold more than %0d LLRs", name, MAX_LLRS);
      end
      word_base[codeword_count] = llr_total;
      for (int b = first; b < beat; b++) begin
        for (int i = 0; i < 4; i++) begin
          if (taken < expected) begin
            llrs[llr_total + taken] = beats[b][5 * i +: 5];
            taken++;
          end
        end
      end
      for (int i = taken; i < expected; i++) begin
        llrs[llr_total + i] = 5'd0;
      end
      word_lenerr[codeword_count] = (beat - first) * 4 != expected;
      word_length[codeword_count] = expected / 8;
      word_code[codeword_count] = rate;
      word_iter[codeword_count] = (config_value[0][7:4] == 4'd0) ? 4'd1 : config_value[0][7:4];
      word_early[codeword_count] = config_value[0][12];
      llr_total += expected;
      codeword_count++;
      codewords++;
    end
    if (codewords != lengths[2]) begin
      $fatal(1, "%s: %0d codewords framed, %0d statuses", name, codewords, lengths[2]);
    end
  endtask

  // ring writer
  int   write_codeword;
  int   write_word;
  int   write_pointer;
  int   written;
  int   released;
  int   ring_first [MAX_WORDS];
  int   complete;
  logic pending;
  logic [47:0] pending_data;
  logic [8:0]  pending_index;
  logic bank_free;

  always_comb begin
    pending_data = '0;
    for (int i = 0; i < 8; i++) begin
      pending_data[5 * i +: 5] = llrs[word_base[write_codeword] + 8 * write_word + i];
    end
    pending_index = write_pointer[8:0];
    pending = (write_codeword < codeword_count) & (written - released < RING_WORDS);
    bank_free = pending_index[0] ? ~in1_ce : ~in0_ce;
    ring0_ce = in0_ce | (pending & bank_free & ~pending_index[0]);
    ring0_we = ~in0_ce;
    ring0_addr = in0_ce ? in0_addr : pending_index[8:1];
    ring0_wdata = pending_data;
    ring1_ce = in1_ce | (pending & bank_free & pending_index[0]);
    ring1_we = ~in1_ce;
    ring1_addr = in1_ce ? in1_addr : pending_index[8:1];
    ring1_wdata = pending_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (in_release) begin
        released <= released + 1;
      end
      if (pending & bank_free) begin
        if (write_word == 0) begin
          ring_first[write_codeword] <= write_pointer % RING_WORDS;
        end
        written <= written + 1;
        write_pointer <= (write_pointer + 1) % RING_WORDS;
        if (write_word == word_length[write_codeword] - 1) begin
          write_word <= 0;
          write_codeword <= write_codeword + 1;
          complete <= write_codeword + 1;
        end else begin
          write_word <= write_word + 1;
        end
      end
    end
  end

  // dispatch
  int started;
  int start_cycle [MAX_WORDS];
  int cycle;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    start <= 1'b0;
    if (rst_n & can_start & ~start & (started < complete)) begin
      start <= 1'b1;
      start_code <= word_code[started];
      start_iter <= word_iter[started];
      start_early <= word_early[started];
      start_word <= ring_first[started][8:0];
      start_lenerr <= word_lenerr[started];
      start_cycle[started] <= cycle + 1;
      started <= started + 1;
    end
  end

  // phase boundaries of the codeword in flight
  int decode_cycle;
  int output_cycle;

  always_ff @(posedge clk) begin
    if (u_dut.decode_begin) begin
      decode_cycle <= cycle;
    end
    if (u_dut.output_begin) begin
      output_cycle <= cycle;
    end
  end

  // decoded bits
  int received;
  int finished;
  int errors;
  int total_cycles;

  always_ff @(posedge clk) begin
    hd_ready <= (backpressure == 0) ? 1'b1 : (($urandom % 100) >= backpressure);
    if (hd_valid & hd_ready) begin
      if (!hd_wide || hd_data !== dec_beats[received]) begin
        $display("%s: beat %0d is %08x, expected %08x", case_name, received, hd_data, dec_beats[received]);
        errors <= errors + 1;
      end
      received <= received + 1;
      if (hd_last) begin
        if (hd_status !== statuses[finished]) begin
          $display("%s: codeword %0d status %02x, expected %02x", case_name, finished, hd_status, statuses[finished]);
          errors <= errors + 1;
        end
        $display("%s: codeword %0d status %02x, %0d iterations, %0d cycles (copy %0d, decode %0d, output %0d)",
                 case_name, finished, hd_status, hd_status[5:2], cycle - start_cycle[finished] + 1,
                 decode_cycle - start_cycle[finished], output_cycle - decode_cycle, cycle - output_cycle + 1);
        total_cycles <= total_cycles + cycle - start_cycle[finished] + 1;
        finished <= finished + 1;
      end
    end
  end

  // schedule monitor: no read of a word with a write still in flight, no bank or port collision
  int hazards;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.valid[0]) begin
        for (int s = 1; s < 25; s++) begin
          if (u_dut.valid[s] && s <= WRITE_STAGE[u_dut.tokens[s].degree_class]
              && u_dut.tokens[s].bank == u_dut.tokens[0].bank
              && u_dut.tokens[s].address == u_dut.tokens[0].address) begin
            $display("%s: cycle %0d reads bank %0d word %0d before its write", case_name, cycle,
                     u_dut.tokens[0].bank, u_dut.tokens[0].address);
            hazards <= hazards + 1;
          end
        end
      end
      if (u_dut.write_live & u_dut.read_live & (u_dut.write_token.bank == u_dut.schedule_token.bank)) begin
        $display("%s: cycle %0d read and write meet on bank %0d", case_name, cycle, u_dut.write_token.bank);
        hazards <= hazards + 1;
      end
      if ($countones(u_dut.write_hit) > 1 || $countones(u_dut.update_hit) > 1) begin
        $display("%s: cycle %0d two edges in one update or write slot", case_name, cycle);
        hazards <= hazards + 1;
      end
      if (u_dut.pack_write & u_dut.check_read & ~u_dut.kill) begin
        $display("%s: cycle %0d check read and write meet", case_name, cycle);
        hazards <= hazards + 1;
      end
    end
  end

  initial begin
    int waited;
    if (!$value$plusargs("case=%s", case_name)) begin
      $fatal(1, "no +case=NAME");
    end
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    if (!$value$plusargs("backpressure=%d", backpressure)) begin
      backpressure = 0;
    end
    dec_count = 0;
    codeword_count = 0;
    llr_total = 0;
    load_case(case_name);
    if ($value$plusargs("then=%s", second_name)) begin
      load_case(second_name);
      case_name = {case_name, "+", second_name};
    end
    write_codeword = 0;
    write_word = 0;
    write_pointer = 0;
    written = 0;
    released = 0;
    complete = 0;
    started = 0;
    cycle = 0;
    received = 0;
    finished = 0;
    errors = 0;
    hazards = 0;
    total_cycles = 0;
    start = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (finished < codeword_count && waited < TIMEOUT * codeword_count) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (finished < codeword_count) begin
      $display("%s: timeout after %0d of %0d codewords", case_name, finished, codeword_count);
      errors++;
    end
    if (received != dec_count) begin
      $display("%s: %0d beats, expected %0d", case_name, received, dec_count);
      errors++;
    end
    if (released != written) begin
      $display("%s: %0d ring words written, %0d released", case_name, written, released);
      errors++;
    end
    if (errors == 0 && hazards == 0) begin
      $display("PASS %s: %0d codewords, %0d cycles each on average", case_name, codeword_count,
               total_cycles / codeword_count);
    end else begin
      $display("FAIL %s: %0d mismatches, %0d schedule hazards", case_name, errors, hazards);
    end
    $finish;
  end

endmodule
