// the platform's own models keep their state in UDPs, which Verilator does not run and which update in
// the active region, so a zero-delay netlist with buffered or gated clocks races. These keep the
// platform's functions but update in the NBA region. Under a four-state simulator a clock edge from or
// to X gives X wherever the state would change, as the platform's tables do.

module asap7_flop (
  input  logic clk,
  input  logic d,
  output logic q
);

`ifdef VERILATOR
  always @(posedge clk) begin
    q <= d;
  end
`else
  logic last_clk;

  always @(clk) begin
    if (last_clk === 1'b0 && clk === 1'b1) begin
      q <= d;
    end else if ((last_clk === 1'b0 && clk !== 1'b0) || (last_clk !== 1'b1 && clk === 1'b1)) begin
      q <= q === d ? q : 1'bx;
    end
    last_clk = clk;
  end
`endif

endmodule

// transparent while clk is low
module asap7_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

`ifdef VERILATOR
  always_latch begin
    if (!clk) begin
      q = d;
    end
  end
`else
  always @(clk or d) begin
    if (clk === 1'b0) begin
      q = d;
    end else if (clk !== 1'b1 && q !== d) begin
      q = 1'bx;
    end
  end
`endif

endmodule

// scan flops, QN only
module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  asap7_flop u_flop (.clk(CLK), .d(SE ? !SI : !D), .q(QN));
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  asap7_flop u_flop (.clk(CLK), .d(SE ? !SI : !D), .q(QN));
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  asap7_flop u_flop (.clk(CLK), .d(SE ? !SI : !D), .q(QN));
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  asap7_flop u_flop (.clk(CLK), .d(SE ? !SI : !D), .q(QN));
endmodule

// plain flops of the synthesized netlist
module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  asap7_flop u_flop (.clk(CLK), .d(!D), .q(QN));
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  asap7_flop u_flop (.clk(CLK), .d(!D), .q(QN));
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  asap7_flop u_flop (.clk(CLK), .d(!D), .q(QN));
endmodule

// lockup latches
module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  asap7_latch u_latch (.clk(CLK), .d(D), .q(Q));
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  asap7_latch u_latch (.clk(CLK), .d(D), .q(Q));
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  asap7_latch u_latch (.clk(CLK), .d(D), .q(Q));
endmodule
