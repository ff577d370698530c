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
  logic [32:0] mt_4;
  logic [15:0] t_4;
  logic [4:0]  p_4;
  logic [16:0] f_5;
  logic [15:0] t_5;
  logic [4:0]  p_5;
  logic [32:0] tf_6;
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

  // newton-raphson step
  always_ff @(posedge clk) begin
    mt_4 <= m_3 * t_3;
    t_4 <= t_3;
    p_4 <= p_3;
  end

  logic [17:0] e_5;
  assign e_5 = 18'(mt_4[32:16]) + 18'(mt_4[15]);

  always_ff @(posedge clk) begin
    f_5 <= 17'((18'd1 << 17) - e_5);
    t_5 <= t_4;
    p_5 <= p_4;
  end

  always_ff @(posedge clk) begin
    tf_6 <= f_5 * t_5;
    p_6 <= p_5;
  end

  // round and clamp
  logic [17:0] x_round;
  assign x_round = 18'(tf_6[32:16]) + 18'(tf_6[15]);

  always_ff @(posedge clk) begin
    x <= (x_round > 18'h10000) ? 17'h10000 : x_round[16:0];
    p <= p_6;
  end

endmodule
