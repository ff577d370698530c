module chest_ram_arb (
  input  logic        clk,
  input  logic        rst,

  // datapath reads
  input  logic        dp_ce,
  input  logic [7:0]  dp_addr,

  // one access from the bus, taken from the crossing
  input  logic        bus_take,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [63:0] bus_wdata,
  output logic        bus_done,

  // macro pins
  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata
);

  logic reset_q;
  logic pending_q;
  logic grant;
  logic done_q;

  // unit reset, one cycle behind the synchronizer
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // a write taken before a core reset is finished in the first reset cycle, while the
  // datapath is being cleared, so that a taken write is never lost
  assign grant = pending_q && (reset_q ? bus_write : !dp_ce);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pending_q <= 1'b0;
    end else if (bus_take) begin
      pending_q <= 1'b1;
    end else if (grant) begin
      pending_q <= 1'b0;
    end
  end

  // read data is on the macro output in the cycle of bus_done
  always_ff @(posedge clk) begin
    if (reset_q) begin
      done_q <= 1'b0;
    end else begin
      done_q <= grant;
    end
  end

  assign bus_done = done_q;

  assign ram_ce = dp_ce | grant;
  assign ram_we = grant & bus_write;
  assign ram_addr = grant ? bus_addr : dp_addr;
  assign ram_wdata = bus_wdata;

endmodule
