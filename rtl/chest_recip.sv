module chest_recip (
  input  logic        clk,
  input  logic [22:0] pivot,
  output logic [16:0] x,
  output logic [4:0]  p
);

  // seed table, round(2^24 / (257 + 2i))
  function automatic logic [127:0][15:0] seed_table();
    logic [127:0][15:0] table_value;
    for (int i = 0; i < 128; i++) begin
      table_value[i] = 16'(((1 << 25) + (257 + 2 * i)) / (2 * (257 + 2 * i)));
    end
    return table_value;
  endfunction

  localparam logic [127:0][15:0] SEED = seed_table();

  logic [22:0] pivot_1;
  logic [4:0]  p_1;
  logic [22:0] n_2;
  logic [4:0]  p_2;
  logic [15:0] t_3;
  logic [16:0] m_3;
  logic [4:0]  p_3;
  logic [15:0] t_4;
  logic [4:0]  p_4;
  logic [16:0] f_5;
  logic [15:0] t_5;
  logic [4:0]  p_5;
  logic [4:0]  p_6;

  // leading one
  logic [4:0] lead;
  always_comb begin
    lead = '0;
    for (int b = 0; b < 23; b++) begin
      if (pivot[b]) begin
        lead = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    pivot_1 <= pivot;
    p_1 <= lead;
  end

  // normalize
  always_ff @(posedge clk) begin
    n_2 <= pivot_1 << (5'd22 - p_1);
    p_2 <= p_1;
  end

  // table seed and rounded mantissa
  logic [17:0] m_round;
  assign m_round = 18'(n_2[22:6]) + 18'(n_2[5]);

  always_ff @(posedge clk) begin
    t_3 <= SEED[n_2[21:15]];
    m_3 <= m_round[17] ? 17'h1ffff : m_round[16:0];
    p_3 <= p_2;
  end

  // radix-4 booth rows of a b for an 18-bit multiplicand and a 16-bit unsigned multiplier,
  // sign extension folded into the last row; invert turns every digit around for -a b
  function automatic logic [9:0][35:0] booth_rows(input logic [17:0] a, input logic [15:0] multiplier,
                                                  input logic invert);
    logic [9:0][35:0] rows;
    logic [35:0]      constant;
    logic [17:0]      b;
    logic             carry_in;
    rows = '0;
    constant = '0;
    carry_in = 1'b0;
    b = {2'b0, multiplier};
    for (int i = 0; i < 9; i++) begin
      logic [2:0]  code;
      logic        one;
      logic        two;
      logic        minus;
      logic [18:0] magnitude;
      logic [18:0] digit_row;
      code = {b[2 * i + 1], b[2 * i], (i == 0) ? 1'b0 : b[2 * i - 1]};
      one = code[0] ^ code[1];
      two = (code == 3'b011) || (code == 3'b100);
      minus = code[2] ^ invert;
      magnitude = one ? {a[17], a} : (two ? {a, 1'b0} : '0);
      digit_row = magnitude ^ {19{minus}};
      rows[i] = 36'({~digit_row[18], digit_row[17:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = carry_in;
      end
      carry_in = minus;
      constant = constant - (36'd1 << (18 + 2 * i));
    end
    rows[9] = constant;
    rows[9][16] = carry_in;
    return rows;
  endfunction

  // carry-save reduction to two rows
  function automatic logic [1:0][35:0] reduce(input logic [10:0][35:0] rows);
    logic [10:0][35:0] level;
    int count;
    level = rows;
    count = 11;
    while (count > 2) begin
      int next;
      next = 0;
      for (int g = 0; g < count / 3; g++) begin
        logic [35:0] first;
        logic [35:0] second;
        logic [35:0] third;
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

  // newton-raphson step; f = 2^17 - rnd(M T, 16) is the floor by 2^16 of
  // 2^33 + 2^15 - 1 - M T, so the product is formed negated with that constant
  logic [1:0][35:0] mt_4;
  logic [1:0][35:0] tf_6;

  always_ff @(posedge clk) begin
    mt_4 <= reduce({36'h2_0000_7fff, booth_rows({1'b0, m_3}, t_3, 1'b1)});
    t_4 <= t_3;
    p_4 <= p_3;
  end

  logic [35:0] f_sum;
  assign f_sum = mt_4[0] + mt_4[1];

  always_ff @(posedge clk) begin
    f_5 <= f_sum[32:16];
    t_5 <= t_4;
    p_5 <= p_4;
  end

  always_ff @(posedge clk) begin
    tf_6 <= reduce({36'h8000, booth_rows({1'b0, f_5}, t_5, 1'b0)});
    p_6 <= p_5;
  end

  // round and clamp
  logic [35:0] tf_sum;
  logic [17:0] x_round;
  assign tf_sum = tf_6[0] + tf_6[1];
  assign x_round = tf_sum[33:16];

  always_ff @(posedge clk) begin
    x <= (x_round > 18'h10000) ? 17'h10000 : x_round[16:0];
    p <= p_6;
  end

endmodule
