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

  assign s2_take = !rst && (state == ST_IDLE) && s1_ready;

  chest_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (s2_take),
    .force_on   (rst),
    .test_enable(scan_mode),
    .gated_clk  (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (s2_take) begin
      for (int s = 0; s < NSLOT; s++) begin
        for (int k = 0; k < NLAG; k++) begin
          lag_q[s][k] <= s1_lags[32 * (NLAG * s + k) +: 32];
        end
        for (int i = 0; i < NPIL; i++) begin
          sym_q[s][i] <= s1_sym[8 * i + 2 * int'(s1_rec.cfg.slot_port[2 * s +: 2]) +: 2];
        end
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

  // issue register, shared by every lane
  logic                     iss_valid;
  logic [2:0]               iss_op;
  logic [1:0]               iss_slot;
  logic [3:0]               iss_mcol;
  logic                     iss_tkind;
  logic [3:0]               iss_tidx;
  logic signed [4:0]        iss_thr;
  logic                     iss_first;
  logic                     iss_cb;
  logic [59:0]              iss_bc;
  logic [21:0]              iss_xp;
  logic [LANES-1:0]         iss_est_active;
  logic [LANES-1:0][33:0]   iss_lag;
  logic [LANES-1:0][1:0]    iss_sym;

  // working-matrix register file and lanes
  logic [LANES-1:0][47:0]   m_data;
  logic [LANES-1:0][59:0]   t_data;
  logic [LANES-1:0][21:0]   x_data;
  logic [LANES-1:0]         wr_en;
  logic [LANES-1:0]         wr_cb;
  logic [LANES-1:0][1:0]    wr_slot;
  logic [LANES-1:0]         wr_kind;
  logic [LANES-1:0][3:0]    wr_idx;
  logic [LANES-1:0][59:0]   wr_data;
  logic [LANES-1:0][59:0]   acc_i;
  logic [LANES-1:0][59:0]   acc_q;

  logic        w_we;
  logic [3:0]  w_row;
  logic [1:0]  w_ant;
  logic [59:0] w_data;
  logic [3:0]  g_row;
  logic [1:0]  g_ant;
  logic [59:0] g_data;
  logic        d_we;
  logic [3:0]  d_wrow;
  logic [23:0] d_wdata;
  logic [3:0]  d_rrow;
  logic [23:0] d_rdata;
  logic        x_we;
  logic [3:0]  x_wrow;
  logic [21:0] x_wdata;
  logic [3:0]  x_rrow;
  logic [21:0] x_rdata;
  logic [3:0]  x_walk_row;
  logic [21:0] x_walk_data;
  logic [1:0]  cb_walk_buf;
  logic [3:0]  cb_walk_row;
  logic [47:0] cb_walk_data;
  logic [1:0]  cb_next_buf;
  logic [3:0]  cb_next_row;
  logic [47:0] cb_next_data;
  logic [1:0]  cb_bulk_buf;
  logic [3:0]  cb_bulk_row;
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
    .rd_slot     (iss_slot),
    .rd_mcol     (iss_mcol),
    .rd_tkind    (iss_tkind),
    .rd_tidx     (iss_tidx),
    .m_data      (m_data),
    .t_data      (t_data),
    .x_data      (x_data),
    .wr_en       (wr_en),
    .wr_cb       (wr_cb),
    .wr_slot     (wr_slot),
    .wr_kind     (wr_kind),
    .wr_idx      (wr_idx),
    .wr_data     (wr_data),
    .w_we        (w_we),
    .w_row       (w_row),
    .w_ant       (w_ant),
    .w_data      (w_data),
    .g_row       (g_row),
    .g_ant       (g_ant),
    .g_data      (g_data),
    .d_we        (d_we),
    .d_wrow      (d_wrow),
    .d_wdata     (d_wdata),
    .d_rrow      (d_rrow),
    .d_rdata     (d_rdata),
    .x_we        (x_we),
    .x_wrow      (x_wrow),
    .x_wdata     (x_wdata),
    .x_rrow      (x_rrow),
    .x_rdata     (x_rdata),
    .x_walk_row  (x_walk_row),
    .x_walk_data (x_walk_data),
    .cb_walk_buf (cb_walk_buf),
    .cb_walk_row (cb_walk_row),
    .cb_walk_data(cb_walk_data),
    .cb_next_buf (cb_next_buf),
    .cb_next_row (cb_next_row),
    .cb_next_data(cb_next_data),
    .cb_bulk_buf (cb_bulk_buf),
    .cb_bulk_row (cb_bulk_row),
    .cb_bulk_data(cb_bulk_data)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    chest_lane #(
      .LANE (l),
      .LANES(LANES),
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
      .est_sym    (iss_sym[l]),
      .m_data     (m_data[l]),
      .t_data     (t_data[l]),
      .x_data     (x_data[l]),
      .wr_en      (wr_en[l]),
      .wr_cb      (wr_cb[l]),
      .wr_slot    (wr_slot[l]),
      .wr_kind    (wr_kind[l]),
      .wr_idx     (wr_idx[l]),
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
  logic        walk_x_ok;
  logic        walk_issue;

  assign walk_row = walk_active ? walk_j : walk_m + 4'd1;
  assign walk_x_ok = (xcount > 5'(walk_m)) || (pv_busy && (pv_idx == walk_m) && (pv_age >= 3'd5));

  always_comb begin
    logic [1:0] s;
    s = slot_of(walk_row);
    walk_row_ready = (walk_m == 4'd0) || (cb_col > walk_m)
                     || ((cb_col == walk_m) && cb_written[s] && (cb_timer[s] == 3'd0));
  end

  assign walk_issue = (state == ST_FACT) && (walk_m <= 4'd10) && walk_row_ready
                      && (walk_active || walk_x_ok);
  assign cb_walk_buf = walk_m[1:0];
  assign cb_walk_row = walk_row;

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
  logic signed [36:0] w1_hi_i;
  logic signed [36:0] w1_lo_i;
  logic signed [36:0] w1_hi_q;
  logic signed [36:0] w1_lo_q;
  logic               w2_v;
  logic               w2_first;
  logic [3:0]         w2_j;
  logic [3:0]         w2_m;
  logic [45:0]        w2_mag;
  logic               w3_v;
  logic               w3_first;
  logic [3:0]         w3_j;
  logic [3:0]         w3_m;
  logic [5:0]         w3_shift;
  logic [39:0]        w3_hi;
  logic [39:0]        w3_lo;
  logic               w4_v;
  logic               w4_first;
  logic [3:0]         w4_j;
  logic [3:0]         w4_m;
  logic [5:0]         w4_shift;
  logic [62:0]        w4_prod;
  logic               w5_v;
  logic               w5_first;
  logic [3:0]         w5_j;
  logic [3:0]         w5_m;
  logic [48:0]        w5_sh;
  logic               w5_rb;
  logic               w6_v;
  logic [3:0]         w6_m;
  logic signed [23:0] w6_diag;

  logic signed [12:0] w0_ai_lo;
  logic signed [12:0] w0_aq_lo;
  assign w0_ai_lo = {1'b0, w0_ai[11:0]};
  assign w0_aq_lo = {1'b0, w0_aq[11:0]};

  logic [47:0] w2_sum;
  assign w2_sum = 48'((48'(w1_hi_i) <<< 12) + 48'(w1_lo_i) + (48'(w1_hi_q) <<< 12) + 48'(w1_lo_q)) + 48'd2;

  assign x_walk_row = w2_m;

  logic signed [49:0] w6_new;
  assign d_rrow = w5_v ? w5_j : 4'd0;
  assign w6_new = 50'($signed(d_rdata)) - 50'(w5_sh) - 50'(w5_rb);
  assign d_we = w5_v;
  assign d_wrow = w5_j;
  assign d_wdata = (w6_new < -50'sd8388608) ? 24'h800000 : w6_new[23:0];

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
    w1_hi_i <= $signed(w0_ai[23:12]) * w0_ai;
    w1_lo_i <= w0_ai_lo * w0_ai;
    w1_hi_q <= $signed(w0_aq[23:12]) * w0_aq;
    w1_lo_q <= w0_aq_lo * w0_aq;

    w2_v <= w1_v;
    w2_first <= w1_first;
    w2_j <= w1_j;
    w2_m <= w1_m;
    w2_mag <= w2_sum[47:2];

    w3_v <= w2_v;
    w3_first <= w2_first;
    w3_j <= w2_j;
    w3_m <= w2_m;
    w3_shift <= 6'(x_walk_data[4:0]) + 6'd14;
    w3_hi <= 40'(w2_mag[45:23]) * 40'(x_walk_data[21:5]);
    w3_lo <= 40'(w2_mag[22:0]) * 40'(x_walk_data[21:5]);

    w4_v <= w3_v;
    w4_first <= w3_first;
    w4_j <= w3_j;
    w4_m <= w3_m;
    w4_shift <= w3_shift;
    w4_prod <= (63'(w3_hi) << 23) + 63'(w3_lo);

    w5_v <= w4_v;
    w5_first <= w4_first;
    w5_j <= w4_j;
    w5_m <= w4_m;
    w5_sh <= 49'(w4_prod >> w4_shift);
    w5_rb <= w4_prod[w4_shift - 6'd1];

    w6_v <= w5_v && w5_first;
    w6_m <= w5_m;
    w6_diag <= d_wdata;
  end

  // pivot register
  assign pivot_load = fact_start || w6_v;
  assign pivot_next = fact_start ? d_rdata : w6_diag;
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

  sb_t sb [6];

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

  function automatic logic hazard(input cand_t c, input sb_t sbv [6]);
    logic result;
    result = 1'b0;
    for (int p = 0; p < 6; p++) begin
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
        if (p <= 4 && c.rd_t && c.tkind && (slot_of(sbv[p].row) == c.slot) && (sbv[p].idx[1:0] == c.tidx[1:0])) begin
          result = 1'b1;
        end
        if (p <= 5 && c.rd_g && (sbv[p].row == c.g_row) && (sbv[p].idx[1:0] == c.tidx[1:0])) begin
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
  logic [3:0] p_target;
  assign p_target = p_k + 4'(p_phase);
  // a slot is scaled once its last row has served as the broadcast row of Y
  assign z_last_row = (y_k == 4'd10) ? 4'd11 : y_k;
  assign z_slot = slot_of(z_last_row);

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

  // stream order conditions
  logic p_past_l_b;
  logic p_past_l_y;
  logic b_past_next;
  logic p_order;

  // the second update of step k waits for the bulk of step k - 1 to reach column k + 2
  assign p_past_l_b = p_done || (p_k > b_k) || ((p_k == b_k) && (p_phase != 2'd0));
  assign p_past_l_y = p_done || (p_k > y_k) || ((p_k == y_k) && (p_phase != 2'd0));
  assign b_past_next = (p_k == 4'd0) || b_done || (b_k > p_k - 4'd1)
                       || ((b_k == p_k - 4'd1) && (b_j > p_k + 4'd2));

  always_comb begin
    case (p_phase)
      2'd0: p_order = xcount > 5'(p_k);
      2'd1: p_order = 1'b1;
      default: p_order = b_past_next;
    endcase
  end

  assign ready_p = !p_done && p_order && !hazard(cand_p, sb);
  assign ready_b = !b_done && p_past_l_b && !hazard(cand_b, sb);
  assign ready_y = !y_done && (y_z ? (xcount > 5'(z_last_row)) : p_past_l_y) && !hazard(cand_y, sb);

  // broadcast reads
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

  assign cb_next_buf = p_k[1:0];
  assign cb_next_row = p_target;
  assign cb_bulk_buf = b_k[1:0];
  assign cb_bulk_row = b_j;
  assign x_rrow = p_k;

  // estimate operands of every lane
  logic [LANES-1:0]       est_active;
  logic [LANES-1:0][33:0] est_lag;
  logic [LANES-1:0][1:0]  est_sym;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [5:0]  out_idx;
      logic [3:0]  out_row;
      logic [1:0]  out_slot;
      logic [3:0]  distance;
      logic [31:0] lag;
      out_idx = 6'(int'(e_round) * LANES + l);
      out_row = out_idx[5:2];
      out_slot = out_idx[1:0];
      distance = (out_row >= e_j) ? out_row - e_j : e_j - out_row;
      lag = lag_q[out_slot][distance];
      est_active[l] = (out_idx < 6'd48) && rec_q.cfg.slot_en[out_slot];
      est_lag[l][33:17] = 17'($signed(lag[31:16]));
      est_lag[l][16:0] = (e_j > out_row) ? -17'($signed(lag[15:0])) : 17'($signed(lag[15:0]));
      est_sym[l] = sym_q[out_slot][e_j];
    end
  end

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

  always_comb begin
    cand = '0;
    fire_p = 1'b0;
    fire_b = 1'b0;
    fire_y = 1'b0;
    fire_back = 1'b0;
    fire_est = 1'b0;
    cand_bc = g_data;
    cand_xp = x_rdata;
    case (state)
      ST_FACT: begin
        if (ready_p) begin
          cand = cand_p;
          fire_p = 1'b1;
          cand_bc = {12'b0, cb_next_data};
        end else if (ready_b) begin
          cand = cand_b;
          fire_b = 1'b1;
          cand_bc = {12'b0, cb_bulk_data};
        end else if (ready_y) begin
          cand = cand_y;
          fire_y = 1'b1;
        end
      end
      ST_BACK: begin
        if (!hazard(cand_back, sb)) begin
          cand = cand_back;
          fire_back = 1'b1;
        end
      end
      ST_EST: begin
        if (!hazard(cand_est, sb)) begin
          cand = cand_est;
          fire_est = 1'b1;
        end
      end
      default: begin
        cand = '0;
      end
    endcase
  end

  assign fire = fire_p || fire_b || fire_y || fire_back || fire_est;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= fire;
    end
    iss_op <= cand.op;
    iss_slot <= cand.slot;
    iss_mcol <= cand.mcol;
    iss_tkind <= cand.tkind;
    iss_tidx <= cand.tidx;
    iss_thr <= cand.thr;
    iss_first <= cand.first;
    iss_cb <= cand.cb;
    iss_bc <= cand_bc;
    iss_xp <= cand_xp;
    iss_est_active <= est_active;
    iss_lag <= est_lag;
    iss_sym <= est_sym;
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
      for (int p = 0; p < 6; p++) begin
        sb[p] <= '0;
      end
    end else begin
      sb[0] <= sb_new;
      for (int p = 1; p < 6; p++) begin
        sb[p] <= sb[p - 1];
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
    end else if (walk_issue) begin
      if (walk_row == 4'd11) begin
        walk_active <= 1'b0;
        walk_m <= walk_m + 4'd1;
      end else begin
        walk_active <= 1'b1;
        walk_j <= walk_row + 4'd1;
      end
    end
  end

  // reduction of back substitution
  logic [4:0]  red_v;
  logic [3:0]  red_row [5];
  logic [1:0]  red_ant [5];
  logic [59:0] red_z [5];
  logic        sum_v;
  logic [3:0]  sum_row;
  logic [1:0]  sum_ant;
  logic signed [59:0] sum_i;
  logic signed [59:0] sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      red_v <= '0;
      sum_v <= 1'b0;
    end else begin
      red_v <= {red_v[3:0], fire_back && cand.last};
      sum_v <= red_v[4];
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

  logic signed [59:0] lane_sum_i;
  logic signed [59:0] lane_sum_q;
  always_comb begin
    lane_sum_i = (60'($signed(red_z[4][59:30])) <<< 16) + 60'sd32767;
    lane_sum_q = (60'($signed(red_z[4][29:0])) <<< 16) + 60'sd32767;
    for (int l = 0; l < LANES; l++) begin
      lane_sum_i = lane_sum_i + $signed(acc_i[l]);
      lane_sum_q = lane_sum_q + $signed(acc_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= red_row[4];
    sum_ant <= red_ant[4];
    sum_i <= lane_sum_i;
    sum_q <= lane_sum_q;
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

  assign w_we = sum_v;
  assign w_row = sum_row;
  assign w_ant = sum_ant;
  assign w_data = {sat30_of(44'(sum_i >>> 16)), sat30_of(44'(sum_q >>> 16))};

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
  logic signed [50:0] sc0_i;
  logic signed [50:0] sc0_q;
  logic               sc1_v;
  logic [3:0]         sc1_row;
  logic [1:0]         sc1_slot;
  logic [1:0]         sc1_ant;
  logic signed [59:0] sc1_hi_i;
  logic signed [59:0] sc1_hi_q;
  logic signed [53:0] sc1_lo_i;
  logic signed [53:0] sc1_lo_q;
  logic               sc2_v;
  logic [3:0]         sc2_row;
  logic [1:0]         sc2_slot;
  logic [1:0]         sc2_ant;
  logic signed [67:0] sc2_i;
  logic signed [67:0] sc2_q;

  logic [5:0] sc_out;
  assign sc_out = 6'(int'(hold_round) * LANES) + 6'(sc_idx);

  always_ff @(posedge clk) begin
    if (rst) begin
      sc0_v <= 1'b0;
      sc1_v <= 1'b0;
      sc2_v <= 1'b0;
    end else begin
      sc0_v <= sc_active && (sc_out < 6'd48);
      sc1_v <= sc0_v;
      sc2_v <= sc1_v;
    end
    sc0_row <= sc_out[5:2];
    sc0_slot <= sc_out[1:0];
    sc0_ant <= hold_ant;
    sc0_i <= hold_i[sc_idx];
    sc0_q <= hold_q[sc_idx];

    // 46341 = 181 * 256 + 5
    sc1_row <= sc0_row;
    sc1_slot <= sc0_slot;
    sc1_ant <= sc0_ant;
    sc1_hi_i <= 60'(sc0_i) * 60'sd181;
    sc1_hi_q <= 60'(sc0_q) * 60'sd181;
    sc1_lo_i <= 54'(sc0_i) * 54'sd5;
    sc1_lo_q <= 54'(sc0_q) * 54'sd5;

    sc2_row <= sc1_row;
    sc2_slot <= sc1_slot;
    sc2_ant <= sc1_ant;
    sc2_i <= (68'(sc1_hi_i) <<< 8) + 68'(sc1_lo_i) + 68'sd33554432;
    sc2_q <= (68'(sc1_hi_q) <<< 8) + 68'(sc1_lo_q) + 68'sd33554432;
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
  logic [5:0]   words_done;

  always_comb begin
    word_next = word_q;
    // constant offsets: a variable-offset write comes back from yosys's verilog
    // writer as a signed shift that verilator evaluates differently
    for (int s = 0; s < 4; s++) begin
      if (sc2_slot == 2'(s)) begin
        word_next[64 * s +: 64] = {sat32_of(sc2_i), sat32_of(sc2_q)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sc2_v) begin
      word_q <= word_next;
    end
    est_wdata <= word_next;
    est_addr <= {sc2_row, sc2_ant};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_we <= 1'b0;
    end else begin
      est_we <= sc2_v && (sc2_slot == 2'd3);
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

  // stream counters
  always_ff @(posedge clk) begin
    if (rst || s2_take) begin
      p_k <= '0;
      p_phase <= 2'd0;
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
        if (p_slot != 2'(SLOTS - 1)) begin
          p_slot <= p_slot + 2'd1;
        end else if (last_p) begin
          p_done <= 1'b1;
        end else if ((p_phase == 2'd0) || ((p_phase == 2'd1) && (p_k != 4'd9))) begin
          p_phase <= p_phase + 2'd1;
          p_slot <= first_slot(6'(p_target + 4'd1));
        end else begin
          p_phase <= 2'd0;
          p_k <= p_k + 4'd1;
          p_slot <= first_slot(6'(p_k + 4'd1));
        end
      end

      if (fire_b) begin
        if (b_slot != 2'(SLOTS - 1)) begin
          b_slot <= b_slot + 2'd1;
        end else if (last_b) begin
          b_done <= 1'b1;
        end else if (b_j != 4'd10) begin
          b_j <= b_j + 4'd1;
          b_slot <= first_slot(6'(b_j + 4'd1));
        end else begin
          b_k <= b_k + 4'd1;
          b_j <= b_k + 4'd4;
          b_slot <= first_slot(6'(b_k + 4'd4));
        end
      end

      if (fire_y) begin
        if (y_z) begin
          y_ant <= y_ant + 2'd1;
          if (last_y) begin
            y_done <= 1'b1;
          end else if (y_ant == 2'd3) begin
            y_z <= 1'b0;
            y_k <= y_k + 4'd1;
            y_slot <= first_slot(6'(y_k + 4'd1));
          end
        end else if (y_slot != 2'(SLOTS - 1)) begin
          y_slot <= y_slot + 2'd1;
        end else if (y_ant != 2'd3) begin
          y_ant <= y_ant + 2'd1;
          y_slot <= first_slot(6'(y_k));
        end else begin
          y_ant <= '0;
          if (slot_ends_at(y_k) || (y_k == 4'd10)) begin
            y_z <= 1'b1;
          end else begin
            y_k <= y_k + 4'd1;
            y_slot <= first_slot(6'(y_k + 4'd1));
          end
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
    if (!rst && w6_v) begin
      pivot_interval: assert (pivot_gap <= 6'd16);
    end
  end

endmodule
