module chest_seq (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_mode,

  input  logic                cfg_new,
  input  chest_pkg::sticky_t  sticky_clear,
  output chest_pkg::sticky_t  sticky,
  output logic                stale_busy,

  output logic                r_free,
  input  logic                r_we,
  input  logic [3:0]          r_row,
  input  logic [3:0]          r_col,
  input  logic [47:0]         r_data,

  input  logic                s1_ready,
  input  chest_pkg::rec_t     s1_rec,
  input  logic [95:0]         s1_sym,
  input  logic [1535:0]       s1_lags,
  input  logic [1535:0]       s1_y,
  output logic                s2_take,
  output logic                admit,

  output logic                est_we,
  output logic                est_bank,
  output logic [5:0]          est_addr,
  output logic [255:0]        est_wdata,
  output logic                s3_push,
  output chest_pkg::rec_t     s3_rec,
  input  logic                s3_release
);

  import chest_pkg::*;

  localparam int SLOTS = (NPIL + LANES - 1) / LANES;
  localparam int PAD = SLOTS * LANES - NPIL;
  localparam int ROUNDS = (NPIL * NSLOT + LANES - 1) / LANES;
  localparam int EST_OPS = NANT * ROUNDS * NPIL;

  localparam logic [2:0] OP_L = 3'd0;
  localparam logic [2:0] OP_G = 3'd1;
  localparam logic [2:0] OP_Y = 3'd2;
  localparam logic [2:0] OP_Z = 3'd3;
  localparam logic [2:0] OP_B = 3'd4;
  localparam logic [2:0] OP_E = 3'd5;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_FACT,
    ST_BACK,
    ST_BANK,
    ST_EST,
    ST_DRAIN
  } state_t;

  // slot arithmetic on the row banking
  function automatic logic [1:0] first_slot(input logic signed [5:0] threshold);
    logic [1:0] slot;
    slot = 2'(SLOTS - 1);
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (s * LANES + LANES - 1 - PAD > int'(threshold)) begin
        slot = 2'(s);
      end
    end
    return slot;
  endfunction

  function automatic logic [1:0] slot_of(input logic [3:0] row);
    logic [1:0] slot;
    slot = '0;
    for (int s = 1; s < SLOTS; s++) begin
      if (int'(row) + PAD >= s * LANES) begin
        slot = 2'(s);
      end
    end
    return slot;
  endfunction

  function automatic logic slot_ends_at(input logic [3:0] row);
    logic result;
    result = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (int'(row) == s * LANES + LANES - 1 - PAD) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  state_t state;

  // window copy
  rec_t              rec_q;
  logic [31:0]       lag_q [NSLOT][NLAG];
  logic [1:0]        sym_q [NSLOT][NPIL];
  logic              copy_clk;

  // the take is decided a cycle ahead and comes from a register, because it loads the
  // window copy and every Y row of the working matrix
  logic take_q;
  logic idle_next;
  logic [5:0] words_done;

  assign idle_next = ((state == ST_IDLE) && !take_q) || ((state == ST_DRAIN) && (words_done == 6'd48));

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= 1'b0;
    end else begin
      take_q <= idle_next && s1_ready;
    end
  end

  // in the first cycle of a reset the take may still be high; every register that
  // it loads is either reset in that cycle or loaded again before it is read
  assign s2_take = take_q;

  // assertions wait for the first reset, because every register holds an arbitrary
  // value before it; the flag has no load in synthesis
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && s2_take) begin
      take_ready: assert (s1_ready && (state == ST_IDLE));
    end
  end

  chest_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (s2_take),
    .force_on   (rst),
    .test_enable(scan_mode),
    .gated_clk  (copy_clk)
  );

  // the gate is the copy's only enable; what a reset loads through the open gate is
  // replaced by the next take before it is read
  always_ff @(posedge copy_clk) begin
    for (int s = 0; s < NSLOT; s++) begin
      for (int k = 0; k < NLAG; k++) begin
        lag_q[s][k] <= s1_lags[32 * (NLAG * s + k) +: 32];
      end
      for (int i = 0; i < NPIL; i++) begin
        sym_q[s][i] <= s1_sym[8 * i + 2 * int'(s1_rec.cfg.slot_port[2 * s +: 2]) +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_q <= '0;
    end else if (s2_take) begin
      rec_q <= s1_rec;
      rec_q.stale <= s1_rec.stale || cfg_new;
    end else if (cfg_new && (state != ST_IDLE)) begin
      rec_q.stale <= 1'b1;
    end
  end

  // the record is still here in the push cycle, since chest_interp takes it at the edge
  assign stale_busy = ((state != ST_IDLE) || s3_push) && rec_q.stale;

  // one-hot read selects of the lanes' own rows, decoded from each candidate before the choice
  typedef struct packed {
    logic [SLOTS-1:0]       slot;
    logic [SLOTS-1:0][10:0] m;
    logic [SLOTS-1:0][14:0] t;
  } read_t;

  // issue register, shared by every lane
  logic                     iss_valid;
  logic [2:0]               iss_op;
  logic [1:0]               iss_slot;
  logic [3:0]               iss_mcol;
  logic [3:0]               iss_tidx;
  read_t                    iss_read;
  logic signed [4:0]        iss_thr;
  logic                     iss_first;
  logic                     iss_cb;
  logic [59:0]              iss_bc;
  logic [21:0]              iss_xp;
  logic [LANES-1:0]         iss_est_active;
  logic [LANES-1:0][37:0]   iss_lag;

  // working-matrix register file and lanes
  logic [LANES-1:0][47:0]   m_data;
  logic [LANES-1:0][59:0]   t_data;
  logic [LANES-1:0][21:0]   x_data;
  logic [LANES-1:0][SLOTS-1:0] wr_a;
  logic [LANES-1:0][SLOTS-1:0] wr_y;
  logic [LANES-1:0][10:0]   wr_col;
  logic [LANES-1:0][3:0]    wr_buf;
  logic [LANES-1:0][59:0]   wr_data;
  logic [LANES-1:0][59:0]   acc_i;
  logic [LANES-1:0][59:0]   acc_q;

  logic        w_we;
  logic [3:0]  w_row;
  logic [1:0]  w_ant;
  logic [59:0] w_data;
  logic [11:0][3:0] g_sel;
  logic [59:0] g_data;
  logic        d_we;
  logic [3:0]  d_wrow;
  logic        d_wlow;
  logic [23:0] d_wdata;
  logic [3:0]  d_rrow;
  logic [23:0] d_rdata;
  logic [23:0] d0_data;
  logic        x_we;
  logic [3:0]  x_wrow;
  logic [21:0] x_wdata;
  logic [11:0] x_rsel;
  logic [21:0] x_rdata;
  logic [3:0]  x_walk_row;
  logic [21:0] x_walk_data;
  logic [3:0][11:0] cb_walk_sel;
  logic [47:0] cb_walk_data;
  logic [3:0][11:0] cb_next_sel;
  logic [47:0] cb_next_data;
  logic [3:0][11:0] cb_bulk_sel;
  logic [47:0] cb_bulk_data;

  chest_wmrf #(
    .LANES(LANES),
    .SLOTS(SLOTS),
    .PAD  (PAD)
  ) u_wmrf (
    .clk         (clk),
    .rst         (rst),
    .scan_mode   (scan_mode),
    .r_we        (r_we),
    .r_row       (r_row),
    .r_col       (r_col),
    .r_data      (r_data),
    .y_load      (s2_take),
    .y_data      (s1_y),
    .rd_slot     (iss_read.slot),
    .rd_m        (iss_read.m),
    .rd_t        (iss_read.t),
    .m_data      (m_data),
    .t_data      (t_data),
    .x_data      (x_data),
    .wr_a        (wr_a),
    .wr_y        (wr_y),
    .wr_col      (wr_col),
    .wr_buf      (wr_buf),
    .wr_data     (wr_data),
    .w_we        (w_we),
    .w_row       (w_row),
    .w_ant       (w_ant),
    .w_data      (w_data),
    .g_sel       (g_sel),
    .g_data      (g_data),
    .d_we        (d_we),
    .d_wrow      (d_wrow),
    .d_wlow      (d_wlow),
    .d_wdata     (d_wdata),
    .d_rrow      (d_rrow),
    .d_rdata     (d_rdata),
    .d0_data     (d0_data),
    .x_we        (x_we),
    .x_wrow      (x_wrow),
    .x_wdata     (x_wdata),
    .x_rsel      (x_rsel),
    .x_rdata     (x_rdata),
    .x_walk_row  (x_walk_row),
    .x_walk_data (x_walk_data),
    .cb_walk_sel (cb_walk_sel),
    .cb_walk_data(cb_walk_data),
    .cb_next_sel (cb_next_sel),
    .cb_next_data(cb_next_data),
    .cb_bulk_sel (cb_bulk_sel),
    .cb_bulk_data(cb_bulk_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    chest_lane #(
      .LANE (l),
      .LANES(LANES),
      .SLOTS(SLOTS),
      .PAD  (PAD)
    ) u_lane (
      .clk        (clk),
      .issue_valid(iss_valid),
      .issue_op   (iss_op),
      .issue_slot (iss_slot),
      .issue_mcol (iss_mcol),
      .issue_tidx (iss_tidx),
      .issue_thr  (iss_thr),
      .issue_first(iss_first),
      .issue_cb   (iss_cb),
      .issue_bc   (iss_bc),
      .issue_xp   (iss_xp),
      .est_active (iss_est_active[l]),
      .est_lag    (iss_lag[l]),
      .m_data     (m_data[l]),
      .t_data     (t_data[l]),
      .x_data     (x_data[l]),
      .wr_a       (wr_a[l]),
      .wr_y       (wr_y[l]),
      .wr_col     (wr_col[l]),
      .wr_buf     (wr_buf[l]),
      .wr_data    (wr_data[l]),
      .acc_i      (acc_i[l]),
      .acc_q      (acc_q[l])
    );
  end

  // pivot, reciprocal and stored reciprocals
  logic        fact_start;
  logic [22:0] pivot_q;
  logic        pivot_load;
  logic [23:0] pivot_next;
  logic [3:0]  pivot_next_idx;
  logic        pv_busy;
  logic [2:0]  pv_age;
  logic [3:0]  pv_idx;
  logic [4:0]  xcount;
  logic [16:0] recip_x;
  logic [4:0]  recip_p;
  logic        clamp_sticky;

  chest_recip u_recip (
    .clk  (clk),
    .pivot(pivot_q),
    .x    (recip_x),
    .p    (recip_p)
  );

  assign x_we = pv_busy && (pv_age == 3'd7);
  assign x_wrow = pv_idx;
  assign x_wdata = {recip_x, recip_p};

  // walk: squared magnitudes of a column and the diagonal updates
  logic [3:0]  walk_m;
  logic        walk_active;
  logic [3:0]  walk_j;
  logic [3:0]  cb_col;
  logic [SLOTS-1:0] cb_written;
  logic [2:0]  cb_timer [SLOTS];

  logic        walk_row_ready;
  logic [3:0]  walk_row;
  logic        walk_x_ready;
  logic        walk_x_ok;
  logic        walk_issue;

  // the walk row, walk_j or walk_m + 1, and the reciprocal check of walk_m are
  // registers loaded with the walk counters, so that the column buffer read and the
  // issue start at flops
  assign walk_x_ok = walk_x_ready || (pv_busy && (pv_idx == walk_m) && (pv_age >= 3'd5));

  always_comb begin
    logic [1:0] s;
    s = slot_of(walk_row);
    walk_row_ready = (walk_m == 4'd0) || (cb_col > walk_m)
                     || ((cb_col == walk_m) && cb_written[s] && (cb_timer[s] == 3'd0));
  end

  assign walk_issue = (state == ST_FACT) && (walk_m <= 4'd10) && walk_row_ready
                      && (walk_active || walk_x_ok);

  // one level of full adders over the first rows_used rows, modulo 2^68; the
  // rows_used - rows_used / 3 rows of the result come first
  function automatic logic [25:0][67:0] compress(input logic [25:0][67:0] rows, input int rows_used);
    logic [25:0][67:0] level;
    int next;
    level = rows;
    next = 0;
    for (int g = 0; g < rows_used / 3; g++) begin
      logic [67:0] first;
      logic [67:0] second;
      logic [67:0] third;
      first = rows[3 * g];
      second = rows[3 * g + 1];
      third = rows[3 * g + 2];
      level[next] = first ^ second ^ third;
      level[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      next = next + 2;
    end
    for (int r = 3 * (rows_used / 3); r < rows_used; r++) begin
      level[next] = rows[r];
      next = next + 1;
    end
    return level;
  endfunction

  // carry-save reduction of the first rows_used rows to two, modulo 2^68
  function automatic logic [1:0][67:0] reduce(input logic [25:0][67:0] rows, input int rows_used);
    logic [25:0][67:0] level;
    int count;
    level = rows;
    count = rows_used;
    while (count > 2) begin
      level = compress(level, count);
      count = count - count / 3;
    end
    return {level[1], level[0]};
  endfunction

  // radix-4 booth rows of the square of a signed value, sign extension folded into the last row
  function automatic logic [12:0][47:0] square_rows(input logic [23:0] a);
    logic [12:0][47:0] rows;
    logic [47:0]       constant;
    logic              carry_in;
    rows = '0;
    constant = '0;
    carry_in = 1'b0;
    for (int i = 0; i < 12; i++) begin
      logic [2:0]  code;
      logic        one;
      logic        two;
      logic        minus;
      logic [24:0] magnitude;
      logic [24:0] digit_row;
      code = {a[2 * i + 1], a[2 * i], (i == 0) ? 1'b0 : a[2 * i - 1]};
      one = code[0] ^ code[1];
      two = (code == 3'b011) || (code == 3'b100);
      minus = code[2];
      magnitude = one ? {a[23], a} : (two ? {a, 1'b0} : '0);
      digit_row = magnitude ^ {25{minus}};
      rows[i] = 48'({~digit_row[24], digit_row[23:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = carry_in;
      end
      carry_in = minus;
      constant = constant - (48'd1 << (24 + 2 * i));
    end
    rows[12] = constant;
    rows[12][22] = carry_in;
    return rows;
  endfunction

  // the multiplier is X, 17 bits unsigned, so nine digits
  function automatic logic [9:0][63:0] scale_rows(input logic [45:0] q, input logic [16:0] x);
    logic [9:0][63:0] rows;
    logic [63:0]      constant;
    logic [17:0]      b;
    logic [46:0]      a;
    logic             carry_in;
    rows = '0;
    constant = '0;
    carry_in = 1'b0;
    b = {1'b0, x};
    a = {1'b0, q};
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  code;
      logic        one;
      logic        two;
      logic        minus;
      logic [47:0] magnitude;
      logic [47:0] digit_row;
      code = {b[2 * i + 1], b[2 * i], (i == 0) ? 1'b0 : b[2 * i - 1]};
      one = code[0] ^ code[1];
      two = (code == 3'b011) || (code == 3'b100);
      minus = code[2];
      magnitude = one ? {a[46], a} : (two ? {a, 1'b0} : '0);
      digit_row = magnitude ^ {48{minus}};
      rows[i] = 64'({~digit_row[47], digit_row[46:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = carry_in;
      end
      carry_in = minus;
      constant = constant - (64'd1 << (47 + 2 * i));
    end
    rows[9] = constant;
    rows[9][16] = carry_in;
    return rows;
  endfunction

  logic               w0_v;
  logic               w0_first;
  logic [3:0]         w0_j;
  logic [3:0]         w0_m;
  logic signed [23:0] w0_ai;
  logic signed [23:0] w0_aq;
  logic               w1_v;
  logic               w1_first;
  logic [3:0]         w1_j;
  logic [3:0]         w1_m;
  logic [1:0][47:0]   w1_square;
  logic               w2_v;
  logic               w2_first;
  logic [3:0]         w2_j;
  logic [3:0]         w2_m;
  logic [45:0]        w2_mag;
  logic [21:0]        w2_x;
  logic               w3_v;
  logic               w3_first;
  logic [3:0]         w3_j;
  logic [3:0]         w3_m;
  logic [5:0]         w3_shift;
  logic [1:0][63:0]   w3_prod;
  logic               w4_v;
  logic               w4_first;
  logic [3:0]         w4_j;
  logic [3:0]         w4_m;
  logic [5:0]         w4_shift;
  logic [63:0]        w4_prod;
  logic               w5_v;
  logic               w5_first;
  logic [3:0]         w5_j;
  logic [3:0]         w5_m;
  logic [23:0]        w5_sh;
  logic               w5_big;
  logic               w5_rb;
  logic signed [23:0] w5_diag;
  logic               w6_v;
  logic [3:0]         w6_m;
  logic signed [23:0] w6_diag;

  // squared magnitude plus the rounding constant of rnd(., 2), in carry-save form
  logic [25:0][47:0] square_in;
  logic [25:0][67:0] square_tree_in;
  logic [1:0][67:0]  square_tree;
  logic [9:0][63:0]  scale_in;
  logic [25:0][67:0] scale_tree_in;
  logic [1:0][67:0]  scale_tree;

  always_comb begin
    square_in = {square_rows(w0_aq), square_rows(w0_ai)};
    square_in[12][1] = 1'b1;
    scale_in = scale_rows(w2_mag, w2_x[21:5]);
    square_tree_in = '0;
    scale_tree_in = '0;
    for (int r = 0; r < 26; r++) begin
      square_tree_in[r] = 68'(square_in[r]);
    end
    for (int r = 0; r < 10; r++) begin
      scale_tree_in[r] = 68'(scale_in[r]);
    end
  end

  assign square_tree = reduce(square_tree_in, 26);
  assign scale_tree = reduce(scale_tree_in, 10);

  logic [47:0] w2_sum;
  assign w2_sum = w1_square[0] + w1_square[1];

  // X of the walk is read a stage early, from the reciprocal output in its store cycle
  logic [21:0] walk_x;
  assign x_walk_row = w1_m;
  assign walk_x = (x_we && (x_wrow == w1_m)) ? x_wdata : x_walk_data;

  logic [63:0] w4_shifted;
  assign w4_shifted = w4_prod >> w4_shift;

  // the diagonal is read a stage early; the assertion below shows that no walk
  // writes the entry in between
  assign d_rrow = w4_j;

  // d - sh - rb as (d + 2^23) + ~sh + !rb, one two-operand adder with the carry below
  // a one; its carry out is clear exactly when the result is below -2^23, so the
  // saturation needs no compare after the sum, and the WMRF stores the flag beside
  // the sum and saturates on read
  logic [25:0] diag_sum;
  logic        diag_low;
  assign diag_sum = {1'b0, !w5_diag[23], w5_diag[22:0], 1'b1} + {1'b0, ~w5_sh, !w5_rb};
  assign diag_low = w5_big || !diag_sum[25];
  assign d_we = w5_v;
  assign d_wrow = w5_j;
  assign d_wlow = diag_low;
  assign d_wdata = {!diag_sum[24], diag_sum[23:1]};

  always_ff @(posedge clk) begin
    w0_v <= walk_issue;
    w0_first <= !walk_active;
    w0_j <= walk_row;
    w0_m <= walk_m;
    w0_ai <= cb_walk_data[47:24];
    w0_aq <= cb_walk_data[23:0];

    w1_v <= w0_v;
    w1_first <= w0_first;
    w1_j <= w0_j;
    w1_m <= w0_m;
    w1_square <= {square_tree[1][47:0], square_tree[0][47:0]};

    w2_v <= w1_v;
    w2_first <= w1_first;
    w2_j <= w1_j;
    w2_m <= w1_m;
    w2_mag <= w2_sum[47:2];
    w2_x <= walk_x;

    w3_v <= w2_v;
    w3_first <= w2_first;
    w3_j <= w2_j;
    w3_m <= w2_m;
    w3_shift <= 6'(w2_x[4:0]) + 6'd14;
    w3_prod <= {scale_tree[1][63:0], scale_tree[0][63:0]};

    w4_v <= w3_v;
    w4_first <= w3_first;
    w4_j <= w3_j;
    w4_m <= w3_m;
    w4_shift <= w3_shift;
    w4_prod <= w3_prod[0] + w3_prod[1];

    w5_v <= w4_v;
    w5_first <= w4_first;
    w5_j <= w4_j;
    w5_m <= w4_m;
    w5_sh <= w4_shifted[23:0];
    w5_big <= (w4_shifted[63:24] != '0);
    w5_rb <= w4_prod[w4_shift - 6'd1];
    w5_diag <= d_rdata;

    w6_v <= w5_v && w5_first;
    w6_m <= w5_m;
    w6_diag <= diag_low ? 24'h800000 : d_wdata;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && w4_v && w5_v) begin
      walk_diagonal_order: assert (w4_j != w5_j);
    end
  end

  // pivot register
  assign pivot_load = fact_start || w6_v;
  assign pivot_next = fact_start ? d0_data : w6_diag;
  assign pivot_next_idx = fact_start ? 4'd0 : w6_m + 4'd1;

  always_ff @(posedge clk) begin
    if (pivot_load) begin
      pivot_q <= ($signed(pivot_next) <= 0) ? 23'd1 : pivot_next[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pv_busy <= 1'b0;
      pv_age <= '0;
      pv_idx <= '0;
      xcount <= '0;
      clamp_sticky <= 1'b0;
    end else begin
      if (pivot_load) begin
        pv_busy <= 1'b1;
        pv_age <= '0;
        pv_idx <= pivot_next_idx;
      end else if (x_we) begin
        pv_busy <= 1'b0;
      end else if (pv_busy) begin
        pv_age <= pv_age + 3'd1;
      end
      if (s2_take) begin
        xcount <= '0;
      end else if (x_we) begin
        xcount <= 5'(pv_idx) + 5'd1;
      end
      if (pivot_load && ($signed(pivot_next) <= 0)) begin
        clamp_sticky <= 1'b1;
      end else if (sticky_clear.pivot_clamp) begin
        clamp_sticky <= 1'b0;
      end
    end
  end

  always_comb begin
    sticky = '0;
    sticky.pivot_clamp = clamp_sticky;
  end

  // streams of the factorization
  logic [3:0]  p_k;
  logic [1:0]  p_phase;
  logic [1:0]  p_slot;
  logic        p_done;
  logic [3:0]  b_k;
  logic [3:0]  b_j;
  logic [1:0]  b_slot;
  logic        b_done;
  logic [3:0]  y_k;
  logic [1:0]  y_ant;
  logic [1:0]  y_slot;
  logic        y_z;
  logic        y_done;
  logic [3:0]  bk_k;
  logic [1:0]  bk_ant;
  logic [1:0]  bk_slot;
  logic [1:0]  e_ant;
  logic [3:0]  e_round;
  logic [3:0]  e_j;
  logic [11:0] est_left;

  // scoreboard of ops in flight
  typedef struct packed {
    logic              valid;
    logic              lane;
    logic              red;
    logic [1:0]        slot;
    logic              kind;
    logic [3:0]        idx;
    logic signed [4:0] thr;
    logic              cb;
    logic [3:0]        row;
  } sb_t;

  sb_t sb [7];

  typedef struct packed {
    logic              valid;
    logic [2:0]        op;
    logic [1:0]        slot;
    logic [3:0]        mcol;
    logic              tkind;
    logic [3:0]        tidx;
    logic signed [4:0] thr;
    logic              first;
    logic              last;
    logic              cb;
    logic              rd_m;
    logic              rd_t;
    logic              rd_g;
    logic [3:0]        g_row;
    logic              rd_c;
    logic [1:0]        c_buf;
    logic [3:0]        c_row;
  } cand_t;

  function automatic read_t read_select(input cand_t c);
    read_t r;
    r = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (c.slot == 2'(s)) begin
        r.slot[s] = 1'b1;
        for (int col = 0; col < 11; col++) begin
          r.m[s][col] = (c.mcol == 4'(col));
        end
        // G updates columns 1 to 10, and no other operation reads A through t
        for (int col = 1; col < 11; col++) begin
          r.t[s][col] = !c.tkind && (c.tidx == 4'(col));
        end
        for (int a = 0; a < 4; a++) begin
          r.t[s][11 + a] = c.tkind && (c.tidx[1:0] == 2'(a));
        end
      end
    end
    return r;
  endfunction

  function automatic logic hazard(input cand_t c, input sb_t sbv [7]);
    logic result;
    result = 1'b0;
    for (int p = 0; p < 7; p++) begin
      if (sbv[p].valid && sbv[p].lane) begin
        if (p <= 3 && c.rd_m && (sbv[p].slot == c.slot) && !sbv[p].kind && (sbv[p].idx == c.mcol)) begin
          result = 1'b1;
        end
        if (p <= 3 && c.rd_t && (sbv[p].slot == c.slot) && (sbv[p].kind == c.tkind) && (sbv[p].idx == c.tidx)) begin
          result = 1'b1;
        end
        if (p <= 4 && c.rd_g && sbv[p].kind && (sbv[p].idx[1:0] == c.tidx[1:0])
            && (sbv[p].slot == slot_of(c.g_row)) && ($signed({2'b0, c.g_row}) > 6'(sbv[p].thr))) begin
          result = 1'b1;
        end
        if (p <= 4 && c.rd_c && sbv[p].cb && (sbv[p].idx[1:0] == c.c_buf)
            && (sbv[p].slot == slot_of(c.c_row)) && ($signed({2'b0, c.c_row}) > 6'(sbv[p].thr))) begin
          result = 1'b1;
        end
      end
      if (sbv[p].valid && sbv[p].red) begin
        if (p <= 5 && c.rd_t && c.tkind && (slot_of(sbv[p].row) == c.slot) && (sbv[p].idx[1:0] == c.tidx[1:0])) begin
          result = 1'b1;
        end
        if (p <= 6 && c.rd_g && (sbv[p].row == c.g_row) && (sbv[p].idx[1:0] == c.tidx[1:0])) begin
          result = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // candidates
  cand_t cand_p;
  cand_t cand_b;
  cand_t cand_y;
  cand_t cand_back;
  cand_t cand_est;
  logic  ready_p;
  logic  ready_b;
  logic  ready_y;

  logic [1:0] z_slot;
  logic [3:0] z_last_row;
  // p_k + p_phase, held in a register of its own
  logic [3:0] p_target;

  // the column buffer reads and the reciprocal read of the pivot stream take one-hot
  // selects loaded with the counters, because the counters would otherwise drive
  // thousands of multiplexer inputs next to the issue decision
  function automatic logic [11:0] row_select(input logic [3:0] row);
    logic [11:0] select;
    for (int i = 0; i < 12; i++) begin
      select[i] = (row == 4'(i));
    end
    return select;
  endfunction

  function automatic logic [3:0][11:0] buffer_select(input logic [1:0] buffer, input logic [3:0] row);
    logic [3:0][11:0] select;
    for (int b = 0; b < 4; b++) begin
      select[b] = (buffer == 2'(b)) ? row_select(row) : '0;
    end
    return select;
  endfunction

  // a slot is scaled once its last row has served as the broadcast row of Y
  function automatic logic [3:0] z_row_of(input logic [3:0] k);
    return (k == 4'd10) ? 4'd11 : k;
  endfunction

  assign z_last_row = z_row_of(y_k);
  assign z_slot = slot_of(z_last_row);

  // reciprocal availability of the pivot column and of the Z slot, decided a cycle
  // ahead with the stream counters
  logic [4:0] xcount_next;
  logic       p_x_ready;
  logic       z_x_ready;

  always_comb begin
    cand_p = '0;
    cand_p.valid = 1'b1;
    cand_p.slot = p_slot;
    cand_p.mcol = p_k;
    cand_p.rd_m = 1'b1;
    if (p_phase == 2'd0) begin
      cand_p.op = OP_L;
      cand_p.thr = 5'(p_k);
    end else begin
      cand_p.op = OP_G;
      cand_p.tidx = p_target;
      cand_p.thr = 5'(p_target);
      cand_p.cb = (p_phase == 2'd1);
      cand_p.rd_t = 1'b1;
      cand_p.rd_c = 1'b1;
      cand_p.c_buf = p_k[1:0];
      cand_p.c_row = p_target;
    end

    cand_b = '0;
    cand_b.valid = 1'b1;
    cand_b.op = OP_G;
    cand_b.slot = b_slot;
    cand_b.mcol = b_k;
    cand_b.tidx = b_j;
    cand_b.thr = 5'(b_j);
    cand_b.rd_m = 1'b1;
    cand_b.rd_t = 1'b1;
    cand_b.rd_c = 1'b1;
    cand_b.c_buf = b_k[1:0];
    cand_b.c_row = b_j;

    cand_y = '0;
    cand_y.valid = 1'b1;
    cand_y.tkind = 1'b1;
    cand_y.tidx = 4'(y_ant);
    cand_y.rd_t = 1'b1;
    if (!y_z) begin
      cand_y.op = OP_Y;
      cand_y.slot = y_slot;
      cand_y.mcol = y_k;
      cand_y.thr = 5'(y_k);
      cand_y.rd_m = 1'b1;
      cand_y.rd_g = 1'b1;
      cand_y.g_row = y_k;
    end else begin
      cand_y.op = OP_Z;
      cand_y.slot = z_slot;
      cand_y.thr = -5'sd1;
    end

    cand_back = '0;
    cand_back.valid = 1'b1;
    cand_back.op = OP_B;
    cand_back.slot = bk_slot;
    cand_back.mcol = bk_k;
    cand_back.tkind = 1'b1;
    cand_back.tidx = 4'(bk_ant);
    cand_back.thr = 5'(bk_k);
    cand_back.first = (bk_slot == 2'(SLOTS - 1));
    cand_back.last = (bk_slot == first_slot(6'(bk_k)));
    cand_back.rd_t = 1'b1;
    cand_back.rd_g = cand_back.last;
    cand_back.g_row = bk_k;

    cand_est = '0;
    cand_est.valid = 1'b1;
    cand_est.op = OP_E;
    cand_est.tidx = 4'(e_ant);
    cand_est.first = (e_j == 4'd11);
    cand_est.last = (e_j == 4'd0);
    cand_est.rd_g = 1'b1;
    cand_est.g_row = e_j;
  end

  // stream order conditions, held in a register decided a cycle ahead with the
  // stream counters, so that the issue choice starts at flops
  logic [2:0] order_q;
  logic       p_past_l_b;
  logic       p_past_l_y;
  logic       b_past_next;
  logic       p_order;

  // the second update of step k waits for the bulk of step k - 1 to reach column k + 2
  function automatic logic [2:0] stream_order(input logic [3:0] pk, input logic [1:0] phase, input logic pdone,
                                              input logic [3:0] bk, input logic [3:0] bj, input logic bdone,
                                              input logic [3:0] yk);
    logic past_l_b;
    logic past_l_y;
    logic past_next;
    past_l_b = pdone || (pk > bk) || ((pk == bk) && (phase != 2'd0));
    past_l_y = pdone || (pk > yk) || ((pk == yk) && (phase != 2'd0));
    past_next = (pk == 4'd0) || bdone || (bk > pk - 4'd1) || ((bk == pk - 4'd1) && (bj > pk + 4'd2));
    return {past_l_b, past_l_y, past_next};
  endfunction

  assign {p_past_l_b, p_past_l_y, b_past_next} = order_q;

  always_comb begin
    case (p_phase)
      2'd0: p_order = p_x_ready;
      2'd1: p_order = 1'b1;
      default: p_order = b_past_next;
    endcase
  end

  assign ready_p = !p_done && p_order && !hazard(cand_p, sb);
  assign ready_b = !b_done && p_past_l_b && !hazard(cand_b, sb);
  assign ready_y = !y_done && (y_z ? z_x_ready : p_past_l_y) && !hazard(cand_y, sb);

  // choice
  cand_t cand;
  logic  fire;
  logic  fire_p;
  logic  fire_b;
  logic  fire_y;
  logic  fire_back;
  logic  fire_est;
  logic [59:0] cand_bc;
  logic [21:0] cand_xp;
  read_t       read;

  always_comb begin
    cand = '0;
    fire_p = 1'b0;
    fire_b = 1'b0;
    fire_y = 1'b0;
    fire_back = 1'b0;
    fire_est = 1'b0;
    cand_bc = g_data;
    cand_xp = x_rdata;
    read = '0;
    case (state)
      ST_FACT: begin
        if (ready_p) begin
          cand = cand_p;
          fire_p = 1'b1;
          read = read_select(cand_p);
          cand_bc = {12'b0, cb_next_data};
        end else if (ready_b) begin
          cand = cand_b;
          fire_b = 1'b1;
          read = read_select(cand_b);
          cand_bc = {12'b0, cb_bulk_data};
        end else if (ready_y) begin
          cand = cand_y;
          fire_y = 1'b1;
          read = read_select(cand_y);
        end
      end
      ST_BACK: begin
        if (!hazard(cand_back, sb)) begin
          cand = cand_back;
          fire_back = 1'b1;
          read = read_select(cand_back);
        end
      end
      ST_EST: begin
        cand = cand_est;
        fire_est = 1'b1;
      end
      default: begin
        cand = '0;
      end
    endcase
  end

  assign fire = fire_p || fire_b || fire_y || fire_back || fire_est;

  // estimate operations issue without a hazard check, because the bank check and the
  // order of the broadcast rows put every W write well ahead of its first read
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && (state == ST_EST)) begin
      estimate_order: assert (!hazard(cand_est, sb));
    end
  end

  // broadcast read select, one-hot by row and antenna: it is loaded with the row and
  // antenna that the streams will name after this cycle's choice, so that the read
  // multiplexer starts at a flop
  function automatic logic [11:0][3:0] entry_select(input logic [3:0] row, input logic [1:0] ant);
    logic [11:0][3:0] select;
    select = '0;
    for (int i = 0; i < 12; i++) begin
      for (int a = 0; a < 4; a++) begin
        select[i][a] = (row == 4'(i)) && (ant == 2'(a));
      end
    end
    return select;
  endfunction

  logic [3:0] y_k_after;
  logic [1:0] y_ant_after;
  logic [3:0] bk_k_after;
  logic [1:0] bk_ant_after;
  logic [3:0] e_j_after;
  logic [1:0] e_ant_after;

  always_comb begin
    y_k_after = y_k;
    y_ant_after = y_ant + 2'd1;
    if (y_z) begin
      if ((y_ant == 2'd3) && (y_k != 4'd10)) begin
        y_k_after = y_k + 4'd1;
      end
    end else if (y_slot != 2'(SLOTS - 1)) begin
      y_ant_after = y_ant;
    end else if ((y_ant == 2'd3) && !slot_ends_at(y_k) && (y_k != 4'd10)) begin
      y_k_after = y_k + 4'd1;
    end

    bk_k_after = bk_k;
    bk_ant_after = bk_ant;
    if (cand_back.last) begin
      bk_ant_after = bk_ant + 2'd1;
      if (bk_ant == 2'd3) begin
        bk_k_after = bk_k - 4'd1;
      end
    end

    e_j_after = e_j - 4'd1;
    e_ant_after = e_ant;
    if (e_j == 4'd0) begin
      e_j_after = 4'd11;
      if (e_round == 4'(ROUNDS - 1)) begin
        e_ant_after = e_ant + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      g_sel <= entry_select(4'd0, 2'd0);
    end else begin
      case (state)
        ST_FACT: begin
          if (p_done && b_done && y_done) begin
            g_sel <= entry_select(bk_k, bk_ant);
          end else if (fire_y) begin
            g_sel <= entry_select(y_k_after, y_ant_after);
          end
        end
        ST_BACK: begin
          if (fire_back) begin
            g_sel <= entry_select(bk_k_after, bk_ant_after);
          end
        end
        ST_BANK: begin
          g_sel <= entry_select(e_j, e_ant);
        end
        ST_EST: begin
          if (fire_est) begin
            g_sel <= entry_select(e_j_after, e_ant_after);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // entry named by the stream counters
  logic [3:0] g_row;
  logic [1:0] g_ant;

  always_comb begin
    case (state)
      ST_BACK: begin
        g_row = bk_k;
        g_ant = bk_ant;
      end
      ST_EST: begin
        g_row = e_j;
        g_ant = e_ant;
      end
      default: begin
        g_row = y_k;
        g_ant = y_ant;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      pivot_target: assert (p_target == p_k + 4'(p_phase));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && (state != ST_IDLE)) begin
      pivot_selects: assert ((cb_next_sel == buffer_select(p_k[1:0], p_target)) && (x_rsel == row_select(p_k)));
      bulk_select: assert (cb_bulk_sel == buffer_select(b_k[1:0], b_j));
      walk_select: assert (cb_walk_sel == buffer_select(walk_m[1:0], walk_row));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && ((state == ST_FACT) || (state == ST_BACK) || (state == ST_EST))) begin
      broadcast_select: assert (g_sel == entry_select(g_row, g_ant));
    end
  end

  // estimate operands: est_j and est_round run one operation ahead of e_j and e_round,
  // so that the lag of an operation is selected into registers before it is decided;
  // the lag distance and the conjugation of each lane are registered with them
  function automatic logic [3:0] out_row_of(input logic [3:0] round, input int lane);
    logic [5:0] out_idx;
    out_idx = 6'(int'(round) * LANES + lane);
    return out_idx[5:2];
  endfunction

  logic [3:0]             est_j;
  logic [3:0]             est_round;
  logic [3:0]             est_j_next;
  logic [3:0]             est_round_next;
  logic                   est_prime;
  logic                   est_step;
  logic [LANES-1:0][3:0]  est_distance;
  logic [LANES-1:0]       est_conj;
  logic [LANES-1:0]       sel_active;
  logic [LANES-1:0][31:0] sel_lag;
  logic [LANES-1:0][3:0]  sel_negate;

  assign est_step = est_prime || fire_est;

  always_comb begin
    est_j_next = est_j;
    est_round_next = est_round;
    if (rst || s2_take) begin
      est_j_next = 4'd11;
      est_round_next = '0;
    end else if (est_step) begin
      if (est_j != 4'd0) begin
        est_j_next = est_j - 4'd1;
      end else begin
        est_j_next = 4'd11;
        est_round_next = (est_round == 4'(ROUNDS - 1)) ? '0 : est_round + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      est_prime <= !rst;
    end else if (est_step) begin
      est_prime <= 1'b0;
    end
    est_j <= est_j_next;
    est_round <= est_round_next;
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] out_row;
      out_row = out_row_of(est_round_next, l);
      est_distance[l] <= (out_row >= est_j_next) ? out_row - est_j_next : est_j_next - out_row;
      est_conj[l] <= est_j_next > out_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && (state != ST_IDLE)) begin
      for (int l = 0; l < LANES; l++) begin
        logic [3:0] out_row;
        out_row = out_row_of(est_round, l);
        estimate_distance: assert ((est_conj[l] == (est_j > out_row))
                                   && (est_distance[l] == ((out_row >= est_j) ? out_row - est_j : est_j - out_row)));
      end
    end
  end

  // rotated lag (a - jb) g, with g the lag or its conjugate: each part is a sum of
  // the two lag parts with signs from the symbol and the conjugation
  always_ff @(posedge clk) begin
    if (est_step) begin
      for (int l = 0; l < LANES; l++) begin
        logic [5:0] out_idx;
        logic [1:0] out_slot;
        logic [1:0] sym;
        out_idx = 6'(int'(est_round) * LANES + l);
        out_slot = out_idx[1:0];
        sym = sym_q[out_slot][est_j];
        sel_active[l] <= (out_idx < 6'd48) && rec_q.cfg.slot_en[out_slot];
        sel_lag[l] <= lag_q[out_slot][est_distance[l]];
        sel_negate[l] <= {sym[0] ^ est_conj[l], !sym[1], sym[1] ^ est_conj[l], sym[0]};
      end
    end
  end

  // each part is formed as s (x + y) or s (x - y); the sign s goes to the lane, which
  // turns the products of that part around, so that the sum here is one adder
  logic [LANES-1:0][37:0] est_lag;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [17:0] lag_i;
      logic [17:0] lag_q_part;
      logic        minus_i;
      logic        minus_q;
      logic [18:0] rotated_i;
      logic [18:0] rotated_q;
      lag_i = 18'($signed(sel_lag[l][31:16]));
      lag_q_part = 18'($signed(sel_lag[l][15:0]));
      minus_i = sel_negate[l][0] ^ sel_negate[l][1];
      minus_q = sel_negate[l][2] ^ sel_negate[l][3];
      rotated_i = {lag_i, 1'b1} + {lag_q_part ^ {18{minus_i}}, minus_i};
      rotated_q = {lag_q_part, 1'b1} + {lag_i ^ {18{minus_q}}, minus_q};
      est_lag[l] = {sel_negate[l][0], sel_negate[l][3], rotated_i[18:1], rotated_q[18:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= fire;
    end
    iss_op <= cand.op;
    iss_slot <= cand.slot;
    iss_mcol <= cand.mcol;
    iss_tidx <= cand.tidx;
    iss_read <= read;
    iss_thr <= cand.thr;
    iss_first <= cand.first;
    iss_cb <= cand.cb;
    iss_bc <= cand_bc;
    iss_xp <= cand_xp;
    iss_est_active <= sel_active;
    iss_lag <= est_lag;
  end

  // scoreboard update
  sb_t sb_new;
  always_comb begin
    sb_new = '0;
    sb_new.valid = fire && ((cand.op <= OP_Z) || ((cand.op == OP_B) && cand.last));
    sb_new.lane = (cand.op <= OP_Z);
    sb_new.red = (cand.op == OP_B);
    sb_new.slot = cand.slot;
    sb_new.kind = cand.tkind || (cand.op == OP_Y) || (cand.op == OP_Z);
    sb_new.idx = (cand.op == OP_L) ? cand.mcol : cand.tidx;
    sb_new.thr = cand.thr;
    sb_new.cb = cand.cb;
    sb_new.row = cand.g_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int p = 0; p < 7; p++) begin
        sb[p] <= '0;
      end
    end else begin
      sb[0] <= sb_new;
      for (int p = 1; p < 7; p++) begin
        sb[p] <= sb[p - 1];
      end
    end
  end

  // reductions enter the scoreboard only in back substitution and leave it after seven
  // cycles, so the reduction terms of the hazard check never match in the factorization
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && (state == ST_FACT)) begin
      for (int p = 0; p < 7; p++) begin
        fact_without_reduction: assert (!(sb[p].valid && sb[p].red));
      end
    end
  end

  // column buffer progress for the walk
  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      cb_col <= '0;
      cb_written <= '1;
      for (int s = 0; s < SLOTS; s++) begin
        cb_timer[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fire_p && (p_phase == 2'd1) && (p_slot == 2'(s))) begin
          cb_timer[s] <= 3'd5;
        end else if (cb_timer[s] != 3'd0) begin
          cb_timer[s] <= cb_timer[s] - 3'd1;
        end
      end
      if (fire_p && (p_phase == 2'd1)) begin
        if (cb_col != p_k + 4'd1) begin
          cb_col <= p_k + 4'd1;
          cb_written <= SLOTS'(1) << p_slot;
        end else begin
          cb_written[p_slot] <= 1'b1;
        end
      end
    end
  end

  // walk control
  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      walk_m <= '0;
      walk_active <= 1'b0;
      walk_j <= '0;
      walk_row <= 4'd1;
      walk_x_ready <= 1'b0;
    end else begin
      walk_x_ready <= xcount_next > 5'(walk_m);
      if (walk_issue) begin
        if (walk_row == 4'd11) begin
          walk_active <= 1'b0;
          walk_m <= walk_m + 4'd1;
          walk_row <= walk_m + 4'd2;
          walk_x_ready <= xcount_next > 5'(walk_m + 4'd1);
        end else begin
          walk_active <= 1'b1;
          walk_j <= walk_row + 4'd1;
          walk_row <= walk_row + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && (state == ST_FACT)) begin
      walk_flags: assert ((walk_row == (walk_active ? walk_j : walk_m + 4'd1)) && (walk_x_ready == (xcount > 5'(walk_m))));
    end
  end

  // reduction of back substitution
  logic [4:0]  red_v;
  logic [3:0]  red_row [5];
  logic [1:0]  red_ant [5];
  logic [59:0] red_z [5];
  logic        cs_v;
  logic [3:0]  cs_row;
  logic [1:0]  cs_ant;
  logic [1:0][59:0] cs_i;
  logic [1:0][59:0] cs_q;
  logic        sum_v;
  logic [3:0]  sum_row;
  logic [1:0]  sum_ant;
  logic [59:0] sum_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      red_v <= '0;
      cs_v <= 1'b0;
      sum_v <= 1'b0;
    end else begin
      red_v <= {red_v[3:0], fire_back && cand.last};
      cs_v <= red_v[4];
      sum_v <= cs_v;
    end
    red_row[0] <= bk_k;
    red_ant[0] <= bk_ant;
    red_z[0] <= g_data;
    for (int p = 1; p < 5; p++) begin
      red_row[p] <= red_row[p - 1];
      red_ant[p] <= red_ant[p - 1];
      red_z[p] <= red_z[p - 1];
    end
  end

  logic [25:0][67:0]      sum_rows_i;
  logic [25:0][67:0]      sum_rows_q;
  logic [1:0][67:0]       sum_cs_i;
  logic [1:0][67:0]       sum_cs_q;

  // Z 2^16 + 2^15 - 1 and the lanes' accumulators, summed through a carry-save tree
  always_comb begin
    sum_rows_i = '0;
    sum_rows_q = '0;
    sum_rows_i[0] = 68'(60'($signed(red_z[4][59:30])) <<< 16);
    sum_rows_q[0] = 68'(60'($signed(red_z[4][29:0])) <<< 16);
    sum_rows_i[1] = 68'd32767;
    sum_rows_q[1] = 68'd32767;
    for (int l = 0; l < LANES; l++) begin
      sum_rows_i[l + 2] = 68'(acc_i[l]);
      sum_rows_q[l + 2] = 68'(acc_q[l]);
    end
  end

  assign sum_cs_i = reduce(sum_rows_i, LANES + 2);
  assign sum_cs_q = reduce(sum_rows_q, LANES + 2);

  // the tree and the carry propagation take a cycle each, because the accumulators
  // come from lanes spread across the block
  always_ff @(posedge clk) begin
    cs_row <= red_row[4];
    cs_ant <= red_ant[4];
    cs_i <= {sum_cs_i[1][59:0], sum_cs_i[0][59:0]};
    cs_q <= {sum_cs_q[1][59:0], sum_cs_q[0][59:0]};
  end

  function automatic logic [29:0] sat30_of(input logic signed [43:0] v);
    if (v > 44'sd536870911) begin
      return 30'h1fffffff;
    end else if (v < -44'sd536870912) begin
      return 30'h20000000;
    end else begin
      return v[29:0];
    end
  endfunction

  logic signed [59:0] cs_sum_i;
  logic signed [59:0] cs_sum_q;
  assign cs_sum_i = cs_i[0] + cs_i[1];
  assign cs_sum_q = cs_q[0] + cs_q[1];

  always_ff @(posedge clk) begin
    sum_row <= cs_row;
    sum_ant <= cs_ant;
    sum_data <= {sat30_of(44'(cs_sum_i >>> 16)), sat30_of(44'(cs_sum_q >>> 16))};
  end

  assign w_we = sum_v;
  assign w_row = sum_row;
  assign w_ant = sum_ant;
  assign w_data = sum_data;

  // estimate capture, scaling and words
  logic [4:0]  cap_v;
  logic [1:0]  cap_ant [5];
  logic [3:0]  cap_round [5];
  logic [LANES-1:0][50:0] hold_i;
  logic [LANES-1:0][50:0] hold_q;
  logic [1:0]  hold_ant;
  logic [3:0]  hold_round;
  logic        sc_active;
  logic [2:0]  sc_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_v <= '0;
    end else begin
      cap_v <= {cap_v[3:0], fire_est && cand.last};
    end
    cap_ant[0] <= e_ant;
    cap_round[0] <= e_round;
    for (int p = 1; p < 5; p++) begin
      cap_ant[p] <= cap_ant[p - 1];
      cap_round[p] <= cap_round[p - 1];
    end
    if (cap_v[4]) begin
      for (int l = 0; l < LANES; l++) begin
        hold_i[l] <= acc_i[l][50:0];
        hold_q[l] <= acc_q[l][50:0];
      end
      hold_ant <= cap_ant[4];
      hold_round <= cap_round[4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sc_active <= 1'b0;
      sc_idx <= '0;
    end else if (cap_v[4]) begin
      sc_active <= 1'b1;
      sc_idx <= '0;
    end else if (sc_active) begin
      sc_idx <= sc_idx + 3'd1;
      if (sc_idx == 3'(LANES - 1)) begin
        sc_active <= 1'b0;
      end
    end
  end

  logic               sc0_v;
  logic [3:0]         sc0_row;
  logic [1:0]         sc0_slot;
  logic [1:0]         sc0_ant;
  logic [5:0][67:0]   sc0_i;
  logic [5:0][67:0]   sc0_q;
  logic               sc1_v;
  logic [3:0]         sc1_row;
  logic [1:0]         sc1_slot;
  logic [1:0]         sc1_ant;
  logic [1:0][67:0]   sc1_i;
  logic [1:0][67:0]   sc1_q;
  logic               sc2_v;
  logic [3:0]         sc2_row;
  logic [1:0]         sc2_slot;
  logic [1:0]         sc2_ant;
  logic [34:0]        sc2_low_i;
  logic [34:0]        sc2_low_q;
  logic [1:0][33:0]   sc2_high_i;
  logic [1:0][33:0]   sc2_high_q;
  logic               sc3_v;
  logic [3:0]         sc3_row;
  logic [1:0]         sc3_slot;
  logic [1:0]         sc3_ant;
  logic signed [67:0] sc3_i;
  logic signed [67:0] sc3_q;

  // S 46341 + 2^25, with 46341 = 2^15 + 2^13 + 2^12 + 2^10 + 2^8 + 2^2 + 1
  function automatic logic [25:0][67:0] scale_by_pilot(input logic [50:0] sum);
    logic [25:0][67:0] rows;
    logic [67:0]       value;
    rows = '0;
    value = 68'($signed(sum));
    rows[0] = value << 15;
    rows[1] = value << 13;
    rows[2] = value << 12;
    rows[3] = value << 10;
    rows[4] = value << 8;
    rows[5] = value << 2;
    rows[6] = value;
    rows[7] = 68'd33554432;
    return rows;
  endfunction

  logic [5:0] sc_out;
  assign sc_out = 6'(int'(hold_round) * LANES) + 6'(sc_idx);

  // the first level of the carry-save tree shares its stage with the lane select,
  // and the carry propagation is split at bit 34 over two stages
  logic [25:0][67:0] pilot_level_i;
  logic [25:0][67:0] pilot_level_q;
  logic [34:0]       sc3_high_i;
  logic [34:0]       sc3_high_q;
  assign pilot_level_i = compress(scale_by_pilot(hold_i[sc_idx]), 8);
  assign pilot_level_q = compress(scale_by_pilot(hold_q[sc_idx]), 8);
  assign sc3_high_i = {sc2_high_i[0], 1'b1} + {sc2_high_i[1], sc2_low_i[34]};
  assign sc3_high_q = {sc2_high_q[0], 1'b1} + {sc2_high_q[1], sc2_low_q[34]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sc0_v <= 1'b0;
      sc1_v <= 1'b0;
      sc2_v <= 1'b0;
      sc3_v <= 1'b0;
    end else begin
      sc0_v <= sc_active && (sc_out < 6'd48);
      sc1_v <= sc0_v;
      sc2_v <= sc1_v;
      sc3_v <= sc2_v;
    end
    sc0_row <= sc_out[5:2];
    sc0_slot <= sc_out[1:0];
    sc0_ant <= hold_ant;
    sc0_i <= pilot_level_i[5:0];
    sc0_q <= pilot_level_q[5:0];

    sc1_row <= sc0_row;
    sc1_slot <= sc0_slot;
    sc1_ant <= sc0_ant;
    sc1_i <= reduce(1768'(sc0_i), 6);
    sc1_q <= reduce(1768'(sc0_q), 6);

    sc2_row <= sc1_row;
    sc2_slot <= sc1_slot;
    sc2_ant <= sc1_ant;
    sc2_low_i <= 35'(sc1_i[0][33:0]) + 35'(sc1_i[1][33:0]);
    sc2_low_q <= 35'(sc1_q[0][33:0]) + 35'(sc1_q[1][33:0]);
    sc2_high_i <= {sc1_i[1][67:34], sc1_i[0][67:34]};
    sc2_high_q <= {sc1_q[1][67:34], sc1_q[0][67:34]};

    sc3_row <= sc2_row;
    sc3_slot <= sc2_slot;
    sc3_ant <= sc2_ant;
    sc3_i <= {sc3_high_i[34:1], sc2_low_i[33:0]};
    sc3_q <= {sc3_high_q[34:1], sc2_low_q[33:0]};
  end

  function automatic logic [31:0] sat32_of(input logic signed [67:0] v);
    logic signed [41:0] shifted;
    shifted = 42'(v >>> 26);
    if (shifted > 42'sd2147483647) begin
      return 32'h7fffffff;
    end else if (shifted < -42'sd2147483648) begin
      return 32'h80000000;
    end else begin
      return shifted[31:0];
    end
  endfunction

  logic [255:0] word_q;
  logic [255:0] word_next;

  always_comb begin
    word_next = word_q;
    // constant offsets: a variable-offset write comes back from yosys's verilog
    // writer as a signed shift that verilator evaluates differently
    for (int s = 0; s < 4; s++) begin
      if (sc3_slot == 2'(s)) begin
        word_next[64 * s +: 64] = {sat32_of(sc3_i), sat32_of(sc3_q)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sc3_v) begin
      word_q <= word_next;
    end
    est_addr <= {sc3_row, sc3_ant};
  end

  // the word register holds the complete word in the cycle of est_we
  assign est_wdata = word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_we <= 1'b0;
    end else begin
      est_we <= sc3_v && (sc3_slot == 2'd3);
    end
  end

  // bank ownership
  logic [1:0] full_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_count <= '0;
      est_bank <= 1'b0;
    end else begin
      full_count <= full_count + 2'(s3_push) - 2'(s3_release);
      if (s3_push) begin
        est_bank <= !est_bank;
      end
    end
  end

  assign s3_rec = rec_q;

  // main sequence
  logic last_p;
  logic last_b;
  logic last_y;

  assign last_p = (p_phase == 2'd0) && (p_slot == 2'(SLOTS - 1)) && (p_k == 4'd10);
  assign last_b = (b_slot == 2'(SLOTS - 1)) && (b_j == 4'd10) && (b_k == 4'd7);
  assign last_y = y_z && (y_ant == 2'd3) && (y_k == 4'd10);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      fact_start <= 1'b0;
      r_free <= 1'b1;
      s3_push <= 1'b0;
      words_done <= '0;
      est_left <= '0;
    end else begin
      fact_start <= s2_take;
      s3_push <= 1'b0;
      if (est_we) begin
        words_done <= words_done + 6'd1;
      end
      case (state)
        ST_IDLE: begin
          if (s2_take) begin
            state <= ST_FACT;
            r_free <= 1'b0;
            words_done <= '0;
          end
        end
        ST_FACT: begin
          if (p_done && b_done && y_done) begin
            state <= ST_BACK;
          end
        end
        ST_BACK: begin
          if (fire_back && (bk_k == 4'd0) && (bk_ant == 2'd3) && cand.last) begin
            state <= ST_BANK;
            r_free <= 1'b1;
          end
        end
        ST_BANK: begin
          if (full_count < 2'd2) begin
            state <= ST_EST;
            est_left <= 12'(EST_OPS);
          end
        end
        ST_EST: begin
          if (fire_est) begin
            est_left <= est_left - 12'd1;
            if (est_left == 12'd1) begin
              state <= ST_DRAIN;
            end
          end
        end
        ST_DRAIN: begin
          if (words_done == 6'd48) begin
            state <= ST_IDLE;
            s3_push <= 1'b1;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign admit = (state == ST_IDLE) || (state == ST_DRAIN) || ((state == ST_EST) && (est_left <= 12'd40));

  // stream steps
  logic [3:0] p_k_after;
  logic [1:0] p_phase_after;
  logic [3:0] p_target_after;
  logic [1:0] p_slot_after;
  logic       p_done_after;
  logic [3:0] b_k_after;
  logic [3:0] b_j_after;
  logic [1:0] b_slot_after;
  logic       b_done_after;

  always_comb begin
    p_k_after = p_k;
    p_phase_after = p_phase;
    p_target_after = p_target;
    p_slot_after = p_slot;
    p_done_after = p_done;
    if (p_slot != 2'(SLOTS - 1)) begin
      p_slot_after = p_slot + 2'd1;
    end else if (last_p) begin
      p_done_after = 1'b1;
    end else if ((p_phase == 2'd0) || ((p_phase == 2'd1) && (p_k != 4'd9))) begin
      p_phase_after = p_phase + 2'd1;
      p_target_after = p_target + 4'd1;
      p_slot_after = first_slot(6'(p_target + 4'd1));
    end else begin
      p_phase_after = 2'd0;
      p_k_after = p_k + 4'd1;
      p_target_after = p_k + 4'd1;
      p_slot_after = first_slot(6'(p_k + 4'd1));
    end

    b_k_after = b_k;
    b_j_after = b_j;
    b_slot_after = b_slot;
    b_done_after = b_done;
    if (b_slot != 2'(SLOTS - 1)) begin
      b_slot_after = b_slot + 2'd1;
    end else if (last_b) begin
      b_done_after = 1'b1;
    end else if (b_j != 4'd10) begin
      b_j_after = b_j + 4'd1;
      b_slot_after = first_slot(6'(b_j + 4'd1));
    end else begin
      b_k_after = b_k + 4'd1;
      b_j_after = b_k + 4'd4;
      b_slot_after = first_slot(6'(b_k + 4'd4));
    end
  end

  // order and reciprocal flags for the counters after this cycle's choice; at most
  // one stream fires in a cycle
  always_comb begin
    xcount_next = xcount;
    if (s2_take) begin
      xcount_next = '0;
    end else if (x_we) begin
      xcount_next = 5'(pv_idx) + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      order_q <= stream_order(4'd0, 2'd0, 1'b0, 4'd0, 4'd3, 1'b0, 4'd0);
      p_x_ready <= 1'b0;
      z_x_ready <= 1'b0;
    end else begin
      if (fire_p) begin
        order_q <= stream_order(p_k_after, p_phase_after, p_done_after, b_k, b_j, b_done, y_k);
      end else if (fire_b) begin
        order_q <= stream_order(p_k, p_phase, p_done, b_k_after, b_j_after, b_done_after, y_k);
      end else if (fire_y) begin
        order_q <= stream_order(p_k, p_phase, p_done, b_k, b_j, b_done, y_k_after);
      end
      p_x_ready <= fire_p ? (xcount_next > 5'(p_k_after)) : (xcount_next > 5'(p_k));
      z_x_ready <= fire_y ? (xcount_next > 5'(z_row_of(y_k_after))) : (xcount_next > 5'(z_last_row));
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && (state == ST_FACT)) begin
      stream_flags: assert ((order_q == stream_order(p_k, p_phase, p_done, b_k, b_j, b_done, y_k))
                            && (p_x_ready == (xcount > 5'(p_k))) && (z_x_ready == (xcount > 5'(z_last_row))));
    end
  end

  // read selects, decoded afresh every cycle rather than held, so that a select flop
  // drives its multiplexer inputs and nothing else
  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      cb_next_sel <= buffer_select(2'd0, 4'd0);
      x_rsel <= row_select(4'd0);
      cb_bulk_sel <= buffer_select(2'd0, 4'd3);
      cb_walk_sel <= buffer_select(2'd0, 4'd1);
    end else begin
      if (fire_p) begin
        cb_next_sel <= buffer_select(p_k_after[1:0], p_target_after);
        x_rsel <= row_select(p_k_after);
      end else begin
        cb_next_sel <= buffer_select(p_k[1:0], p_target);
        x_rsel <= row_select(p_k);
      end

      if (fire_b) begin
        cb_bulk_sel <= buffer_select(b_k_after[1:0], b_j_after);
      end else begin
        cb_bulk_sel <= buffer_select(b_k[1:0], b_j);
      end

      if (walk_issue && (walk_row == 4'd11)) begin
        cb_walk_sel <= buffer_select(walk_m[1:0] + 2'd1, walk_m + 4'd2);
      end else if (walk_issue) begin
        cb_walk_sel <= buffer_select(walk_m[1:0], walk_row + 4'd1);
      end else begin
        cb_walk_sel <= buffer_select(walk_m[1:0], walk_row);
      end
    end
  end

  // stream counters
  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      p_k <= '0;
      p_phase <= 2'd0;
      p_target <= '0;
      p_slot <= first_slot(6'sd0);
      p_done <= 1'b0;
      b_k <= '0;
      b_j <= 4'd3;
      b_slot <= first_slot(6'sd3);
      b_done <= 1'b0;
      y_k <= '0;
      y_ant <= '0;
      y_slot <= first_slot(6'sd0);
      y_z <= 1'b0;
      y_done <= 1'b0;
      bk_k <= 4'd10;
      bk_ant <= '0;
      bk_slot <= 2'(SLOTS - 1);
      e_ant <= '0;
      e_round <= '0;
      e_j <= 4'd11;
    end else begin
      if (fire_p) begin
        p_k <= p_k_after;
        p_phase <= p_phase_after;
        p_target <= p_target_after;
        p_slot <= p_slot_after;
        p_done <= p_done_after;
      end

      if (fire_b) begin
        b_k <= b_k_after;
        b_j <= b_j_after;
        b_slot <= b_slot_after;
        b_done <= b_done_after;
      end

      if (fire_y) begin
        y_k <= y_k_after;
        y_ant <= y_ant_after;
        if (y_z) begin
          if (last_y) begin
            y_done <= 1'b1;
          end else if (y_ant == 2'd3) begin
            y_z <= 1'b0;
            y_slot <= first_slot(6'(y_k + 4'd1));
          end
        end else if (y_slot != 2'(SLOTS - 1)) begin
          y_slot <= y_slot + 2'd1;
        end else if (y_ant != 2'd3) begin
          y_slot <= first_slot(6'(y_k));
        end else if (slot_ends_at(y_k) || (y_k == 4'd10)) begin
          y_z <= 1'b1;
        end else begin
          y_slot <= first_slot(6'(y_k + 4'd1));
        end
      end

      if (fire_back) begin
        if (!cand.last) begin
          bk_slot <= bk_slot - 2'd1;
        end else begin
          bk_slot <= 2'(SLOTS - 1);
          bk_ant <= bk_ant + 2'd1;
          if (bk_ant == 2'd3) begin
            bk_k <= bk_k - 4'd1;
          end
        end
      end

      if (fire_est) begin
        if (e_j != 4'd0) begin
          e_j <= e_j - 4'd1;
        end else begin
          e_j <= 4'd11;
          if (e_round != 4'(ROUNDS - 1)) begin
            e_round <= e_round + 4'd1;
          end else begin
            e_round <= '0;
            e_ant <= e_ant + 2'd1;
          end
        end
      end
    end
  end

  // pivot recurrence bound
  logic [5:0] pivot_gap;

  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      pivot_gap <= '0;
    end else if (pivot_load) begin
      pivot_gap <= 6'd1;
    end else if (pivot_gap != 6'd0 && pivot_gap != 6'd63) begin
      pivot_gap <= pivot_gap + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && w6_v) begin
      pivot_interval: assert (pivot_gap <= 6'd16);
    end
  end

endmodule
