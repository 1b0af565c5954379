`timescale 1ns/1ps

module fec_decoder_tb;

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG        = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h008;
  localparam logic [11:0] ADDRESS_CODEWORDS     = 12'h010;
  localparam logic [11:0] ADDRESS_CONVERGED     = 12'h014;
  localparam logic [11:0] ADDRESS_LENGTH_ERRORS = 12'h018;
  localparam logic [11:0] ADDRESS_ITERATIONS    = 12'h01C;
  localparam logic [11:0] ADDRESS_CLEAR         = 12'h020;

  localparam logic [31:0] ID_VALUE     = 32'h4645_4301;
  localparam logic [31:0] CONFIG_RESET = 32'h0000_18A0;
  localparam logic [31:0] CONFIG_MASK  = 32'h0000_1FF3;

  localparam int BUFFER_WORDS = 32768;
  localparam int STATUS_WORDS = 1024;

  // clocks

  real period_ns = 7.272;
  real apb_period_ns = 20.0;
  real sample_lead_ns = 0.2;
  real drive_lag_ns = 0.5;

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  longint core_cycle = 0;
  longint apb_cycle = 0;
  event   core_sample;
  event   apb_sample;

  // ports

  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic [19:0] sym_data = '0;
  logic        sym_last = 1'b0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [31:0] dec_data;
  logic        dec_last;
  logic [7:0]  dec_status;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // every process samples just before a rising edge and drives just after it

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 - sample_lead_ns);
      core_cycle++;
      ->core_sample;
      #(sample_lead_ns);
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // the APB clock starts 3.1 ns late, so its edges drift across the core cycle
  initial begin
    #3.1;
    forever begin
      #(apb_period_ns / 2.0 - sample_lead_ns);
      apb_cycle++;
      ->apb_sample;
      #(sample_lead_ns);
      clk_apb = 1'b1;
      #(apb_period_ns / 2.0);
      clk_apb = 1'b0;
    end
  end

  task automatic wait_core_drive();
    @(posedge clk_core);
    #(drive_lag_ns);
  endtask

  task automatic wait_apb_drive();
    @(posedge clk_apb);
    #(drive_lag_ns);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) wait_core_drive();
  endtask

  // verdict

  int     error_count = 0;
  bit     stopping = 1'b0;
  string  test_name = "";
  string  phase = "start";
  longint progress_cycle = 0;
  int     watchdog_cycles = 60000;
  longint cycle_limit = 2000000;

  function automatic void finish_run();
    if (stopping) return;
    stopping = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void report_error(input string text);
    if (stopping) return;
    error_count++;
    if (error_count <= 25)
      $display("error: %s (cycle %0d, %s)", text, core_cycle, phase);
    if (error_count >= 40)
      finish_run();
  endfunction

  function automatic void stop_run(input string text);
    report_error(text);
    finish_run();
  endfunction

  function automatic void note_progress();
    progress_cycle = core_cycle;
  endfunction

  // random numbers, independent of the simulator's seed

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  // test cases

  typedef struct {
    string       name;
    int          first_codeword;
    int          codewords;
    logic [31:0] config_value;
  } case_record_t;

  typedef struct {
    int         case_index;
    int         number;
    int         sym_first;
    int         sym_count;
    int         dec_first;
    int         dec_count;
    logic [7:0] status;
  } codeword_record_t;

  string            case_folder = "tests/cases";
  case_record_t     case_table[$];
  codeword_record_t codeword_table[$];
  logic [20:0]      sym_store[$];
  logic [31:0]      dec_store[$];
  logic [31:0]      file_buffer [0:BUFFER_WORDS-1];
  logic [31:0]      count_buffer [0:2];
  logic [31:0]      config_buffer [0:0];
  logic [31:0]      status_buffer [0:STATUS_WORDS-1];

  function automatic string case_path(input string name, input string suffix);
    return {case_folder, "/", name, suffix};
  endfunction

  function automatic bit file_missing(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b1;
    $fclose(handle);
    return 1'b0;
  endfunction

  // one beat with sym_last, for the drop that follows every core reset, the first one too
  function automatic int alignment_codeword();
    case_record_t     record;
    codeword_record_t word;
    foreach (case_table[i])
      if (case_table[i].name == "alignment")
        return case_table[i].first_codeword;
    record.name = "alignment";
    record.first_codeword = codeword_table.size();
    record.codewords = 1;
    record.config_value = CONFIG_RESET;
    word.case_index = case_table.size();
    word.number = 0;
    word.sym_first = sym_store.size();
    word.sym_count = 1;
    word.dec_first = dec_store.size();
    word.dec_count = 0;
    word.status = 8'h00;
    case_table.push_back(record);
    codeword_table.push_back(word);
    sym_store.push_back(21'h10_0000);
    return record.first_codeword;
  endfunction

  function automatic string codeword_name(input int id);
    return $sformatf("%s codeword %0d", case_table[codeword_table[id].case_index].name, codeword_table[id].number);
  endfunction

  function automatic int load_case(input string name);
    string            suffixes[5] = '{".sym.hex", ".dec.hex", ".status.hex", ".cfg.hex", ".len.hex"};
    int               sym_total;
    int               dec_total;
    int               codeword_total;
    int               sym_base;
    int               dec_base;
    int               first_beat;
    int               dec_next;
    int               status_next;
    int               index;
    case_record_t     record;
    codeword_record_t word;

    foreach (case_table[i])
      if (case_table[i].name == name)
        return i;

    foreach (suffixes[i]) begin
      if (file_missing(case_path(name, suffixes[i]))) begin
        stop_run($sformatf("case file %s cannot be opened", case_path(name, suffixes[i])));
        return -1;
      end
    end

    $readmemh(case_path(name, ".len.hex"), count_buffer);
    sym_total = int'(count_buffer[0]);
    dec_total = int'(count_buffer[1]);
    codeword_total = int'(count_buffer[2]);
    if (sym_total < 1 || sym_total > BUFFER_WORDS || dec_total > BUFFER_WORDS || codeword_total < 1
        || codeword_total > STATUS_WORDS) begin
      stop_run($sformatf("case %s: counts %0d/%0d/%0d out of range", name, sym_total, dec_total, codeword_total));
      return -1;
    end
    $readmemh(case_path(name, ".cfg.hex"), config_buffer);
    $readmemh(case_path(name, ".status.hex"), status_buffer);

    // a sentinel above bit 20 shows a file shorter than its count
    for (int i = 0; i < BUFFER_WORDS; i++)
      file_buffer[i] = 32'hFFFF_FFFF;
    $readmemh(case_path(name, ".sym.hex"), file_buffer);
    if (file_buffer[sym_total - 1][31:21] != 0) begin
      stop_run($sformatf("case %s: the symbol file holds fewer than %0d beats", name, sym_total));
      return -1;
    end
    sym_base = sym_store.size();
    for (int i = 0; i < sym_total; i++)
      sym_store.push_back(file_buffer[i][20:0]);
    $readmemh(case_path(name, ".dec.hex"), file_buffer);
    dec_base = dec_store.size();
    for (int i = 0; i < dec_total; i++)
      dec_store.push_back(file_buffer[i]);

    index = case_table.size();
    record.name = name;
    record.first_codeword = codeword_table.size();
    record.codewords = codeword_total;
    record.config_value = config_buffer[0];
    case_table.push_back(record);

    // codewords end at sym_last, and a turbo status means 56 decoded beats
    first_beat = 0;
    dec_next = 0;
    status_next = 0;
    for (int i = 0; i < sym_total; i++) begin
      if (sym_store[sym_base + i][20]) begin
        if (status_next >= codeword_total) begin
          stop_run($sformatf("case %s: more sym_last beats than codewords", name));
          return -1;
        end
        word.case_index = index;
        word.number = status_next;
        word.sym_first = sym_base + first_beat;
        word.sym_count = i - first_beat + 1;
        word.status = status_buffer[status_next][7:0];
        word.dec_first = dec_base + dec_next;
        word.dec_count = (word.status[1:0] == 2'd3) ? 56 : 32;
        codeword_table.push_back(word);
        dec_next += word.dec_count;
        status_next++;
        first_beat = i + 1;
      end
    end
    if (first_beat != sym_total || status_next != codeword_total || dec_next != dec_total) begin
      stop_run($sformatf("case %s: %0d codewords framed, %0d decoded beats needed, files give %0d and %0d",
                         name, status_next, dec_next, codeword_total, dec_total));
      return -1;
    end
    $display("case %s: %0d codewords, %0d beats, CONFIG 0x%08h", name, codeword_total, sym_total, record.config_value);
    return index;
  endfunction

  // scoreboard

  int          expected_queue[$];
  int          expected_beat = 0;
  bit          expected_overrun = 1'b0;
  int          received_codewords = 0;
  int          finish_code[$];
  longint      finish_cycle[$];
  logic [31:0] tally_codewords = 0;
  logic [31:0] tally_converged = 0;
  logic [31:0] tally_length_errors = 0;
  logic [31:0] tally_iterations = 0;
  bit          show_codewords = 1'b1;

  function automatic void flush_expected();
    expected_queue.delete();
    expected_beat = 0;
    expected_overrun = 1'b0;
  endfunction

  function automatic void clear_tallies();
    tally_codewords = 0;
    tally_converged = 0;
    tally_length_errors = 0;
    tally_iterations = 0;
  endfunction

  function automatic void check_decoded_beat();
    codeword_record_t word;
    logic [31:0]      expected_data;
    logic [7:0]       expected_status;
    bit               expected_last;
    string            where;

    note_progress();
    if (expected_queue.size() == 0) begin
      report_error($sformatf("decoded beat 0x%08h (last %0d, status 0x%02h) with no codeword outstanding",
                             dec_data, dec_last, dec_status));
      return;
    end

    word = codeword_table[expected_queue[0]];
    where = $sformatf("%s beat %0d", codeword_name(expected_queue[0]), expected_beat);
    if (expected_overrun) begin
      expected_data = 32'h0;
      expected_last = 1'b1;
      expected_status = word.status;
    end else begin
      expected_data = dec_store[word.dec_first + expected_beat];
      expected_last = (expected_beat == word.dec_count - 1);
      expected_status = expected_last ? word.status : 8'h00;
      if (dec_data !== expected_data)
        report_error($sformatf("%s: dec_data expected 0x%08h got 0x%08h (differing bits 0x%08h)",
                               where, expected_data, dec_data, expected_data ^ dec_data));
      if (dec_last !== expected_last)
        report_error($sformatf("%s: dec_last expected %0d got %0d (codeword has %0d beats)",
                               where, expected_last, dec_last, word.dec_count));
    end
    if (dec_last && dec_status !== expected_status)
      report_error($sformatf("%s: dec_status expected 0x%02h got 0x%02h (code %0d/%0d, iterations %0d/%0d, syndrome_ok %0d/%0d, length_error %0d/%0d)",
                             where, expected_status, dec_status, expected_status[1:0], dec_status[1:0],
                             expected_status[5:2], dec_status[5:2], expected_status[6], dec_status[6],
                             expected_status[7], dec_status[7]));
    if (!dec_last && dec_status !== 8'h00)
      report_error($sformatf("%s: dec_status 0x%02h on a beat without dec_last", where, dec_status));

    // the counters are judged against the case files, not against the status seen
    if (dec_last) begin
      if (show_codewords)
        $display("decoded %s, status 0x%02h, cycle %0d", codeword_name(expected_queue[0]), dec_status, core_cycle);
      tally_codewords++;
      if (word.status[6] && word.status[1:0] != 2'd3)
        tally_converged++;
      if (word.status[7])
        tally_length_errors++;
      tally_iterations += 32'(word.status[5:2]);
      received_codewords++;
      finish_code.push_back(int'(word.status[1:0]));
      finish_cycle.push_back(core_cycle);
      void'(expected_queue.pop_front());
      expected_beat = 0;
      expected_overrun = 1'b0;
    end else begin
      expected_beat++;
      if (expected_beat >= word.dec_count)
        expected_overrun = 1'b1;
    end
  endfunction

  // symbol source

  int     source_queue[$];
  int     source_queued = 0;
  int     source_started = 0;
  bit     source_hold = 1'b0;
  bit     source_active = 1'b0;
  bit     source_dropping = 1'b1;
  int     source_codeword = -1;
  int     source_beat = 0;
  int     source_dropped = 0;
  bit     source_stop_at_last = 1'b0;
  bit     source_waiting = 1'b0;
  longint source_next_edge = 0;
  longint source_stall_cycles = 0;
  longint source_first_cycle = 0;

  // pace modes are 0 at once, 1 fixed in tenths of a cycle a beat, 2 random bursts and gaps
  int     pace_mode = 0;
  int     pace_tenths = 10;
  int     pace_remainder = 0;
  int     burst_left = 0;

  function automatic int next_gap();
    int gap;
    case (pace_mode)
      1: begin
        pace_remainder += pace_tenths;
        gap = pace_remainder / 10;
        pace_remainder = pace_remainder % 10;
      end
      2: begin
        if (burst_left > 0) begin
          burst_left--;
          gap = 1;
        end else begin
          burst_left = random_range(1, 120);
          gap = (random_range(0, 15) == 0) ? random_range(200, 1500) : random_range(2, 40);
        end
      end
      default: gap = 1;
    endcase
    return gap;
  endfunction

  task automatic wait_source_point();
    wait_core_drive();
    #0.05;
  endtask

  function automatic void beat_taken(input int id, input int beat);
    codeword_record_t word;
    word = codeword_table[id];
    note_progress();
    if (beat == 0) begin
      source_started++;
      source_first_cycle = core_cycle;
      if (!source_dropping)
        expected_queue.push_back(id);
    end
    if (beat == word.sym_count - 1) begin
      if (source_dropping) begin
        source_dropping = 1'b0;
        source_dropped++;
      end
    end
    source_next_edge = core_cycle + next_gap();
  endfunction

  task automatic send_codeword(input int id);
    codeword_record_t word;
    logic [20:0]      value;
    bit               taken;
    word = codeword_table[id];
    source_active = 1'b1;
    source_codeword = id;
    for (int beat = 0; beat < word.sym_count; beat++) begin
      while (core_cycle < source_next_edge - 1 || (source_stop_at_last && beat == word.sym_count - 1)) begin
        source_waiting = (beat == word.sym_count - 1);
        wait_source_point();
      end
      source_waiting = 1'b0;
      value = sym_store[word.sym_first + beat];
      source_beat = beat;
      sym_data = value[19:0];
      sym_last = value[20];
      sym_valid = 1'b1;
      taken = 1'b0;
      while (!taken) begin
        @(core_sample);
        if (sym_ready === 1'b1) begin
          taken = 1'b1;
          beat_taken(id, beat);
        end
        wait_source_point();
      end
      sym_valid = 1'b0;
    end
    source_active = 1'b0;
  endtask

  initial begin
    wait_source_point();
    forever begin
      if (source_queue.size() != 0 && !source_hold)
        send_codeword(source_queue.pop_front());
      else
        wait_source_point();
    end
  end

  // decoded sink

  // sink modes are 0 always ready, 1 random, 2 held low, 3 a last beat held until sink_release_cycle
  int     sink_mode = 0;
  int     sink_phase_left = 0;
  bit     sink_phase_ready = 1'b1;
  longint sink_release_cycle = 0;

  initial begin
    forever begin
      wait_core_drive();
      case (sink_mode)
        0: dec_ready = 1'b1;
        1: begin
          if (sink_phase_left == 0) begin
            sink_phase_ready = !sink_phase_ready;
            if (sink_phase_ready)
              sink_phase_left = random_range(1, 48);
            else
              sink_phase_left = (random_range(0, 20) == 0) ? random_range(300, 2000) : random_range(1, 24);
          end
          sink_phase_left--;
          dec_ready = sink_phase_ready;
        end
        3: dec_ready = !(dec_valid === 1'b1 && dec_last === 1'b1) || core_cycle == sink_release_cycle - 1;
        default: dec_ready = 1'b0;
      endcase
    end
  end

  // watchdog

  always @(core_sample) begin
    if (core_cycle - progress_cycle > watchdog_cycles)
      stop_run($sformatf("watchdog: no transfer on any port for %0d cycles (sym_valid %0d sym_ready %0d, %0d codewords waiting to be sent, %0d awaited on dec, dec_valid %0d dec_ready %0d)",
                         watchdog_cycles, sym_valid, sym_ready, source_queue.size(), expected_queue.size(),
                         dec_valid, dec_ready));
    if (core_cycle > cycle_limit)
      stop_run($sformatf("time-out: the test did not end within %0d cycles", cycle_limit));
  end

  // stream monitors

  bit          checks_on = 1'b0;
  bit          core_was_in_reset = 1'b1;
  bit          apb_reset_released = 1'b0;
  bit          measure_ready_wait = 1'b0;
  longint      release_cycle = 0;
  string       release_name = "";
  logic        dec_held = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  logic [7:0]  held_status;
  logic        sym_held = 1'b0;
  logic [19:0] held_sym_data;
  logic        held_sym_last;
  bit          dec_valid_seen = 1'b0;

  always @(posedge rst_apb_n)
    apb_reset_released = 1'b1;

  // outputs are judged only once the reset has seen a few clock edges, since the flip-flops start at random
  always @(core_sample) begin
    if (rst_core_n !== 1'b1) begin
      if (sym_ready !== 1'b0 && core_cycle > 3)
        report_error("sym_ready is high during the core reset");
      if (dec_valid !== 1'b0 && core_cycle > 3)
        report_error("dec_valid is high during the core reset");
      core_was_in_reset = 1'b1;
      apb_reset_released = 1'b0;
      dec_held = 1'b0;
      sym_held = 1'b0;
    end else begin
      if (core_was_in_reset || apb_reset_released) begin
        if (sym_ready !== 1'b0)
          report_error($sformatf("sym_ready is high in the first cycle after the %s reset",
                                 core_was_in_reset ? string'("core") : string'("APB")));
        release_name = core_was_in_reset ? string'("core") : string'("APB");
        release_cycle = core_cycle;
        measure_ready_wait = 1'b1;
        core_was_in_reset = 1'b0;
        apb_reset_released = 1'b0;
      end else if (measure_ready_wait && sym_ready === 1'b1) begin
        $display("sym_ready rose %0d cycles after the %s reset ended", core_cycle - release_cycle, release_name);
        measure_ready_wait = 1'b0;
      end

      if (checks_on) begin
        if ($isunknown(sym_ready) || $isunknown(dec_valid))
          report_error("sym_ready or dec_valid is unknown");
        if ($isunknown(dec_data) || $isunknown(dec_last) || $isunknown(dec_status))
          report_error("dec_data, dec_last or dec_status is unknown");
      end

      if (dec_held) begin
        if (dec_valid !== 1'b1)
          report_error("dec_valid fell before the stalled beat was taken");
        else if (dec_data !== held_data || dec_last !== held_last || dec_status !== held_status)
          report_error($sformatf("stalled decoded beat changed: data 0x%08h to 0x%08h, last %0d to %0d, status 0x%02h to 0x%02h",
                                 held_data, dec_data, held_last, dec_last, held_status, dec_status));
      end
      dec_held = dec_valid && !dec_ready;
      held_data = dec_data;
      held_last = dec_last;
      held_status = dec_status;

      if (sym_held && (sym_valid !== 1'b1 || sym_data !== held_sym_data || sym_last !== held_sym_last))
        report_error("the source changed a stalled symbol beat");
      sym_held = sym_valid && !sym_ready;
      held_sym_data = sym_data;
      held_sym_last = sym_last;
      if (sym_valid && !sym_ready)
        source_stall_cycles++;

      if (dec_valid === 1'b1)
        dec_valid_seen = 1'b1;
      if (dec_valid === 1'b1 && dec_ready === 1'b1)
        check_decoded_beat();
    end
  end

  always @(apb_sample) begin
    if (rst_apb_n !== 1'b1) begin
      if (apb_ready !== 1'b0 && apb_cycle > 3)
        report_error("apb_ready is high during the APB reset");
    end else if (checks_on) begin
      if ($isunknown(apb_ready) || $isunknown(apb_rdata) || $isunknown(apb_slverr))
        report_error("apb_ready, apb_rdata or apb_slverr is unknown");
    end
  end

  // APB master

  function automatic string access_name(input bit write);
    return write ? string'("write") : string'("read");
  endfunction

  logic [31:0] apb_last_rdata;
  logic        apb_last_slverr;
  int          apb_last_waits;

  // the setup phase starts at once, so callers are at an APB drive point or at a reset release
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    wait_apb_drive();
    apb_enable = 1'b1;
    apb_last_waits = 0;
    while (!stopping) begin
      @(apb_sample);
      if (apb_ready === 1'b1) begin
        apb_last_rdata = apb_rdata;
        apb_last_slverr = apb_slverr;
        break;
      end
      apb_last_waits++;
      if (apb_last_waits > 200)
        stop_run($sformatf("APB %s of 0x%03h never completed", access_name(write), address));
    end
    note_progress();
    wait_apb_drive();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  // commands

  // long operations run in this one process, because Verilator copies a task into every place that calls it
  typedef enum int {
    COMMAND_RUN,
    COMMAND_QUEUE,
    COMMAND_READ,
    COMMAND_WRITE,
    COMMAND_READ_ERROR,
    COMMAND_WRITE_ERROR,
    COMMAND_CONFIG_TAKEN,
    COMMAND_COUNTERS
  } command_t;

  logic [11:0] counter_address[4] = '{ADDRESS_CODEWORDS, ADDRESS_CONVERGED, ADDRESS_LENGTH_ERRORS, ADDRESS_ITERATIONS};
  string       counter_name[4] = '{"CODEWORDS", "CONVERGED", "LENGTH_ERRORS", "ITERATIONS"};

  command_t    command_kind;
  bit          command_busy = 1'b0;
  string       command_name;
  int          command_first;
  int          command_count;
  logic [11:0] command_address;
  logic [31:0] command_value;
  string       command_text;
  bit          command_now = 1'b0;
  bit          command_waits = 1'b0;
  bit          command_override = 1'b0;
  logic [31:0] core_config = CONFIG_RESET;

  task automatic command(input command_t kind);
    command_kind = kind;
    command_busy = 1'b1;
    wait (!command_busy);
    command_now = 1'b0;
    command_waits = 1'b0;
    command_override = 1'b0;
  endtask

  task automatic wait_started();
    while (source_started != source_queued || source_queue.size() != 0)
      @(core_sample);
  endtask

  initial begin
    int          index;
    int          count;
    bit          write;
    logic [31:0] value;
    logic [31:0] counter_tally[4];

    forever begin
      wait (command_busy);
      case (command_kind)
        COMMAND_RUN, COMMAND_QUEUE: begin
          // after stop_run the simulation ends in this time step, so the delay holds the command there
          index = load_case(command_name);
          if (index < 0)
            #1;
          count = (command_count < 0) ? case_table[index].codewords - command_first : command_count;
          if (command_first + count > case_table[index].codewords || count < 1) begin
            stop_run($sformatf("case %s has %0d codewords, %0d from %0d asked for",
                               command_name, case_table[index].codewords, count, command_first));
            #1;
          end

          // the write goes out while the previous codeword streams in, and the next one waits for it
          value = command_override ? command_value : case_table[index].config_value;
          if (command_kind == COMMAND_RUN && value != core_config) begin
            wait_started();
            source_hold = 1'b1;
            core_config = value;
            wait_apb_drive();
            apb_access(1'b1, ADDRESS_CONFIG, core_config);
            if (apb_last_slverr !== 1'b0 || apb_last_waits != 0)
              report_error($sformatf("CONFIG write of 0x%08h: slverr %0d, %0d wait cycles",
                                     core_config, apb_last_slverr, apb_last_waits));
            value = 32'h1;
            for (int poll = 0; poll < 100 && value[0]; poll++) begin
              wait_apb_drive();
              apb_access(1'b0, ADDRESS_STATUS, 32'h0);
              value = apb_last_rdata;
            end
            if (value[0])
              report_error("STATUS.config_pending stayed high for 100 reads");
            source_hold = 1'b0;
          end

          for (int i = 0; i < count; i++) begin
            source_queue.push_back(case_table[index].first_codeword + command_first + i);
            source_queued++;
          end
        end

        COMMAND_READ, COMMAND_WRITE, COMMAND_READ_ERROR, COMMAND_WRITE_ERROR: begin
          write = (command_kind == COMMAND_WRITE || command_kind == COMMAND_WRITE_ERROR);
          if (!command_now)
            wait_apb_drive();
          apb_access(write, command_address, command_value);
          if (apb_last_waits != 0 && !command_waits)
            report_error($sformatf("APB %s of 0x%03h took %0d wait cycles", access_name(write),
                                   command_address, apb_last_waits));
          if (command_kind == COMMAND_READ || command_kind == COMMAND_WRITE) begin
            if (apb_last_slverr !== 1'b0)
              report_error($sformatf("APB %s of 0x%03h returned slverr", access_name(write), command_address));
            if (command_kind == COMMAND_READ && command_text != "" && apb_last_rdata !== command_value)
              report_error($sformatf("%s reads 0x%08h, expected 0x%08h", command_text, apb_last_rdata, command_value));
          end else begin
            if (apb_last_slverr !== 1'b1)
              report_error($sformatf("APB %s of 0x%03h completed without slverr", access_name(write),
                                     command_address));
            if (!write && apb_last_rdata !== 32'h0)
              report_error($sformatf("APB read of 0x%03h with slverr returned 0x%08h, not 0",
                                     command_address, apb_last_rdata));
          end
        end

        COMMAND_CONFIG_TAKEN: begin
          value = 32'h1;
          for (int poll = 0; poll < 100 && value[0]; poll++) begin
            wait_apb_drive();
            apb_access(1'b0, ADDRESS_STATUS, 32'h0);
            value = apb_last_rdata;
          end
          if (value[0])
            report_error("STATUS.config_pending stayed high for 100 reads");
        end

        // snapshots may be 64 APB cycles old
        COMMAND_COUNTERS: begin
          counter_tally = '{tally_codewords, tally_converged, tally_length_errors, tally_iterations};
          repeat (80)
            wait_apb_drive();
          for (int i = 0; i < 4; i++) begin
            wait_apb_drive();
            apb_access(1'b0, counter_address[i], 32'h0);
            if (apb_last_slverr !== 1'b0 || apb_last_waits != 0 || apb_last_rdata !== counter_tally[i])
              report_error($sformatf("%s reads 0x%08h (slverr %0d), expected 0x%08h", counter_name[i],
                                     apb_last_rdata, apb_last_slverr, counter_tally[i]));
          end
        end

        default: stop_run("unknown command");
      endcase
      command_busy = 1'b0;
    end
  end

  task automatic run_case(input string name, input int first = 0, input int count = -1);
    command_name = name;
    command_first = first;
    command_count = count;
    command(COMMAND_RUN);
  endtask

  // the case's expected output must not depend on what the other CONFIG value changes
  task automatic run_case_as(input string name, input int first, input int count, input logic [31:0] config_value);
    command_name = name;
    command_first = first;
    command_count = count;
    command_value = config_value;
    command_override = 1'b1;
    command(COMMAND_RUN);
  endtask

  task automatic queue_case(input string name, input int first = 0, input int count = -1);
    command_name = name;
    command_first = first;
    command_count = count;
    command(COMMAND_QUEUE);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string text);
    command_address = address;
    command_value = expected;
    command_text = text;
    command(COMMAND_READ);
  endtask

  task automatic apb_write_register(input logic [11:0] address, input logic [31:0] value);
    command_address = address;
    command_value = value;
    command(COMMAND_WRITE);
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] value);
    command_address = address;
    command_value = value;
    command(write ? COMMAND_WRITE_ERROR : COMMAND_READ_ERROR);
  endtask

  task automatic wait_config_taken();
    command(COMMAND_CONFIG_TAKEN);
  endtask

  task automatic check_counters();
    command(COMMAND_COUNTERS);
  endtask

  function automatic logic [31:0] case_config(input string name);
    int index;
    index = load_case(name);
    return (index < 0) ? 32'h0 : case_table[index].config_value;
  endfunction

  function automatic logic [7:0] case_status(input string name, input int number);
    int index;
    index = load_case(name);
    return (index < 0) ? 8'h0 : codeword_table[case_table[index].first_codeword + number].status;
  endfunction

  // traffic

  task automatic wait_drained();
    while (source_queue.size() != 0 || source_active || source_started != source_queued || expected_queue.size() != 0)
      @(core_sample);
  endtask

  task automatic wait_source_beat(input int codewords_started, input int beat);
    while (!(source_started >= codewords_started && source_beat >= beat && source_active))
      @(core_sample);
  endtask

  // resets

  task automatic start_core_reset();
    wait_core_drive();
    rst_core_n = 1'b0;
    flush_expected();
    clear_tallies();
    source_dropping = 1'b1;
  endtask

  // a beat is offered and a CONFIG read starts in the first cycle after the release
  task automatic end_core_reset();
    wait_core_drive();
    note_progress();
    rst_core_n = 1'b1;
    source_stop_at_last = 1'b0;
    #0.1;
    if (!sym_valid)
      report_error("no beat is offered when the core reset ends");
    command_now = 1'b1;
    apb_expect(ADDRESS_CONFIG, core_config, "CONFIG right after the core reset");
  endtask

  task automatic start_apb_reset();
    wait_apb_drive();
    rst_apb_n = 1'b0;
  endtask

  // a read starts in the first cycle after the release, and must wait for the synchronized reset
  task automatic end_apb_reset(input logic [11:0] address = ADDRESS_CONFIG, input logic [31:0] expected = CONFIG_RESET,
                               input string name = "CONFIG");
    wait_core_drive();
    note_progress();
    rst_apb_n = 1'b1;
    core_config = CONFIG_RESET;
    source_hold = 1'b0;
    command_now = 1'b1;
    command_waits = 1'b1;
    apb_expect(address, expected, {name, " right after the APB reset"});
    $display("the APB read in the first cycle after the APB reset waited %0d cycles", apb_last_waits);
    if (apb_last_waits < 1 || apb_last_waits > 4)
      report_error($sformatf("the APB read after the APB reset took %0d wait cycles, expected 1 to 4", apb_last_waits));
  endtask

  // handshake timing

  // core edge n lies at (n - 0.5) periods from time 0
  function automatic longint core_edge_after(input real time_ns);
    return longint'($floor(time_ns / period_ns + 0.5)) + 1;
  endfunction

  function automatic real core_edge_distance(input real time_ns);
    real position;
    position = time_ns / period_ns + 0.5;
    position = position - $floor(position);
    return period_ns * ((position < 0.5) ? position : 1.0 - position);
  endfunction

  // The bench may not look inside the design, and the cycle in which the core takes a CONFIG or
  // CLEAR request is worked out from the clocks instead. The request toggles on the third APB edge
  // after this drive point, and the core takes it in the cycle after its two synchronizer stages.
  // The toggle is kept 1 ns clear of core edges, to leave no doubt about the edge that samples it.
  // From a sample point the sum lands exactly on an edge, where rounding can put it on either
  // side, so half a picosecond is added to keep it off the edge.
  task automatic wait_timed_write(output longint take_cycle);
    real toggle_ns;
    if (core_edge_after($realtime + sample_lead_ns + 0.0005) - 1 != core_cycle)
      stop_run("the core clock edges are not where the cycle count puts them");
    do begin
      wait_apb_drive();
      toggle_ns = $realtime - drive_lag_ns + 3.0 * apb_period_ns;
    end while (core_edge_distance(toggle_ns) < 1.0);
    take_cycle = core_edge_after(toggle_ns) + 2;
  endtask

  // the first beat of the codeword is taken delay cycles after the cycle in which the core takes CONFIG
  task automatic config_at_first_beat(input string name, input logic [31:0] value, input int delay);
    longint take_cycle;
    int     started;

    wait_drained();
    wait_config_taken();

    // codeword held at the port
    source_next_edge = core_cycle + watchdog_cycles;
    queue_case(name, 0, 1);
    started = source_started;

    wait_timed_write(take_cycle);
    source_next_edge = take_cycle + delay;
    command_now = 1'b1;
    apb_write_register(ADDRESS_CONFIG, value);
    core_config = value;

    while (source_started == started && core_cycle <= take_cycle + delay)
      @(core_sample);
    if (source_started != started)
      $display("CONFIG 0x%08h taken by the core in cycle %0d, first beat of %s taken in cycle %0d",
               value, take_cycle, name, source_first_cycle);
    if (source_started == started || source_first_cycle != take_cycle + delay)
      report_error($sformatf("the first beat of %s was not taken in cycle %0d, %0d after the core took CONFIG, so the case was not hit",
                             name, take_cycle + delay, delay));
  endtask

  // the last beat of the codeword leaves delay cycles after the cycle in which the core takes CLEAR
  task automatic clear_at_last_beat(input string name, input int delay);
    longint take_cycle;
    int     received;

    wait_drained();

    // last beat held at the port
    sink_release_cycle = 0;
    sink_mode = 3;
    run_case(name, 0, 1);
    while (!(dec_valid === 1'b1 && dec_last === 1'b1))
      @(core_sample);
    received = received_codewords;

    wait_timed_write(take_cycle);
    sink_release_cycle = take_cycle + delay;
    command_now = 1'b1;
    apb_write_register(ADDRESS_CLEAR, 32'h0);

    while (received_codewords == received && core_cycle <= take_cycle + delay)
      @(core_sample);
    sink_mode = 0;
    if (received_codewords != received)
      $display("CLEAR taken by the core in cycle %0d, last beat of %s taken in cycle %0d",
               take_cycle, name, finish_cycle[finish_cycle.size() - 1]);
    if (received_codewords == received || finish_cycle[finish_cycle.size() - 1] != take_cycle + delay)
      report_error($sformatf("the last beat of %s did not leave in cycle %0d, %0d after the core took CLEAR, so the case was not hit",
                             name, take_cycle + delay, delay));
  endtask

  // throughput

  function automatic longint steady_period(input bit turbo, input int first_finish = 0);
    longint first_cycle;
    longint last_cycle;
    int     count;
    count = 0;
    foreach (finish_cycle[i]) begin
      if (i >= first_finish && (finish_code[i] == 3) == turbo) begin
        if (count == 0)
          first_cycle = finish_cycle[i];
        last_cycle = finish_cycle[i];
        count++;
      end
    end
    if (count < 2)
      return -1;
    return (last_cycle - first_cycle) / (count - 1);
  endfunction

  // tests

  task automatic test_ldpc12();
    run_case("ldpc12_clean");
    run_case("ldpc12_noisy");
    run_case("ldpc12_fail");
    run_case("ldpc12_index");
    run_case("ldpc12_sat");
    wait_drained();
    check_counters();
  endtask

  task automatic test_ldpc_rates();
    run_case("ldpc12_clean", 0, 1);
    run_case("ldpc45_mix");
    run_case("ldpc23_mix");
    run_case("ldpc12_index", 0, 1);
    run_case("ldpc23_index");
    run_case("ldpc45_index");
    run_case("ldpc23_mix", 0, 1);
    run_case("ldpc45_mix", 0, 1);
    run_case("ldpc12_clean", 0, 1);
    wait_drained();
    check_counters();
  endtask

  task automatic test_turbo();
    run_case("turbo_clean");
    run_case("turbo_noisy");
    run_case("turbo_fail");
    run_case("turbo_sat");

    // reserved bits set and turbo_iter at 15, which acts as 8
    run_case_as("turbo_index", 0, 1, 32'hA5A5_EFA7);
    apb_expect(ADDRESS_CONFIG, 32'hA5A5_EFA7 & CONFIG_MASK, "CONFIG written with reserved bits");
    wait_drained();
    check_counters();
  endtask

  task automatic test_mixed();
    phase = "turbo then LDPC rate 1/2, iteration limits";
    run_case("turbo_iter2");
    run_case("ldpc12_clean");
    run_case("ldpc12_iter3");
    run_case("ldpc12_noes");
    phase = "LDPC then turbo, then LDPC";
    run_case("turbo_noisy", 1, 1);

    // this codeword converges in its first iteration, so a limit of 0, acting as 1, leaves its result as it is
    run_case_as("ldpc12_sat", 0, 1, 32'h5A5A_000C);
    wait_drained();
    check_counters();
  endtask

  task automatic test_turbo_idle();
    longint last_beat_cycle;

    phase = "one turbo codeword, then idle input";
    run_case("turbo_clean", 0, 1);
    wait_started();
    while (source_active)
      @(core_sample);
    last_beat_cycle = core_cycle;
    while (expected_queue.size() != 0 && !stopping) begin
      @(core_sample);
      note_progress();
      if (core_cycle - last_beat_cycle > 40000)
        stop_run("a turbo codeword followed by idle input gave no output within 40,000 cycles");
    end
    $display("the turbo codeword with idle input ended %0d cycles after its last beat", core_cycle - last_beat_cycle);

    phase = "two turbo codewords, dec_ready low for 5,000 cycles";
    sink_mode = 2;
    dec_valid_seen = 1'b0;
    run_case("turbo_noisy");
    while (!dec_valid_seen) begin
      @(core_sample);
      note_progress();
    end
    repeat (5000) begin
      @(core_sample);
      note_progress();
    end
    sink_mode = 0;
    wait_drained();
    check_counters();
  endtask

  task automatic test_length();
    phase = "short and long LDPC codewords";
    run_case("ldpc12_short");
    run_case("ldpc12_clean", 0, 1);
    run_case("ldpc12_long");
    run_case("ldpc12_clean", 0, 1);
    phase = "short and long turbo codewords";
    run_case("turbo_short");
    run_case("turbo_long");
    run_case("turbo_iter2");
    wait_drained();
    check_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] counter_tally[4];
    longint      fall_cycle;
    longint      release_cycle;

    // the counters keep their last snapshot through the core reset, an APB reset inside it too
    phase = "APB reset inside a core reset";
    run_case("ldpc45_short", 0, 2);
    wait_drained();
    check_counters();
    wait_core_cycles(1000);
    counter_tally = '{tally_codewords, tally_converged, tally_length_errors, tally_iterations};
    start_core_reset();
    fall_cycle = apb_cycle;
    repeat (19)
      wait_apb_drive();
    start_apb_reset();
    repeat (3)
      wait_apb_drive();
    release_cycle = apb_cycle;
    end_apb_reset();
    while (apb_cycle < release_cycle + 99)
      wait_apb_drive();
    for (int i = 0; i < 4; i++)
      apb_expect(counter_address[i], counter_tally[i], {counter_name[i], " in the core reset after an APB reset"});
    while (apb_cycle < fall_cycle + 300)
      wait_apb_drive();
    source_queue.push_back(alignment_codeword());
    source_queued++;
    wait_core_cycles(2);
    end_core_reset();
    wait_drained();
    check_counters();

    // two writes back to back, the first of them never used
    phase = "core reset after two CONFIG writes";
    apb_write_register(ADDRESS_CONFIG, case_config("ldpc23_mix"));
    run_case("ldpc45_mix");
    wait_source_beat(source_queued, 150);
    start_core_reset();
    wait_core_cycles(12);
    end_core_reset();
    run_case("ldpc45_mix");
    wait_drained();
    check_counters();

    // the cut codeword has only its last beat left, so the next one starts at once
    phase = "core reset before a last beat";
    source_stop_at_last = 1'b1;
    run_case("ldpc45_mix", 0, 1);
    run_case("ldpc45_mix", 1, 1);
    while (!(source_waiting && source_started == source_queued - 1))
      @(core_sample);
    start_core_reset();
    wait_core_cycles(5);
    end_core_reset();
    wait_drained();
    check_counters();

    // one write, then a reset after beat 300 of a turbo codeword while the one before decodes
    phase = "core reset after one CONFIG write";
    run_case("turbo_clean");
    run_case("turbo_noisy", 0, 1);
    wait_source_beat(source_queued, 300);
    start_core_reset();
    wait_core_cycles(3);
    end_core_reset();
    run_case("turbo_sat", 1, 1);
    wait_drained();
    check_counters();
    if (source_dropped != 5)
      report_error($sformatf("%0d codewords were dropped after a reset, expected 5", source_dropped));
  endtask

  task automatic test_apb_reset();
    logic [31:0] counter_tally[4];

    if (case_config("ldpc12_clean") != CONFIG_RESET)
      stop_run($sformatf("ldpc12_clean uses CONFIG 0x%08h, not the reset value", case_config("ldpc12_clean")));

    // one APB reset for each counter, which is read in the first cycle after it
    phase = "counters across an APB reset";
    run_case("ldpc45_short");
    wait_drained();
    check_counters();
    wait_core_cycles(1000);
    counter_tally = '{tally_codewords, tally_converged, tally_length_errors, tally_iterations};
    for (int i = 0; i < 4; i++) begin
      start_apb_reset();
      repeat (3)
        wait_apb_drive();
      end_apb_reset(counter_address[i], counter_tally[i], counter_name[i]);
      wait_config_taken();
    end

    phase = "APB reset in mid-codeword";
    run_case("ldpc23_mix", 0, 1);
    run_case("ldpc23_mix", 0, 1);
    wait_source_beat(source_queued, 100);
    source_hold = 1'b1;
    start_apb_reset();
    repeat (10)
      wait_apb_drive();
    end_apb_reset();
    run_case("ldpc12_clean");
    run_case("ldpc12_sat");
    wait_drained();
    check_counters();

    // the first beat of a new codeword waits at the port while the reset ends
    phase = "APB reset between codewords";
    run_case("ldpc45_mix", 0, 1);
    wait_started();
    source_hold = 1'b1;
    queue_case("ldpc12_clean", 0, 1);
    while (source_active)
      @(core_sample);
    start_apb_reset();
    repeat (6)
      wait_apb_drive();
    end_apb_reset();
    wait_drained();
    check_counters();

    // an APB reset after a CLEAR leaves the counters as they are
    phase = "APB reset after a CLEAR";
    apb_write_register(ADDRESS_CLEAR, 32'h0);
    clear_tallies();
    run_case("ldpc12_clean", 0, 1);
    wait_drained();
    check_counters();
    start_apb_reset();
    repeat (6)
      wait_apb_drive();
    end_apb_reset();
    check_counters();

    phase = "CLEAR right after the APB reset";
    apb_write_register(ADDRESS_CLEAR, 32'h0);
    clear_tallies();
    check_counters();
    run_case("ldpc12_sat", 0, 1);
    wait_drained();
    check_counters();
  endtask

  task automatic test_apb();
    logic [11:0] unmapped[6] = '{12'h00C, 12'h024, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only[6] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_CODEWORDS, ADDRESS_CONVERGED,
                                  ADDRESS_LENGTH_ERRORS, ADDRESS_ITERATIONS};
    logic [11:0] misaligned[8] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h00A, 12'h011};
    logic [31:0] config_values[4] = '{32'h0000_0000, 32'h1234_5678, 32'hEDCB_A987, 32'h0000_0A51};

    phase = "register map";
    repeat (100)
      wait_apb_drive();
    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_expect(ADDRESS_CONFIG, CONFIG_RESET, "CONFIG after reset");
    apb_expect(ADDRESS_STATUS, 32'h0, "STATUS after reset");
    for (int i = 2; i < 6; i++)
      apb_expect(read_only[i], 32'h0, "a counter after reset");

    phase = "CONFIG fields and config_pending";
    apb_write_register(ADDRESS_CONFIG, 32'hFFFF_FFFF);
    command_now = 1'b1;
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS in the transfer after a CONFIG write");
    apb_expect(ADDRESS_CONFIG, CONFIG_MASK, "CONFIG after writing all ones");
    wait_config_taken();
    apb_expect(ADDRESS_STATUS, 32'h0, "STATUS once the core holds CONFIG");
    foreach (config_values[i]) begin
      apb_write_register(ADDRESS_CONFIG, config_values[i]);
      apb_expect(ADDRESS_CONFIG, config_values[i] & CONFIG_MASK, "CONFIG after a write");
    end
    wait_config_taken();

    phase = "error responses";
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0);
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (read_only[i])
      apb_expect_error(1'b1, read_only[i], 32'h0000_1003);
    foreach (misaligned[i])
      apb_expect_error(1'b0, misaligned[i], 32'h0);
    for (int i = 3; i < 6; i++)
      apb_expect_error(1'b1, misaligned[i], 32'h0000_0003);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after error responses");
    apb_expect(ADDRESS_CONFIG, 32'h0000_0A51 & CONFIG_MASK, "CONFIG after error responses");
    apb_expect(ADDRESS_STATUS, 32'h0, "STATUS after error responses");

    // a second write while the first crosses, and the core must end with the second
    phase = "two CONFIG writes in a row";
    apb_write_register(ADDRESS_CONFIG, 32'h0000_0713);
    apb_write_register(ADDRESS_CONFIG, case_config("ldpc12_clean"));
    wait_config_taken();
    core_config = case_config("ldpc12_clean");

    phase = "counters";
    run_case("ldpc12_clean");
    run_case("ldpc12_clean");
    run_case("ldpc12_fail");
    run_case("ldpc12_short");
    run_case("turbo_iter2", 0, 1);
    wait_drained();
    check_counters();
    apb_expect_error(1'b1, ADDRESS_CLEAR + 12'h1, 32'h1);
    check_counters();
    apb_write_register(ADDRESS_CLEAR, 32'h0);
    clear_tallies();
    check_counters();
    run_case("ldpc12_iter3", 0, 1);
    wait_drained();
    check_counters();
    if (tally_codewords != 1)
      report_error($sformatf("%0d codewords counted after CLEAR, expected 1", tally_codewords));

    // every CLEAR counts, not only the first
    phase = "CLEAR again after traffic";
    apb_expect(ADDRESS_CLEAR, 32'h0, "CLEAR");
    for (int i = 0; i < 2; i++) begin
      apb_write_register(ADDRESS_CLEAR, 32'h0);
      clear_tallies();
      check_counters();
      run_case("ldpc12_iter3", 0, 1);
      wait_drained();
      check_counters();
    end
  endtask

  task automatic test_stress();
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) ^ 32'h2545_F491;
    pace_mode = 2;
    sink_mode = 1;
    run_case("ldpc12_noisy");
    run_case("ldpc23_mix");
    run_case("turbo_iter2");
    run_case("ldpc45_mix");
    run_case("turbo_sat");
    run_case("ldpc12_sat");
    wait_drained();
    check_counters();
  endtask

  // the source has no buffer of its own, so a beat held back by sym_ready delays every later one
  task automatic test_paced();
    longint period;
    longint stall_start;
    pace_mode = 1;
    pace_tenths = 201;
    run_case("turbo_work");
    wait_source_beat(source_queued - 4, 0);
    stall_start = source_stall_cycles;
    wait_drained();
    period = steady_period(1'b1);
    $display("FIGURE paced_turbo_cycles_per_codeword %0d", period);
    $display("FIGURE paced_sym_ready_low_cycles %0d", (source_stall_cycles - stall_start) / 5);
    if (period < 0 || period > 18000)
      report_error($sformatf("paced turbo period is %0d cycles a codeword, over the 18,000 limit", period));
  endtask

  task automatic test_workload();
    longint ldpc_period;
    longint turbo_period;
    pace_mode = 1;
    pace_tenths = 200;
    phase = "LDPC rate 1/2, ten iterations";
    run_case("ldpc12_work");
    phase = "turbo";
    run_case("turbo_work");
    wait_drained();
    ldpc_period = steady_period(1'b0);
    turbo_period = steady_period(1'b1);
    $display("FIGURE ldpc_cycles_per_codeword %0d", ldpc_period);
    $display("FIGURE turbo_cycles_per_codeword %0d", turbo_period);
    if (ldpc_period < 0 || ldpc_period > 11500)
      report_error($sformatf("LDPC period is %0d cycles a codeword, over the 11,500 limit", ldpc_period));
    if (turbo_period < 0 || turbo_period > 18000)
      report_error($sformatf("turbo period is %0d cycles a codeword, over the 18,000 limit", turbo_period));
    check_counters();
  endtask

  // cycles from the last beat of one codeword, sent alone, to the end of its decoded stream
  task automatic lone_codeword(input string name, input int number, input logic [31:0] config_value,
                               output longint cycles);
    longint last_beat_cycle;

    wait_drained();
    run_case_as(name, number, 1, config_value);
    wait_started();
    while (source_active)
      @(core_sample);
    last_beat_cycle = core_cycle;
    wait_drained();
    cycles = core_cycle - last_beat_cycle;
  endtask

  // A codeword that stops early after k iterations must end no later than the same codeword at a
  // limit of k without early stopping, so the stop costs no cycles.
  task automatic early_stop_cost(input string name, input int number);
    longint      early_cycles;
    longint      limit_cycles;
    logic [7:0]  status;
    logic [3:0]  iterations;
    logic [31:0] limit_config;
    string       codeword;

    status = case_status(name, number);
    iterations = status[5:2];
    limit_config = (case_config(name) & ~32'h0000_10F0) | (32'(iterations) << 4);
    codeword = $sformatf("%s codeword %0d", name, number);
    phase = $sformatf("%s, early stop after iteration %0d", codeword, iterations);
    lone_codeword(name, number, case_config(name), early_cycles);
    phase = $sformatf("%s, limit of %0d iterations without early stop", codeword, iterations);
    lone_codeword(name, number, limit_config, limit_cycles);
    $display("%s ended %0d cycles after its last beat with early stop, %0d at a limit of %0d",
             codeword, early_cycles, limit_cycles, iterations);
    if (early_cycles > limit_cycles)
      report_error($sformatf("%s: early stop after iteration %0d took %0d cycles more than a limit of %0d",
                             codeword, iterations, early_cycles - limit_cycles, iterations));
  endtask

  // The stop kills the tokens of the next iteration by its parity, so the codewords stop after an
  // even and an odd count.
  task automatic test_early_stop();
    logic [7:0] even_status;
    logic [7:0] odd_status;

    even_status = case_status("ldpc12_noisy", 0);
    odd_status = case_status("ldpc12_spread", 2);
    if (even_status[2] != 1'b0 || odd_status[2] != 1'b1)
      stop_run("ldpc12_noisy codeword 0 no longer stops after an even count, or ldpc12_spread codeword 2 after an odd one");
    early_stop_cost("ldpc12_noisy", 0);
    early_stop_cost("ldpc12_spread", 2);
    check_counters();
  endtask

  // the codewords below reach their first zero syndrome before, at and after the iteration limit
  task automatic test_stopping();
    int     first_finish;
    longint early_period;
    longint limit_period;

    phase = "ldpc_iter 3 with early stop";
    run_case("ldpc12_limit3");
    wait_drained();
    phase = "first zero syndromes after 2 to 10 iterations";
    run_case("ldpc12_spread");
    wait_drained();
    phase = "ldpc_iter 4 without early stop";
    run_case("ldpc12_noes4");
    wait_drained();
    check_counters();

    // codewords back to back, so that the decoder alone sets the period
    phase = "codewords that never converge, early stop";
    first_finish = finish_cycle.size();
    run_case("ldpc12_never");
    wait_drained();
    early_period = steady_period(1'b0, first_finish);
    phase = "codewords that never converge, no early stop";
    first_finish = finish_cycle.size();
    run_case("ldpc12_never_noes");
    wait_drained();
    limit_period = steady_period(1'b0, first_finish);
    $display("FIGURE ldpc_unconverged_cycles_per_codeword %0d", early_period);
    $display("FIGURE ldpc_unconverged_noes_cycles_per_codeword %0d", limit_period);
    if (early_period < 0 || early_period > 11500)
      report_error($sformatf("unconverged LDPC period with early stop is %0d cycles a codeword, over the 11,500 limit",
                             early_period));
    if (limit_period < 0 || limit_period > 11500)
      report_error($sformatf("unconverged LDPC period without early stop is %0d cycles a codeword, over the 11,500 limit",
                             limit_period));
    check_counters();
  endtask

  // turbo_iter 0 against the model at one iteration
  task automatic test_turbo_iter0();
    phase = "turbo_iter 0";
    run_case("turbo_iter0");
    apb_expect(ADDRESS_CONFIG, case_config("turbo_iter0"), "CONFIG with turbo_iter 0");
    wait_drained();

    phase = "the same codeword at turbo_iter 1";
    run_case_as("turbo_iter0", 0, 1, case_config("turbo_iter0") | 32'h0000_0100);
    wait_drained();
    check_counters();
  endtask

  // a rate 1/2 codeword that would be framed as rate 4/5 under the other CONFIG, then early_stop
  task automatic test_config_edge();
    logic [31:0] rate_half;
    logic [31:0] rate_four_fifths;
    logic [31:0] early_on;
    logic [31:0] early_off;

    rate_half = case_config("ldpc12_clean");
    rate_four_fifths = case_config("ldpc45_mix");
    if (core_config != rate_half) begin
      apb_write_register(ADDRESS_CONFIG, rate_half);
      core_config = rate_half;
    end

    phase = "CONFIG taken in the cycle of a first beat";
    config_at_first_beat("ldpc12_clean", rate_four_fifths, 0);
    queue_case("ldpc45_mix", 0, 1);

    phase = "CONFIG taken in the cycle before a first beat";
    config_at_first_beat("ldpc12_clean", rate_half, 1);
    wait_drained();
    check_counters();

    // the same edges for a write that changes early_stop alone, on codewords whose iteration
    // counts differ with early stop on and off
    early_on = case_config("ldpc12_spread");
    early_off = case_config("ldpc12_noes");
    if ((early_on ^ early_off) != 32'h0000_1000)
      stop_run($sformatf("ldpc12_spread and ldpc12_noes use CONFIG 0x%08h and 0x%08h, which differ in more than early_stop",
                         early_on, early_off));
    if (core_config != early_on) begin
      apb_write_register(ADDRESS_CONFIG, early_on);
      core_config = early_on;
    end

    phase = "early_stop cleared in the cycle of a first beat";
    config_at_first_beat("ldpc12_spread", early_off, 0);
    queue_case("ldpc12_noes", 0, 1);

    phase = "early_stop set in the cycle of a first beat";
    config_at_first_beat("ldpc12_noes", early_on, 0);
    queue_case("ldpc12_spread", 0, 1);

    phase = "early_stop cleared in the cycle before a first beat";
    config_at_first_beat("ldpc12_noes", early_off, 1);
    wait_drained();
    check_counters();
  endtask

  // ldpc12_short sets all four counters: a length error, syndrome_ok and its iterations
  task automatic test_clear_edge();
    phase = "counters before CLEAR";
    run_case("ldpc12_short", 0, 1);
    wait_drained();
    check_counters();

    phase = "CLEAR taken in the cycle of a last beat";
    clear_at_last_beat("ldpc12_short", 0);
    clear_tallies();
    check_counters();

    phase = "CLEAR taken in the cycle before a last beat";
    clear_at_last_beat("ldpc12_short", 1);
    if (tally_codewords != 1)
      report_error($sformatf("%0d codewords seen since CLEAR, expected 1", tally_codewords));
    check_counters();
  endtask

  task automatic run_test(input string name);
    phase = name;
    case (name)
      "ldpc12":      test_ldpc12();
      "ldpc_rates":  test_ldpc_rates();
      "turbo":       test_turbo();
      "mixed":       test_mixed();
      "turbo_idle":  test_turbo_idle();
      "length":      test_length();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "apb":         test_apb();
      "stress":      test_stress();
      "paced":       test_paced();
      "workload":    test_workload();
      "turbo_iter0": test_turbo_iter0();
      "config_edge": test_config_edge();
      "clear_edge":  test_clear_edge();
      "early_stop":  test_early_stop();
      "stopping":    test_stopping();
      default:       stop_run($sformatf("unknown test %s", name));
    endcase
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "ldpc12";
    void'($value$plusargs("cases=%s", case_folder));
    #0.01;
    $display("test %s, core clock %0.3f ns, cases from %s", test_name, period_ns, case_folder);

    // both resets at start, the APB side released first
    #(5 * apb_period_ns);
    wait_apb_drive();
    rst_apb_n = 1'b1;
    wait_core_cycles(6);
    rst_core_n = 1'b1;
    wait_core_cycles(4);
    checks_on = 1'b1;
    note_progress();
    phase = test_name;
    source_queue.push_back(alignment_codeword());
    source_queued++;

    // a run may name several tests, separated by commas, which run one after another
    for (int first = 0, last = 0; last <= test_name.len(); last++) begin
      if (last == test_name.len() || test_name[last] == ",") begin
        run_test(test_name.substr(first, last - 1));
        first = last + 1;
      end
    end

    wait_core_cycles(20);
    $display("%0d codewords decoded, %0d dropped after a reset, %0d cycles", received_codewords, source_dropped, core_cycle);
    finish_run();
  end

endmodule
