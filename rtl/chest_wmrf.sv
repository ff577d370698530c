module chest_wmrf #(
  parameter int LANES = 4,
  parameter int SLOTS = 3,
  parameter int PAD = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_mode,

  // covariance load
  input  logic                    r_we,
  input  logic [3:0]              r_row,
  input  logic [3:0]              r_col,
  input  logic [47:0]             r_data,

  // pilot load, Y = 16 y
  input  logic                    y_load,
  input  logic [1535:0]           y_data,

  // lane reads, one slot for all lanes
  input  logic [1:0]              rd_slot,
  input  logic [3:0]              rd_mcol,
  input  logic                    rd_tkind,
  input  logic [3:0]              rd_tidx,
  output logic [LANES-1:0][47:0]  m_data,
  output logic [LANES-1:0][59:0]  t_data,
  output logic [LANES-1:0][21:0]  x_data,

  // lane writes
  input  logic [LANES-1:0]        wr_en,
  input  logic [LANES-1:0]        wr_cb,
  input  logic [LANES-1:0][1:0]   wr_slot,
  input  logic [LANES-1:0]        wr_kind,
  input  logic [LANES-1:0][3:0]   wr_idx,
  input  logic [LANES-1:0][59:0]  wr_data,

  // back substitution result
  input  logic                    w_we,
  input  logic [3:0]              w_row,
  input  logic [1:0]              w_ant,
  input  logic [59:0]             w_data,

  // broadcast read of Y, Z or W
  input  logic [3:0]              g_row,
  input  logic [1:0]              g_ant,
  output logic [59:0]             g_data,

  // diagonal
  input  logic                    d_we,
  input  logic [3:0]              d_wrow,
  input  logic [23:0]             d_wdata,
  input  logic [3:0]              d_rrow,
  output logic [23:0]             d_rdata,

  // reciprocals, X above p
  input  logic                    x_we,
  input  logic [3:0]              x_wrow,
  input  logic [21:0]             x_wdata,
  input  logic [3:0]              x_rrow,
  output logic [21:0]             x_rdata,
  input  logic [3:0]              x_walk_row,
  output logic [21:0]             x_walk_data,

  // column buffers, column c in buffer c mod 4
  input  logic [1:0]              cb_walk_buf,
  input  logic [3:0]              cb_walk_row,
  output logic [47:0]             cb_walk_data,
  input  logic [1:0]              cb_next_buf,
  input  logic [3:0]              cb_next_row,
  output logic [47:0]             cb_next_data,
  input  logic [1:0]              cb_bulk_buf,
  input  logic [3:0]              cb_bulk_row,
  output logic [47:0]             cb_bulk_data
);

  logic [47:0] a_q [12][11];
  logic [23:0] diag_q [12];
  logic [59:0] yzw_q [12][4];
  logic [21:0] x_q [12];
  logic [47:0] cb_q [4][12];

  // lane write data in matrix format
  logic [LANES-1:0][47:0] wr_entry;
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wr_entry[l] = {wr_data[l][53:30], wr_data[l][23:0]};
    end
  end

  // matrix rows and diagonal
  for (genvar i = 0; i < 12; i++) begin : g_row_a
    localparam int LANE = (i + PAD) % LANES;
    localparam int SLOT = (i + PAD) / LANES;

    logic lane_a;
    logic lane_y;
    logic row_enable;
    logic yzw_enable;
    logic a_clk;
    logic y_clk;

    assign lane_a = wr_en[LANE] && (wr_slot[LANE] == 2'(SLOT)) && !wr_kind[LANE];
    assign lane_y = wr_en[LANE] && (wr_slot[LANE] == 2'(SLOT)) && wr_kind[LANE];
    assign row_enable = lane_a || (r_we && (r_row == 4'(i))) || (d_we && (d_wrow == 4'(i)));
    assign yzw_enable = lane_y || y_load || (w_we && (w_row == 4'(i)));

    chest_clock_gate u_a_gate (
      .clk        (clk),
      .enable     (row_enable),
      .force_on   (rst),
      .test_enable(scan_mode),
      .gated_clk  (a_clk)
    );

    chest_clock_gate u_y_gate (
      .clk        (clk),
      .enable     (yzw_enable),
      .force_on   (rst),
      .test_enable(scan_mode),
      .gated_clk  (y_clk)
    );

    logic [47:0] entry [11];
    logic [23:0] diag;
    logic [59:0] yzw [4];

    always_ff @(posedge a_clk) begin
      for (int c = 0; c < i; c++) begin
        if (lane_a && (wr_idx[LANE] == 4'(c))) begin
          entry[c] <= wr_entry[LANE];
        end else if (r_we && (r_row == 4'(i)) && (r_col == 4'(c))) begin
          entry[c] <= r_data;
        end
      end
      if (d_we && (d_wrow == 4'(i))) begin
        diag <= d_wdata;
      end else if (r_we && (r_row == 4'(i)) && (r_col == 4'(i))) begin
        diag <= r_data[47:24];
      end
    end

    for (genvar c = 0; c < 11; c++) begin : g_entry
      if (c < i) begin : g_used
        assign a_q[i][c] = entry[c];
      end else begin : g_unused
        assign a_q[i][c] = '0;
      end
    end

    assign diag_q[i] = diag;
    assign yzw_q[i] = yzw;

    always_ff @(posedge y_clk) begin
      for (int a = 0; a < 4; a++) begin
        if (lane_y && (wr_idx[LANE][1:0] == 2'(a))) begin
          yzw[a] <= wr_data[LANE];
        end else if (w_we && (w_row == 4'(i)) && (w_ant == 2'(a))) begin
          yzw[a] <= w_data;
        end else if (y_load) begin
          yzw[a] <= {{10{y_data[32 * (4 * i + a) + 31]}}, y_data[32 * (4 * i + a) + 16 +: 16], 4'b0,
                          {10{y_data[32 * (4 * i + a) + 15]}}, y_data[32 * (4 * i + a) +: 16], 4'b0};
        end
      end
    end
  end

  // reciprocals
  logic x_clk;

  chest_clock_gate u_x_gate (
    .clk        (clk),
    .enable     (x_we),
    .force_on   (rst),
    .test_enable(scan_mode),
    .gated_clk  (x_clk)
  );

  always_ff @(posedge x_clk) begin
    if (x_we) begin
      x_q[x_wrow] <= x_wdata;
    end
  end

  // column buffers, written by the first update of each step
  for (genvar b = 0; b < 4; b++) begin : g_cb
    logic [11:0] row_we;
    logic [11:0][47:0] row_data;
    logic [47:0] buffer [12];
    logic cb_clk;

    always_comb begin
      for (int i = 0; i < 12; i++) begin
        row_we[i] = 1'b0;
        row_data[i] = r_data;
        for (int l = 0; l < LANES; l++) begin
          if (((i + PAD) % LANES == l) && wr_en[l] && wr_cb[l] && (wr_idx[l][1:0] == 2'(b))
              && (wr_slot[l] == 2'((i + PAD) / LANES))) begin
            row_we[i] = 1'b1;
            row_data[i] = wr_entry[l];
          end
        end
        if ((b == 0) && r_we && (r_col == 4'd0) && (r_row == 4'(i))) begin
          row_we[i] = 1'b1;
        end
      end
    end

    chest_clock_gate u_cb_gate (
      .clk        (clk),
      .enable     (|row_we),
      .force_on   (rst),
      .test_enable(scan_mode),
      .gated_clk  (cb_clk)
    );

    always_ff @(posedge cb_clk) begin
      for (int i = 1; i < 12; i++) begin
        if (row_we[i]) begin
          buffer[i] <= row_data[i];
        end
      end
    end

    assign cb_q[b] = buffer;
  end

  // lane read ports
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      m_data[l] = '0;
      t_data[l] = '0;
      x_data[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if ((s * LANES + l - PAD >= 0) && (s * LANES + l - PAD < 12) && (rd_slot == 2'(s))) begin
          for (int c = 0; c < s * LANES + l - PAD; c++) begin
            if (rd_mcol == 4'(c)) begin
              m_data[l] = a_q[s * LANES + l - PAD][c];
            end
            if (!rd_tkind && (rd_tidx == 4'(c))) begin
              t_data[l] = {{6{a_q[s * LANES + l - PAD][c][47]}}, a_q[s * LANES + l - PAD][c][47:24],
                           {6{a_q[s * LANES + l - PAD][c][23]}}, a_q[s * LANES + l - PAD][c][23:0]};
            end
          end
          if (rd_tkind) begin
            t_data[l] = yzw_q[s * LANES + l - PAD][rd_tidx[1:0]];
          end
          x_data[l] = x_q[s * LANES + l - PAD];
        end
      end
    end
  end

  // shared reads
  assign g_data = yzw_q[g_row][g_ant];
  assign d_rdata = diag_q[d_rrow];
  assign x_rdata = x_q[x_rrow];
  assign x_walk_data = x_q[x_walk_row];
  assign cb_walk_data = cb_q[cb_walk_buf][cb_walk_row];
  assign cb_next_data = cb_q[cb_next_buf][cb_next_row];
  assign cb_bulk_data = cb_q[cb_bulk_buf][cb_bulk_row];

endmodule
