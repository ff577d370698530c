module chest_ahb
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,

  // ahb-lite slave
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // configuration and clear requests
  output cfg_t        committed,
  output logic        commit,
  output sticky_t     clear_request,

  // sram access
  output logic        ram_request,
  output logic [1:0]  ram_select,
  output logic [7:0]  ram_word,
  output logic        ram_write,
  output logic [63:0] ram_wdata,
  input  logic        ram_done,
  input  logic        ram_error,
  input  logic [63:0] ram_rdata,

  // status
  input  logic        core_ready,
  input  logic        cfg_busy,
  input  logic        cfg_pending,
  input  sticky_t     sticky_status,
  input  logic        status_valid
);

  typedef enum logic [1:0] {
    REGISTER,
    HOLD,
    MEMORY,
    INVALID
  } target_t;

  typedef enum logic [2:0] {
    DONE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND,
    DEFER
  } response_t;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam logic [2:0] NOISE_VAR = 3'd0;
  localparam logic [2:0] SLOTS = 3'd1;
  localparam logic [2:0] PROF_SEL = 3'd2;
  localparam logic [2:0] WGT_SEL = 3'd3;
  localparam logic [2:0] COMMIT = 3'd4;
  localparam logic [2:0] STATUS = 3'd5;

  function automatic response_t first_response(target_t target);
    case (target)
      MEMORY: return WAIT;
      INVALID: return ERROR_FIRST;
      default: return DONE;
    endcase
  endfunction

  // address phase
  logic    take;
  logic    aligned;
  logic    register_hit;
  logic    memory_hit;
  target_t target;

  assign take = hsel && hready && (htrans == NONSEQ || htrans == SEQ);
  assign aligned = hsize == 3'd2 && haddr[1:0] == 2'b00;
  assign register_hit = haddr[15:5] == '0 && haddr[4:2] <= STATUS;
  assign memory_hit = haddr[15:14] == 2'b00 && haddr[13] != haddr[12];

  always_comb begin
    if (!aligned) begin
      target = INVALID;
    end else if (register_hit) begin
      target = REGISTER;
    end else if (!memory_hit) begin
      target = INVALID;
    end else if (hwrite && !haddr[2]) begin
      target = HOLD;
    end else begin
      target = MEMORY;
    end
  end

  // data phase
  logic        dp_valid_q;
  target_t     dp_target_q;
  logic        dp_write_q;
  logic [1:0]  dp_select_q;
  logic [10:2] dp_addr_q;
  response_t   response_q;

  always_ff @(posedge clk) begin
    if (hready) begin
      dp_target_q <= target;
      dp_write_q <= hwrite;
      dp_select_q <= {haddr[13], haddr[11]};
      dp_addr_q <= haddr[10:2];
    end
  end

  // a transfer that arrives while the synchronized reset is still asserted is held
  // in its data phase until the reset ends, so the first transfer after the port
  // is released is not lost. The hold drives hreadyout low, and so the bus's hready,
  // which keeps the hold: a response register that powers up as DEFER would hold
  // itself through any reset. A transfer can only be taken once fabric_rst_n has
  // risen, and the internal reset then ends within three cycles (two synchronizer
  // stages, one of them possibly late, and the reset register), so a hold that
  // lasts DEFER_LIMIT cycles of reset was never taken, or the reset fell again
  // during it, and is dropped. After the reset, a held transfer and one taken before
  // the crossing's status is valid wait for it, so that no read returns reset values
  // of the synchronizers. The age stands at the limit outside the reset, so a reset
  // that falls again during that wait drops the transfer at once.
  localparam logic [1:0] DEFER_LIMIT = 2'd3;

  logic [1:0] defer_age_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (response_q == DEFER && !hready && defer_age_q != DEFER_LIMIT) begin
        response_q <= DEFER;
        defer_age_q <= defer_age_q + 1'b1;
      end else begin
        dp_valid_q <= take;
        response_q <= take ? DEFER : DONE;
        defer_age_q <= '0;
      end
    end else if (hready) begin
      dp_valid_q <= take;
      defer_age_q <= DEFER_LIMIT;
      if (!take) begin
        response_q <= DONE;
      end else if (status_valid) begin
        response_q <= first_response(target);
      end else begin
        response_q <= DEFER;
      end
    end else begin
      defer_age_q <= DEFER_LIMIT;
      case (response_q)
        DEFER: begin
          if (status_valid) begin
            response_q <= first_response(dp_target_q);
          end
        end
        WAIT: begin
          if (ram_done) begin
            response_q <= DONE;
          end else if (ram_error) begin
            response_q <= ERROR_FIRST;
          end
        end
        ERROR_FIRST: begin
          response_q <= ERROR_SECOND;
        end
        default: begin
          response_q <= response_q;
        end
      endcase
    end
  end

  assign hreadyout = rst ? response_q != DEFER : response_q == DONE || response_q == ERROR_SECOND;
  assign hresp = !rst && (response_q == ERROR_FIRST || response_q == ERROR_SECOND);

  // register writes end the data phase at once
  logic       active;
  logic       register_write;
  logic       hold_write;
  logic [2:0] index;

  assign active = !rst && dp_valid_q && response_q == DONE;
  assign register_write = active && dp_target_q == REGISTER && dp_write_q;
  assign hold_write = active && dp_target_q == HOLD;
  assign index = dp_addr_q[4:2];

  // staged registers
  logic        noise_clk;
  logic        slots_clk;
  logic        prof_clk;
  logic        wgt_clk;
  logic [15:0] noise_var_q;
  logic [3:0]  slot_en_q;
  logic [7:0]  slot_port_q;
  logic        cdm_group_q;
  logic [19:0] prof_sel_q;
  logic [5:0]  wgt_sel_q;
  cfg_t        staged;

  chest_clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (register_write && index == NOISE_VAR),
    .force_on    (rst),
    .test_enable (scan_mode),
    .gated_clk   (noise_clk)
  );

  always_ff @(posedge noise_clk) begin
    if (rst) begin
      noise_var_q <= '0;
    end else begin
      noise_var_q <= hwdata[15:0];
    end
  end

  chest_clock_gate u_slots_gate (
    .clk         (clk),
    .enable      (register_write && index == SLOTS),
    .force_on    (rst),
    .test_enable (scan_mode),
    .gated_clk   (slots_clk)
  );

  always_ff @(posedge slots_clk) begin
    if (rst) begin
      slot_en_q <= '0;
      slot_port_q <= 8'hE4;
      cdm_group_q <= 1'b0;
    end else begin
      slot_en_q <= hwdata[3:0];
      slot_port_q <= hwdata[15:8];
      cdm_group_q <= hwdata[16];
    end
  end

  chest_clock_gate u_prof_gate (
    .clk         (clk),
    .enable      (register_write && index == PROF_SEL),
    .force_on    (rst),
    .test_enable (scan_mode),
    .gated_clk   (prof_clk)
  );

  always_ff @(posedge prof_clk) begin
    if (rst) begin
      prof_sel_q <= '0;
    end else begin
      prof_sel_q <= {hwdata[28:24], hwdata[20:16], hwdata[12:8], hwdata[4:0]};
    end
  end

  chest_clock_gate u_wgt_gate (
    .clk         (clk),
    .enable      (register_write && index == WGT_SEL),
    .force_on    (rst),
    .test_enable (scan_mode),
    .gated_clk   (wgt_clk)
  );

  always_ff @(posedge wgt_clk) begin
    if (rst) begin
      wgt_sel_q <= '0;
    end else begin
      wgt_sel_q <= {hwdata[10:8], hwdata[2:0]};
    end
  end

  assign staged = '{
    noise_var: noise_var_q,
    slot_en:   slot_en_q,
    slot_port: slot_port_q,
    cdm_group: cdm_group_q,
    prof_sel:  prof_sel_q,
    wgt_sel:   wgt_sel_q
  };

  // committed set
  logic committed_clk;
  cfg_t committed_q;

  assign commit = register_write && index == COMMIT && hwdata[0];
  assign clear_request = register_write && index == STATUS ? hwdata[11:8] : '0;

  chest_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit),
    .force_on    (rst),
    .test_enable (scan_mode),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (rst) begin
      committed_q <= '{
        noise_var: '0,
        slot_en:   '0,
        slot_port: 8'hE4,
        cdm_group: 1'b0,
        prof_sel:  '0,
        wgt_sel:   '0
      };
    end else begin
      committed_q <= staged;
    end
  end

  assign committed = committed_q;

  // holding register for half 0, kept across errors and resets
  logic        holding_clk;
  logic [31:0] holding_q;

  chest_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (hold_write),
    .force_on    (1'b0),
    .test_enable (scan_mode),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_q <= hwdata;
  end

  // sram access, one at a time through the crossing
  assign ram_request = !rst && dp_valid_q && response_q == WAIT;
  assign ram_select = dp_select_q;
  assign ram_word = dp_addr_q[10:3];
  assign ram_write = dp_write_q;
  assign ram_wdata = {hwdata, holding_q};

  // read data
  logic [31:0] status;

  assign status = {20'b0, sticky_status, 5'b0, cfg_pending, cfg_busy, core_ready};

  always_comb begin
    if (dp_target_q == MEMORY) begin
      hrdata = dp_addr_q[2] ? ram_rdata[63:32] : ram_rdata[31:0];
    end else begin
      case (index)
        NOISE_VAR: hrdata = {16'b0, noise_var_q};
        SLOTS:     hrdata = {15'b0, cdm_group_q, slot_port_q, 4'b0, slot_en_q};
        PROF_SEL:  hrdata = {3'b0, prof_sel_q[19:15], 3'b0, prof_sel_q[14:10],
                             3'b0, prof_sel_q[9:5], 3'b0, prof_sel_q[4:0]};
        WGT_SEL:   hrdata = {21'b0, wgt_sel_q[5:3], 5'b0, wgt_sel_q[2:0]};
        STATUS:    hrdata = status;
        default:   hrdata = '0;
      endcase
    end
  end

endmodule
