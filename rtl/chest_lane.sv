module chest_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4,
  parameter int SLOTS = 3,
  parameter int PAD = 0
) (
  input  logic        clk,

  // shared issue
  input  logic        issue_valid,
  input  logic [2:0]  issue_op,
  input  logic [1:0]  issue_slot,
  input  logic [3:0]  issue_mcol,
  input  logic [3:0]  issue_tidx,
  input  logic signed [4:0] issue_thr,
  input  logic        issue_first,
  input  logic        issue_cb,
  input  logic [59:0] issue_bc,
  input  logic [21:0] issue_xp,

  // own estimate operands: the lag rotated by the pilot symbol, as a sign bit for
  // each part (I, Q) above the two parts, which the signs negate
  input  logic        est_active,
  input  logic [37:0] est_lag,

  // own rows, read in the issue cycle
  input  logic [47:0] m_data,
  input  logic [59:0] t_data,
  input  logic [21:0] x_data,

  // write back into own rows, one-hot: A or Y, Z, W of a slot, the column of A or
  // the antenna in bits 3:0, and the column buffer of a first update
  output logic [SLOTS-1:0] wr_a,
  output logic [SLOTS-1:0] wr_y,
  output logic [10:0]      wr_col,
  output logic [3:0]       wr_buf,
  output logic [59:0]      wr_data,

  output logic [59:0] acc_i,
  output logic [59:0] acc_q
);

  import chest_pkg::*;

  localparam logic [2:0] OP_L = 3'd0;
  localparam logic [2:0] OP_G = 3'd1;
  localparam logic [2:0] OP_Y = 3'd2;
  localparam logic [2:0] OP_Z = 3'd3;
  localparam logic [2:0] OP_B = 3'd4;
  localparam logic [2:0] OP_E = 3'd5;

  localparam int AW = 30;
  localparam int BW = 24;
  localparam int DIGITS = BW / 2;
  localparam int PW = 56;
  localparam int ROWS = 2 * DIGITS + 3;

  // row of this lane in the issued slot
  logic signed [5:0] row;
  logic              active;
  assign row = 6'(int'(issue_slot) * LANES + LANE - PAD);

  always_comb begin
    if (issue_op == OP_E) begin
      active = issue_valid && est_active;
    end else begin
      active = issue_valid && (row >= 0) && (row < 12) && (row > 6'(issue_thr));
    end
  end

  // operand selection
  logic signed [29:0] a_i;
  logic signed [29:0] a_q;
  logic signed [23:0] b_i;
  logic signed [23:0] b_q;
  logic [3:0]         negate;
  logic [PW-1:0]      addend_i;
  logic [PW-1:0]      addend_q;
  logic [4:0]         shift;

  // the rounding of L and Z goes into the tree as 2^(p-1)
  function automatic logic [PW-1:0] round_half(input logic [4:0] p);
    logic [PW-1:0] value;
    value = '0;
    for (int s = 1; s < 32; s++) begin
      if (p == 5'(s)) begin
        value[s - 1] = 1'b1;
      end
    end
    return value;
  endfunction

  // G and Y form t 2^16 - P + 2^15 - 1, whose floor by 2^16 is t - rnd(P, 16)
  function automatic logic [PW-1:0] subtrahend_base(input logic [29:0] t);
    return (PW'($signed(t)) << 16) | PW'(16'h7fff);
  endfunction

  always_comb begin
    a_i = '0;
    a_q = '0;
    b_i = '0;
    b_q = '0;
    negate = '0;
    addend_i = '0;
    addend_q = '0;
    shift = 5'd16;
    case (issue_op)
      OP_L: begin
        a_i = 30'($signed(m_data[47:24]));
        a_q = 30'($signed(m_data[23:0]));
        b_i = 24'(issue_xp[21:5]);
        negate = 4'b0010;
        addend_i = round_half(issue_xp[4:0]);
        addend_q = round_half(issue_xp[4:0]);
        shift = issue_xp[4:0];
      end
      OP_G: begin
        a_i = 30'($signed(issue_bc[47:24]));
        a_q = 30'($signed(issue_bc[23:0]));
        b_i = m_data[47:24];
        b_q = m_data[23:0];
        negate = 4'b0111;
        addend_i = subtrahend_base(30'($signed(t_data[53:30])));
        addend_q = subtrahend_base(30'($signed(t_data[23:0])));
      end
      OP_Y: begin
        a_i = issue_bc[59:30];
        a_q = issue_bc[29:0];
        b_i = m_data[47:24];
        b_q = m_data[23:0];
        negate = 4'b1101;
        addend_i = subtrahend_base(t_data[59:30]);
        addend_q = subtrahend_base(t_data[29:0]);
      end
      OP_Z: begin
        a_i = t_data[59:30];
        a_q = t_data[29:0];
        b_i = 24'(x_data[21:5]) << 2;
        negate = 4'b0010;
        addend_i = round_half(x_data[4:0]);
        addend_q = round_half(x_data[4:0]);
        shift = x_data[4:0];
      end
      OP_B: begin
        a_i = t_data[59:30];
        a_q = t_data[29:0];
        b_i = m_data[47:24];
        b_q = m_data[23:0];
        negate = 4'b1011;
      end
      default: begin
        a_i = issue_bc[59:30];
        a_q = issue_bc[29:0];
        b_i = 24'($signed(est_lag[35:18]));
        b_q = 24'($signed(est_lag[17:0]));
        negate = 4'b0010 ^ {est_lag[37], est_lag[36], est_lag[36], est_lag[37]};
      end
    endcase
  end

  // operand registers
  logic               s0_active;
  logic [2:0]         s0_op;
  logic               s0_first;
  logic               s0_cb;
  logic [1:0]         s0_slot;
  logic [3:0]         s0_idx;
  logic [4:0]         s0_shift;
  logic signed [29:0] s0_a_i;
  logic signed [29:0] s0_a_q;
  logic signed [23:0] s0_b_i;
  logic signed [23:0] s0_b_q;
  logic [3:0]         s0_negate;
  logic [PW-1:0]      s0_addend_i;
  logic [PW-1:0]      s0_addend_q;

  always_ff @(posedge clk) begin
    s0_active <= active;
    s0_op <= issue_op;
    s0_first <= issue_first;
    s0_cb <= issue_cb;
    s0_slot <= issue_slot;
    s0_idx <= (issue_op == OP_L) ? issue_mcol : issue_tidx;
    s0_shift <= shift;
    s0_a_i <= a_i;
    s0_a_q <= a_q;
    s0_b_i <= b_i;
    s0_b_q <= b_q;
    s0_negate <= negate;
    s0_addend_i <= addend_i;
    s0_addend_q <= addend_q;
  end

  // radix-4 booth rows of one signed product, sign extension folded into a constant row;
  // the negate input turns every digit around, so the row set sums to -a b
  function automatic logic [DIGITS:0][PW-1:0] booth_rows(input logic [AW-1:0] a, input logic [BW-1:0] b,
                                                          input logic invert);
    logic [DIGITS:0][PW-1:0] rows;
    logic [PW-1:0] constant;
    logic          carry_in;
    rows = '0;
    constant = '0;
    carry_in = 1'b0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0]  code;
      logic        one;
      logic        two;
      logic        minus;
      logic [AW:0] magnitude;
      logic [AW:0] digit_row;
      code = {b[2 * i + 1], b[2 * i], (i == 0) ? 1'b0 : b[2 * i - 1]};
      one = code[0] ^ code[1];
      two = (code == 3'b011) || (code == 3'b100);
      minus = code[2] ^ invert;
      magnitude = one ? {a[AW - 1], a} : (two ? {a, 1'b0} : '0);
      digit_row = magnitude ^ {(AW + 1){minus}};
      rows[i] = PW'({~digit_row[AW], digit_row[AW - 1:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = carry_in;
      end
      carry_in = minus;
      constant = constant - (PW'(1) << (AW + 2 * i));
    end
    rows[DIGITS] = constant;
    rows[DIGITS][2 * DIGITS - 2] = carry_in;
    return rows;
  endfunction

  // carry-save reduction to two rows
  function automatic logic [1:0][PW-1:0] reduce(input logic [ROWS-1:0][PW-1:0] rows);
    logic [ROWS-1:0][PW-1:0] level;
    int count;
    level = rows;
    count = ROWS;
    while (count > 2) begin
      int next;
      next = 0;
      for (int g = 0; g < count / 3; g++) begin
        logic [PW-1:0] first;
        logic [PW-1:0] second;
        logic [PW-1:0] third;
        first = level[3 * g];
        second = level[3 * g + 1];
        third = level[3 * g + 2];
        level[next] = first ^ second ^ third;
        level[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        next = next + 2;
      end
      for (int r = 3 * (count / 3); r < count; r++) begin
        level[next] = level[r];
        next = next + 1;
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  // products: I = ii - qq, Q = iq + qi, with the signs of the operation
  logic [1:0][PW-1:0] tree_i;
  logic [1:0][PW-1:0] tree_q;
  assign tree_i = reduce({s0_addend_i, booth_rows(s0_a_q, s0_b_q, s0_negate[1]),
                          booth_rows(s0_a_i, s0_b_i, s0_negate[0])});
  assign tree_q = reduce({s0_addend_q, booth_rows(s0_a_q, s0_b_i, s0_negate[3]),
                          booth_rows(s0_a_i, s0_b_q, s0_negate[2])});

  logic               s1_active;
  logic [2:0]         s1_op;
  logic               s1_first;
  logic               s1_cb;
  logic [1:0]         s1_slot;
  logic [3:0]         s1_idx;
  logic [4:0]         s1_shift;
  logic [1:0][PW-1:0] s1_i;
  logic [1:0][PW-1:0] s1_q;

  always_ff @(posedge clk) begin
    s1_active <= s0_active;
    s1_op <= s0_op;
    s1_first <= s0_first;
    s1_cb <= s0_cb;
    s1_slot <= s0_slot;
    s1_idx <= s0_idx;
    s1_shift <= s0_shift;
    s1_i <= tree_i;
    s1_q <= tree_q;
  end

  // carry propagation
  logic               s2_active;
  logic [2:0]         s2_op;
  logic               s2_first;
  logic               s2_cb;
  logic [1:0]         s2_slot;
  logic [3:0]         s2_idx;
  logic [4:0]         s2_shift;
  logic signed [PW-1:0] s2_v_i;
  logic signed [PW-1:0] s2_v_q;

  always_ff @(posedge clk) begin
    s2_active <= s1_active;
    s2_op <= s1_op;
    s2_first <= s1_first;
    s2_cb <= s1_cb;
    s2_slot <= s1_slot;
    s2_idx <= s1_idx;
    s2_shift <= s1_shift;
    s2_v_i <= s1_i[0] + s1_i[1];
    s2_v_q <= s1_q[0] + s1_q[1];
  end

  // shift and saturate into the write register
  function automatic logic [29:0] saturate(input logic signed [PW-1:0] v, input logic wide);
    logic fits;
    if (wide) begin
      fits = (v[PW-1:29] == '0) || (v[PW-1:29] == '1);
    end else begin
      fits = (v[PW-1:23] == '0) || (v[PW-1:23] == '1);
    end
    if (fits) begin
      return wide ? v[29:0] : {6'b0, v[23:0]};
    end else if (v[PW-1]) begin
      return wide ? 30'h20000000 : 30'h800000;
    end else begin
      return wide ? 30'h1fffffff : 30'h7fffff;
    end
  endfunction

  logic signed [PW-1:0] shifted_i;
  logic signed [PW-1:0] shifted_q;
  logic                 wide;
  assign shifted_i = s2_v_i >>> s2_shift;
  assign shifted_q = s2_v_q >>> s2_shift;
  assign wide = (s2_op == OP_Y) || (s2_op == OP_Z);

  logic [SLOTS-1:0]   s3_a;
  logic [SLOTS-1:0]   s3_y;
  logic [10:0]        s3_col;
  logic [3:0]         s3_buf;
  logic [59:0]        s3_data;
  logic signed [59:0] acc_i_q;
  logic signed [59:0] acc_q_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      s3_a[s] <= s2_active && (s2_op <= OP_Z) && !wide && (s2_slot == 2'(s));
      s3_y[s] <= s2_active && (s2_op <= OP_Z) && wide && (s2_slot == 2'(s));
    end
    for (int c = 0; c < 11; c++) begin
      s3_col[c] <= (s2_idx == 4'(c));
    end
    for (int b = 0; b < 4; b++) begin
      s3_buf[b] <= s2_cb && (s2_idx[1:0] == 2'(b));
    end
    s3_data <= {saturate(shifted_i, wide), saturate(shifted_q, wide)};
  end

  // accumulator for back substitution and estimates, the sign is already in the tree
  logic signed [59:0] acc_base_i;
  logic signed [59:0] acc_base_q;
  assign acc_base_i = s2_first ? '0 : acc_i_q;
  assign acc_base_q = s2_first ? '0 : acc_q_q;

  always_ff @(posedge clk) begin
    if ((s2_op == OP_B) || (s2_op == OP_E)) begin
      acc_i_q <= s2_active ? acc_base_i + 60'(s2_v_i) : acc_base_i;
      acc_q_q <= s2_active ? acc_base_q + 60'(s2_v_q) : acc_base_q;
    end
  end

  assign acc_i = acc_i_q;
  assign acc_q = acc_q_q;

  assign wr_a = s3_a;
  assign wr_y = s3_y;
  assign wr_col = s3_col;
  assign wr_buf = s3_buf;
  assign wr_data = s3_data;

endmodule
