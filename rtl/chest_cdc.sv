module chest_cdc
  import chest_pkg::*;
(
  input  logic           scan_mode,

  // fabric side
  input  logic           fabric_clk,
  input  logic           fabric_rst,
  input  cfg_t           committed,
  input  logic           commit,
  input  sticky_t        clear_request,
  input  logic           ram_request,
  input  logic [1:0]     ram_select,
  input  logic [7:0]     ram_word,
  input  logic           ram_write,
  input  logic [63:0]    ram_wdata,
  output logic           ram_done,
  output logic           ram_error,
  output logic [63:0]    ram_rdata,
  output logic           core_ready,
  output logic           cfg_busy,
  output logic           cfg_pending,
  output sticky_t        sticky_status,
  output logic           status_valid,

  // core side
  input  logic           core_clk,
  input  logic           core_rst,
  output cfg_t           cfg,
  output logic           cfg_valid,
  output logic           cfg_new,
  output sticky_t        sticky_clear,
  input  sticky_t        sticky,
  input  logic           stale_busy,
  output logic [3:0]     bus_take,
  output logic           bus_write,
  output logic [7:0]     bus_addr,
  output logic [63:0]    bus_wdata,
  input  logic [3:0]     bus_done,
  input  logic [255:0]   bus_rdata
);

  typedef enum logic [1:0] {
    START,
    IDLE,
    REQUEST,
    RELEASE
  } phase_t;

  // core sources of the fabric synchronizers and of the read data
  logic        cfg_ack_q;
  logic        ram_ack_q;
  logic [63:0] bus_rdata_q;

  // core status, seen from the fabric
  logic       core_seen_ready;
  logic       core_configured;
  logic       stale_seen;
  logic [6:0] status_core;
  logic [6:0] status_fabric;

  // ready and configured reset high, so that nothing is decided on them before
  // the first sample arrives; the handshakes wait for their acknowledges anyway
  chest_sync #(
    .WIDTH       (7),
    .RESET_VALUE (7'b0_0000_11)
  ) u_status_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (status_core),
    .q   (status_fabric)
  );

  assign core_seen_ready = status_fabric[0];
  assign core_configured = status_fabric[1];
  assign sticky_status = status_fabric[5:2];
  assign stale_seen = status_fabric[6];

  // every synchronizer shows the core from the second cycle after the fabric reset; the AHB
  // slave holds its transfers until then and answers a cycle later, once the phases have followed
  logic [1:0] settle_q;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      settle_q <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign status_valid = settle_q[1];

  // fabric side of the configuration handshake
  phase_t  cfg_phase;
  logic    cfg_req_q;
  logic    cfg_ack;
  logic    cfg_dirty_q;
  sticky_t clear_pending_q;
  logic    send_cfg;
  logic    cfg_launch;
  logic    cfg_dropped;

  chest_sync #(
    .RESET_VALUE (1'b1)
  ) u_cfg_ack_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (cfg_ack_q),
    .q   (cfg_ack)
  );

  // a core that has lost its configuration asks for it again
  assign send_cfg = cfg_dirty_q || !core_configured;
  assign cfg_launch = cfg_phase == IDLE && core_seen_ready && (send_cfg || clear_pending_q != '0);
  assign cfg_dropped = cfg_phase == REQUEST && !core_seen_ready;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      cfg_phase <= START;
      cfg_req_q <= 1'b0;
    end else begin
      case (cfg_phase)
        START: begin
          if (!cfg_ack) begin
            cfg_phase <= IDLE;
          end
        end
        IDLE: begin
          if (cfg_launch) begin
            cfg_phase <= REQUEST;
            cfg_req_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_seen_ready) begin
            cfg_phase <= START;
            cfg_req_q <= 1'b0;
          end else if (cfg_ack) begin
            cfg_phase <= RELEASE;
            cfg_req_q <= 1'b0;
          end
        end
        default: begin
          if (!core_seen_ready) begin
            cfg_phase <= START;
          end else if (!cfg_ack) begin
            cfg_phase <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      cfg_dirty_q <= 1'b0;
      clear_pending_q <= '0;
    end else begin
      if (commit || cfg_dropped) begin
        cfg_dirty_q <= 1'b1;
      end else if (cfg_launch) begin
        cfg_dirty_q <= 1'b0;
      end
      clear_pending_q <= (cfg_launch ? '0 : clear_pending_q) | clear_request;
    end
  end

  // a handshake in START may still be finishing in the core, so it counts as busy
  assign core_ready = core_seen_ready;
  assign cfg_pending = send_cfg || clear_pending_q != '0 || cfg_phase == REQUEST;
  assign cfg_busy = cfg_pending || cfg_phase == START || cfg_phase == RELEASE || stale_seen;

  // held block, no reset; its gate is not forced on in reset, since that would
  // reload it while the core may still be taking it
  logic    cfg_hold_clk;
  cfg_t    cfg_hold_q;
  logic    cfg_hold_new_q;
  sticky_t cfg_hold_clear_q;

  chest_clock_gate u_cfg_hold_gate (
    .clk         (fabric_clk),
    .enable      (cfg_launch),
    .force_on    (1'b0),
    .test_enable (scan_mode),
    .gated_clk   (cfg_hold_clk)
  );

  always_ff @(posedge cfg_hold_clk) begin
    cfg_hold_q <= committed;
    cfg_hold_new_q <= send_cfg;
    cfg_hold_clear_q <= clear_pending_q;
  end

  // fabric side of the sram handshake
  phase_t ram_phase;
  logic   ram_req_q;
  logic   ram_ack;
  logic   ram_accept;

  chest_sync #(
    .RESET_VALUE (1'b1)
  ) u_ram_ack_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (ram_ack_q),
    .q   (ram_ack)
  );

  assign ram_accept = ram_phase == IDLE && ram_request && core_seen_ready;
  // the bus never waits on a core in reset
  assign ram_error = !core_seen_ready && (ram_phase == REQUEST || ram_phase == RELEASE || ram_request);
  assign ram_done = ram_phase == RELEASE && core_seen_ready && !ram_ack;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      ram_phase <= START;
      ram_req_q <= 1'b0;
    end else begin
      case (ram_phase)
        START: begin
          if (!ram_ack) begin
            ram_phase <= IDLE;
          end
        end
        IDLE: begin
          if (ram_accept) begin
            ram_phase <= REQUEST;
            ram_req_q <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_seen_ready) begin
            ram_phase <= START;
            ram_req_q <= 1'b0;
          end else if (ram_ack) begin
            ram_phase <= RELEASE;
            ram_req_q <= 1'b0;
          end
        end
        default: begin
          if (!core_seen_ready) begin
            ram_phase <= START;
          end else if (!ram_ack) begin
            ram_phase <= IDLE;
          end
        end
      endcase
    end
  end

  // held access, no reset
  logic        ram_hold_clk;
  logic [1:0]  ram_hold_select_q;
  logic [7:0]  ram_hold_word_q;
  logic        ram_hold_write_q;
  logic [63:0] ram_hold_wdata_q;

  chest_clock_gate u_ram_hold_gate (
    .clk         (fabric_clk),
    .enable      (ram_accept),
    .force_on    (1'b0),
    .test_enable (scan_mode),
    .gated_clk   (ram_hold_clk)
  );

  always_ff @(posedge ram_hold_clk) begin
    ram_hold_select_q <= ram_select;
    ram_hold_word_q <= ram_word;
    ram_hold_write_q <= ram_write;
    ram_hold_wdata_q <= ram_wdata;
  end

  // read data, taken once the core has released the access
  logic        ram_rdata_clk;
  logic [63:0] ram_rdata_q;

  chest_clock_gate u_ram_rdata_gate (
    .clk         (fabric_clk),
    .enable      (ram_done),
    .force_on    (1'b0),
    .test_enable (scan_mode),
    .gated_clk   (ram_rdata_clk)
  );

  always_ff @(posedge ram_rdata_clk) begin
    ram_rdata_q <= bus_rdata_q;
  end

  assign ram_rdata = ram_rdata_q;

  // core reset, one cycle behind the synchronizer like every core unit
  logic core_reset_q;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_rst;
  end

  // core side of the configuration handshake
  logic cfg_req;
  logic cfg_req_prev_q;
  logic cfg_take;
  logic cfg_armed_q;
  logic cfg_valid_q;
  logic cfg_new_q;
  sticky_t sticky_clear_q;

  // both request synchronizers reset high, so a request left high across a core
  // reset is never taken as new
  chest_sync #(
    .RESET_VALUE (1'b1)
  ) u_cfg_req_sync (
    .clk (core_clk),
    .rst (core_reset_q),
    .d   (cfg_req_q),
    .q   (cfg_req)
  );

  // the synchronizer still shows the old request in the first reset cycle
  assign cfg_take = cfg_req && !cfg_req_prev_q && !core_reset_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      cfg_req_prev_q <= 1'b1;
      cfg_ack_q <= 1'b1;
      cfg_armed_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_new_q <= 1'b0;
      sticky_clear_q <= '0;
    end else begin
      cfg_req_prev_q <= cfg_req;
      if (cfg_take) begin
        cfg_ack_q <= 1'b1;
      end else if (!cfg_req) begin
        cfg_ack_q <= 1'b0;
      end
      if (!cfg_req) begin
        cfg_armed_q <= 1'b1;
      end
      if (cfg_take && cfg_hold_new_q) begin
        cfg_valid_q <= 1'b1;
      end
      cfg_new_q <= cfg_take && cfg_hold_new_q;
      sticky_clear_q <= cfg_take ? cfg_hold_clear_q : '0;
    end
  end

  logic cfg_copy_clk;
  cfg_t cfg_q;

  chest_clock_gate u_cfg_copy_gate (
    .clk         (core_clk),
    .enable      (cfg_take && cfg_hold_new_q),
    .force_on    (1'b0),
    .test_enable (scan_mode),
    .gated_clk   (cfg_copy_clk)
  );

  always_ff @(posedge cfg_copy_clk) begin
    cfg_q <= cfg_hold_q;
  end

  assign cfg = cfg_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_new = cfg_new_q;
  assign sticky_clear = sticky_clear_q;

  // core side of the sram handshake
  logic ram_req;
  logic ram_req_prev_q;
  logic ram_take;
  logic ram_armed_q;
  logic ram_busy_q;
  logic bus_done_any;

  chest_sync #(
    .RESET_VALUE (1'b1)
  ) u_ram_req_sync (
    .clk (core_clk),
    .rst (core_reset_q),
    .d   (ram_req_q),
    .q   (ram_req)
  );

  assign ram_take = ram_req && !ram_req_prev_q && !core_reset_q;
  assign bus_done_any = bus_done != '0;

  // the acknowledge stays high from the take until the access is done and the
  // request has fallen, so it also tells a freshly reset fabric that the core is busy
  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      ram_req_prev_q <= 1'b1;
      ram_ack_q <= 1'b1;
      ram_armed_q <= 1'b0;
      ram_busy_q <= 1'b0;
    end else begin
      ram_req_prev_q <= ram_req;
      if (ram_take) begin
        ram_ack_q <= 1'b1;
      end else if (!ram_req && !ram_busy_q) begin
        ram_ack_q <= 1'b0;
      end
      if (!ram_req) begin
        ram_armed_q <= 1'b1;
      end
      if (ram_take) begin
        ram_busy_q <= 1'b1;
      end else if (bus_done_any) begin
        ram_busy_q <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bus_take[i] = ram_take && ram_hold_select_q == 2'(i);
    end
  end

  logic        bus_copy_clk;
  logic [1:0]  bus_select_q;
  logic        bus_write_q;
  logic [7:0]  bus_addr_q;
  logic [63:0] bus_wdata_q;

  chest_clock_gate u_bus_copy_gate (
    .clk         (core_clk),
    .enable      (ram_take),
    .force_on    (1'b0),
    .test_enable (scan_mode),
    .gated_clk   (bus_copy_clk)
  );

  always_ff @(posedge bus_copy_clk) begin
    bus_select_q <= ram_hold_select_q;
    bus_write_q <= ram_hold_write_q;
    bus_addr_q <= ram_hold_word_q;
    bus_wdata_q <= ram_hold_wdata_q;
  end

  assign bus_write = bus_write_q;
  assign bus_addr = bus_addr_q;
  assign bus_wdata = bus_wdata_q;

  logic        bus_rdata_clk;

  chest_clock_gate u_bus_rdata_gate (
    .clk         (core_clk),
    .enable      (bus_done_any),
    .force_on    (1'b0),
    .test_enable (scan_mode),
    .gated_clk   (bus_rdata_clk)
  );

  always_ff @(posedge bus_rdata_clk) begin
    bus_rdata_q <= bus_rdata[64 * bus_select_q +: 64];
  end

  // core status levels
  logic    core_ready_q;
  sticky_t sticky_q;
  logic    stale_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      core_ready_q <= 1'b0;
      sticky_q <= '0;
      stale_q <= 1'b0;
    end else begin
      core_ready_q <= cfg_armed_q && ram_armed_q;
      sticky_q <= sticky;
      stale_q <= stale_busy;
    end
  end

  assign status_core = {stale_q, sticky_q, cfg_valid_q, core_ready_q};

endmodule
