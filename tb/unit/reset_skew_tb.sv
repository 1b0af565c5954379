module reset_skew_tb;

  localparam int CORE_HALF = 3636;
  localparam int APB_HALF = 10000;

  localparam logic [11:0] ADDR_CONFIG        = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_CODEWORDS     = 12'h010;
  localparam logic [11:0] ADDR_CONVERGED     = 12'h014;
  localparam logic [11:0] ADDR_LENGTH_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_ITERATIONS    = 12'h01C;
  localparam logic [11:0] ADDR_CLEAR         = 12'h020;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_18A0;

  // ps from the reset's fall to the next rising edge, and the extra delay of the late reset
  int    lead = 20;
  int    skew = 50;
  string test_name = "clear";

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        apb_reset_core_n;
  logic        core_reset_apb_n;

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic        config_request;
  logic [10:0] config_word;
  logic        config_acknowledge;
  logic        clear_request;
  logic        clear_acknowledge;
  logic        snapshot_request;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_codewords;
  logic [31:0] snapshot_converged;
  logic [31:0] snapshot_length_errors;
  logic [31:0] snapshot_iterations;

  logic [31:0] count_codewords;
  logic [31:0] count_converged;
  logic [31:0] count_length_errors;
  logic [31:0] count_iterations;
  logic        counter_clear;
  logic        config_valid;
  logic [1:0]  config_code;
  logic [3:0]  config_ldpc_iter;
  logic [3:0]  config_turbo_iter;
  logic        config_early_stop;

  // resets and crossings as the top connects them
  reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .scan_mode (1'b0),
    .rst_n_out (apb_rst_n)
  );

  reset_synchronizer u_apb_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_apb_n),
    .scan_mode (1'b0),
    .rst_n_out (apb_reset_core_n)
  );

  reset_synchronizer u_core_reset_apb (
    .clk       (clk_apb),
    .rst_n_in  (rst_core_n),
    .scan_mode (1'b0),
    .rst_n_out (core_reset_apb_n)
  );

  apb_registers u_apb_registers (
    .clk                    (clk_apb),
    .rst_n                  (apb_rst_n),
    .core_reset_n           (core_reset_apb_n),
    .apb_sel                (apb_sel),
    .apb_enable             (apb_enable),
    .apb_write              (apb_write),
    .apb_addr               (apb_addr),
    .apb_wdata              (apb_wdata),
    .apb_rdata              (apb_rdata),
    .apb_ready              (apb_ready),
    .apb_slverr             (apb_slverr),
    .config_request         (config_request),
    .config_word            (config_word),
    .config_acknowledge     (config_acknowledge),
    .clear_request          (clear_request),
    .clear_acknowledge      (clear_acknowledge),
    .snapshot_request       (snapshot_request),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .snapshot_codewords     (snapshot_codewords),
    .snapshot_converged     (snapshot_converged),
    .snapshot_length_errors (snapshot_length_errors),
    .snapshot_iterations    (snapshot_iterations)
  );

  config_receiver u_config_receiver (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .apb_reset_n            (apb_reset_core_n),
    .config_request         (config_request),
    .config_word            (config_word),
    .config_acknowledge     (config_acknowledge),
    .clear_request          (clear_request),
    .clear_acknowledge      (clear_acknowledge),
    .snapshot_request       (snapshot_request),
    .snapshot_acknowledge   (snapshot_acknowledge),
    .snapshot_codewords     (snapshot_codewords),
    .snapshot_converged     (snapshot_converged),
    .snapshot_length_errors (snapshot_length_errors),
    .snapshot_iterations    (snapshot_iterations),
    .count_codewords        (count_codewords),
    .count_converged        (count_converged),
    .count_length_errors    (count_length_errors),
    .count_iterations       (count_iterations),
    .counter_clear          (counter_clear),
    .config_valid           (config_valid),
    .config_code            (config_code),
    .config_ldpc_iter       (config_ldpc_iter),
    .config_turbo_iter      (config_turbo_iter),
    .config_early_stop      (config_early_stop)
  );

  // clocks
  initial begin
    forever #(CORE_HALF) clk_core = !clk_core;
  end

  initial begin
    #(1234);
    forever #(APB_HALF) clk_apb = !clk_apb;
  end

  int errors;
  int checks;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // core counters, counted and cleared as in the decoder's control
  bit          sent = 1'b0;
  int          sent_index = 0;
  logic [31:0] tally [4];
  int          clears_written;
  int          clear_cycles;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_codewords     <= '0;
      count_converged     <= '0;
      count_length_errors <= '0;
      count_iterations    <= '0;
    end else if (counter_clear) begin
      count_codewords     <= '0;
      count_converged     <= '0;
      count_length_errors <= '0;
      count_iterations    <= '0;
    end else if (sent) begin
      count_codewords     <= count_codewords + 32'd1;
      count_converged     <= count_converged + 32'(sent_index % 2 == 0);
      count_length_errors <= count_length_errors + 32'(sent_index % 3 == 0);
      count_iterations    <= count_iterations + 32'(sent_index % 5 + 1);
    end
  end

  always @(posedge clk_core) begin
    if (counter_clear === 1'b1) begin
      clear_cycles++;
    end
  end

  task automatic send_codewords(input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk_core);
      #1000;
      sent = 1'b1;
      tally[0] += 1;
      tally[1] += 32'(sent_index % 2 == 0);
      tally[2] += 32'(sent_index % 3 == 0);
      tally[3] += 32'(sent_index % 5 + 1);
      @(posedge clk_core);
      #1000;
      sent = 1'b0;
      sent_index++;
      repeat (8) @(posedge clk_core);
    end
  endtask

  // apb master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output int waits);
    @(posedge clk_apb);
    #1000;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(posedge clk_apb);
    #1000;
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(negedge clk_apb);
      if (apb_ready) begin
        break;
      end
      waits++;
    end
    rdata  = apb_rdata;
    slverr = apb_slverr;
    @(posedge clk_apb);
    #1000;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  task automatic apb_write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    apb_access(1'b1, addr, data, rdata, slverr, waits);
    check(!slverr && waits == 0, $sformatf("write %h: slverr %0d, %0d wait cycles", addr, slverr, waits));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic        slverr;
    int          waits;
    apb_access(1'b0, addr, 32'd0, data, slverr, waits);
    check(!slverr && waits == 0, $sformatf("read %s: slverr %0d, %0d wait cycles", name, slverr, waits));
    check(data === expected, $sformatf("%s reads %0d, expected %0d", name, data, expected));
  endtask

  task automatic expect_counters(input string when);
    logic [11:0] address [4] = '{ADDR_CODEWORDS, ADDR_CONVERGED, ADDR_LENGTH_ERRORS, ADDR_ITERATIONS};
    string       name [4] = '{"CODEWORDS", "CONVERGED", "LENGTH_ERRORS", "ITERATIONS"};
    for (int i = 0; i < 4; i++) begin
      apb_expect(address[i], tally[i], {name[i], " ", when});
    end
  endtask

  task automatic wait_config_taken();
    logic [31:0] status;
    logic        slverr;
    int          waits;
    int          polls;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'd0, status, slverr, waits);
      polls++;
    end while (status[0] && polls < 100);
    check(!status[0], "config_pending stuck at 1");
  endtask

  // late reset arrival
  // A force on an instance's reset pin is ignored by Verilator, which merges the pin with the
  // combined reset of its unit, and Icarus applies it to the combined reset itself. The late
  // arrival is made on the synchronizer's two flip-flops instead, which hold their values for
  // skew ps after the combined reset falls and are then cleared, as a late reset would clear them.
  logic held_stage1;
  logic held_q;

  function automatic logic synchronizer_output(input string synchronizer);
    case (synchronizer)
      "u_clear_request":    return u_config_receiver.u_clear_request.q;
      "u_config_request":   return u_config_receiver.u_config_request.q;
      "u_snapshot_request": return u_apb_registers.u_snapshot_request.q;
      default:              return 1'bx;
    endcase
  endfunction

  task automatic hold_synchronizer(input string synchronizer);
    case (synchronizer)
      "u_clear_request": begin
        held_stage1 = u_config_receiver.u_clear_request.stage1;
        held_q = u_config_receiver.u_clear_request.q;
        force u_config_receiver.u_clear_request.stage1 = held_stage1;
        force u_config_receiver.u_clear_request.q = held_q;
      end
      "u_config_request": begin
        held_stage1 = u_config_receiver.u_config_request.stage1;
        held_q = u_config_receiver.u_config_request.q;
        force u_config_receiver.u_config_request.stage1 = held_stage1;
        force u_config_receiver.u_config_request.q = held_q;
      end
      "u_snapshot_request": begin
        held_stage1 = u_apb_registers.u_snapshot_request.stage1;
        held_q = u_apb_registers.u_snapshot_request.q;
        force u_apb_registers.u_snapshot_request.stage1 = held_stage1;
        force u_apb_registers.u_snapshot_request.q = held_q;
      end
      default: fail({"no synchronizer ", synchronizer});
    endcase
  endtask

  task automatic clear_synchronizer(input string synchronizer);
    case (synchronizer)
      "u_clear_request": begin
        force u_config_receiver.u_clear_request.stage1 = 1'b0;
        force u_config_receiver.u_clear_request.q = 1'b0;
        release u_config_receiver.u_clear_request.stage1;
        release u_config_receiver.u_clear_request.q;
      end
      "u_config_request": begin
        force u_config_receiver.u_config_request.stage1 = 1'b0;
        force u_config_receiver.u_config_request.q = 1'b0;
        release u_config_receiver.u_config_request.stage1;
        release u_config_receiver.u_config_request.q;
      end
      "u_snapshot_request": begin
        force u_apb_registers.u_snapshot_request.stage1 = 1'b0;
        force u_apb_registers.u_snapshot_request.q = 1'b0;
        release u_apb_registers.u_snapshot_request.stage1;
        release u_apb_registers.u_snapshot_request.q;
      end
      default: fail({"no synchronizer ", synchronizer});
    endcase
  endtask

  // One domain's reset falls lead ps before a rising edge of the other domain's clock, at an
  // edge before which the synchronizer's output is 1, and reaches that synchronizer skew ps
  // late. The acknowledge beside it is cleared at once, so their XOR pulses across the edge.
  task automatic reset_late_at(input bit core_reset, input string synchronizer);
    int cycles;
    cycles = 0;
    do begin
      if (core_reset) begin
        @(posedge clk_apb);
        #(2 * APB_HALF - lead);
      end else begin
        @(posedge clk_core);
        #(2 * CORE_HALF - lead);
      end
      cycles++;
    end while (synchronizer_output(synchronizer) !== 1'b1 && cycles < 100);
    check(synchronizer_output(synchronizer) === 1'b1, $sformatf("%s never held 1, so the case was not hit", synchronizer));

    if (skew > 0) begin
      hold_synchronizer(synchronizer);
    end
    if (core_reset) begin
      rst_core_n = 1'b0;
    end else begin
      rst_apb_n = 1'b0;
    end
    $display("%0t %s reset falls, %0d ps before a %s edge", $time, core_reset ? string'("core") : string'("APB"), lead,
             core_reset ? string'("clk_apb") : string'("clk_core"));
    if (skew > lead) begin
      #(lead - 1);
      check(synchronizer_output(synchronizer) === 1'b1, $sformatf("%s did not hold 1 until the clock edge", synchronizer));
      #(skew - lead + 1);
      clear_synchronizer(synchronizer);
    end else if (skew > 0) begin
      #(skew);
      clear_synchronizer(synchronizer);
    end
  endtask

  // core CONFIG fields, which must hold their value from the APB reset until the core takes
  // the full copy that follows it
  bit          config_watch = 1'b0;
  bit          config_dropped;
  logic [10:0] config_held;
  logic [10:0] config_after;
  int          config_mismatches;

  function automatic logic [10:0] config_fields(input logic [31:0] value);
    return {value[12], value[11:8], value[7:4], value[1:0]};
  endfunction

  always @(posedge clk_core) begin
    logic [10:0] fields;
    logic [10:0] expected;
    if (config_watch) begin
      fields = {config_early_stop, config_turbo_iter, config_ldpc_iter, config_code};
      if (config_valid !== 1'b1) begin
        config_dropped = 1'b1;
      end
      expected = (config_dropped && config_valid === 1'b1) ? config_after : config_held;
      if (fields !== expected) begin
        if (config_mismatches == 0) begin
          fail($sformatf("core CONFIG fields 0x%03h (config_valid %0d), expected 0x%03h", fields, config_valid, expected));
        end
        config_mismatches++;
      end
    end
  end

  // tests

  task automatic test_clear();
    $display("%0t one CLEAR, eleven codewords, then an APB reset", $time);
    apb_write_register(ADDR_CLEAR, 32'd0);
    clears_written++;
    tally = '{32'd0, 32'd0, 32'd0, 32'd0};
    repeat (20) @(posedge clk_apb);
    check(clear_request === 1'b1 && clear_acknowledge === 1'b1, "the clear toggles are not both 1");
    send_codewords(11);
    repeat (80) @(posedge clk_apb);
    expect_counters("before the APB reset");

    reset_late_at(1'b0, "u_clear_request");
    repeat (3) @(posedge clk_apb);
    #3000;
    rst_apb_n = 1'b1;
    wait_config_taken();
    repeat (80) @(posedge clk_apb);
    expect_counters("after the APB reset");
    check(count_codewords == tally[0], $sformatf("the core counts %0d codewords, expected %0d", count_codewords, tally[0]));
    check(clear_cycles == clears_written, $sformatf("counter_clear was high at %0d clk_core edges after %0d CLEAR writes",
                                                    clear_cycles, clears_written));
  endtask

  task automatic test_config();
    logic [31:0] held;
    held = 32'h0000_0532;

    // the copy at power-up and two writes leave the request toggle at 1
    $display("%0t two CONFIG writes, then an APB reset", $time);
    apb_write_register(ADDR_CONFIG, 32'h0000_0713);
    wait_config_taken();
    apb_write_register(ADDR_CONFIG, held);
    wait_config_taken();
    check(config_request === 1'b1 && config_acknowledge === 1'b1, "the config toggles are not both 1");
    check(config_valid === 1'b1 && {config_early_stop, config_turbo_iter, config_ldpc_iter, config_code} === config_fields(held),
          "the core does not hold the CONFIG value written");

    config_held = config_fields(held);
    config_after = config_fields(CONFIG_RESET);
    config_dropped = 1'b0;
    config_mismatches = 0;
    config_watch = 1'b1;
    reset_late_at(1'b0, "u_config_request");
    repeat (3) @(posedge clk_apb);
    #3000;
    rst_apb_n = 1'b1;
    wait_config_taken();
    repeat (10) @(posedge clk_core);
    config_watch = 1'b0;
    check(config_dropped, "config_valid did not fall in the APB reset");
    check(config_mismatches == 0, $sformatf("the core CONFIG fields were wrong at %0d clk_core edges", config_mismatches));
    apb_expect(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the APB reset");
  endtask

  task automatic test_snapshot();
    $display("%0t eleven codewords, then a core reset", $time);
    send_codewords(11);
    repeat (80) @(posedge clk_apb);
    expect_counters("before the core reset");

    reset_late_at(1'b1, "u_snapshot_request");
    repeat (20) @(posedge clk_apb);
    expect_counters("in the core reset");
    repeat (20) @(posedge clk_apb);
    #3000;
    rst_core_n = 1'b1;
    tally = '{32'd0, 32'd0, 32'd0, 32'd0};
    repeat (80) @(posedge clk_apb);
    expect_counters("after the core reset");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("lead_ps=%d", lead));
    void'($value$plusargs("skew_ps=%d", skew));
    errors = 0;
    checks = 0;
    clears_written = 0;
    clear_cycles = 0;
    tally = '{32'd0, 32'd0, 32'd0, 32'd0};
    $display("test %s, reset %0d ps before a clock edge, %0d ps late at one synchronizer", test_name, lead, skew);

    repeat (10) @(posedge clk_apb);
    #3000;
    rst_apb_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (5) @(posedge clk_apb);
    wait_config_taken();

    case (test_name)
      "clear":    test_clear();
      "config":   test_config();
      "snapshot": test_snapshot();
      default:    fail({"unknown test ", test_name});
    endcase

    $display("%0t done: %0d checks, %0d errors", $time, checks, errors);
    if (errors != 0) begin
      $fatal(1, "reset_skew_tb FAILED");
    end
    $display("reset_skew_tb PASSED");
    $finish;
  end

  initial begin
    #(100_000_000);
    $fatal(1, "reset_skew_tb timed out");
  end

endmodule
