// the other drive strengths of the kit's clock gate, for the gate-level runs of the project's own scan and
// reset checks: the clock stage sizes the gates, and every size has the function of ICGx1_ASAP7_75t_R
// (tb/models/ICGx1_ASAP7_75t_R.sv), whose model each of these instantiates

`define CHEST_ICG_SIZE(name) \
  module name (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
    ICGx1_ASAP7_75t_R u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  endmodule

`CHEST_ICG_SIZE(ICGx2_ASAP7_75t_R)
`CHEST_ICG_SIZE(ICGx2p67DC_ASAP7_75t_R)
`CHEST_ICG_SIZE(ICGx3_ASAP7_75t_R)
`CHEST_ICG_SIZE(ICGx4DC_ASAP7_75t_R)
`CHEST_ICG_SIZE(ICGx4_ASAP7_75t_R)
`CHEST_ICG_SIZE(ICGx5_ASAP7_75t_R)
`CHEST_ICG_SIZE(ICGx5p33DC_ASAP7_75t_R)
`CHEST_ICG_SIZE(ICGx6p67DC_ASAP7_75t_R)
`CHEST_ICG_SIZE(ICGx8DC_ASAP7_75t_R)

`undef CHEST_ICG_SIZE
