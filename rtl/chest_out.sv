module chest_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_last,
  input  logic [7:0]   beat_window,
  input  logic [127:0] beat_data,
  input  logic         beat_stale,
  input  logic         cfg_new,
  output logic         stale_busy,
  output logic         est_valid,
  input  logic         est_ready,
  output logic         est_last,
  output logic [7:0]   est_window,
  output logic [127:0] est_data
);

  logic         take;
  logic         head_load;
  logic         spare_valid;
  logic         spare_last;
  logic [7:0]   spare_window;
  logic [127:0] spare_data;
  logic         head_stale;
  logic         spare_stale;

  // unit reset, one cycle behind the synchronizer
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // est_ready reaches only the head load; the spare entry loads from registered state
  assign take = beat_valid & beat_ready;
  assign head_load = ~est_valid | est_ready;
  assign beat_ready = ~spare_valid;

  // head entry at the pins; the port closes in the first cycle of the synchronizer's reset,
  // one cycle ahead of the unit
  always_ff @(posedge clk) begin
    if (rst | reset_q) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
      est_window <= 8'd0;
    end else if (head_load) begin
      est_valid <= spare_valid | take;
      est_last <= spare_valid ? spare_last : take & beat_last;
      est_window <= spare_valid ? spare_window : beat_window;
    end
  end

  // held inverted, so that the flops' inverted outputs drive the pins without inverters
  logic [127:0] est_inverted;

  always_ff @(posedge clk) begin
    if (head_load) begin
      est_inverted <= ~(spare_valid ? spare_data : beat_data);
    end
  end

  assign est_data = ~est_inverted;

  // spare entry
  always_ff @(posedge clk) begin
    if (reset_q) begin
      spare_valid <= 1'b0;
    end else if (spare_valid) begin
      spare_valid <= ~head_load;
    end else begin
      spare_valid <= take & ~head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready) begin
      spare_last <= beat_last;
      spare_window <= beat_window;
      spare_data <= beat_data;
    end
  end

  // stale marks, kept until the last beat of a stale window has left at the pins
  always_ff @(posedge clk) begin
    if (reset_q) begin
      head_stale <= 1'b0;
    end else if (head_load) begin
      head_stale <= (spare_valid ? spare_stale : beat_stale) | cfg_new;
    end else if (cfg_new) begin
      head_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      spare_stale <= 1'b0;
    end else if (beat_ready) begin
      spare_stale <= beat_stale | cfg_new;
    end else if (cfg_new) begin
      spare_stale <= 1'b1;
    end
  end

  assign stale_busy = (est_valid & est_last & head_stale) | (spare_valid & spare_last & spare_stale);

endmodule
