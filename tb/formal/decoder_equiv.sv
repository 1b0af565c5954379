module decoder_equiv (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [1:0] start_code,
  input  logic [3:0] start_iter,
  input  logic start_early,
  input  logic [8:0] start_word,
  input  logic start_lenerr,
  input  logic [47:0] in0_rdata,
  input  logic [47:0] in1_rdata,
  input  logic [63:0] post0_rdata,
  input  logic [63:0] post1_rdata,
  input  logic [63:0] chk0_rdata,
  input  logic [63:0] chk1_rdata,
  input  logic [31:0] chk2_rdata,
`ifdef OWN_READS
  input  logic [63:0] clean_chk0_word,
  input  logic [63:0] mutant_chk0_word,
  input  logic other_chk0_read,
  input  logic [63:0] clean_chk1_word,
  input  logic [63:0] mutant_chk1_word,
  input  logic other_chk1_read,
  input  logic [31:0] clean_chk2_word,
  input  logic [31:0] mutant_chk2_word,
  input  logic other_chk2_read,
`endif
  input  logic hd_ready
);

  typedef struct packed {
    logic can_start;
    logic owns_memory;
    logic in0_ce;
    logic [7:0] in0_addr;
    logic in1_ce;
    logic [7:0] in1_addr;
    logic in_release;
    logic post0_ce;
    logic post0_we;
    logic [7:0] post0_addr;
    logic [63:0] post0_wdata;
    logic post1_ce;
    logic post1_we;
    logic [7:0] post1_addr;
    logic [63:0] post1_wdata;
    logic chk0_ce;
    logic chk0_we;
    logic [7:0] chk0_addr;
    logic [63:0] chk0_wdata;
    logic chk1_ce;
    logic chk1_we;
    logic [7:0] chk1_addr;
    logic [63:0] chk1_wdata;
    logic chk2_ce;
    logic chk2_we;
    logic [7:0] chk2_addr;
    logic [31:0] chk2_wdata;
    logic hd_valid;
    logic hd_wide;
    logic [31:0] hd_data;
    logic hd_last;
    logic [7:0] hd_status;
  } decoder_outputs_t;

  decoder_outputs_t clean;
  decoder_outputs_t mutant;

  logic [63:0] clean_chk0_rdata;
  logic [63:0] clean_chk1_rdata;
  logic [31:0] clean_chk2_rdata;
  logic [63:0] mutant_chk0_rdata;
  logic [63:0] mutant_chk1_rdata;
  logic [31:0] mutant_chk2_rdata;

  `CLEAN u_clean (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_code   (start_code),
    .start_iter   (start_iter),
    .start_early  (start_early),
    .start_word   (start_word),
    .start_lenerr (start_lenerr),
    .can_start    (clean.can_start),
    .owns_memory  (clean.owns_memory),
    .in0_ce       (clean.in0_ce),
    .in0_addr     (clean.in0_addr),
    .in0_rdata    (in0_rdata),
    .in1_ce       (clean.in1_ce),
    .in1_addr     (clean.in1_addr),
    .in1_rdata    (in1_rdata),
    .in_release   (clean.in_release),
    .post0_ce     (clean.post0_ce),
    .post0_we     (clean.post0_we),
    .post0_addr   (clean.post0_addr),
    .post0_wdata  (clean.post0_wdata),
    .post0_rdata  (post0_rdata),
    .post1_ce     (clean.post1_ce),
    .post1_we     (clean.post1_we),
    .post1_addr   (clean.post1_addr),
    .post1_wdata  (clean.post1_wdata),
    .post1_rdata  (post1_rdata),
    .chk0_ce      (clean.chk0_ce),
    .chk0_we      (clean.chk0_we),
    .chk0_addr    (clean.chk0_addr),
    .chk0_wdata   (clean.chk0_wdata),
    .chk0_rdata   (clean_chk0_rdata),
    .chk1_ce      (clean.chk1_ce),
    .chk1_we      (clean.chk1_we),
    .chk1_addr    (clean.chk1_addr),
    .chk1_wdata   (clean.chk1_wdata),
    .chk1_rdata   (clean_chk1_rdata),
    .chk2_ce      (clean.chk2_ce),
    .chk2_we      (clean.chk2_we),
    .chk2_addr    (clean.chk2_addr),
    .chk2_wdata   (clean.chk2_wdata),
    .chk2_rdata   (clean_chk2_rdata),
    .hd_valid     (clean.hd_valid),
    .hd_ready     (hd_ready),
    .hd_wide      (clean.hd_wide),
    .hd_data      (clean.hd_data),
    .hd_last      (clean.hd_last),
    .hd_status    (clean.hd_status)
  );

  `MUTANT u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .start_code   (start_code),
    .start_iter   (start_iter),
    .start_early  (start_early),
    .start_word   (start_word),
    .start_lenerr (start_lenerr),
    .can_start    (mutant.can_start),
    .owns_memory  (mutant.owns_memory),
    .in0_ce       (mutant.in0_ce),
    .in0_addr     (mutant.in0_addr),
    .in0_rdata    (in0_rdata),
    .in1_ce       (mutant.in1_ce),
    .in1_addr     (mutant.in1_addr),
    .in1_rdata    (in1_rdata),
    .in_release   (mutant.in_release),
    .post0_ce     (mutant.post0_ce),
    .post0_we     (mutant.post0_we),
    .post0_addr   (mutant.post0_addr),
    .post0_wdata  (mutant.post0_wdata),
    .post0_rdata  (post0_rdata),
    .post1_ce     (mutant.post1_ce),
    .post1_we     (mutant.post1_we),
    .post1_addr   (mutant.post1_addr),
    .post1_wdata  (mutant.post1_wdata),
    .post1_rdata  (post1_rdata),
    .chk0_ce      (mutant.chk0_ce),
    .chk0_we      (mutant.chk0_we),
    .chk0_addr    (mutant.chk0_addr),
    .chk0_wdata   (mutant.chk0_wdata),
    .chk0_rdata   (mutant_chk0_rdata),
    .chk1_ce      (mutant.chk1_ce),
    .chk1_we      (mutant.chk1_we),
    .chk1_addr    (mutant.chk1_addr),
    .chk1_wdata   (mutant.chk1_wdata),
    .chk1_rdata   (mutant_chk1_rdata),
    .chk2_ce      (mutant.chk2_ce),
    .chk2_we      (mutant.chk2_we),
    .chk2_addr    (mutant.chk2_addr),
    .chk2_wdata   (mutant.chk2_wdata),
    .chk2_rdata   (mutant_chk2_rdata),
    .hd_valid     (mutant.hd_valid),
    .hd_ready     (hd_ready),
    .hd_wide      (mutant.hd_wide),
    .hd_data      (mutant.hd_data),
    .hd_last      (mutant.hd_last),
    .hd_status    (mutant.hd_status)
  );
  // Where a mutant only adds reads, each copy of the check memories gets its own read data,
  // and only their writes are compared.
