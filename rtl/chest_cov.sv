module chest_cov
  import chest_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,
  input  logic          start,
  input  logic          clear,
  input  cfg_t          cfg,
  input  logic [95:0]   sym,
  input  logic          r_free,
  output logic          prof_ce,
  output logic [7:0]    prof_addr0,
  output logic [7:0]    prof_addr1,
  input  logic [63:0]   prof_rdata0,
  input  logic [63:0]   prof_rdata1,
  output logic          r_we,
  output logic [3:0]    r_row,
  output logic [3:0]    r_col,
  output logic [47:0]   r_data,
  output logic [1535:0] lags,
  output logic          done
);

  // unit reset, one cycle behind the synchronizer
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // profile reads: slots 0 and 2 in the first pass, slots 1 and 3 in the second
  logic       reading;
  logic       read_pass;
  logic [2:0] read_word;
  logic       read_end;
  logic       pass_used;
  logic       fetch_valid;
  logic       fetch_end;
  logic [3:0] fetch_group;
  logic       lags_ready;

  assign read_end = reading & read_pass & (read_word == 3'd5);
  assign pass_used = read_pass ? (cfg.slot_en[1] | cfg.slot_en[3]) : (cfg.slot_en[0] | cfg.slot_en[2]);
  assign prof_ce = reading & pass_used;
  assign prof_addr0 = {read_pass ? cfg.prof_sel[9:5] : cfg.prof_sel[4:0], read_word};
  assign prof_addr1 = {read_pass ? cfg.prof_sel[19:15] : cfg.prof_sel[14:10], read_word};

  always_ff @(posedge clk) begin
    if (reset_q | clear) begin
      reading <= 1'b0;
      read_pass <= 1'b0;
      read_word <= 3'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_pass <= 1'b0;
      read_word <= 3'd0;
    end else if (reading) begin
      if (read_word == 3'd5) begin
        read_word <= 3'd0;
        read_pass <= ~read_pass;
        reading <= ~read_pass;
      end else begin
        read_word <= read_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q | clear) begin
      fetch_valid <= 1'b0;
      fetch_end <= 1'b0;
      lags_ready <= 1'b0;
    end else begin
      fetch_valid <= prof_ce;
      fetch_end <= read_end;
      if (fetch_end) begin
        lags_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_group <= {read_pass, read_word};
  end

  // lag copy, one gated group per read; the words are held inverted, because the kit's flops
  // have only an inverted output, so one inverter per RAM bit serves all twelve groups
  logic [31:0] lag [4][12];

  for (genvar group = 0; group < 12; group++) begin : g_lag
    localparam int PASS = group / 6;
    localparam int WORD = group % 6;
    logic        group_clk;
    logic [63:0] word0_inverted;
    logic [63:0] word1_inverted;

    chest_clock_gate u_gate (
      .clk(clk),
      .enable(fetch_valid & (fetch_group == 4'(8 * PASS + WORD))),
      .force_on(reset_q),
      .test_enable(scan_mode),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      word0_inverted <= ~prof_rdata0;
      word1_inverted <= ~prof_rdata1;
    end

    assign lag[PASS][2*WORD] = ~word0_inverted[31:0];
    assign lag[PASS][2*WORD+1] = ~word0_inverted[63:32];
    assign lag[PASS+2][2*WORD] = ~word1_inverted[31:0];
    assign lag[PASS+2][2*WORD+1] = ~word1_inverted[63:32];
  end

  for (genvar s = 0; s < 4; s++) begin : g_lags_out
    for (genvar k = 0; k < 12; k++) begin : g_lag_out
      assign lags[32*(12*s+k) +: 32] = lag[s][k];
    end
  end

  // entry order: row by row, lag 0 (the diagonal) first
  logic       writing;
  logic       written;
  logic       issue;
  logic       issue_end;
  logic [3:0] row;
  logic [3:0] step;
  logic [3:0] col;

  assign issue = writing & r_free;
  assign issue_end = (row == 4'd11) & (step == 4'd11);

  always_ff @(posedge clk) begin
    if (reset_q | clear) begin
      writing <= 1'b0;
      written <= 1'b0;
      row <= 4'd0;
      step <= 4'd0;
      col <= 4'd0;
    end else if (~writing & ~written & lags_ready) begin
      writing <= 1'b1;
    end else if (issue) begin
      if (issue_end) begin
        writing <= 1'b0;
        written <= 1'b1;
      end
      if (step == row) begin
        row <= row + 4'd1;
        step <= 4'd0;
        col <= row + 4'd1;
      end else begin
        step <= step + 4'd1;
        col <= col - 4'd1;
      end
    end
  end

  // pipeline: pick, rotate, pair sums, total
  logic        pick_valid;
  logic        turn_valid;
  logic        pair_valid;
  logic        pick_end;
  logic        turn_end;
  logic        pair_end;
  logic        r_end;
  logic [3:0]  pick_row;
  logic [3:0]  pick_col;
  logic [3:0]  turn_row;
  logic [3:0]  turn_col;
  logic [3:0]  pair_row;
  logic [3:0]  pair_col;
  logic        pick_diagonal;
  logic [31:0] pick_lag [4];
  logic [7:0]  pick_sym_row;
  logic [7:0]  pick_sym_col;
  logic signed [16:0] turn_i [4];
  logic signed [16:0] turn_q [4];
  logic [15:0] turn_noise;
  logic signed [17:0] pair_i [2];
  logic signed [17:0] pair_q [2];
  logic [15:0] pair_noise;
  logic        quad_valid;
  logic        quad_end;
  logic [3:0]  quad_row;
  logic [3:0]  quad_col;
  logic signed [18:0] quad_i;
  logic signed [18:0] quad_q;
  logic [15:0] quad_noise;
  logic signed [19:0] total_i;

  always_ff @(posedge clk) begin
    if (reset_q | clear) begin
      pick_valid <= 1'b0;
      turn_valid <= 1'b0;
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      r_we <= 1'b0;
      done <= 1'b0;
    end else begin
      pick_valid <= issue;
      turn_valid <= pick_valid;
      pair_valid <= turn_valid;
      quad_valid <= pair_valid;
      r_we <= quad_valid;
      if (r_we & r_end) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_end <= issue_end;
    pick_row <= row;
    pick_col <= col;
    pick_diagonal <= step == 4'd0;
    pick_sym_row <= sym[8*row +: 8];
    pick_sym_col <= sym[8*col +: 8];
    for (int s = 0; s < 4; s++) begin
      pick_lag[s] <= lag[s][step];
    end
  end

  // the product of two QPSK symbols is 1, -1, j or -j, so each term is a swap and sign change
  for (genvar s = 0; s < 4; s++) begin : g_turn
    logic [1:0]         port;
    logic               row_b0;
    logic               row_b1;
    logic               col_b0;
    logic               col_b1;
    logic               flip0;
    logic               flip1;
    logic               swap;
    logic               plus_j;
    logic               negate_i;
    logic               negate_q;
    logic signed [16:0] lag_i;
    logic signed [16:0] lag_q;
    logic signed [16:0] pick_i;
    logic signed [16:0] pick_q;

    assign port = cfg.slot_port[2*s +: 2];
    assign row_b0 = pick_sym_row[2*port];
    assign row_b1 = pick_sym_row[2*port+1];
    assign col_b0 = pick_sym_col[2*port];
    assign col_b1 = pick_sym_col[2*port+1];
    assign flip0 = row_b0 ^ col_b0;
    assign flip1 = row_b1 ^ col_b1;
    assign swap = flip0 ^ flip1;
    assign plus_j = row_b0 ^ row_b1 ^ flip1;
    assign negate_i = swap ? plus_j : flip0;
    assign negate_q = swap ? ~plus_j : flip0;
    assign lag_i = 17'(signed'(pick_lag[s][31:16]));
    assign lag_q = 17'(signed'(pick_lag[s][15:0]));
    assign pick_i = swap ? lag_q : lag_i;
    assign pick_q = swap ? lag_i : lag_q;

    always_ff @(posedge clk) begin
      if (~cfg.slot_en[s]) begin
        turn_i[s] <= 17'sd0;
      end else begin
        turn_i[s] <= negate_i ? -pick_i : pick_i;
      end
      if (~cfg.slot_en[s] | pick_diagonal) begin
        turn_q[s] <= 17'sd0;
      end else begin
        turn_q[s] <= negate_q ? -pick_q : pick_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    turn_end <= pick_end;
    turn_row <= pick_row;
    turn_col <= pick_col;
    turn_noise <= pick_diagonal ? cfg.noise_var : 16'd0;
  end

  always_ff @(posedge clk) begin
    pair_end <= turn_end;
    pair_row <= turn_row;
    pair_col <= turn_col;
    pair_noise <= turn_noise;
    pair_i[0] <= 18'(turn_i[0]) + 18'(turn_i[1]);
    pair_i[1] <= 18'(turn_i[2]) + 18'(turn_i[3]);
    pair_q[0] <= 18'(turn_q[0]) + 18'(turn_q[1]);
    pair_q[1] <= 18'(turn_q[2]) + 18'(turn_q[3]);
  end

  always_ff @(posedge clk) begin
    quad_end <= pair_end;
    quad_row <= pair_row;
    quad_col <= pair_col;
    quad_noise <= pair_noise;
    quad_i <= 19'(pair_i[0]) + 19'(pair_i[1]);
    quad_q <= 19'(pair_q[0]) + 19'(pair_q[1]);
  end

  // the sum stays within 20 bits, so times 16 it never reaches the sat24 limits
  assign total_i = 20'(quad_i) + 20'(signed'({1'b0, quad_noise}));

  always_ff @(posedge clk) begin
    r_end <= quad_end;
    r_row <= quad_row;
    r_col <= quad_col;
    r_data <= {total_i, 4'd0, 20'(quad_q), 4'd0};
  end

endmodule
