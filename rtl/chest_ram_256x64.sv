module chest_ram_256x64 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // the macro is not scanned, so it is kept idle in test
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce & !scan_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