`ifdef OWN_READS
  read_model #(
    .WIDTH (64)
  ) u_chk0_reads (
    .clk          (clk),
    .clean_ce     (clean.chk0_ce),
    .clean_we     (clean.chk0_we),
    .clean_addr   (clean.chk0_addr),
    .mutant_ce    (mutant.chk0_ce),
    .mutant_we    (mutant.chk0_we),
    .mutant_addr  (mutant.chk0_addr),
    .other_read   (other_chk0_read),
    .shared_word  (chk0_rdata),
    .clean_word   (clean_chk0_word),
    .mutant_word  (mutant_chk0_word),
    .clean_rdata  (clean_chk0_rdata),
    .mutant_rdata (mutant_chk0_rdata)
  );

  read_model #(
    .WIDTH (64)
  ) u_chk1_reads (
    .clk          (clk),
    .clean_ce     (clean.chk1_ce),
    .clean_we     (clean.chk1_we),
    .clean_addr   (clean.chk1_addr),
    .mutant_ce    (mutant.chk1_ce),
    .mutant_we    (mutant.chk1_we),
    .mutant_addr  (mutant.chk1_addr),
    .other_read   (other_chk1_read),
    .shared_word  (chk1_rdata),
    .clean_word   (clean_chk1_word),
    .mutant_word  (mutant_chk1_word),
    .clean_rdata  (clean_chk1_rdata),
    .mutant_rdata (mutant_chk1_rdata)
  );

  read_model #(
    .WIDTH (32)
  ) u_chk2_reads (
    .clk          (clk),
    .clean_ce     (clean.chk2_ce),
    .clean_we     (clean.chk2_we),
    .clean_addr   (clean.chk2_addr),
    .mutant_ce    (mutant.chk2_ce),
    .mutant_we    (mutant.chk2_we),
    .mutant_addr  (mutant.chk2_addr),
    .other_read   (other_chk2_read),
    .shared_word  (chk2_rdata),
    .clean_word   (clean_chk2_word),
    .mutant_word  (mutant_chk2_word),
    .clean_rdata  (clean_chk2_rdata),
    .mutant_rdata (mutant_chk2_rdata)
  );
`else
  assign clean_chk0_rdata = chk0_rdata;
  assign clean_chk1_rdata = chk1_rdata;
  assign clean_chk2_rdata = chk2_rdata;
  assign mutant_chk0_rdata = chk0_rdata;
  assign mutant_chk1_rdata = chk1_rdata;
  assign mutant_chk2_rdata = chk2_rdata;
