module chest_ram_64x256 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // the macro is not scanned, so it is kept idle in test
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce & !scan_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
