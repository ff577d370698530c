module chest_ingest
  import chest_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_mode,
  input  logic          pilot_valid,
  output logic          pilot_ready,
  input  logic          pilot_last,
  input  logic [7:0]    pilot_window,
  input  logic [127:0]  pilot_data,
  input  logic          sym_valid,
  output logic          sym_ready,
  input  logic          sym_last,
  input  logic [7:0]    sym_window,
  input  logic [7:0]    sym_data,
  input  cfg_t          cfg,
  input  logic          cfg_valid,
  input  logic          cfg_new,
  input  sticky_t       sticky_clear,
  output sticky_t       sticky,
  output logic          stale_busy,
  output logic          prof_ce,
  output logic [7:0]    prof_addr0,
  output logic [7:0]    prof_addr1,
  input  logic [63:0]   prof_rdata0,
  input  logic [63:0]   prof_rdata1,
  input  logic          r_free,
  output logic          r_we,
  output logic [3:0]    r_row,
  output logic [3:0]    r_col,
  output logic [47:0]   r_data,
  output logic          s1_ready,
  output rec_t          s1_rec,
  output logic [95:0]   s1_sym,
  output logic [1535:0] s1_lags,
  output logic [1535:0] s1_y,
  input  logic          s2_take,
  input  logic          admit
);

  typedef enum logic [1:0] {
    SYM_IDLE,
    SYM_FILL,
    SYM_SKIP,
    SYM_HELD
  } sym_state_t;

  typedef enum logic [1:0] {
    PILOT_IDLE,
    PILOT_FILL,
    PILOT_SKIP,
    PILOT_FULL
  } pilot_state_t;

  // unit reset, one cycle behind the synchronizer like every core unit
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // input registers at the stream pins
  logic         sym_in_valid;
  logic         sym_in_last;
  logic [7:0]   sym_in_window;
  logic [7:0]   sym_in_data;
  logic         pilot_in_valid;
  logic         pilot_in_offer;
  logic         pilot_in_last;
  logic [7:0]   pilot_in_window;
  logic [127:0] pilot_in_data;
  logic         pilot_in_clk;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sym_in_valid <= 1'b0;
      sym_in_last <= 1'b0;
      sym_in_window <= 8'd0;
      pilot_in_valid <= 1'b0;
      pilot_in_offer <= 1'b0;
      pilot_in_last <= 1'b0;
      pilot_in_window <= 8'd0;
    end else begin
      sym_in_valid <= sym_valid & sym_ready;
      sym_in_last <= sym_last;
      sym_in_window <= sym_window;
      pilot_in_valid <= pilot_valid & pilot_ready;
      pilot_in_offer <= pilot_valid;
      pilot_in_last <= pilot_last;
      pilot_in_window <= pilot_window;
    end
  end

  always_ff @(posedge clk) begin
    sym_in_data <= sym_data;
  end

  chest_clock_gate u_pilot_in_gate (
    .clk(clk),
    .enable(pilot_ready),
    .force_on(reset_q),
    .test_enable(scan_mode),
    .gated_clk(pilot_in_clk)
  );

  always_ff @(posedge pilot_in_clk) begin
    pilot_in_data <= pilot_data;
  end

  // symbol window framing
  sym_state_t sym_state;
  logic [3:0] sym_count;
  cfg_t       record_cfg;
  logic [7:0] record_window;
  logic       record_stale;
  logic       sym_held;
  logic       sym_first;
  logic       sym_start;
  logic       sym_late;
  logic       sym_check;
  logic       sym_error;
  logic       sym_complete;
  logic       sym_discard;
  logic       cov_start;
  logic       cov_clear;
  logic       cov_done;

  assign sym_held = (sym_state == SYM_FILL) | (sym_state == SYM_HELD);
  assign sym_error = sym_in_valid & (((sym_state == SYM_IDLE) & sym_in_last) |
                     (((sym_state == SYM_FILL) | ((sym_state == SYM_SKIP) & sym_check)) &
                      ((sym_in_window != record_window) | (sym_in_last != (sym_count == 4'd11)))));
  assign sym_complete = sym_in_valid & (sym_state == SYM_FILL) & (sym_count == 4'd11) & ~sym_error;
  // the first beat of a symbol window, also one that carries last and so ends the window there
  assign sym_first = sym_in_valid & (sym_state == SYM_IDLE);
  assign sym_start = sym_first & ~sym_in_last;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sym_state <= SYM_IDLE;
      sym_count <= 4'd0;
      sym_check <= 1'b0;
    end else begin
      case (sym_state)
        SYM_IDLE: begin
          if (sym_start) begin
            sym_state <= sym_late ? SYM_SKIP : SYM_FILL;
            sym_count <= 4'd1;
            sym_check <= 1'b1;
          end
        end
        SYM_FILL: begin
          if (sym_discard | sym_error) begin
            sym_state <= (sym_in_valid & sym_in_last) ? SYM_IDLE : SYM_SKIP;
            sym_check <= ~sym_error;
          end else if (sym_complete) begin
            sym_state <= SYM_HELD;
          end
          if (sym_in_valid) begin
            sym_count <= sym_count + 4'd1;
          end
        end
        SYM_SKIP: begin
          if (sym_in_valid & sym_in_last) begin
            sym_state <= SYM_IDLE;
          end else if (sym_error) begin
            sym_check <= 1'b0;
          end else if (sym_in_valid) begin
            sym_count <= sym_count + 4'd1;
          end
        end
        default: begin
          if (sym_discard | s2_take) begin
            sym_state <= SYM_IDLE;
          end
        end
      endcase
    end
  end

  // configuration record, taken at the first symbol beat
  always_ff @(posedge clk) begin
    if (reset_q) begin
      record_stale <= 1'b0;
    end else if ((sym_state == SYM_IDLE) & sym_in_valid) begin
      record_stale <= 1'b0;
    end else if (cfg_new) begin
      record_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((sym_state == SYM_IDLE) & sym_in_valid) begin
      record_cfg <= cfg;
      record_window <= sym_in_window;
    end
  end

  assign s1_rec.cfg = record_cfg;
  assign s1_rec.window = record_window;
  assign s1_rec.stale = record_stale;
  assign stale_busy = sym_held & record_stale;

  // symbol copy, beat 0 ends up in the low byte
  logic sym_copy_clk;

  chest_clock_gate u_sym_gate (
    .clk(clk),
    .enable(sym_in_valid & ((sym_state == SYM_IDLE) | (sym_state == SYM_FILL))),
    .force_on(reset_q),
    .test_enable(scan_mode),
    .gated_clk(sym_copy_clk)
  );

  always_ff @(posedge sym_copy_clk) begin
    s1_sym <= {sym_in_data, s1_sym[95:8]};
  end

  // symbol port; both ports close in the first cycle of the synchronizer's reset, one cycle ahead of the unit
  logic       sym_open;
  logic       sym_skip_mode;
  logic [3:0] sym_port_count;

  assign sym_open = ~sym_ready & ~sym_in_valid & ((sym_state == SYM_IDLE) | (sym_state == SYM_SKIP));

  always_ff @(posedge clk) begin
    if (rst | reset_q | ~cfg_valid) begin
      sym_ready <= 1'b0;
    end else if (sym_ready) begin
      sym_ready <= ~(sym_valid & (sym_last | (~sym_skip_mode & (sym_port_count == 4'd11))));
    end else begin
      sym_ready <= sym_open;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sym_skip_mode <= 1'b0;
      sym_port_count <= 4'd0;
    end else if (~sym_ready) begin
      sym_skip_mode <= sym_state == SYM_SKIP;
      sym_port_count <= 4'd0;
    end else if (sym_valid) begin
      sym_port_count <= sym_port_count + 4'd1;
    end
  end

  // pilot window framing and pairing by window index
  pilot_state_t pilot_state;
  logic [3:0]   pilot_count;
  logic [7:0]   pilot_index;
  logic         pilot_check;
  logic [7:0]   distance;
  logic [7:0]   lead;
  logic         pilot_held;
  logic         pilot_late;
  logic         pilot_wait;
  logic         pilot_match;
  logic         pilot_older;
  logic         pilot_resume;
  logic         pilot_error;
  logic         pilot_kill;

  // a pilot window offered with no symbol window held is taken unpaired, except in the cycle in which
  // a symbol window starts, because neither side would then see the other
  assign pilot_wait = (pilot_state == PILOT_IDLE) & ~pilot_ready & ~pilot_in_valid & pilot_in_offer & cfg_valid &
                      ~sym_error & ~sym_start;
  assign distance = record_window - pilot_in_window;
  assign pilot_match = pilot_wait & (~sym_held | (distance == 8'd0)) & admit;
  assign pilot_older = pilot_wait & sym_held & (distance != 8'd0) & ~distance[7];
  assign sym_discard = pilot_wait & sym_held & distance[7];
  assign pilot_resume = (pilot_state == PILOT_SKIP) & ~pilot_ready & ~pilot_in_valid & cfg_valid;

  // a pilot window held while no symbol window is held is unpaired, and pairs at the first beat of every symbol
  // window that starts, also one whose first beat carries last
  assign pilot_held = (pilot_state == PILOT_FILL) | (pilot_state == PILOT_FULL);
  assign lead = sym_in_window - pilot_index;
  assign sym_late = sym_first & pilot_held & lead[7];
  assign pilot_late = sym_first & pilot_held & (lead != 8'd0) & ~lead[7];

  // pilots left with nothing to pair with, after their symbol window failed framing at any beat (in the fill,
  // or at a first beat with last) or a newer one started
  assign pilot_kill = (sym_error & pilot_held & ((sym_state == SYM_FILL) | ((sym_state == SYM_IDLE) & (lead == 8'd0)))) |
                      pilot_late;
  assign pilot_error = pilot_in_valid & ((pilot_state == PILOT_FILL) | ((pilot_state == PILOT_SKIP) & pilot_check)) &
                       ((pilot_in_window != pilot_index) | (pilot_in_last != (pilot_count == 4'd11)));

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pilot_state <= PILOT_IDLE;
      pilot_count <= 4'd0;
      pilot_index <= 8'd0;
      pilot_check <= 1'b0;
    end else begin
      case (pilot_state)
        PILOT_IDLE: begin
          if (pilot_match) begin
            pilot_state <= PILOT_FILL;
            pilot_count <= 4'd0;
            pilot_index <= pilot_in_window;
          end else if (pilot_older) begin
            pilot_state <= PILOT_SKIP;
            pilot_count <= 4'd0;
            pilot_index <= pilot_in_window;
            pilot_check <= 1'b1;
          end
        end
        PILOT_FILL: begin
          if (pilot_kill | pilot_error) begin
            pilot_state <= (pilot_in_valid & pilot_in_last) ? PILOT_IDLE : PILOT_SKIP;
            pilot_check <= ~pilot_error;
          end else if (pilot_in_valid & (pilot_count == 4'd11)) begin
            pilot_state <= PILOT_FULL;
          end
          if (pilot_in_valid) begin
            pilot_count <= pilot_count + 4'd1;
          end
        end
        PILOT_SKIP: begin
          if (pilot_in_valid & pilot_in_last) begin
            pilot_state <= PILOT_IDLE;
          end else if (pilot_error) begin
            pilot_check <= 1'b0;
          end else if (pilot_in_valid) begin
            pilot_count <= pilot_count + 4'd1;
          end
        end
        default: begin
          if (pilot_kill | s2_take) begin
            pilot_state <= PILOT_IDLE;
          end
        end
      endcase
    end
  end

  // pilot port
  logic       pilot_open;
  logic       pilot_skip_mode;
  logic [3:0] pilot_port_count;

  assign pilot_open = pilot_match | pilot_older | pilot_resume;

  always_ff @(posedge clk) begin
    if (rst | reset_q | ~cfg_valid) begin
      pilot_ready <= 1'b0;
    end else if (pilot_ready) begin
      pilot_ready <= ~(pilot_valid & (pilot_last | (~pilot_skip_mode & (pilot_port_count == 4'd11))));
    end else begin
      pilot_ready <= pilot_open;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pilot_skip_mode <= 1'b0;
      pilot_port_count <= 4'd0;
    end else if (~pilot_ready) begin
      pilot_skip_mode <= pilot_older | pilot_resume;
      pilot_port_count <= 4'd0;
    end else if (pilot_valid) begin
      pilot_port_count <= pilot_port_count + 4'd1;
    end
  end

  // y buffer, one gated row per pilot RE; a row holds its pilots inverted, because the kit's
  // flops have only an inverted output, and so needs no inverter on either side
  for (genvar i = 0; i < 12; i++) begin : g_y
    logic         row_clk;
    logic [127:0] row_inverted;

    chest_clock_gate u_gate (
      .clk(clk),
      .enable(pilot_in_valid & (pilot_state == PILOT_FILL) & (pilot_count == 4'(i))),
      .force_on(reset_q),
      .test_enable(scan_mode),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_inverted <= ~pilot_in_data;
    end

    assign s1_y[128*i +: 128] = ~row_inverted;
  end

  // sticky status
  logic pilot_frame;
  logic sym_frame;
  logic window_drop;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pilot_frame <= 1'b0;
      sym_frame <= 1'b0;
      window_drop <= 1'b0;
    end else begin
      pilot_frame <= (pilot_frame & ~sticky_clear.pilot_frame) | pilot_error;
      sym_frame <= (sym_frame & ~sticky_clear.sym_frame) | sym_error;
      window_drop <= (window_drop & ~sticky_clear.window_drop) | pilot_older | sym_discard | sym_late | pilot_kill;
    end
  end

  assign sticky.window_drop = window_drop;
  assign sticky.sym_frame = sym_frame;
  assign sticky.pilot_frame = pilot_frame;
  assign sticky.pivot_clamp = 1'b0;

  // covariance, cleared in the cycle after the take or discard; no window can start in that cycle,
  // because the symbol state is then idle or skipping
  assign cov_start = sym_complete & ~sym_discard;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cov_clear <= 1'b0;
    end else begin
      cov_clear <= sym_discard | s2_take;
    end
  end

  chest_cov u_cov (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .start(cov_start),
    .clear(cov_clear),
    .cfg(record_cfg),
    .sym(s1_sym),
    .r_free(r_free),
    .prof_ce(prof_ce),
    .prof_addr0(prof_addr0),
    .prof_addr1(prof_addr1),
    .prof_rdata0(prof_rdata0),
    .prof_rdata1(prof_rdata1),
    .r_we(r_we),
    .r_row(r_row),
    .r_col(r_col),
    .r_data(r_data),
    .lags(s1_lags),
    .done(cov_done)
  );

  // stage 2 takes the window straight from this register; only a take or a reset ends a held window
  always_ff @(posedge clk) begin
    if (reset_q) begin
      s1_ready <= 1'b0;
    end else begin
      s1_ready <= (sym_state == SYM_HELD) & cov_done & (pilot_state == PILOT_FULL) & ~s2_take;
    end
  end

endmodule
