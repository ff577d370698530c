module chest_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4,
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

  // own estimate operands
  input  logic        est_active,
  input  logic [33:0] est_lag,
  input  logic [1:0]  est_sym,

  // own rows, read in the issue cycle
  input  logic [47:0] m_data,
  input  logic [59:0] t_data,
  input  logic [21:0] x_data,

  // write back into own rows
  output logic        wr_en,
  output logic        wr_cb,
  output logic [1:0]  wr_slot,
  output logic        wr_kind,
  output logic [3:0]  wr_idx,
  output logic [59:0] wr_data,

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

  function automatic logic [23:0] sat24(input logic [59:0] v);
    if (!v[59] && (v[58:23] != '0)) begin
      return 24'h7fffff;
    end else if (v[59] && (v[58:23] != '1)) begin
      return 24'h800000;
    end else begin
      return v[23:0];
    end
  endfunction

  function automatic logic [29:0] sat30(input logic [59:0] v);
    if (!v[59] && (v[58:29] != '0)) begin
      return 30'h1fffffff;
    end else if (v[59] && (v[58:29] != '1)) begin
      return 30'h20000000;
    end else begin
      return v[29:0];
    end
  endfunction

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
  logic signed [31:0] a_i;
  logic signed [31:0] a_q;
  logic signed [23:0] b_i;
  logic signed [23:0] b_q;
  logic signed [29:0] bc_i;
  logic signed [29:0] bc_q;
  logic signed [29:0] t_i;
  logic signed [29:0] t_q;
  logic signed [31:0] u_i;
  logic signed [31:0] u_q;

  assign bc_i = issue_bc[59:30];
  assign bc_q = issue_bc[29:0];
  assign t_i = t_data[59:30];
  assign t_q = t_data[29:0];

  // rotation of w by the conjugate pilot symbol, 32 bits because -wi - wq reaches 2^30
  always_comb begin
    logic signed [31:0] wi;
    logic signed [31:0] wq;
    wi = 32'(bc_i);
    wq = 32'(bc_q);
    case (est_sym)
      2'b00: begin
        u_i = wi + wq;
        u_q = wq - wi;
      end
      2'b01: begin
        u_i = wq - wi;
        u_q = -wq - wi;
      end
      2'b10: begin
        u_i = wi - wq;
        u_q = wq + wi;
      end
      default: begin
        u_i = -wi - wq;
        u_q = wi - wq;
      end
    endcase
  end

  always_comb begin
    a_i = '0;
    a_q = '0;
    b_i = '0;
    b_q = '0;
    case (issue_op)
      OP_L: begin
        a_i = 32'($signed(m_data[47:24]));
        a_q = 32'($signed(m_data[23:0]));
        b_i = 24'(issue_xp[21:5]);
      end
      OP_G: begin
        a_i = 32'($signed(issue_bc[47:24]));
        a_q = 32'($signed(issue_bc[23:0]));
        b_i = m_data[47:24];
        b_q = m_data[23:0];
      end
      OP_Y: begin
        a_i = 32'(bc_i);
        a_q = 32'(bc_q);
        b_i = m_data[47:24];
        b_q = m_data[23:0];
      end
      OP_Z: begin
        a_i = 32'(t_i);
        a_q = 32'(t_q);
        b_i = 24'(x_data[21:5]);
      end
      OP_B: begin
        a_i = 32'(t_i);
        a_q = 32'(t_q);
        b_i = m_data[47:24];
        b_q = m_data[23:0];
      end
      default: begin
        a_i = u_i;
        a_q = u_q;
        b_i = 24'($signed(est_lag[33:17]));
        b_q = 24'($signed(est_lag[16:0]));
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
  logic signed [31:0] s0_a_i;
  logic signed [31:0] s0_a_q;
  logic signed [23:0] s0_b_i;
  logic signed [23:0] s0_b_q;
  logic signed [29:0] s0_t_i;
  logic signed [29:0] s0_t_q;

  always_ff @(posedge clk) begin
    s0_active <= active;
    s0_op <= issue_op;
    s0_first <= issue_first;
    s0_cb <= issue_cb;
    s0_slot <= issue_slot;
    s0_idx <= (issue_op == OP_L) ? issue_mcol : issue_tidx;
    s0_shift <= (issue_op == OP_Z) ? x_data[4:0] : issue_xp[4:0];
    s0_a_i <= a_i;
    s0_a_q <= a_q;
    s0_b_i <= b_i;
    s0_b_q <= b_q;
    s0_t_i <= t_i;
    s0_t_q <= t_q;
  end

  // half products on the split of operand a
  logic               s1_active;
  logic [2:0]         s1_op;
  logic               s1_first;
  logic               s1_cb;
  logic [1:0]         s1_slot;
  logic [3:0]         s1_idx;
  logic [4:0]         s1_shift;
  logic signed [29:0] s1_t_i;
  logic signed [29:0] s1_t_q;
  logic signed [40:0] high_ii;
  logic signed [40:0] high_qq;
  logic signed [40:0] high_iq;
  logic signed [40:0] high_qi;
  logic signed [39:0] low_ii;
  logic signed [39:0] low_qq;
  logic signed [39:0] low_iq;
  logic signed [39:0] low_qi;

  logic signed [16:0] ah_i;
  logic signed [16:0] ah_q;
  logic signed [15:0] al_i;
  logic signed [15:0] al_q;
  assign ah_i = s0_a_i[31:15];
  assign ah_q = s0_a_q[31:15];
  assign al_i = {1'b0, s0_a_i[14:0]};
  assign al_q = {1'b0, s0_a_q[14:0]};

  always_ff @(posedge clk) begin
    s1_active <= s0_active;
    s1_op <= s0_op;
    s1_first <= s0_first;
    s1_cb <= s0_cb;
    s1_slot <= s0_slot;
    s1_idx <= s0_idx;
    s1_shift <= s0_shift;
    s1_t_i <= s0_t_i;
    s1_t_q <= s0_t_q;
    high_ii <= ah_i * s0_b_i;
    high_qq <= ah_q * s0_b_q;
    high_iq <= ah_i * s0_b_q;
    high_qi <= ah_q * s0_b_i;
    low_ii <= al_i * s0_b_i;
    low_qq <= al_q * s0_b_q;
    low_iq <= al_i * s0_b_q;
    low_qi <= al_q * s0_b_i;
  end

  // complex combine
  logic signed [56:0] prod_ii;
  logic signed [56:0] prod_qq;
  logic signed [56:0] prod_iq;
  logic signed [56:0] prod_qi;
  assign prod_ii = (57'(high_ii) <<< 15) + 57'(low_ii);
  assign prod_qq = (57'(high_qq) <<< 15) + 57'(low_qq);
  assign prod_iq = (57'(high_iq) <<< 15) + 57'(low_iq);
  assign prod_qi = (57'(high_qi) <<< 15) + 57'(low_qi);

  logic               s2_active;
  logic [2:0]         s2_op;
  logic               s2_first;
  logic               s2_cb;
  logic [1:0]         s2_slot;
  logic [3:0]         s2_idx;
  logic [4:0]         s2_shift;
  logic signed [29:0] s2_t_i;
  logic signed [29:0] s2_t_q;
  logic signed [56:0] s2_p_i;
  logic signed [56:0] s2_p_q;

  always_ff @(posedge clk) begin
    s2_active <= s1_active;
    s2_op <= s1_op;
    s2_first <= s1_first;
    s2_cb <= s1_cb;
    s2_slot <= s1_slot;
    s2_idx <= s1_idx;
    s2_shift <= s1_shift;
    s2_t_i <= s1_t_i;
    s2_t_q <= s1_t_q;
    case (s1_op)
      OP_G: begin
        s2_p_i <= prod_ii + prod_qq;
        s2_p_q <= prod_iq - prod_qi;
      end
      OP_B: begin
        s2_p_i <= prod_ii + prod_qq;
        s2_p_q <= prod_qi - prod_iq;
      end
      default: begin
        s2_p_i <= prod_ii - prod_qq;
        s2_p_q <= prod_iq + prod_qi;
      end
    endcase
  end

  // shift, subtract or accumulate
  logic signed [59:0] scaled_i;
  logic signed [59:0] scaled_q;
  assign scaled_i = (s2_op == OP_Z) ? (60'(s2_p_i) <<< 2) : 60'(s2_p_i);
  assign scaled_q = (s2_op == OP_Z) ? (60'(s2_p_q) <<< 2) : 60'(s2_p_q);

  function automatic logic round_bit(input logic [59:0] v, input logic [4:0] s);
    if (s == 5'd0) begin
      return 1'b0;
    end else begin
      return v[6'(s) - 6'd1];
    end
  endfunction

  function automatic logic [59:0] subtract_rounded(input logic signed [29:0] t, input logic signed [56:0] v);
    logic signed [59:0] high;
    high = 60'(v >>> 16);
    return 60'(t) + ~high + 60'(!v[15]);
  endfunction

  logic               s3_active;
  logic [2:0]         s3_op;
  logic               s3_cb;
  logic [1:0]         s3_slot;
  logic [3:0]         s3_idx;
  logic [59:0]        s3_r_i;
  logic [59:0]        s3_r_q;
  logic               s3_rb_i;
  logic               s3_rb_q;
  logic signed [59:0] acc_i_q;
  logic signed [59:0] acc_q_q;

  always_ff @(posedge clk) begin
    s3_active <= s2_active;
    s3_op <= s2_op;
    s3_cb <= s2_cb;
    s3_slot <= s2_slot;
    s3_idx <= s2_idx;
    if ((s2_op == OP_G) || (s2_op == OP_Y)) begin
      s3_r_i <= subtract_rounded(s2_t_i, s2_p_i);
      s3_r_q <= subtract_rounded(s2_t_q, s2_p_q);
    end else begin
      s3_r_i <= 60'(scaled_i >>> s2_shift);
      s3_r_q <= 60'(scaled_q >>> s2_shift);
    end
    s3_rb_i <= ((s2_op == OP_L) || (s2_op == OP_Z)) && round_bit(scaled_i, s2_shift);
    s3_rb_q <= ((s2_op == OP_L) || (s2_op == OP_Z)) && round_bit(scaled_q, s2_shift);
  end

  // accumulator for back substitution and estimates
  logic signed [59:0] acc_base_i;
  logic signed [59:0] acc_base_q;
  assign acc_base_i = s2_first ? '0 : acc_i_q;
  assign acc_base_q = s2_first ? '0 : acc_q_q;

  always_ff @(posedge clk) begin
    if (s2_op == OP_B) begin
      acc_i_q <= s2_active ? acc_base_i - 60'(s2_p_i) : acc_base_i;
      acc_q_q <= s2_active ? acc_base_q - 60'(s2_p_q) : acc_base_q;
    end else if (s2_op == OP_E) begin
      acc_i_q <= s2_active ? acc_base_i + 60'(s2_p_i) : acc_base_i;
      acc_q_q <= s2_active ? acc_base_q + 60'(s2_p_q) : acc_base_q;
    end
  end

  assign acc_i = acc_i_q;
  assign acc_q = acc_q_q;

  // round and saturate into the write port
  logic [59:0] sum_i;
  logic [59:0] sum_q;
  assign sum_i = s3_r_i + 60'(s3_rb_i);
  assign sum_q = s3_r_q + 60'(s3_rb_q);

  always_comb begin
    wr_en = s3_active && (s3_op <= OP_Z);
    wr_cb = s3_cb;
    wr_slot = s3_slot;
    wr_kind = (s3_op == OP_Y) || (s3_op == OP_Z);
    wr_idx = s3_idx;
    if (wr_kind) begin
      wr_data = {sat30(sum_i), sat30(sum_q)};
    end else begin
      wr_data = {6'b0, sat24(sum_i), 6'b0, sat24(sum_q)};
    end
  end

endmodule
