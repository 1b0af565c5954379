module read_model #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             clean_ce,
  input  logic             clean_we,
  input  logic [7:0]       clean_addr,
  input  logic             mutant_ce,
  input  logic             mutant_we,
  input  logic [7:0]       mutant_addr,
  input  logic             other_read,
  input  logic [WIDTH-1:0] shared_word,
  input  logic [WIDTH-1:0] clean_word,
  input  logic [WIDTH-1:0] mutant_word,
  output logic [WIDTH-1:0] clean_rdata,
  output logic [WIDTH-1:0] mutant_rdata
);

  logic             clean_read;
  logic             mutant_read;
  logic             same_read;
  logic [WIDTH-1:0] clean_output = '0;
  logic [WIDTH-1:0] mutant_output = '0;

  assign clean_read = clean_ce && !clean_we;
  assign mutant_read = mutant_ce && !mutant_we;
  assign same_read = clean_read && mutant_read && clean_addr == mutant_addr;

  // The macro output changes only on a read and holds through writes. Both copies read the
  // same word when they read one address in one cycle, and a read alone returns any word.
  // other_read stands for the other decoder's reads while it owns the memory, which reach
  // both copies alike.
  always_ff @(posedge clk) begin
    if (other_read || same_read) begin
      clean_output <= shared_word;
      mutant_output <= shared_word;
    end else begin
      if (clean_read) begin
        clean_output <= clean_word;
      end
      if (mutant_read) begin
        mutant_output <= mutant_word;
      end
    end
  end

  // capture register of the memory wrapper
  always_ff @(posedge clk) begin
    clean_rdata <= clean_output;
    mutant_rdata <= mutant_output;
  end

endmodule
