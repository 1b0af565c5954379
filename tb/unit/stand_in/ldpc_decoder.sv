module ldpc_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  start_code,
  input  logic [3:0]  start_iter,
  input  logic        start_early,
  input  logic [8:0]  start_word,
  input  logic        start_lenerr,
  output logic        can_start,
  output logic        owns_memory,
  output logic        in0_ce,
  output logic [7:0]  in0_addr,
  input  logic [47:0] in0_rdata,
  output logic        in1_ce,
  output logic [7:0]  in1_addr,
  input  logic [47:0] in1_rdata,
  output logic        in_release,
  output logic        post0_ce,
  output logic        post0_we,
  output logic [7:0]  post0_addr,
  output logic [63:0] post0_wdata,
  input  logic [63:0] post0_rdata,
  output logic        post1_ce,
  output logic        post1_we,
  output logic [7:0]  post1_addr,
  output logic [63:0] post1_wdata,
  input  logic [63:0] post1_rdata,
  output logic        chk0_ce,
  output logic        chk0_we,
  output logic [7:0]  chk0_addr,
  output logic [63:0] chk0_wdata,
  input  logic [63:0] chk0_rdata,
  output logic        chk1_ce,
  output logic        chk1_we,
  output logic [7:0]  chk1_addr,
  output logic [63:0] chk1_wdata,
  input  logic [63:0] chk1_rdata,
  output logic        chk2_ce,
  output logic        chk2_we,
  output logic [7:0]  chk2_addr,
  output logic [31:0] chk2_wdata,
  input  logic [31:0] chk2_rdata,
  output logic        hd_valid,
  input  logic        hd_ready,
  output logic        hd_wide,
  output logic [31:0] hd_data,
  output logic        hd_last,
  output logic [7:0]  hd_status
);

  logic [31:0] stage_wdata;

  assign post1_ce = 1'b0;
  assign post1_we = 1'b0;
  assign post1_addr = '0;
  assign post1_wdata = '0;

  assign chk0_ce = 1'b0;
  assign chk0_we = 1'b0;
  assign chk0_addr = '0;
  assign chk0_wdata = '0;

  assign chk1_ce = 1'b0;
  assign chk1_we = 1'b0;
  assign chk1_addr = '0;
  assign chk1_wdata = '0;

  assign chk2_ce = 1'b0;
  assign chk2_we = 1'b0;
  assign chk2_addr = '0;
  assign chk2_wdata = '0;

  assign post0_wdata = {32'd0, stage_wdata};

  stand_in_decoder #(.TURBO(1'b0)) u_stand_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_code   (start_code),
    .start_iter   (start_iter),
    .start_early  (start_early),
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
    .stage_ce     (post0_ce),
    .stage_we     (post0_we),
    .stage_addr   (post0_addr),
    .stage_wdata  (stage_wdata),
    .stage_rdata  (post0_rdata[31:0]),
    .hd_valid     (hd_valid),
    .hd_ready     (hd_ready),
    .hd_wide      (hd_wide),
    .hd_data      (hd_data),
    .hd_last      (hd_last),
    .hd_status    (hd_status)
  );

endmodule
