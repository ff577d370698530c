`timescale 1ns/1ps

module chest_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic clk;
  logic rst_n;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift mode; both clocks from one tester edge, functional inputs held low
  chest u_chest (
    .core_clk      (clk),
    .fabric_clk    (clk),
    .core_rst_n    (rst_n),
    .fabric_rst_n  (rst_n),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pilot_valid   (1'b0),
    .pilot_last    (1'b0),
    .pilot_window  (8'd0),
    .pilot_data    (128'd0),
    .pilot_ready   (),
    .sym_valid     (1'b0),
    .sym_last      (1'b0),
    .sym_window    (8'd0),
    .sym_data      (8'd0),
    .sym_ready     (),
    .est_valid     (),
    .est_last      (),
    .est_window    (),
    .est_data      (),
    .est_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     ()
  );

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int cycles;
  int reset_level;
  string stimulus_file;
  string response_file;
  int response;

  // one scan_in word a cycle, applied while the clock is low; scan_out is sampled late in the
  // high phase after each rising edge
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("resets=%d", reset_level)) begin
      $display("FAIL: +stimulus, +response, +cycles and +resets are required");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("FAIL: cannot write %s", response_file);
      $fatal(1);
    end

    // the clock leaves X only after every register model waits on it
    rst_n = reset_level[0];
    #1;
    clk = 1'b0;
    #4;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #2.5;
      clk = 1'b1;
      #2.0;
      $fwrite(response, "%b\n", scan_out);
      $fflush(response);
      #0.5;
      clk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
