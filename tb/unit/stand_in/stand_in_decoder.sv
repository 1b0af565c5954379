module stand_in_decoder #(
  parameter bit TURBO = 1'b0
) (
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
  output logic        stage_ce,
  output logic        stage_we,
  output logic [7:0]  stage_addr,
  output logic [31:0] stage_wdata,
  input  logic [31:0] stage_rdata,
  output logic        hd_valid,
  input  logic        hd_ready,
  output logic        hd_wide,
  output logic [31:0] hd_data,
  output logic        hd_last,
  output logic [7:0]  hd_status
);

  typedef enum logic [2:0] {IDLE, READ, DECODE, FETCH, SEND} state_t;

  int unsigned decode_cycles;
  int unsigned read_gap_percent;

  state_t      state;
  logic [8:0]  first_word;
  int          words;
  int          useful_words;
  int          hd_words;
  int          issued;
  int          received;
  int          wait_count;
  logic        pipe_valid [3];
  logic        pipe_bank  [3];
  logic [31:0] hd_collect;
  int          fetch_index;
  int          fetch_wait;
  logic [31:0] hd_buffer [56];
  int          send_pair;
  logic [7:0]  status;
  logic [8:0]  word;

  initial begin
    if (!$value$plusargs("decode_cycles=%d", decode_cycles)) begin
      decode_cycles = 40;
    end
    if (!$value$plusargs("read_gap=%d", read_gap_percent)) begin
      read_gap_percent = 25;
    end
  end

  assign hd_wide = !TURBO;
  assign word = first_word + issued[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    logic [47:0] data;
    if (!rst_n) begin
      state       <= IDLE;
      can_start   <= 1'b1;
      owns_memory <= 1'b0;
      in0_ce      <= 1'b0;
      in1_ce      <= 1'b0;
      in0_addr    <= '0;
      in1_addr    <= '0;
      in_release  <= 1'b0;
      stage_ce    <= 1'b0;
      stage_we    <= 1'b0;
      stage_addr  <= '0;
      stage_wdata <= '0;
      hd_valid    <= 1'b0;
      hd_data     <= '0;
      hd_last     <= 1'b0;
      hd_status   <= '0;
      pipe_valid[0] <= 1'b0;
      pipe_valid[1] <= 1'b0;
      pipe_valid[2] <= 1'b0;
    end else begin
      in0_ce     <= 1'b0;
      in1_ce     <= 1'b0;
      in_release <= 1'b0;
      stage_ce   <= 1'b0;
      stage_we   <= 1'b0;
      pipe_valid[2] <= pipe_valid[1];
      pipe_bank[2]  <= pipe_bank[1];
      pipe_valid[1] <= pipe_valid[0];
      pipe_bank[1]  <= pipe_bank[0];
      pipe_valid[0] <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            can_start    <= 1'b0;
            owns_memory  <= 1'b1;
            first_word   <= start_word;
            words        <= TURBO ? 447 : (start_code == 2'd0 ? 256 : (start_code == 2'd1 ? 192 : 160));
            useful_words <= TURBO ? 223 : 128;
            hd_words     <= TURBO ? 56 : 32;
            status       <= {start_lenerr, start_early && !TURBO, start_iter, start_code};
            issued       <= 0;
            received     <= 0;
            state        <= READ;
            if (TURBO != (start_code == 2'd3)) begin
              $error("stand-in: code %0d sent to the wrong decoder", start_code);
            end
          end
        end

        READ: begin
          if (issued < words && ($urandom_range(99) >= read_gap_percent)) begin
            if (word[0]) begin
              in1_ce   <= 1'b1;
              in1_addr <= word[8:1];
            end else begin
              in0_ce   <= 1'b1;
              in0_addr <= word[8:1];
            end
            pipe_valid[0] <= 1'b1;
            pipe_bank[0]  <= word[0];
            issued <= issued + 1;
          end
          if (pipe_valid[2]) begin
            data = pipe_bank[2] ? in1_rdata : in0_rdata;
            if (data[47:40] != 8'd0) begin
              $error("stand-in: ring word %0d has bits [47:40] set", received);
            end
            in_release <= 1'b1;

            // decoded bits are the signs of the leading LLRs
            if (received < useful_words) begin
              for (int j = 0; j < 8; j++) begin
                hd_collect[(received % 4) * 8 + j] = data[5 * j + 4];
              end
              if (received % 4 == 3 || received == useful_words - 1) begin
                if (received == useful_words - 1 && TURBO) begin
                  hd_collect[31:24] = 8'd0;
                end
                stage_ce    <= 1'b1;
                stage_we    <= 1'b1;
                stage_addr  <= 8'(received / 4);
                stage_wdata <= hd_collect;
              end
            end
            received <= received + 1;
            if (received == words - 1) begin
              wait_count <= 0;
              state <= DECODE;
            end
          end
        end

        DECODE: begin
          wait_count <= wait_count + 1;
          if (wait_count >= int'(decode_cycles)) begin
            fetch_index <= 0;
            fetch_wait <= 0;
            stage_ce <= 1'b1;
            stage_addr <= 8'd0;
            state <= FETCH;
          end
        end

        // copy the decisions out, then give the banks up before sending
        FETCH: begin
          fetch_wait <= fetch_wait + 1;
          if (fetch_wait == 2) begin
            hd_buffer[fetch_index] <= stage_rdata;
            fetch_wait <= 0;
            fetch_index <= fetch_index + 1;
            if (fetch_index == hd_words - 1) begin
              owns_memory <= 1'b0;
              fetch_index <= 0;
              send_pair <= 0;
              state <= SEND;
            end else begin
              stage_ce <= 1'b1;
              stage_addr <= 8'(fetch_index + 1);
            end
          end
        end

        SEND: begin
          if (!hd_valid || hd_ready) begin
            if (hd_valid && hd_last) begin
              hd_valid <= 1'b0;
              hd_last <= 1'b0;
              can_start <= 1'b1;
              state <= IDLE;
            end else if (fetch_index < hd_words) begin
              hd_valid <= 1'b1;
              hd_status <= 8'($urandom);
              if (!TURBO) begin
                hd_data <= hd_buffer[fetch_index];
                hd_last <= (fetch_index == hd_words - 1);
                if (fetch_index == hd_words - 1) begin
                  hd_status <= status;
                end
                fetch_index <= fetch_index + 1;
              end else begin
                hd_data <= {30'($urandom), hd_buffer[fetch_index][2 * send_pair +: 2]};
                hd_last <= (fetch_index == hd_words - 1) && (send_pair == 11);
                if ((fetch_index == hd_words - 1) && (send_pair == 11)) begin
                  hd_status <= status;
                end
                if (send_pair == 15) begin
                  send_pair <= 0;
                  fetch_index <= fetch_index + 1;
                end else begin
                  send_pair <= send_pair + 1;
                end
              end
            end else begin
              hd_valid <= 1'b0;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
