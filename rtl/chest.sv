module chest
  import chest_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic         pilot_last,
  input  logic [7:0]   pilot_window,
  input  logic [127:0] pilot_data,

  input  logic         sym_valid,
  output logic         sym_ready,
  input  logic         sym_last,
  input  logic [7:0]   sym_window,
  input  logic [7:0]   sym_data,

  output logic         est_valid,
  input  logic         est_ready,
  output logic         est_last,
  output logic [7:0]   est_window,
  output logic [127:0] est_data,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst;
  logic fabric_rst;

  chest_rst_sync #(
    .CYCLES (16)
  ) u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  chest_rst_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst       (fabric_rst)
  );

  // ahb slave
  cfg_t        committed;
  logic        commit;
  sticky_t     clear_request;
  logic        ram_request;
  logic [1:0]  ram_select;
  logic [7:0]  ram_word;
  logic        ram_write;
  logic [63:0] ram_wdata;
  logic        ram_done;
  logic        ram_error;
  logic [63:0] ram_rdata;
  logic        core_ready;
  logic        cfg_busy;
  logic        cfg_pending;
  sticky_t     sticky_status;
  logic        status_valid;

  chest_ahb u_ahb (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .scan_mode     (scan_mode),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hreadyout     (ahb_hreadyout),
    .hrdata        (ahb_hrdata),
    .hresp         (ahb_hresp),
    .committed     (committed),
    .commit        (commit),
    .clear_request (clear_request),
    .ram_request   (ram_request),
    .ram_select    (ram_select),
    .ram_word      (ram_word),
    .ram_write     (ram_write),
    .ram_wdata     (ram_wdata),
    .ram_done      (ram_done),
    .ram_error     (ram_error),
    .ram_rdata     (ram_rdata),
    .core_ready    (core_ready),
    .cfg_busy      (cfg_busy),
    .cfg_pending   (cfg_pending),
    .sticky_status (sticky_status),
    .status_valid  (status_valid)
  );

  // crossings
  cfg_t         cfg;
  logic         cfg_valid;
  logic         cfg_new;
  sticky_t      sticky_clear;
  sticky_t      ingest_sticky;
  sticky_t      seq_sticky;
  logic         ingest_stale;
  logic         seq_stale;
  logic         interp_stale;
  logic         out_stale;
  logic [3:0]   bus_take;
  logic         bus_write;
  logic [7:0]   bus_addr;
  logic [63:0]  bus_wdata;
  logic [3:0]   bus_done;
  logic [63:0]  prof_rdata0;
  logic [63:0]  prof_rdata1;
  logic [63:0]  wgt_rdata0;
  logic [63:0]  wgt_rdata1;

  chest_cdc u_cdc (
    .scan_mode     (scan_mode),
    .fabric_clk    (fabric_clk),
    .fabric_rst    (fabric_rst),
    .committed     (committed),
    .commit        (commit),
    .clear_request (clear_request),
    .ram_request   (ram_request),
    .ram_select    (ram_select),
    .ram_word      (ram_word),
    .ram_write     (ram_write),
    .ram_wdata     (ram_wdata),
    .ram_done      (ram_done),
    .ram_error     (ram_error),
    .ram_rdata     (ram_rdata),
    .core_ready    (core_ready),
    .cfg_busy      (cfg_busy),
    .cfg_pending   (cfg_pending),
    .sticky_status (sticky_status),
    .status_valid  (status_valid),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .cfg           (cfg),
    .cfg_valid     (cfg_valid),
    .cfg_new       (cfg_new),
    .sticky_clear  (sticky_clear),
    .sticky        (ingest_sticky | seq_sticky),
    .stale_busy    (ingest_stale | seq_stale | interp_stale | out_stale),
    .bus_take      (bus_take),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     ({wgt_rdata1, wgt_rdata0, prof_rdata1, prof_rdata0})
  );

  // stage 1
  logic          prof_ce;
  logic [7:0]    prof_addr0;
  logic [7:0]    prof_addr1;
  logic          r_free;
  logic          r_we;
  logic [3:0]    r_row;
  logic [3:0]    r_col;
  logic [47:0]   r_data;
  logic          s1_ready;
  rec_t          s1_rec;
  logic [95:0]   s1_sym;
  logic [1535:0] s1_lags;
  logic [1535:0] s1_y;
  logic          s2_take;
  logic          admit;

  chest_ingest u_ingest (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_mode    (scan_mode),
    .pilot_valid  (pilot_valid),
    .pilot_ready  (pilot_ready),
    .pilot_last   (pilot_last),
    .pilot_window (pilot_window),
    .pilot_data   (pilot_data),
    .sym_valid    (sym_valid),
    .sym_ready    (sym_ready),
    .sym_last     (sym_last),
    .sym_window   (sym_window),
    .sym_data     (sym_data),
    .cfg          (cfg),
    .cfg_valid    (cfg_valid),
    .cfg_new      (cfg_new),
    .sticky_clear (sticky_clear),
    .sticky       (ingest_sticky),
    .stale_busy   (ingest_stale),
    .prof_ce      (prof_ce),
    .prof_addr0   (prof_addr0),
    .prof_addr1   (prof_addr1),
    .prof_rdata0  (prof_rdata0),
    .prof_rdata1  (prof_rdata1),
    .r_free       (r_free),
    .r_we         (r_we),
    .r_row        (r_row),
    .r_col        (r_col),
    .r_data       (r_data),
    .s1_ready     (s1_ready),
    .s1_rec       (s1_rec),
    .s1_sym       (s1_sym),
    .s1_lags      (s1_lags),
    .s1_y         (s1_y),
    .s2_take      (s2_take),
    .admit        (admit)
  );

  // stage 2
  logic         seq_reset_q;
  logic         est_we;
  logic         est_bank;
  logic [5:0]   est_addr;
  logic [255:0] est_wdata;
  logic         s3_push;
  rec_t         s3_rec;
  logic         s3_release;

  // the reset copy of stage 2 is made here, one cycle behind the synchronizer like every other unit's
  always_ff @(posedge core_clk) begin
    seq_reset_q <= core_rst;
  end

  chest_seq u_seq (
    .clk          (core_clk),
    .rst          (seq_reset_q),
    .scan_mode    (scan_mode),
    .cfg_new      (cfg_new),
    .sticky_clear (sticky_clear),
    .sticky       (seq_sticky),
    .stale_busy   (seq_stale),
    .r_free       (r_free),
    .r_we         (r_we),
    .r_row        (r_row),
    .r_col        (r_col),
    .r_data       (r_data),
    .s1_ready     (s1_ready),
    .s1_rec       (s1_rec),
    .s1_sym       (s1_sym),
    .s1_lags      (s1_lags),
    .s1_y         (s1_y),
    .s2_take      (s2_take),
    .admit        (admit),
    .est_we       (est_we),
    .est_bank     (est_bank),
    .est_addr     (est_addr),
    .est_wdata    (est_wdata),
    .s3_push      (s3_push),
    .s3_rec       (s3_rec),
    .s3_release   (s3_release)
  );

  // stage 3
  logic         est_re;
  logic         est_rbank;
  logic [5:0]   est_raddr;
  logic [255:0] est_rdata0;
  logic [255:0] est_rdata1;
  logic         wgt_ce;
  logic [7:0]   wgt_addr0;
  logic [7:0]   wgt_addr1;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_last;
  logic [7:0]   beat_window;
  logic [127:0] beat_data;
  logic         beat_stale;

  chest_interp u_interp (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_mode   (scan_mode),
    .cfg_new     (cfg_new),
    .stale_busy  (interp_stale),
    .beat_stale  (beat_stale),
    .s3_push     (s3_push),
    .s3_rec      (s3_rec),
    .s3_release  (s3_release),
    .est_re      (est_re),
    .est_rbank   (est_rbank),
    .est_raddr   (est_raddr),
    .est_rdata0  (est_rdata0),
    .est_rdata1  (est_rdata1),
    .wgt_ce      (wgt_ce),
    .wgt_addr0   (wgt_addr0),
    .wgt_addr1   (wgt_addr1),
    .wgt_rdata0  (wgt_rdata0),
    .wgt_rdata1  (wgt_rdata1),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_last   (beat_last),
    .beat_window (beat_window),
    .beat_data   (beat_data)
  );

  chest_out u_out (
    .clk         (core_clk),
    .rst         (core_rst),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_last   (beat_last),
    .beat_window (beat_window),
    .beat_data   (beat_data),
    .beat_stale  (beat_stale),
    .cfg_new     (cfg_new),
    .stale_busy  (out_stale),
    .est_valid   (est_valid),
    .est_ready   (est_ready),
    .est_last    (est_last),
    .est_window  (est_window),
    .est_data    (est_data)
  );

  // profile and weight rams, datapath first
  logic [3:0]   ram_ce;
  logic [3:0]   ram_we;
  logic [7:0]   ram_addr [4];
  logic [63:0]  ram_wdata_bus [4];
  logic [3:0]   dp_ce;
  logic [7:0]   dp_addr [4];
  logic [63:0]  ram_rdata_bus [4];

  assign dp_ce = {wgt_ce, wgt_ce, prof_ce, prof_ce};
  assign dp_addr[0] = prof_addr0;
  assign dp_addr[1] = prof_addr1;
  assign dp_addr[2] = wgt_addr0;
  assign dp_addr[3] = wgt_addr1;
  assign prof_rdata0 = ram_rdata_bus[0];
  assign prof_rdata1 = ram_rdata_bus[1];
  assign wgt_rdata0 = ram_rdata_bus[2];
  assign wgt_rdata1 = ram_rdata_bus[3];

  for (genvar i = 0; i < 4; i++) begin : g_arb
    chest_ram_arb u_arb (
      .clk       (core_clk),
      .rst       (core_rst),
      .dp_ce     (dp_ce[i]),
      .dp_addr   (dp_addr[i]),
      .bus_take  (bus_take[i]),
      .bus_write (bus_write),
      .bus_addr  (bus_addr),
      .bus_wdata (bus_wdata),
      .bus_done  (bus_done[i]),
      .ram_ce    (ram_ce[i]),
      .ram_we    (ram_we[i]),
      .ram_addr  (ram_addr[i]),
      .ram_wdata (ram_wdata_bus[i])
    );
  end

  chest_ram_256x64 u_prof_ram0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (ram_ce[0]),
    .we        (ram_we[0]),
    .addr      (ram_addr[0]),
    .wdata     (ram_wdata_bus[0]),
    .rdata     (ram_rdata_bus[0])
  );

  chest_ram_256x64 u_prof_ram1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (ram_ce[1]),
    .we        (ram_we[1]),
    .addr      (ram_addr[1]),
    .wdata     (ram_wdata_bus[1]),
    .rdata     (ram_rdata_bus[1])
  );

  chest_ram_256x64 u_wgt_ram0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (ram_ce[2]),
    .we        (ram_we[2]),
    .addr      (ram_addr[2]),
    .wdata     (ram_wdata_bus[2]),
    .rdata     (ram_rdata_bus[2])
  );

  chest_ram_256x64 u_wgt_ram1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (ram_ce[3]),
    .we        (ram_we[3]),
    .addr      (ram_addr[3]),
    .wdata     (ram_wdata_bus[3]),
    .rdata     (ram_rdata_bus[3])
  );

  // estimate banks: the solver writes one while stage 3 reads the other
  logic est_write0;
  logic est_write1;
  logic est_read0;
  logic est_read1;

  assign est_write0 = est_we && !est_bank;
  assign est_write1 = est_we && est_bank;
  assign est_read0 = est_re && !est_rbank;
  assign est_read1 = est_re && est_rbank;

  chest_ram_64x256 u_est_ram0 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (est_write0 || est_read0),
    .we        (est_write0),
    .addr      (est_write0 ? est_addr : est_raddr),
    .wdata     (est_wdata),
    .rdata     (est_rdata0)
  );

  chest_ram_64x256 u_est_ram1 (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .ce        (est_write1 || est_read1),
    .we        (est_write1),
    .addr      (est_write1 ? est_addr : est_raddr),
    .wdata     (est_wdata),
    .rdata     (est_rdata1)
  );

  // the scan chains are stitched by the flow
  logic scan_unused;

  assign scan_unused = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
