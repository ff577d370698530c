`timescale 1ns/1ps

module chest_xprop_tb;

  // registers
  localparam logic [15:0] NOISE_VAR = 16'h0000;
  localparam logic [15:0] SLOTS = 16'h0004;
  localparam logic [15:0] PROF_SEL = 16'h0008;
  localparam logic [15:0] WGT_SEL = 16'h000C;
  localparam logic [15:0] COMMIT = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0014;
  localparam logic [15:0] SRAM_BASE = 16'h1000;
  localparam logic [31:0] CORE_READY = 32'h0000_0001;
  localparam logic [31:0] CFG_PENDING = 32'h0000_0004;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 400;

  // clocks, X until every register model waits on them
  logic core_clk;
  logic fabric_clk;

  initial begin
    #1;
    core_clk = 1'b0;
    forever begin
      #0.471;
      core_clk = 1'b1;
      #0.470;
      core_clk = 1'b0;
    end
  end

  initial begin
    #1;
    fabric_clk = 1'b0;
    #0.317;
    forever begin
      fabric_clk = 1'b1;
      #1.25;
      fabric_clk = 1'b0;
      #1.25;
    end
  end

  // idle streams, functional mode; est_ready stays low, so that a register without its reset
  // cannot be cleared through the output handshake
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic pilot_ready;
  logic sym_ready;
  logic est_valid;
  logic est_last;
  logic [7:0] est_window;
  logic [127:0] est_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [15:0] scan_out;

  chest u_chest (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .pilot_valid   (1'b0),
    .pilot_ready   (pilot_ready),
    .pilot_last    (1'b0),
    .pilot_window  (8'd0),
    .pilot_data    (128'd0),
    .sym_valid     (1'b0),
    .sym_ready     (sym_ready),
    .sym_last      (1'b0),
    .sym_window    (8'd0),
    .sym_data      (8'd0),
    .est_valid     (est_valid),
    .est_ready     (1'b0),
    .est_last      (est_last),
    .est_window    (est_window),
    .est_data      (est_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // unknown samples of each output, counted from the first release of its domain's reset
  localparam int CORE_OUTPUTS = 4;
  localparam int FABRIC_OUTPUTS = 2;
  string core_names [CORE_OUTPUTS] = '{"pilot_ready", "sym_ready", "est_valid", "est_last"};
  string fabric_names [FABRIC_OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp"};
  int core_unknown [CORE_OUTPUTS];
  real core_first_unknown [CORE_OUTPUTS];
  int fabric_unknown [FABRIC_OUTPUTS];
  real fabric_first_unknown [FABRIC_OUTPUTS];
  int core_samples = 0;
  int fabric_samples = 0;
  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int est_data_unknown = 0;
  int valid_samples = 0;
  int last_unknown_with_valid = 0;
  int scan_out_unknown = 0;
  real core_known_from [CORE_OUTPUTS];
  real fabric_known_from [FABRIC_OUTPUTS];

  initial begin
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      core_known_from[i] = -1.0;
    end
    for (int i = 0; i < FABRIC_OUTPUTS; i++) begin
      fabric_known_from[i] = -1.0;
    end
  end

  // sampled mid-cycle, after the registers have settled
  always @(negedge core_clk) begin
    logic [CORE_OUTPUTS-1:0] values;
    values = {est_last, est_valid, sym_ready, pilot_ready};
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      if (values[i] === 1'bx || values[i] === 1'bz) begin
        core_known_from[i] = -1.0;
      end else if (core_known_from[i] < 0.0) begin
        core_known_from[i] = $realtime;
      end
    end
    if (core_checked) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if (values[i] === 1'bx || values[i] === 1'bz) begin
          if (core_unknown[i] == 0) begin
            core_first_unknown[i] = $realtime;
          end
          core_unknown[i]++;
        end
      end
      if (est_valid === 1'b1) begin
        valid_samples++;
        if ($isunknown(est_last)) begin
          last_unknown_with_valid++;
        end
      end
      if ($isunknown(est_data) || $isunknown(est_window)) begin
        est_data_unknown++;
      end
      if ($isunknown(scan_out)) begin
        scan_out_unknown++;
      end
    end
  end

  always @(negedge fabric_clk) begin
    logic [FABRIC_OUTPUTS-1:0] values;
    values = {ahb_hresp, ahb_hreadyout};
    for (int i = 0; i < FABRIC_OUTPUTS; i++) begin
      if (values[i] === 1'bx || values[i] === 1'bz) begin
        fabric_known_from[i] = -1.0;
      end else if (fabric_known_from[i] < 0.0) begin
        fabric_known_from[i] = $realtime;
      end
    end
    if (fabric_checked) begin
      fabric_samples++;
      for (int i = 0; i < FABRIC_OUTPUTS; i++) begin
        if (values[i] === 1'bx || values[i] === 1'bz) begin
          if (fabric_unknown[i] == 0) begin
            fabric_first_unknown[i] = $realtime;
          end
          fabric_unknown[i]++;
        end
      end
    end
  end

  // progress for the log
  initial begin
    forever begin
      #100;
      $display("TIME %0.0f ns", $realtime);
    end
  end

  // ahb master, one transfer at a time. The bus gives the block its own hreadyout back only in its
  // data phases and is ready otherwise, as an interconnect does. Fed back at all times, as in the
  // functional bench, hready would hold the response register unknown through the fabric reset,
  // because its reset value depends on hready.
  logic own_data_phase = 1'b0;

  assign ahb_hready = own_data_phase ? ahb_hreadyout : 1'b1;

  int transfers = 0;
  int timeouts = 0;
  int errors_seen = 0;
  int unknown_reads = 0;

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // signals change 0.2 ns after a rising edge and are sampled 0.3 ns before the next
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output logic response);
    int waited = 0;
    @(posedge fabric_clk);
    #0.2;
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    #2.0;
    while (ahb_hready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge fabric_clk);
      #2.2;
      waited++;
    end

    // data phase
    @(posedge fabric_clk);
    #0.2;
    own_data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = data;
    #2.0;
    while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge fabric_clk);
      #2.2;
      waited++;
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    @(posedge fabric_clk);
    #0.2;
    own_data_phase = 1'b0;

    transfers++;
    if (waited >= WAIT_LIMIT) begin
      timeouts++;
      $display("NOTE transfer at 0x%04h timed out at %0.3f ns", address, $realtime);
    end
    if (response === 1'b1) begin
      errors_seen++;
    end
    if (!write && $isunknown(read_data)) begin
      unknown_reads++;
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, 32'd0, 3'd2, data, response);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    transfer(1'b1, address, data, 3'd2, ignored, response);
  endtask

  // resets, idle, register and sram accesses, a core reset of its own, idle
  initial begin
    logic [31:0] data;
    int polls;

    core_cycles(24);
    fabric_rst_n = 1'b1;
    fabric_checked = 1'b1;
    fabric_cycles(3);
    core_rst_n = 1'b1;
    core_checked = 1'b1;
    core_cycles(300);

    read(NOISE_VAR, data);
    read(SLOTS, data);
    read(PROF_SEL, data);
    read(WGT_SEL, data);
    read(COMMIT, data);
    read(STATUS, data);
    write(NOISE_VAR, 32'h0000_0123);
    write(SLOTS, 32'h0000_E40F);
    write(PROF_SEL, 32'h0302_0100);
    write(WGT_SEL, 32'h0000_0100);
    write(COMMIT, 32'h0000_0001);
    polls = 0;
    do begin
      read(STATUS, data);
      polls++;
    end while (data[2] !== 1'b0 && polls < 50);
    $display("NOTE configuration committed after %0d status reads, STATUS 0x%08h", polls, data);
    write(SRAM_BASE + 16'h0008, 32'h1111_2222);
    write(SRAM_BASE + 16'h000C, 32'h3333_4444);
    read(SRAM_BASE + 16'h0008, data);
    read(SRAM_BASE + 16'h000C, data);
    read(16'h0040, data);
    read(16'h0002, data);
    core_cycles(200);

    core_rst_n = 1'b0;
    core_cycles(24);
    core_rst_n = 1'b1;
    core_cycles(300);
    read(STATUS, data);
    $display("NOTE STATUS 0x%08h after the core reset", data);
    core_cycles(100);

    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      $display("OUTPUT %s samples %0d unknown %0d first_unknown_ns %0.3f known_from_ns %0.3f", core_names[i],
               core_samples, core_unknown[i], core_unknown[i] ? core_first_unknown[i] : -1.0, core_known_from[i]);
    end
    for (int i = 0; i < FABRIC_OUTPUTS; i++) begin
      $display("OUTPUT %s samples %0d unknown %0d first_unknown_ns %0.3f known_from_ns %0.3f", fabric_names[i],
               fabric_samples, fabric_unknown[i], fabric_unknown[i] ? fabric_first_unknown[i] : -1.0,
               fabric_known_from[i]);
    end
    $display("VALID samples %0d est_last_unknown %0d", valid_samples, last_unknown_with_valid);
    $display("INFO est_data_or_window_unknown %0d scan_out_unknown %0d of %0d core samples", est_data_unknown,
             scan_out_unknown, core_samples);
    $display("AHB transfers %0d errors %0d timeouts %0d unknown_reads %0d", transfers, errors_seen, timeouts,
             unknown_reads);
    $display("END at %0.3f ns", $realtime);
    $finish;
  end

endmodule
