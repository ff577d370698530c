module chest_interp
  import chest_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         cfg_new,
  output logic         stale_busy,
  output logic         beat_stale,
  input  logic         s3_push,
  input  rec_t         s3_rec,
  output logic         s3_release,
  output logic         est_re,
  output logic         est_rbank,
  output logic [5:0]   est_raddr,
  input  logic [255:0] est_rdata0,
  input  logic [255:0] est_rdata1,
  output logic         wgt_ce,
  output logic [7:0]   wgt_addr0,
  output logic [7:0]   wgt_addr1,
  input  logic [63:0]  wgt_rdata0,
  input  logic [63:0]  wgt_rdata1,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         beat_last,
  output logic [7:0]   beat_window,
  output logic [127:0] beat_data
);

  typedef struct packed {
    logic       pilot;
    logic       upper;
    logic       first;
    logic       last;
    logic       window_end;
    logic [3:0] enable;
    logic [7:0] window;
  } step_t;

  function automatic logic [5:0] read_address(
    input logic [4:0] re_index,
    input logic [1:0] antenna,
    input logic [1:0] tap,
    input logic       group
  );
    logic [3:0] pair;
    logic [3:0] offset;
    logic [3:0] base;
    pair = re_index[4:1];
    offset = pair - 4'd1 - {3'd0, group};
    if (re_index[0] == group) begin
      base = pair;
    end else if (pair <= {3'd0, group}) begin
      base = 4'd0 + {2'd0, tap};
    end else if (offset >= 4'd8) begin
      base = 4'd8 + {2'd0, tap};
    end else begin
      base = offset + {2'd0, tap};
    end
    return {base, antenna};
  endfunction

  function automatic logic [15:0] clip16(input logic signed [31:0] value);
    if ((&value[31:15]) | ~(|value[31:15])) begin
      return value[15:0];
    end
    return value[31] ? 16'h8000 : 16'h7fff;
  endfunction

  // a serving slot sums 16 booth rows of 34 bits and their negation bits into 51 bits, which hold
  // four taps of two products of 16 x 32 bits and the rounding constant
  localparam int ACC_W = 51;
  localparam int ROWS = 19;
  localparam int TREE_LEVELS = 6;
  localparam logic [ACC_W-1:0] ROUND = ACC_W'(1) << 21;

  // every row has its sign bit inverted, which adds 2^(2j+33) for row j of both products;
  // this constant takes it back modulo 2^51
  localparam logic [ACC_W-1:0] SIGN_OFFSET = {17'h1AAAB, 34'd0};

  function automatic int tree_rows(input int level);
    int rows;
    rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  // radix-4 booth digits of a weight: one, two and negative for each digit
  function automatic logic [23:0] booth(input logic [15:0] weight);
    logic [16:0] bits;
    logic [23:0] digit;
    bits = {weight, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digit[3*j] = bits[2*j+1] ^ bits[2*j];
      digit[3*j+1] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digit[3*j+2] = bits[2*j+2];
    end
    return digit;
  endfunction

  // row j of a product: the digit times the estimate part, inverted when negative, sign bit inverted
  function automatic logic [ACC_W-1:0] booth_row(
    input logic [2:0]  digit,
    input logic        flip,
    input logic [31:0] part,
    input int          j
  );
    logic [33:0] magnitude;
    logic [33:0] row;
    if (digit[1]) begin
      magnitude = {part[31], part, 1'b0};
    end else if (digit[0]) begin
      magnitude = {{2{part[31]}}, part};
    end else begin
      magnitude = '0;
    end
    row = magnitude ^ {34{digit[2] ^ flip}};
    row[33] = ~row[33];
    return ACC_W'(row) << (2 * j);
  endfunction

  // unit reset, one cycle behind the synchronizer
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  logic advance;

  assign advance = ~beat_valid | beat_ready;

  // window records, one per estimate bank
  rec_t       record [2];
  logic [1:0] held;
  logic [1:0] issued;
  logic       push_bank;
  logic       issue_bank;
  logic       release_bank;
  logic       window_issued;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      held <= 2'b00;
      issued <= 2'b00;
      push_bank <= 1'b0;
      issue_bank <= 1'b0;
      release_bank <= 1'b0;
    end else begin
      if (s3_push) begin
        held[push_bank] <= 1'b1;
        push_bank <= ~push_bank;
      end
      if (window_issued) begin
        issued[issue_bank] <= 1'b1;
        issue_bank <= ~issue_bank;
      end
      if (s3_release) begin
        held[release_bank] <= 1'b0;
        issued[release_bank] <= 1'b0;
        release_bank <= ~release_bank;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_record
    always_ff @(posedge clk) begin
      if (s3_push && push_bank == bank) begin
        record[bank] <= s3_rec;
        record[bank].stale <= s3_rec.stale | cfg_new;
      end else if (cfg_new) begin
        record[bank].stale <= 1'b1;
      end
    end
  end

  assign stale_busy = (held[0] & record[0].stale) | (held[1] & record[1].stale);

  // the oldest bank is the one being sent, so it owns every last beat
  assign beat_stale = record[release_bank].stale;

  // read sequence: RE outer, antenna inner, one read at a pilot RE and four taps elsewhere
  logic       active;
  logic       final_wait;
  logic       start;
  logic       issue;
  logic       read_pending;
  logic       captured;
  logic       lost;
  logic [4:0] re_index;
  logic [1:0] antenna;
  logic [1:0] tap;
  logic [5:0] read_addr;
  logic [4:0] saved_re_index;
  logic [1:0] saved_antenna;
  logic [1:0] saved_tap;
  logic [5:0] saved_read_addr;
  logic       group;
  logic [3:0] enable;
  logic [2:0] set0;
  logic [2:0] set1;
  logic [7:0] window;
  logic       pilot;
  logic       last_tap;
  logic       position_end;
  logic [4:0] next_re_index;
  logic [1:0] next_antenna;
  logic [1:0] next_tap;
  logic [4:0] load_re_index;
  logic [1:0] load_antenna;
  logic [1:0] load_tap;
  logic       load_group;

  assign start = ~active & held[issue_bank] & ~issued[issue_bank];
  assign issue = active & ~final_wait & advance;
  assign captured = read_pending & advance;
  assign lost = read_pending & ~advance;
  assign window_issued = final_wait & captured;

  assign pilot = re_index[0] == group;
  assign last_tap = pilot | (tap == 2'd3);
  assign position_end = (re_index == 5'd23) & (antenna == 2'd3) & last_tap;

  always_comb begin
    next_re_index = re_index;
    next_antenna = antenna;
    next_tap = tap + 2'd1;
    if (last_tap) begin
      next_tap = 2'd0;
      next_antenna = antenna + 2'd1;
      if (antenna == 2'd3) begin
        next_re_index = re_index + 5'd1;
      end
    end
  end

  assign load_re_index = start ? 5'd0 : next_re_index;
  assign load_antenna = start ? 2'd0 : next_antenna;
  assign load_tap = start ? 2'd0 : next_tap;
  assign load_group = start ? record[issue_bank].cfg.cdm_group : group;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      active <= 1'b0;
      final_wait <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (window_issued) begin
      active <= 1'b0;
      final_wait <= 1'b0;
    end else if (lost) begin
      final_wait <= 1'b0;
    end else if (issue & position_end) begin
      final_wait <= 1'b1;
    end
  end

  // a read whose data meets a stalled pipeline is dropped and issued again
  always_ff @(posedge clk) begin
    if (start | issue) begin
      re_index <= load_re_index;
      antenna <= load_antenna;
      tap <= load_tap;
      read_addr <= read_address(load_re_index, load_antenna, load_tap, load_group);
    end else if (lost) begin
      re_index <= saved_re_index;
      antenna <= saved_antenna;
      tap <= saved_tap;
      read_addr <= saved_read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      saved_re_index <= re_index;
      saved_antenna <= antenna;
      saved_tap <= tap;
      saved_read_addr <= read_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group <= record[issue_bank].cfg.cdm_group;
      enable <= record[issue_bank].cfg.slot_en;
      set0 <= record[issue_bank].cfg.wgt_sel[2:0];
      set1 <= record[issue_bank].cfg.wgt_sel[5:3];
      window <= record[issue_bank].window;
    end
  end

  assign est_re = issue;
  assign est_rbank = issue_bank;
  assign est_raddr = read_addr;
  assign wgt_ce = issue & ~pilot & ~tap[0] & (enable[0] | enable[1]);
  assign wgt_addr0 = {set0, re_index[4:1], tap[1]};
  assign wgt_addr1 = {set1, re_index[4:1], tap[1]};

  // read in flight
  step_t read_step;
  logic  read_bank;
  logic  read_weight;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue;
    end
  end

  // a pilot beat passes the multipliers with the weight 1.0, which gives rnd(E, 8)
  always_ff @(posedge clk) begin
    if (issue) begin
      read_step.pilot <= pilot;
      read_step.upper <= tap[0];
      read_step.first <= tap == 2'd0;
      read_step.last <= last_tap;
      read_step.window_end <= position_end;
      read_step.enable <= enable;
      read_step.window <= window;
      read_bank <= issue_bank;
      read_weight <= wgt_ce;
    end
  end

  // returned words
  logic         word_clk;
  logic         weight_clk;
  logic         word_valid;
  step_t        word_step;
  logic [255:0] est_word;
  logic [31:0]  weight_upper0;
  logic [31:0]  weight_upper1;
  logic [31:0]  weight0;
  logic [31:0]  weight1;
  logic [47:0]  digits [2];

  chest_clock_gate u_word_gate (
    .clk(clk),
    .enable(captured),
    .force_on(reset_q),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  chest_clock_gate u_weight_gate (
    .clk(clk),
    .enable(captured & read_weight),
    .force_on(reset_q),
    .test_enable(scan_mode),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= read_pending;
    end
  end

  // even taps take the lower half of the word just read, odd taps the upper half kept from it
  always_comb begin
    if (read_step.pilot) begin
      weight0 = 32'h40000000;
      weight1 = 32'h40000000;
    end else if (read_step.upper) begin
      weight0 = weight_upper0;
      weight1 = weight_upper1;
    end else begin
      weight0 = wgt_rdata0[31:0];
      weight1 = wgt_rdata1[31:0];
    end
  end

  // the weights are kept as booth digits, I above Q
  always_ff @(posedge word_clk) begin
    word_step <= read_step;
    est_word <= read_bank ? est_rdata1 : est_rdata0;
    digits[0] <= {booth(weight0[31:16]), booth(weight0[15:0])};
    digits[1] <= {booth(weight1[31:16]), booth(weight1[15:0])};
  end

  always_ff @(posedge weight_clk) begin
    weight_upper0 <= wgt_rdata0[63:32];
    weight_upper1 <= wgt_rdata1[63:32];
  end

  // serving slots: product rows reduced to sum and carry, then accumulated over the taps
  logic         product_clk;
  logic         sum_clk;
  logic         beat_clk;
  logic         product_valid;
  logic         sum_valid;
  step_t        product_step;
  step_t        sum_step;
  logic [63:0]  product_side;
  logic [63:0]  sum_side;
  logic [63:0]  side;
  logic [31:0]  serving [2];

  chest_clock_gate u_product_gate (
    .clk(clk),
    .enable(advance & word_valid),
    .force_on(reset_q),
    .test_enable(scan_mode),
    .gated_clk(product_clk)
  );

  chest_clock_gate u_sum_gate (
    .clk(clk),
    .enable(advance & product_valid),
    .force_on(reset_q),
    .test_enable(scan_mode),
    .gated_clk(sum_clk)
  );

  chest_clock_gate u_beat_gate (
    .clk(clk),
    .enable(advance & sum_valid & sum_step.last),
    .force_on(reset_q),
    .test_enable(scan_mode),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= word_valid;
      sum_valid <= product_valid;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_mac
    logic [31:0] est_i;
    logic [31:0] est_q;

    assign est_i = est_word[64*s+32 +: 32];
    assign est_q = est_word[64*s +: 32];

    // part 0 is I = wI eI - wQ eQ, part 1 is Q = wI eQ + wQ eI
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [ACC_W-1:0] rows [ROWS];
      logic [ACC_W-1:0] tree [TREE_LEVELS+1][ROWS];
      logic [ACC_W-1:0] product_sum;
      logic [ACC_W-1:0] product_carry;
      logic [ACC_W-1:0] total;

      always_comb begin
        rows[16] = '0;
        rows[17] = '0;
        for (int j = 0; j < 8; j++) begin
          rows[j] = booth_row(digits[s][24+3*j +: 3], 1'b0, (part == 0) ? est_i : est_q, j);
          rows[8+j] = booth_row(digits[s][3*j +: 3], part == 0, (part == 0) ? est_q : est_i, j);
          rows[16][2*j] = digits[s][24+3*j+2];
          rows[17][2*j] = digits[s][3*j+2] ^ (part == 0);
        end
        rows[18] = SIGN_OFFSET;
      end

      // wallace tree of full adders, three rows into two at each level
      always_comb begin
        for (int level = 0; level <= TREE_LEVELS; level++) begin
          for (int row = 0; row < ROWS; row++) begin
            tree[level][row] = '0;
          end
        end
        tree[0] = rows;
        for (int level = 0; level < TREE_LEVELS; level++) begin
          for (int triple = 0; triple < tree_rows(level) / 3; triple++) begin
            tree[level+1][2*triple] = tree[level][3*triple] ^ tree[level][3*triple+1] ^ tree[level][3*triple+2];
            tree[level+1][2*triple+1] = ((tree[level][3*triple] & tree[level][3*triple+1]) |
                                         (tree[level][3*triple] & tree[level][3*triple+2]) |
                                         (tree[level][3*triple+1] & tree[level][3*triple+2])) << 1;
          end
          for (int rest = 0; rest < tree_rows(level) % 3; rest++) begin
            tree[level+1][2*(tree_rows(level)/3)+rest] = tree[level][3*(tree_rows(level)/3)+rest];
          end
        end
      end

      always_ff @(posedge product_clk) begin
        product_sum <= tree[TREE_LEVELS][0];
        product_carry <= tree[TREE_LEVELS][1];
      end

      // the rounding constant of rnd(x, 22) is loaded with the first tap
      always_ff @(posedge sum_clk) begin
        total <= (product_step.first ? ROUND : total) + product_sum + product_carry;
      end

      assign serving[s][31-16*part -: 16] = clip16(32'(signed'(total[ACC_W-1:22])));
    end
  end

  // slots 2 and 3 carry only their pilot estimates
  for (genvar s = 2; s < 4; s++) begin : g_side
    logic signed [24:0] real_round;
    logic signed [24:0] imag_round;
    logic signed [31:0] real_wide;
    logic signed [31:0] imag_wide;

    assign real_round = {est_word[64*s+63], est_word[64*s+63 -: 24]} + 25'(est_word[64*s+39]);
    assign imag_round = {est_word[64*s+31], est_word[64*s+31 -: 24]} + 25'(est_word[64*s+7]);
    assign real_wide = 32'(real_round);
    assign imag_wide = 32'(imag_round);
    assign side[32*(s-2) +: 32] = (word_step.pilot & word_step.enable[s]) ? {clip16(real_wide), clip16(imag_wide)} : 32'd0;
  end

  always_ff @(posedge product_clk) begin
    product_step <= word_step;
    product_side <= side;
  end

  always_ff @(posedge sum_clk) begin
    sum_step <= product_step;
    sum_side <= product_side;
  end

  // beat register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_window <= 8'd0;
    end else if (advance) begin
      beat_valid <= sum_valid & sum_step.last;
      beat_last <= sum_step.window_end;
      beat_window <= sum_step.window;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= {sum_side,
                  sum_step.enable[1] ? serving[1] : 32'd0,
                  sum_step.enable[0] ? serving[0] : 32'd0};
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      s3_release <= 1'b0;
    end else begin
      s3_release <= beat_valid & beat_ready & beat_last;
    end
  end

endmodule