`endif

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A memory's address counts only while it is enabled, and its write data only in a write,
  // as for the SRAM macros.
  decoder_outputs_t compared_clean;
  decoder_outputs_t compared_mutant;

  always_comb begin
    compared_clean = clean;
    compared_mutant = mutant;
    if (!clean.in0_ce) begin
      compared_clean.in0_addr = '0;
      compared_mutant.in0_addr = '0;
    end
    if (!clean.in1_ce) begin
      compared_clean.in1_addr = '0;
      compared_mutant.in1_addr = '0;
    end
    if (!clean.post0_ce) begin
      compared_clean.post0_we = '0;
      compared_mutant.post0_we = '0;
      compared_clean.post0_addr = '0;
      compared_mutant.post0_addr = '0;
    end
    if (!(clean.post0_ce && clean.post0_we)) begin
      compared_clean.post0_wdata = '0;
      compared_mutant.post0_wdata = '0;
    end
    if (!clean.post1_ce) begin
      compared_clean.post1_we = '0;
      compared_mutant.post1_we = '0;
      compared_clean.post1_addr = '0;
      compared_mutant.post1_addr = '0;
    end
    if (!(clean.post1_ce && clean.post1_we)) begin
      compared_clean.post1_wdata = '0;
      compared_mutant.post1_wdata = '0;
    end
    if (!clean.chk0_ce) begin
      compared_clean.chk0_we = '0;
      compared_mutant.chk0_we = '0;
      compared_clean.chk0_addr = '0;
      compared_mutant.chk0_addr = '0;
    end
    if (!(clean.chk0_ce && clean.chk0_we)) begin
      compared_clean.chk0_wdata = '0;
      compared_mutant.chk0_wdata = '0;
    end
    if (!clean.chk1_ce) begin
      compared_clean.chk1_we = '0;
      compared_mutant.chk1_we = '0;
      compared_clean.chk1_addr = '0;
      compared_mutant.chk1_addr = '0;
    end
    if (!(clean.chk1_ce && clean.chk1_we)) begin
      compared_clean.chk1_wdata = '0;
      compared_mutant.chk1_wdata = '0;
    end
    if (!clean.chk2_ce) begin
      compared_clean.chk2_we = '0;
      compared_mutant.chk2_we = '0;
      compared_clean.chk2_addr = '0;
      compared_mutant.chk2_addr = '0;
    end
    if (!(clean.chk2_ce && clean.chk2_we)) begin
      compared_clean.chk2_wdata = '0;
      compared_mutant.chk2_wdata = '0;
    end
`ifdef OWN_READS
    // check memories: writes alone
    if (!(clean.chk0_ce && clean.chk0_we)) begin
      compared_clean.chk0_ce = '0;
      compared_clean.chk0_we = '0;
      compared_clean.chk0_addr = '0;
      compared_clean.chk0_wdata = '0;
    end
    if (!(mutant.chk0_ce && mutant.chk0_we)) begin
      compared_mutant.chk0_ce = '0;
      compared_mutant.chk0_we = '0;
      compared_mutant.chk0_addr = '0;
      compared_mutant.chk0_wdata = '0;
    end
    if (!(clean.chk1_ce && clean.chk1_we)) begin
      compared_clean.chk1_ce = '0;
      compared_clean.chk1_we = '0;
      compared_clean.chk1_addr = '0;
      compared_clean.chk1_wdata = '0;
    end
    if (!(mutant.chk1_ce && mutant.chk1_we)) begin
      compared_mutant.chk1_ce = '0;
      compared_mutant.chk1_we = '0;
      compared_mutant.chk1_addr = '0;
      compared_mutant.chk1_wdata = '0;
    end
    if (!(clean.chk2_ce && clean.chk2_we)) begin
      compared_clean.chk2_ce = '0;
      compared_clean.chk2_we = '0;
      compared_clean.chk2_addr = '0;
      compared_clean.chk2_wdata = '0;
    end
    if (!(mutant.chk2_ce && mutant.chk2_we)) begin
      compared_mutant.chk2_ce = '0;
      compared_mutant.chk2_we = '0;
      compared_mutant.chk2_addr = '0;
      compared_mutant.chk2_wdata = '0;
    end
`endif
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (compared_clean == compared_mutant);
    end
  end

endmodule
