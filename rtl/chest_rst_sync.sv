module chest_rst_sync #(
  parameter int CYCLES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  localparam int COUNT_W = CYCLES > 1 ? $clog2(CYCLES) : 1;
  localparam logic [COUNT_W-1:0] LAST = COUNT_W'(CYCLES - 1);

  logic released;
  logic [COUNT_W-1:0] count_q;
  logic rst_q;

  // the port is sampled as data, because no scan flop has an asynchronous reset
  chest_sync u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (released)
  );

  // hold the reset for CYCLES after the release is seen
  always_ff @(posedge clk) begin
    if (!released) begin
      count_q <= '0;
    end else if (count_q != LAST) begin
      count_q <= count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rst_q <= !(released && count_q == LAST);
  end

  // the tester drives the reset directly in scan mode
  assign rst = scan_mode ? !rst_n : rst_q;

endmodule
