package chest_pkg;

  // lane count, chosen from the first synthesis
  parameter int LANES = 4;

  // sizes
  parameter int NPIL = 12;
  parameter int NANT = 4;
  parameter int NSLOT = 4;
  parameter int NLAG = 12;

  // fixed-point widths
  parameter int Y_IN_W = 16;
  parameter int LAG_W = 16;
  parameter int A_W = 24;
  parameter int L_W = 24;
  parameter int X_W = 17;
  parameter int P_W = 5;
  parameter int Q_W = 46;
  parameter int YW_W = 30;
  parameter int E_W = 32;
  parameter int O_W = 16;
  parameter int G_W = 16;

  // committed configuration, as carried to the core
  typedef struct packed {
    logic [15:0] noise_var;
    logic [3:0]  slot_en;
    logic [7:0]  slot_port;
    logic        cdm_group;
    logic [19:0] prof_sel;
    logic [5:0]  wgt_sel;
  } cfg_t;

  // per-window configuration record
  typedef struct packed {
    cfg_t        cfg;
    logic [7:0]  window;
    logic        stale;
  } rec_t;

  // sticky status bits, in STATUS order from bit 8
  typedef struct packed {
    logic window_drop;
    logic sym_frame;
    logic pilot_frame;
    logic pivot_clamp;
  } sticky_t;

endpackage
