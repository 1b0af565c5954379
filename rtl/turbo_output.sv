module turbo_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        pass_start,
  input  logic        interleaved,
  input  logic        hard,

  // extrinsics of the backward side, descending within a window
  input  logic        in_valid,
  input  logic [4:0]  in_entry,
  input  logic        in_half,
  input  logic        in_short,
  input  logic [7:0]  in_bank0,
  input  logic [7:0]  in_bank1,

  // packed words, ascending, one write to both banks
  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [63:0] write_bank0,
  output logic [63:0] write_bank1,

  output logic [5:0]  window,
  output logic [4:0]  entry,
  output logic        reading,
  output logic        last_write,
  output logic        done,
  output logic        done_next
);

  localparam logic [7:0] X_BASE = 8'd0;
  localparam logic [7:0] Y_BASE = 8'd112;
  localparam logic [7:0] HD_BASE = 8'd224;
  localparam int OUTPUTS = 892;

  // One window buffer serves both halves. Odd windows are stored mirrored, so
  // the next window reaches each place no earlier than the packer reads it.
  logic [15:0] buffer [18];
  logic [1:0]  complete;
  logic [4:0]  in_place;

  assign in_place = in_half ? (in_short ? 5'd9 : 5'd17) - in_entry : in_entry;

  always_ff @(posedge clk) begin
    if (enable && in_valid) begin
      buffer[in_place] <= {in_bank1, in_bank0};
    end
  end

  // packer
  logic [9:0]  packed_count;
  logic [5:0]  slot;
  logic [6:0]  word_count;
  logic [63:0] word0;
  logic [63:0] word1;
  logic        half;
  logic [4:0]  length;
  logic [15:0] current;
  logic        last_entry;
  logic        word_full;
  logic        take;

  assign half = window[0];
  assign length = (window == 6'd49) ? 5'd10 : 5'd18;
  assign take = !done && (reading || complete[half]);
  assign current = buffer[half ? length - 5'd1 - entry : entry];
  assign last_entry = packed_count == 10'(OUTPUTS - 1);
  assign word_full = hard ? (slot == 6'd63) : (slot[2:0] == 3'd7);

  // the schedule registers its pass start a cycle ahead, so it also needs done_next
  always_comb begin
    done_next = done;
    if (enable) begin
      if (pass_start) begin
        done_next = 1'b0;
      end else if (take && entry == length - 5'd1) begin
        done_next = last_entry;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= done_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= '0;
      window <= '0;
      entry <= '0;
      reading <= 1'b0;
      packed_count <= '0;
      slot <= '0;
      word_count <= '0;
    end else if (enable) begin
      if (pass_start) begin
        complete <= '0;
        window <= '0;
        entry <= '0;
        reading <= 1'b0;
        packed_count <= '0;
        slot <= '0;
        word_count <= '0;
      end else begin
        if (in_valid && in_entry == 5'd0) begin
          complete[in_half] <= 1'b1;
        end
        if (take) begin
          if (!reading) begin
            complete[half] <= 1'b0;
          end
          packed_count <= packed_count + 10'd1;
          if (word_full || last_entry) begin
            slot <= '0;
            word_count <= word_count + 7'd1;
          end else begin
            slot <= slot + 6'd1;
          end
          if (entry == length - 5'd1) begin
            entry <= '0;
            window <= window + 6'd1;
            reading <= 1'b0;
          end else begin
            entry <= entry + 5'd1;
            reading <= 1'b1;
          end
        end
      end
    end
  end

  // word assembly, in the registers that the banks write from
  logic [63:0] merged0;
  logic [63:0] merged1;

  always_comb begin
    merged0 = (slot == 6'd0) ? 64'd0 : word0;
    merged1 = (slot == 6'd0) ? 64'd0 : word1;
    // constant selects only, as in turbo_schedule
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (hard && slot == 6'(bit_index)) begin
        merged0[bit_index] = current[0];
        merged1[bit_index] = current[8];
      end
    end

    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (!hard && slot[2:0] == 3'(byte_index)) begin
        merged0[8 * byte_index +: 8] = current[7:0];
        merged1[8 * byte_index +: 8] = current[15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable && take) begin
      word0 <= merged0;
      word1 <= merged1;
    end
  end

  always_comb begin
    if (hard) begin
      write_address = HD_BASE + 8'(word_count);
    end else if (interleaved) begin
      write_address = Y_BASE + 8'(word_count);
    end else begin
      write_address = X_BASE + 8'(word_count);
    end
  end

  assign write_request = take && (word_full || last_entry);
  assign last_write = take && last_entry;
  assign write_bank0 = word0;
  assign write_bank1 = word1;

endmodule
