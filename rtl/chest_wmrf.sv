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

  // lane reads, one slot for all lanes, one-hot: column c of slot s, then for t
  // the antennas of Y, Z and W above the 11 columns
  input  logic [SLOTS-1:0]        rd_slot,
  input  logic [SLOTS-1:0][10:0]  rd_m,
  input  logic [SLOTS-1:0][14:0]  rd_t,
  output logic [LANES-1:0][47:0]  m_data,
  output logic [LANES-1:0][59:0]  t_data,
  output logic [LANES-1:0][21:0]  x_data,

  // lane writes, one-hot as the lanes register them
  input  logic [LANES-1:0][SLOTS-1:0] wr_a,
  input  logic [LANES-1:0][SLOTS-1:0] wr_y,
  input  logic [LANES-1:0][10:0]  wr_col,
  input  logic [LANES-1:0][3:0]   wr_buf,
  input  logic [LANES-1:0][59:0]  wr_data,

  // back substitution result
  input  logic                    w_we,
  input  logic [3:0]              w_row,
  input  logic [1:0]              w_ant,
  input  logic [59:0]             w_data,

  // broadcast read of Y, Z or W
  input  logic [11:0][3:0]        g_sel,
  output logic [59:0]             g_data,

  // diagonal; a walk write with d_wlow set stands for -2^23, which the reads apply,
  // so that the saturation select stays off the write path
  input  logic                    d_we,
  input  logic [3:0]              d_wrow,
  input  logic                    d_wlow,
  input  logic [23:0]             d_wdata,
  input  logic [3:0]              d_rrow,
  output logic [23:0]             d_rdata,
  output logic [23:0]             d0_data,

  // reciprocals, X above p
  input  logic                    x_we,
  input  logic [3:0]              x_wrow,
  input  logic [21:0]             x_wdata,
  input  logic [11:0]             x_rsel,
  output logic [21:0]             x_rdata,
  input  logic [3:0]              x_walk_row,
  output logic [21:0]             x_walk_data,

  // column buffers, column c in buffer c mod 4, read one-hot by buffer and row
  input  logic [3:0][11:0]        cb_walk_sel,
  output logic [47:0]             cb_walk_data,
  input  logic [3:0][11:0]        cb_next_sel,
  output logic [47:0]             cb_next_data,
  input  logic [3:0][11:0]        cb_bulk_sel,
  output logic [47:0]             cb_bulk_data
);

  // every entry is stored inverted: the kit's scan flop has only QN, so the read
  // multiplexers then take the value without an inverter on each flop
  logic [47:0] a_q [12][11];
  logic [24:0] diag_q [12];
  logic [59:0] yzw_q [12][4];
  logic [21:0] x_q [12];
  logic [47:0] cb_q [4][12];

  // write data shared by the rows of each lane; each entry's gate alone picks the source,
  // because R is loaded only while stage 2 leaves the matrix free, lane writes of Y and Z
  // end before the first reduction result, and Y is loaded only at the take
  logic [LANES-1:0][47:0] lane_entry;
  logic [LANES-1:0][59:0] lane_yzw;
  logic [24:0]            diag_entry;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] = ~(r_we ? r_data : {wr_data[l][53:30], wr_data[l][23:0]});
      lane_yzw[l] = w_we ? w_data : wr_data[l];
    end
  end

  assign diag_entry = ~(r_we ? {1'b0, r_data[47:24]} : {d_wlow, d_wdata});

  // assertions wait for the first reset, because every register holds an arbitrary
  // value before it; the flag has no load in synthesis
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      write_sources: assert (!(r_we && ((|wr_a) || d_we)) && !(w_we && (|wr_y))
                             && !(y_load && (w_we || (|wr_y))));
    end
  end

  // matrix rows and diagonal; every entry has a clock gate of its own, so that its
  // flops take one of their sources and need no hold path
  for (genvar i = 0; i < 12; i++) begin : g_row_a
    localparam int LANE = (i + PAD) % LANES;
    localparam int SLOT = (i + PAD) / LANES;

    logic lane_a;
    logic lane_y;
    logic r_row_hit;
    logic w_row_hit;

    assign lane_a = wr_a[LANE][SLOT];
    assign lane_y = wr_y[LANE][SLOT];
    assign r_row_hit = r_we && (r_row == 4'(i));
    assign w_row_hit = w_we && (w_row == 4'(i));

    // entries below the diagonal
    for (genvar c = 0; c < 11; c++) begin : g_entry
      if (c < i) begin : g_used
        logic        from_lane;
        logic        from_r;
        logic        entry_clk;
        logic [47:0] entry;

        assign from_lane = lane_a && wr_col[LANE][c];
        assign from_r = r_row_hit && (r_col == 4'(c));

        chest_clock_gate u_gate (
          .clk        (clk),
          .enable     (from_lane || from_r),
          .force_on   (rst),
          .test_enable(scan_mode),
          .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          entry <= lane_entry[LANE];
        end

        assign a_q[i][c] = ~entry;
      end else begin : g_unused
        assign a_q[i][c] = '0;
      end
    end

    // diagonal
    logic        from_walk;
    logic        diag_from_r;
    logic        diag_clk;
    logic [24:0] diag;

    assign from_walk = d_we && (d_wrow == 4'(i));
    assign diag_from_r = r_row_hit && (r_col == 4'(i));

    chest_clock_gate u_diag_gate (
      .clk        (clk),
      .enable     (from_walk || diag_from_r),
      .force_on   (rst),
      .test_enable(scan_mode),
      .gated_clk  (diag_clk)
    );

    always_ff @(posedge diag_clk) begin
      diag <= diag_entry;
    end

    assign diag_q[i] = ~diag;

    // Y, then Z and W, of each antenna
    for (genvar a = 0; a < 4; a++) begin : g_yzw
      logic        from_lane;
      logic        from_sum;
      logic        yzw_clk;
      logic [59:0] yzw;

      assign from_lane = lane_y && wr_col[LANE][a];
      assign from_sum = w_row_hit && (w_ant == 2'(a));

      chest_clock_gate u_gate (
        .clk        (clk),
        .enable     (from_lane || from_sum || y_load),
        .force_on   (rst),
        .test_enable(scan_mode),
        .gated_clk  (yzw_clk)
      );

      always_ff @(posedge yzw_clk) begin
        yzw <= ~(y_load ? {{10{y_data[32 * (4 * i + a) + 31]}}, y_data[32 * (4 * i + a) + 16 +: 16], 4'b0,
                           {10{y_data[32 * (4 * i + a) + 15]}}, y_data[32 * (4 * i + a) +: 16], 4'b0}
                        : lane_yzw[LANE]);
      end

      assign yzw_q[i][a] = ~yzw;
    end

    // reciprocal
    logic x_clk;
    logic [21:0] x_entry;

    chest_clock_gate u_x_gate (
      .clk        (clk),
      .enable     (x_we && (x_wrow == 4'(i))),
      .force_on   (rst),
      .test_enable(scan_mode),
      .gated_clk  (x_clk)
    );

    always_ff @(posedge x_clk) begin
      x_entry <= ~x_wdata;
    end

    assign x_q[i] = ~x_entry;
  end

  // column buffers, written by the first update of each step; buffer b holds columns
  // b, b + 4 and b + 8, so its rows up to b stay empty
  for (genvar b = 0; b < 4; b++) begin : g_cb
    for (genvar i = 0; i < 12; i++) begin : g_row
      if (i > b) begin : g_used
        localparam int LANE = (i + PAD) % LANES;
        localparam int SLOT = (i + PAD) / LANES;

        logic        from_lane;
        logic        from_r;
        logic        cb_clk;
        logic [47:0] buffer;

        assign from_lane = wr_a[LANE][SLOT] && wr_buf[LANE][b];
        assign from_r = (b == 0) && r_we && (r_col == 4'd0) && (r_row == 4'(i));

        chest_clock_gate u_gate (
          .clk        (clk),
          .enable     (from_lane || from_r),
          .force_on   (rst),
          .test_enable(scan_mode),
          .gated_clk  (cb_clk)
        );

        always_ff @(posedge cb_clk) begin
          buffer <= lane_entry[LANE];
        end

        assign cb_q[b][i] = ~buffer;
      end else begin : g_unused
        assign cb_q[b][i] = '0;
      end
    end
  end

  // lane read ports
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      m_data[l] = '0;
      t_data[l] = '0;
      x_data[l] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if ((s * LANES + l - PAD >= 0) && (s * LANES + l - PAD < 12)) begin
          for (int c = 0; c < s * LANES + l - PAD; c++) begin
            m_data[l] = m_data[l] | ({48{rd_m[s][c]}} & a_q[s * LANES + l - PAD][c]);
          end
          // only G reads A here, from column 1 up, and it extends the signs itself
          for (int c = 1; c < s * LANES + l - PAD; c++) begin
            t_data[l] = t_data[l] | ({60{rd_t[s][c]}}
                                     & {6'b0, a_q[s * LANES + l - PAD][c][47:24],
                                        6'b0, a_q[s * LANES + l - PAD][c][23:0]});
          end
          for (int a = 0; a < 4; a++) begin
            t_data[l] = t_data[l] | ({60{rd_t[s][11 + a]}} & yzw_q[s * LANES + l - PAD][a]);
          end
          x_data[l] = x_data[l] | ({22{rd_slot[s]}} & x_q[s * LANES + l - PAD]);
        end
      end
    end
  end

  // shared reads
  always_comb begin
    g_data = '0;
    for (int i = 0; i < 12; i++) begin
      for (int a = 0; a < 4; a++) begin
        g_data = g_data | ({60{g_sel[i][a]}} & yzw_q[i][a]);
      end
    end
  end

  // buffer rows that a stream can name for column c: the walk rows c + 1 to 11, the pivot
  // stream rows c + 1 and c + 2 up to row 10, the bulk stream rows c + 3 to 10
  localparam int WALK = 0;
  localparam int PIVOT = 1;
  localparam int BULK = 2;

  function automatic logic buffer_reads(input int stream, input int b, input int i);
    logic result;
    result = 1'b0;
    for (int c = b; c <= 10; c += 4) begin
      case (stream)
        WALK: result = result || (i > c);
        PIVOT: result = result || (((i == c + 1) || (i == c + 2)) && (i <= 10));
        default: result = result || ((i >= c + 3) && (i <= 10));
      endcase
    end
    return result;
  endfunction

  function automatic logic [47:0] buffer_read(input int stream, input logic [3:0][11:0] select,
                                              input logic [47:0] entries [4][12]);
    logic [47:0] data;
    data = '0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 12; i++) begin
        if (buffer_reads(stream, b, i)) begin
          data = data | ({48{select[b][i]}} & entries[b][i]);
        end
      end
    end
    return data;
  endfunction

  always_comb begin
    x_rdata = '0;
    for (int i = 0; i < 12; i++) begin
      x_rdata = x_rdata | ({22{x_rsel[i]}} & x_q[i]);
    end
  end

  assign cb_walk_data = buffer_read(WALK, cb_walk_sel, cb_q);
  assign cb_next_data = buffer_read(PIVOT, cb_next_sel, cb_q);
  assign cb_bulk_data = buffer_read(BULK, cb_bulk_sel, cb_q);

  function automatic logic [23:0] diag_value(input logic [24:0] entry);
    return entry[24] ? 24'h800000 : entry[23:0];
  endfunction

  assign d_rdata = diag_value(diag_q[d_rrow]);
  assign d0_data = diag_value(diag_q[0]);
  assign x_walk_data = x_q[x_walk_row];

endmodule
