module fec_decoder (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [19:0] sym_data,
  input  logic        sym_last,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [31:0] dec_data,
  output logic        dec_last,
  output logic [7:0]  dec_status,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        apb_reset_core_n;
  logic        core_reset_apb_n;

  // configuration and counters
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

  // input ring
  logic [1:0]  buffer_write_request;
  logic [7:0]  buffer_write_address;
  logic [47:0] buffer_write_data;
  logic [1:0]  bank_read;
  logic        head_valid;
  logic [1:0]  head_code;
  logic [3:0]  head_iter;
  logic        head_early;
  logic [8:0]  head_word;
  logic        head_lenerr;
  logic        head_pop;

  // dispatch
  logic [1:0]  start_code;
  logic [3:0]  start_iter;
  logic        start_early;
  logic [8:0]  start_word;
  logic        start_lenerr;

  // ldpc decoder
  logic        ldpc_start;
  logic        ldpc_can_start;
  logic        ldpc_owns_memory;
  logic        ldpc_in0_ce;
  logic [7:0]  ldpc_in0_addr;
  logic        ldpc_in1_ce;
  logic [7:0]  ldpc_in1_addr;
  logic        ldpc_in_release;
  logic        ldpc_post0_ce;
  logic        ldpc_post0_we;
  logic [7:0]  ldpc_post0_addr;
  logic [63:0] ldpc_post0_wdata;
  logic        ldpc_post1_ce;
  logic        ldpc_post1_we;
  logic [7:0]  ldpc_post1_addr;
  logic [63:0] ldpc_post1_wdata;
  logic        ldpc_chk0_ce;
  logic        ldpc_chk0_we;
  logic [7:0]  ldpc_chk0_addr;
  logic [63:0] ldpc_chk0_wdata;
  logic        ldpc_chk1_ce;
  logic        ldpc_chk1_we;
  logic [7:0]  ldpc_chk1_addr;
  logic [63:0] ldpc_chk1_wdata;
  logic        ldpc_chk2_ce;
  logic        ldpc_chk2_we;
  logic [7:0]  ldpc_chk2_addr;
  logic [31:0] ldpc_chk2_wdata;
  logic        ldpc_hd_valid;
  logic        ldpc_hd_ready;
  logic        ldpc_hd_wide;
  logic [31:0] ldpc_hd_data;
  logic        ldpc_hd_last;
  logic [7:0]  ldpc_hd_status;

  // turbo decoder
  logic        turbo_start;
  logic        turbo_can_start;
  logic        turbo_owns_memory;
  logic        turbo_in0_ce;
  logic [7:0]  turbo_in0_addr;
  logic        turbo_in1_ce;
  logic [7:0]  turbo_in1_addr;
  logic        turbo_in_release;
  logic        turbo_post0_ce;
  logic        turbo_post0_we;
  logic [7:0]  turbo_post0_addr;
  logic [63:0] turbo_post0_wdata;
  logic        turbo_post1_ce;
  logic        turbo_post1_we;
  logic [7:0]  turbo_post1_addr;
  logic [63:0] turbo_post1_wdata;
  logic        turbo_chk0_ce;
  logic        turbo_chk0_we;
  logic [7:0]  turbo_chk0_addr;
  logic [63:0] turbo_chk0_wdata;
  logic        turbo_chk1_ce;
  logic        turbo_chk1_we;
  logic [7:0]  turbo_chk1_addr;
  logic [63:0] turbo_chk1_wdata;
  logic        turbo_chk2_ce;
  logic        turbo_chk2_we;
  logic [7:0]  turbo_chk2_addr;
  logic [31:0] turbo_chk2_wdata;
  logic        turbo_hd_valid;
  logic        turbo_hd_ready;
  logic        turbo_hd_wide;
  logic [31:0] turbo_hd_data;
  logic        turbo_hd_last;
  logic [7:0]  turbo_hd_status;

  // hard decisions and decoded stream
  logic        hd_valid;
  logic        hd_ready;
  logic        hd_wide;
  logic [31:0] hd_data;
  logic        hd_last;
  logic [7:0]  hd_status;
  logic        sent_valid;
  logic [7:0]  sent_status;

  // memory ports
  logic        input0_ce;
  logic        input0_we;
  logic [7:0]  input0_addr;
  logic [47:0] input0_wdata;
  logic [47:0] input0_rdata;
  logic        input1_ce;
  logic        input1_we;
  logic [7:0]  input1_addr;
  logic [47:0] input1_wdata;
  logic [47:0] input1_rdata;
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
  logic        check0_ce;
  logic        check0_we;
  logic [7:0]  check0_addr;
  logic [63:0] check0_wdata;
  logic [63:0] check0_rdata;
  logic        check1_ce;
  logic        check1_we;
  logic [7:0]  check1_addr;
  logic [63:0] check1_wdata;
  logic [63:0] check1_rdata;
  logic        check2_ce;
  logic        check2_we;
  logic [7:0]  check2_addr;
  logic [31:0] check2_wdata;
  logic [31:0] check2_rdata;

  // scan chains are stitched after synthesis, which also ties scan_en to the test pin of
  // every clock gate
  assign scan_out = 8'd0;

  // each domain also synchronizes the other domain's reset, to clear its side of the
  // crossings whenever either domain is reset
  reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk       (clk_apb),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  reset_synchronizer u_apb_reset_core (
    .clk       (clk_core),
    .rst_n_in  (rst_apb_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_reset_core_n)
  );

  reset_synchronizer u_core_reset_apb (
    .clk       (clk_apb),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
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

  input_buffer u_input_buffer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .sym_valid         (sym_valid),
    .sym_ready         (sym_ready),
    .sym_data          (sym_data),
    .sym_last          (sym_last),
    .config_valid      (config_valid),
    .config_code       (config_code),
    .config_ldpc_iter  (config_ldpc_iter),
    .config_turbo_iter (config_turbo_iter),
    .config_early_stop (config_early_stop),
    .write_request     (buffer_write_request),
    .write_address     (buffer_write_address),
    .write_data        (buffer_write_data),
    .bank_read         (bank_read),
    .ldpc_release      (ldpc_in_release),
    .turbo_release     (turbo_in_release),
    .head_valid        (head_valid),
    .head_code         (head_code),
    .head_iter         (head_iter),
    .head_early        (head_early),
    .head_word         (head_word),
    .head_lenerr       (head_lenerr),
    .head_pop          (head_pop)
  );

  decoder_control u_decoder_control (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .head_valid          (head_valid),
    .head_code           (head_code),
    .head_iter           (head_iter),
    .head_early          (head_early),
    .head_word           (head_word),
    .head_lenerr         (head_lenerr),
    .head_pop            (head_pop),
    .ldpc_can_start      (ldpc_can_start),
    .ldpc_owns_memory    (ldpc_owns_memory),
    .turbo_can_start     (turbo_can_start),
    .turbo_owns_memory   (turbo_owns_memory),
    .ldpc_start          (ldpc_start),
    .turbo_start         (turbo_start),
    .start_code          (start_code),
    .start_iter          (start_iter),
    .start_early         (start_early),
    .start_word          (start_word),
    .start_lenerr        (start_lenerr),
    .ldpc_hd_valid       (ldpc_hd_valid),
    .ldpc_hd_ready       (ldpc_hd_ready),
    .ldpc_hd_wide        (ldpc_hd_wide),
    .ldpc_hd_data        (ldpc_hd_data),
    .ldpc_hd_last        (ldpc_hd_last),
    .ldpc_hd_status      (ldpc_hd_status),
    .turbo_hd_valid      (turbo_hd_valid),
    .turbo_hd_ready      (turbo_hd_ready),
    .turbo_hd_wide       (turbo_hd_wide),
    .turbo_hd_data       (turbo_hd_data),
    .turbo_hd_last       (turbo_hd_last),
    .turbo_hd_status     (turbo_hd_status),
    .hd_valid            (hd_valid),
    .hd_ready            (hd_ready),
    .hd_wide             (hd_wide),
    .hd_data             (hd_data),
    .hd_last             (hd_last),
    .hd_status           (hd_status),
    .sent_valid          (sent_valid),
    .sent_status         (sent_status),
    .counter_clear       (counter_clear),
    .count_codewords     (count_codewords),
    .count_converged     (count_converged),
    .count_length_errors (count_length_errors),
    .count_iterations    (count_iterations)
  );

  ldpc_decoder u_ldpc (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (ldpc_start),
    .start_code   (start_code),
    .start_iter   (start_iter),
    .start_early  (start_early),
    .start_word   (start_word),
    .start_lenerr (start_lenerr),
    .can_start    (ldpc_can_start),
    .owns_memory  (ldpc_owns_memory),
    .in0_ce       (ldpc_in0_ce),
    .in0_addr     (ldpc_in0_addr),
    .in0_rdata    (input0_rdata),
    .in1_ce       (ldpc_in1_ce),
    .in1_addr     (ldpc_in1_addr),
    .in1_rdata    (input1_rdata),
    .in_release   (ldpc_in_release),
    .post0_ce     (ldpc_post0_ce),
    .post0_we     (ldpc_post0_we),
    .post0_addr   (ldpc_post0_addr),
    .post0_wdata  (ldpc_post0_wdata),
    .post0_rdata  (post0_rdata),
    .post1_ce     (ldpc_post1_ce),
    .post1_we     (ldpc_post1_we),
    .post1_addr   (ldpc_post1_addr),
    .post1_wdata  (ldpc_post1_wdata),
    .post1_rdata  (post1_rdata),
    .chk0_ce      (ldpc_chk0_ce),
    .chk0_we      (ldpc_chk0_we),
    .chk0_addr    (ldpc_chk0_addr),
    .chk0_wdata   (ldpc_chk0_wdata),
    .chk0_rdata   (check0_rdata),
    .chk1_ce      (ldpc_chk1_ce),
    .chk1_we      (ldpc_chk1_we),
    .chk1_addr    (ldpc_chk1_addr),
    .chk1_wdata   (ldpc_chk1_wdata),
    .chk1_rdata   (check1_rdata),
    .chk2_ce      (ldpc_chk2_ce),
    .chk2_we      (ldpc_chk2_we),
    .chk2_addr    (ldpc_chk2_addr),
    .chk2_wdata   (ldpc_chk2_wdata),
    .chk2_rdata   (check2_rdata),
    .hd_valid     (ldpc_hd_valid),
    .hd_ready     (ldpc_hd_ready),
    .hd_wide      (ldpc_hd_wide),
    .hd_data      (ldpc_hd_data),
    .hd_last      (ldpc_hd_last),
    .hd_status    (ldpc_hd_status)
  );

  turbo_decoder u_turbo (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (turbo_start),
    .start_code   (start_code),
    .start_iter   (start_iter),
    .start_early  (start_early),
    .start_word   (start_word),
    .start_lenerr (start_lenerr),
    .can_start    (turbo_can_start),
    .owns_memory  (turbo_owns_memory),
    .in0_ce       (turbo_in0_ce),
    .in0_addr     (turbo_in0_addr),
    .in0_rdata    (input0_rdata),
    .in1_ce       (turbo_in1_ce),
    .in1_addr     (turbo_in1_addr),
    .in1_rdata    (input1_rdata),
    .in_release   (turbo_in_release),
    .post0_ce     (turbo_post0_ce),
    .post0_we     (turbo_post0_we),
    .post0_addr   (turbo_post0_addr),
    .post0_wdata  (turbo_post0_wdata),
    .post0_rdata  (post0_rdata),
    .post1_ce     (turbo_post1_ce),
    .post1_we     (turbo_post1_we),
    .post1_addr   (turbo_post1_addr),
    .post1_wdata  (turbo_post1_wdata),
    .post1_rdata  (post1_rdata),
    .chk0_ce      (turbo_chk0_ce),
    .chk0_we      (turbo_chk0_we),
    .chk0_addr    (turbo_chk0_addr),
    .chk0_wdata   (turbo_chk0_wdata),
    .chk0_rdata   (check0_rdata),
    .chk1_ce      (turbo_chk1_ce),
    .chk1_we      (turbo_chk1_we),
    .chk1_addr    (turbo_chk1_addr),
    .chk1_wdata   (turbo_chk1_wdata),
    .chk1_rdata   (check1_rdata),
    .chk2_ce      (turbo_chk2_ce),
    .chk2_we      (turbo_chk2_we),
    .chk2_addr    (turbo_chk2_addr),
    .chk2_wdata   (turbo_chk2_wdata),
    .chk2_rdata   (check2_rdata),
    .hd_valid     (turbo_hd_valid),
    .hd_ready     (turbo_hd_ready),
    .hd_wide      (turbo_hd_wide),
    .hd_data      (turbo_hd_data),
    .hd_last      (turbo_hd_last),
    .hd_status    (turbo_hd_status)
  );

  memory_mux u_memory_mux (
    .ldpc_owns_memory     (ldpc_owns_memory),
    .ldpc_in0_ce          (ldpc_in0_ce),
    .ldpc_in0_addr        (ldpc_in0_addr),
    .ldpc_in1_ce          (ldpc_in1_ce),
    .ldpc_in1_addr        (ldpc_in1_addr),
    .turbo_in0_ce         (turbo_in0_ce),
    .turbo_in0_addr       (turbo_in0_addr),
    .turbo_in1_ce         (turbo_in1_ce),
    .turbo_in1_addr       (turbo_in1_addr),
    .buffer_write_request (buffer_write_request),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .bank_read            (bank_read),
    .ldpc_post0_ce        (ldpc_post0_ce),
    .ldpc_post0_we        (ldpc_post0_we),
    .ldpc_post0_addr      (ldpc_post0_addr),
    .ldpc_post0_wdata     (ldpc_post0_wdata),
    .ldpc_post1_ce        (ldpc_post1_ce),
    .ldpc_post1_we        (ldpc_post1_we),
    .ldpc_post1_addr      (ldpc_post1_addr),
    .ldpc_post1_wdata     (ldpc_post1_wdata),
    .ldpc_chk0_ce         (ldpc_chk0_ce),
    .ldpc_chk0_we         (ldpc_chk0_we),
    .ldpc_chk0_addr       (ldpc_chk0_addr),
    .ldpc_chk0_wdata      (ldpc_chk0_wdata),
    .ldpc_chk1_ce         (ldpc_chk1_ce),
    .ldpc_chk1_we         (ldpc_chk1_we),
    .ldpc_chk1_addr       (ldpc_chk1_addr),
    .ldpc_chk1_wdata      (ldpc_chk1_wdata),
    .ldpc_chk2_ce         (ldpc_chk2_ce),
    .ldpc_chk2_we         (ldpc_chk2_we),
    .ldpc_chk2_addr       (ldpc_chk2_addr),
    .ldpc_chk2_wdata      (ldpc_chk2_wdata),
    .turbo_post0_ce       (turbo_post0_ce),
    .turbo_post0_we       (turbo_post0_we),
    .turbo_post0_addr     (turbo_post0_addr),
    .turbo_post0_wdata    (turbo_post0_wdata),
    .turbo_post1_ce       (turbo_post1_ce),
    .turbo_post1_we       (turbo_post1_we),
    .turbo_post1_addr     (turbo_post1_addr),
    .turbo_post1_wdata    (turbo_post1_wdata),
    .turbo_chk0_ce        (turbo_chk0_ce),
    .turbo_chk0_we        (turbo_chk0_we),
    .turbo_chk0_addr      (turbo_chk0_addr),
    .turbo_chk0_wdata     (turbo_chk0_wdata),
    .turbo_chk1_ce        (turbo_chk1_ce),
    .turbo_chk1_we        (turbo_chk1_we),
    .turbo_chk1_addr      (turbo_chk1_addr),
    .turbo_chk1_wdata     (turbo_chk1_wdata),
    .turbo_chk2_ce        (turbo_chk2_ce),
    .turbo_chk2_we        (turbo_chk2_we),
    .turbo_chk2_addr      (turbo_chk2_addr),
    .turbo_chk2_wdata     (turbo_chk2_wdata),
    .input0_ce            (input0_ce),
    .input0_we            (input0_we),
    .input0_addr          (input0_addr),
    .input0_wdata         (input0_wdata),
    .input1_ce            (input1_ce),
    .input1_we            (input1_we),
    .input1_addr          (input1_addr),
    .input1_wdata         (input1_wdata),
    .post0_ce             (post0_ce),
    .post0_we             (post0_we),
    .post0_addr           (post0_addr),
    .post0_wdata          (post0_wdata),
    .post1_ce             (post1_ce),
    .post1_we             (post1_we),
    .post1_addr           (post1_addr),
    .post1_wdata          (post1_wdata),
    .check0_ce            (check0_ce),
    .check0_we            (check0_we),
    .check0_addr          (check0_addr),
    .check0_wdata         (check0_wdata),
    .check1_ce            (check1_ce),
    .check1_we            (check1_we),
    .check1_addr          (check1_addr),
    .check1_wdata         (check1_wdata),
    .check2_ce            (check2_ce),
    .check2_we            (check2_we),
    .check2_addr          (check2_addr),
    .check2_wdata         (check2_wdata)
  );

  // memories
  sram_256x48 u_input0 (
    .clk   (clk_core),
    .ce    (input0_ce),
    .we    (input0_we),
    .addr  (input0_addr),
    .wdata (input0_wdata),
    .rdata (input0_rdata)
  );

  sram_256x48 u_input1 (
    .clk   (clk_core),
    .ce    (input1_ce),
    .we    (input1_we),
    .addr  (input1_addr),
    .wdata (input1_wdata),
    .rdata (input1_rdata)
  );

  sram_256x64 u_post0 (
    .clk   (clk_core),
    .ce    (post0_ce),
    .we    (post0_we),
    .addr  (post0_addr),
    .wdata (post0_wdata),
    .rdata (post0_rdata)
  );

  sram_256x64 u_post1 (
    .clk   (clk_core),
    .ce    (post1_ce),
    .we    (post1_we),
    .addr  (post1_addr),
    .wdata (post1_wdata),
    .rdata (post1_rdata)
  );

  sram_256x64 u_check0 (
    .clk   (clk_core),
    .ce    (check0_ce),
    .we    (check0_we),
    .addr  (check0_addr),
    .wdata (check0_wdata),
    .rdata (check0_rdata)
  );

  sram_256x64 u_check1 (
    .clk   (clk_core),
    .ce    (check1_ce),
    .we    (check1_we),
    .addr  (check1_addr),
    .wdata (check1_wdata),
    .rdata (check1_rdata)
  );

  sram_256x32 u_check2 (
    .clk   (clk_core),
    .ce    (check2_ce),
    .we    (check2_we),
    .addr  (check2_addr),
    .wdata (check2_wdata),
    .rdata (check2_rdata)
  );

  output_stage u_output_stage (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .hd_valid    (hd_valid),
    .hd_ready    (hd_ready),
    .hd_wide     (hd_wide),
    .hd_data     (hd_data),
    .hd_last     (hd_last),
    .hd_status   (hd_status),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .dec_last    (dec_last),
    .dec_status  (dec_status),
    .sent_valid  (sent_valid),
    .sent_status (sent_status)
  );

endmodule
