`timescale 1ns/1ps

module chest_tb;

  import chest_pkg::*;

  // limits at full load
  localparam longint MAX_LATENCY = 1900;
  localparam longint MAX_INTERVAL = 969;

  // admission holds the next window's pilots until the estimate phase of the window
  // before has 40 operations left, at the earliest 775 - 14 - 40 cycles after it was
  // taken by stage 2 (five lanes, the shorter schedule, whose last 14 cycles are the drain)
  localparam longint ADMIT_GAP = 721;

  // case files
  localparam int WIN_LINES = 121;
  localparam int MAX_CASE_WINDOWS = 16;

  // bench sizes
  localparam int MAX_ENTRIES = 40;
  localparam int MAX_XFERS = 64;
  localparam longint STALL_LIMIT = 8000;
  localparam int MAX_ERRORS = 20;

  // a reset reaches the port registers through its synchronizer, so the ports may
  // still move for a few cycles after the reset input falls
  localparam int CORE_GRACE = 5;
  localparam int FABRIC_GRACE = 4;

  // registers
  localparam logic [15:0] NOISE_VAR = 16'h0000;
  localparam logic [15:0] SLOTS = 16'h0004;
  localparam logic [15:0] PROF_SEL = 16'h0008;
  localparam logic [15:0] WGT_SEL = 16'h000C;
  localparam logic [15:0] COMMIT = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0014;
  localparam logic [15:0] SRAM_BASE = 16'h1000;

  // status bits
  localparam logic [31:0] CORE_READY = 32'h0000_0001;
  localparam logic [31:0] CFG_BUSY = 32'h0000_0002;
  localparam logic [31:0] CFG_PENDING = 32'h0000_0004;
  localparam logic [31:0] PIVOT_CLAMP = 32'h0000_0100;
  localparam logic [31:0] PILOT_FRAME = 32'h0000_0200;
  localparam logic [31:0] SYM_FRAME = 32'h0000_0400;
  localparam logic [31:0] WINDOW_DROP = 32'h0000_0800;
  localparam logic [31:0] STICKY = 32'h0000_0F00;

  // transfer types
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // faults that a source can put into a window
  localparam int CLEAN = 0;
  localparam int LAST_EARLY = 1;
  localparam int LAST_MISSING = 2;
  localparam int INDEX_CHANGE = 3;
  localparam int SKIP = 4;
  localparam int HELD_EARLY = 5;
  localparam int HELD_FULL = 6;
  localparam int HELD_MISSING = 7;
  localparam int ONE_BEAT = 8;

  // a held symbol window stops after this many beats until the next pilot window has been
  // offered for a while or taken, then ends with last on beat 8 (early), on beat 11 (full) or not at all
  // (missing)
  localparam int HELD_BEATS = 6;
  localparam int HELD_OFFER = 40;

  // with stage 2 idle, the lanes need the y of an offered paired window at once, and the
  // specification's admission leaves 40 cycles of margin beside the 12 beats
  localparam int OPEN_MARGIN = 40;

  // a framing or drop bit shows in every STATUS read that ends five fabric cycles or more after its beat
  localparam real STICKY_SHOWN_NS = 12.5;
  localparam real FABRIC_PERIOD_NS = 2.5;

  // a pilot beat waits at most about one stage 2 interval for admission at full load, so a
  // beat offered this long without pilot_ready is taken as a hang
  localparam int PILOT_TIMEOUT = 4000;

  // clocks
  real core_period = 0.941;
  real core_high = 0.470;
  real core_low = 0.471;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = $floor(core_period * 1000.0 + 0.5) / 1000.0 - core_high;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  // fabric clock at an unrelated phase
  initial begin
    #0.317;
    forever begin
      fabric_clk = 1'b1;
      #1.25;
      fabric_clk = 1'b0;
      #1.25;
    end
  end

  // ports
  logic pilot_valid = 1'b0;
  logic pilot_ready;
  logic pilot_last = 1'b0;
  logic [7:0] pilot_window = '0;
  logic [127:0] pilot_data = '0;
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic sym_last = 1'b0;
  logic [7:0] sym_window = '0;
  logic [7:0] sym_data = '0;
  logic est_valid;
  logic est_ready = 1'b0;
  logic est_last;
  logic [7:0] est_window;
  logic [127:0] est_data;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // another slave's wait state on the bus
  logic other_slave_wait = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  chest dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .fabric_clk (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .pilot_valid (pilot_valid),
    .pilot_ready (pilot_ready),
    .pilot_last (pilot_last),
    .pilot_window (pilot_window),
    .pilot_data (pilot_data),
    .sym_valid (sym_valid),
    .sym_ready (sym_ready),
    .sym_last (sym_last),
    .sym_window (sym_window),
    .sym_data (sym_data),
    .est_valid (est_valid),
    .est_ready (est_ready),
    .est_last (est_last),
    .est_window (est_window),
    .est_data (est_data),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hresp (ahb_hresp),
    .scan_en (scan_en),
    .scan_mode (scan_mode),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // results
  int errors = 0;
  string test_name = "";
  longint cycle = 0;
  longint fabric_cycle = 0;
  longint last_progress = 0;
  int windows_checked = 0;
  longint beats_checked = 0;
  longint admit_gap_least = 64'h7FFF_FFFF;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %s at %0.3f ns, core cycle %0d: %s", test_name, $realtime, cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("%s: %s", test_name, message);
  endfunction

  function automatic void finish_run();
    $display("%s: %0d windows and %0d estimate beats checked, %0d errors", test_name,
             windows_checked, beats_checked, errors);
    if (admit_gap_least < 64'h7FFF_FFFF) begin
      $display("%s: least gap from a last pilot beat to the next admitted window %0d cycles", test_name,
               admit_gap_least);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // case data
  logic [127:0] win_mem [MAX_CASE_WINDOWS * WIN_LINES];
  logic [63:0] ram_mem [1024];
  logic [31:0] meta_mem [1];
  int case_windows = 0;

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int lines;
    dir = {"tests/cases/", name, "/"};

    lines = count_lines({dir, "meta.hex"});
    if (lines != 1) begin
      fail($sformatf("%smeta.hex missing or not one line (%0d)", dir, lines));
      finish_run();
    end
    $readmemh({dir, "meta.hex"}, meta_mem);
    case_windows = int'(meta_mem[0]);
    if (case_windows < 1 || case_windows > MAX_CASE_WINDOWS) begin
      fail($sformatf("%s holds %0d windows", dir, case_windows));
      finish_run();
    end

    lines = count_lines({dir, "ram.hex"});
    if (lines != 1024) begin
      fail($sformatf("%sram.hex has %0d words, not 1024", dir, lines));
      finish_run();
    end
    $readmemh({dir, "ram.hex"}, ram_mem);

    lines = count_lines({dir, "win.hex"});
    if (lines != case_windows * WIN_LINES) begin
      fail($sformatf("%swin.hex has %0d lines, not %0d", dir, lines, case_windows * WIN_LINES));
      finish_run();
    end
    $readmemh({dir, "win.hex"}, win_mem, 0, case_windows * WIN_LINES - 1);

    for (int w = 0; w < case_windows; w++) begin
      if (win_mem[w * WIN_LINES][127:65] != '0) begin
        fail($sformatf("%swin.hex window %0d header has bits above 64", dir, w));
      end
    end
    note($sformatf("case %s, %0d windows", name, case_windows));
  endtask

  function automatic cfg_t case_cfg(input int w);
    return cfg_t'(win_mem[w * WIN_LINES][62:8]);
  endfunction

  function automatic logic [7:0] case_index(input int w);
    return win_mem[w * WIN_LINES][7:0];
  endfunction

  function automatic bit case_clamp(input int w);
    return win_mem[w * WIN_LINES][63];
  endfunction

  function automatic bit case_saturates(input int w);
    return win_mem[w * WIN_LINES][64];
  endfunction

  // schedule of the run: one entry per window that the sources send
  int entry_count = 0;
  int entry_case [MAX_ENTRIES];
  logic [7:0] entry_index [MAX_ENTRIES];
  int pilot_fault [MAX_ENTRIES];
  int sym_fault [MAX_ENTRIES];
  bit pilot_good [MAX_ENTRIES];
  bit sym_good [MAX_ENTRIES];
  int pilot_beats [MAX_ENTRIES];
  int sym_beats [MAX_ENTRIES];
  bit entry_cut [MAX_ENTRIES];
  bit entry_done [MAX_ENTRIES];
  longint pilot_end [MAX_ENTRIES];
  int pilot_resets [MAX_ENTRIES];
  longint pilot_start [MAX_ENTRIES];
  longint pilot_first [MAX_ENTRIES];
  longint est_end [MAX_ENTRIES];
  real sym_first_time [MAX_ENTRIES];

  // a window that misses its last swallows the next one while the block resynchronizes
  function automatic void add_entry(input int w, input logic [7:0] index, input int pfault, input int sfault);
    int k;
    k = entry_count;
    entry_case[k] = w;
    entry_index[k] = index;
    pilot_fault[k] = pfault;
    sym_fault[k] = sfault;
    pilot_good[k] = pfault == CLEAN && !(k > 0 && pilot_fault[k - 1] == LAST_MISSING);
    sym_good[k] = sfault == CLEAN && !(k > 0 && (sym_fault[k - 1] == LAST_MISSING || sym_fault[k - 1] == HELD_MISSING));
    pilot_beats[k] = 0;
    sym_beats[k] = 0;
    entry_cut[k] = 1'b0;
    entry_done[k] = 1'b0;
    pilot_end[k] = 0;
    pilot_resets[k] = 0;
    pilot_start[k] = -1;
    pilot_first[k] = -1;
    est_end[k] = 0;
    sym_first_time[k] = -1.0;
    entry_count++;
  endfunction

  function automatic void add_case_windows();
    for (int w = 0; w < case_windows; w++) begin
      add_entry(w, case_index(w), CLEAN, CLEAN);
    end
  endfunction

  function automatic bit expected(input int k);
    return pilot_good[k] && sym_good[k] && !entry_cut[k];
  endfunction

  function automatic bit all_done(input int limit);
    for (int k = 0; k < limit && k < entry_count; k++) begin
      if (expected(k) && !entry_done[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int window_length(input int fault);
    case (fault)
      LAST_EARLY: return 6;
      HELD_EARLY: return 9;
      ONE_BEAT: return 1;
      default: return 12;
    endcase
  endfunction

  function automatic bit beat_last(input int fault, input int beat);
    if (fault == LAST_EARLY) begin
      return beat == 5;
    end
    if (fault == HELD_EARLY) begin
      return beat == 8;
    end
    if (fault == ONE_BEAT) begin
      return beat == 0;
    end
    if (fault == LAST_MISSING || fault == HELD_MISSING) begin
      return 1'b0;
    end
    return beat == 11;
  endfunction

  function automatic bit held_fault(input int fault);
    return fault == HELD_EARLY || fault == HELD_FULL || fault == HELD_MISSING;
  endfunction

  function automatic logic [7:0] beat_index(input int fault, input logic [7:0] index, input int beat);
    return (fault == INDEX_CHANGE && beat == 4) ? index + 8'd1 : index;
  endfunction

  // source and sink controls
  int pilot_limit = 0;
  int sym_limit = 0;
  int pilot_rate = 100;
  int sym_rate = 100;
  int est_rate = 100;
  int pause_rate = 0;
  bit pilot_follows_sym = 1'b0;
  bit sym_follows_pilot = 1'b0;
  bit interleave = 1'b0;
  bit pilot_watch = 1'b0;
  bit est_hold = 1'b0;

  // source state
  int pilot_entry = 0;
  int pilot_beat = 0;
  bit pilot_offer = 1'b0;
  longint pilot_pause_end = 0;
  int pilot_offer_run = 0;
  int pilot_wait_run = 0;
  bit pilot_take_now = 1'b0;
  int pilot_entry_taken = 0;
  int pilot_close_entry = -1;
  int admit_entry = -1;
  int sym_entry = 0;
  int sym_beat = 0;
  bit sym_offer = 1'b0;
  longint sym_pause_end = 0;

  // configuration that the core holds, as far as the bench knows
  cfg_t core_cfg = '0;
  bit core_cfg_known = 1'b0;
  int cfg_wanted = -1;

  // estimate checker state
  int est_entry = -1;
  int est_beat = 0;
  int mismatches_shown = 0;

  // beat offered and not taken at the last edge
  bit est_waiting = 1'b0;
  logic [7:0] est_wait_window = '0;
  logic est_wait_last = 1'b0;
  logic [127:0] est_wait_data = '0;
  int stable_shown = 0;

  // input beats offered and not taken at the last edge
  bit pilot_stalled = 1'b0;
  logic [136:0] pilot_stalled_beat = '0;
  bit sym_stalled = 1'b0;
  logic [16:0] sym_stalled_beat = '0;
  int pilot_hold_shown = 0;
  int sym_hold_shown = 0;

  // reset bookkeeping
  int core_reset_cycles = 0;
  int core_run_cycles = 0;
  int fabric_reset_cycles = 0;
  int core_resets = 0;
  logic [31:0] reset_frames = '0;

  function automatic bit rate_pass(input int rate);
    if (rate >= 100) begin
      return 1'b1;
    end
    return ($urandom % 100) < rate;
  endfunction

  function automatic longint pause_length();
    return 64'(100 + 32'($urandom % 800));
  endfunction

  // a window that pairs with its symbols, taken from its first beat with the stream in step
  function automatic bit pilot_paired(input int k);
    return sym_good[k] && !entry_cut[k] && !(k > 0 && pilot_fault[k - 1] == LAST_MISSING)
           && pilot_resets[k] == core_resets;
  endfunction

  function automatic void pilot_step();
    int k;
    int w;

    // the port closes after the 12th beat of a paired window, with or without last
    if (pilot_close_entry >= 0) begin
      if (pilot_ready) begin
        fail($sformatf("pilot_ready high in the cycle after the 12th pilot beat of %s",
                       entry_name(pilot_close_entry)));
      end
      pilot_close_entry = -1;
    end
    admit_hold_check();

    if (!pilot_offer) begin
      while (pilot_entry < entry_count && pilot_entry < pilot_limit && pilot_beat == 0
             && pilot_fault[pilot_entry] == SKIP) begin
        pilot_entry++;
      end
      k = pilot_entry;
      if (k < pilot_limit && k < entry_count && cycle >= pilot_pause_end
          && (pilot_beat > 0 || !pilot_follows_sym || sym_beats[k] >= 12)
          && (!interleave || sym_beats[k] >= pilot_beat)
          && !(k > 0 && held_fault(sym_fault[k - 1]) && sym_beats[k - 1] < HELD_BEATS)
          && rate_pass(pilot_rate)) begin
        w = entry_case[k];
        pilot_offer = 1'b1;
        if (pilot_beat == 0 && pilot_start[k] < 0) begin
          pilot_start[k] = cycle;
        end
        pilot_data = win_mem[w * WIN_LINES + 1 + pilot_beat];
        pilot_last = beat_last(pilot_fault[k], pilot_beat);
        pilot_window = beat_index(pilot_fault[k], entry_index[k], pilot_beat);
      end else begin
        pilot_data = {$urandom, $urandom, $urandom, $urandom};
        pilot_last = 1'($urandom);
        pilot_window = 8'($urandom);
      end
    end
    pilot_valid = pilot_offer;
    pilot_offer_run = pilot_offer ? pilot_offer_run + 1 : 0;
    open_check();
    pilot_hang_check();

    // taken at the coming edge
    pilot_take_now = pilot_offer && pilot_ready;
    pilot_entry_taken = pilot_entry;
    if (pilot_offer && pilot_ready) begin
      k = pilot_entry;
      if (pilot_beat == 0) begin
        pilot_resets[k] = core_resets;
        pilot_first[k] = cycle;
        admit_check(k);
      end
      pilot_beats[k]++;
      last_progress = cycle;
      pilot_offer = 1'b0;
      pilot_beat++;
      if (pilot_beat == 12 && pilot_paired(k)) begin
        pilot_close_entry = k;
      end
      if (pilot_beat == window_length(pilot_fault[k])) begin
        if (expected(k) && pilot_resets[k] == core_resets) begin
          admit_entry = k;
        end
        pilot_end[k] = cycle;
        pilot_entry++;
        pilot_beat = 0;
        if (rate_pass(pause_rate) && pause_rate > 0) begin
          pilot_pause_end = cycle + pause_length();
        end
      end
    end
  endfunction

  function automatic int next_pilot(input int k);
    int n;
    n = k;
    while (n < entry_count && pilot_fault[n] == SKIP) begin
      n++;
    end
    return n;
  endfunction

  // after the 12th beat of a window that stage 2 will solve, the port stays closed until
  // admission while the next pilot window is one that pairs; one that pairing discards may
  // be taken earlier
  int admit_hold_shown = -1;

  function automatic void admit_hold_check();
    int j;
    int n;
    j = admit_entry;
    if (j < 0 || j == admit_hold_shown || !pilot_ready || pilot_resets[j] != core_resets
        || cycle - pilot_end[j] >= ADMIT_GAP) begin
      return;
    end
    n = next_pilot(j + 1);
    if (n < entry_count && expected(n)) begin
      fail($sformatf("pilot_ready high %0d cycles after the last pilot beat of %s, with %s next, admission needs %0d",
                     cycle - pilot_end[j], entry_name(j), entry_name(n), ADMIT_GAP));
      admit_hold_shown = j;
    end
  endfunction

  // with stage 2 idle (every earlier window out) and the symbols of an offered window taken,
  // the port opens for its first beat within the margin
  int open_wait = 0;

  function automatic void open_check();
    int k;
    k = pilot_entry;
    if (!(pilot_offer && pilot_beat == 0 && k < entry_count && core_rst_n && expected(k)
          && sym_beats[k] == 12 && all_done(k)) || pilot_ready) begin
      open_wait = 0;
      return;
    end
    open_wait++;
    if (open_wait == OPEN_MARGIN + 1) begin
      fail($sformatf("pilot_ready low for %0d cycles with the first beat of %s offered, its symbols taken and stage 2 idle",
                     OPEN_MARGIN + 1, entry_name(k)));
    end
  endfunction

  // a source that sends pilots ahead of their symbols must not wait for ever; on a hang the
  // symbols are let go, so that the run ends and shows what follows
  function automatic void pilot_hang_check();
    int k;
    k = pilot_entry;
    if (!(pilot_watch && pilot_offer && core_rst_n) || pilot_ready) begin
      pilot_wait_run = 0;
      return;
    end
    pilot_wait_run++;
    if (pilot_wait_run == PILOT_TIMEOUT) begin
      fail($sformatf("pilot window not taken ahead of its symbols: beat %0d of %s offered for %0d cycles without pilot_ready, %0d symbol beats sent; the symbols now go regardless",
                     pilot_beat, entry_name(k), PILOT_TIMEOUT, sym_beats[k]));
      sym_follows_pilot = 1'b0;
      interleave = 1'b0;
    end
  endfunction

  // the first pilot beat of a window that stage 2 will solve comes no earlier than
  // admission allows after the 12th beat of the window before it
  function automatic void admit_check(input int k);
    int j;
    j = admit_entry;
    if (!expected(k) || j < 0 || pilot_resets[j] != core_resets) begin
      return;
    end
    if (cycle - pilot_end[j] < ADMIT_GAP) begin
      fail($sformatf("first pilot beat of %s taken %0d cycles after the last pilot beat of %s, admission needs %0d",
                     entry_name(k), cycle - pilot_end[j], entry_name(j), ADMIT_GAP));
    end
    if (cycle - pilot_end[j] < admit_gap_least) begin
      admit_gap_least = cycle - pilot_end[j];
    end
  endfunction

  // pilot beats of a window taken at edges already passed, not counting the one coming
  function automatic int pilot_taken(input int k);
    return pilot_beats[k] - ((pilot_take_now && pilot_entry_taken == k) ? 1 : 0);
  endfunction

  function automatic void sym_step();
    int k;
    int w;
    bit go;
    if (!sym_offer) begin
      while (sym_entry < entry_count && sym_entry < sym_limit && sym_beat == 0
             && sym_fault[sym_entry] == SKIP) begin
        sym_entry++;
      end
      k = sym_entry;
      go = k < sym_limit && k < entry_count && cycle >= sym_pause_end;

      // pilots ahead: the whole pilot window, or pilot beat i before symbol beat i
      if (go && sym_follows_pilot && sym_beat == 0 && pilot_taken(k) < 12) begin
        go = 1'b0;
      end
      if (go && interleave && pilot_taken(k) <= sym_beat) begin
        go = 1'b0;
      end

      // held in mid-window until the block has seen the next pilot window: offered for a while,
      // or taken, since a pilot window that finds no symbol window held is taken at once
      if (go && held_fault(sym_fault[k]) && sym_beat == HELD_BEATS
          && !(pilot_entry > k && (pilot_offer_run >= HELD_OFFER || pilot_taken(next_pilot(k + 1)) > 0))) begin
        go = 1'b0;
      end

      // a window's record is taken at its first symbol, so the core must hold its configuration
      if (go && sym_beat == 0) begin
        if (!core_cfg_known || core_cfg != case_cfg(entry_case[k])) begin
          cfg_wanted = k;
          go = 1'b0;
        end
      end

      if (go && rate_pass(sym_rate)) begin
        w = entry_case[k];
        sym_offer = 1'b1;
        sym_data = win_mem[w * WIN_LINES + 13 + sym_beat][7:0];
        sym_last = beat_last(sym_fault[k], sym_beat);
        sym_window = beat_index(sym_fault[k], entry_index[k], sym_beat);
      end else begin
        sym_data = 8'($urandom);
        sym_last = 1'($urandom);
        sym_window = 8'($urandom);
      end
    end
    sym_valid = sym_offer;

    if (sym_offer && sym_ready) begin
      k = sym_entry;
      if (sym_beat == 0) begin
        sym_first_time[k] = $realtime + core_low;
      end
      sym_beats[k]++;
      last_progress = cycle;
      sym_offer = 1'b0;
      sym_beat++;
      if (sym_beat == window_length(sym_fault[k])) begin
        sym_entry++;
        sym_beat = 0;
        if (rate_pass(pause_rate) && pause_rate > 0) begin
          sym_pause_end = cycle + pause_length();
        end
      end
    end
  endfunction

  // a beat offered on an input stream and not taken stays offered, unchanged, until it is
  // taken; a core reset changes nothing for the source
  function automatic void hold_fail(input string port, input logic valid, input bit changed, ref int shown);
    if (shown < 4) begin
      fail($sformatf("%s beat changed while not taken: %s_valid %b%s", port, port, valid,
                     changed ? ", last, window or data changed" : ""));
      shown++;
    end else begin
      errors++;
    end
  endfunction

  function automatic void input_hold_check();
    if (pilot_stalled && (!pilot_valid || {pilot_last, pilot_window, pilot_data} !== pilot_stalled_beat)) begin
      hold_fail("pilot", pilot_valid, {pilot_last, pilot_window, pilot_data} !== pilot_stalled_beat,
                pilot_hold_shown);
    end
    if (sym_stalled && (!sym_valid || {sym_last, sym_window, sym_data} !== sym_stalled_beat)) begin
      hold_fail("sym", sym_valid, {sym_last, sym_window, sym_data} !== sym_stalled_beat, sym_hold_shown);
    end
  endfunction

  function automatic void input_hold_sample();
    pilot_stalled = pilot_valid && !pilot_ready;
    pilot_stalled_beat = {pilot_last, pilot_window, pilot_data};
    sym_stalled = sym_valid && !sym_ready;
    sym_stalled_beat = {sym_last, sym_window, sym_data};
  endfunction

  function automatic string entry_name(input int k);
    return $sformatf("window %0d (entry %0d, case window %0d)", entry_index[k], k, entry_case[k]);
  endfunction

  function automatic void show_mismatch(input int k, input int beat, input logic [127:0] got,
                                        input logic [127:0] want);
    string text;
    text = $sformatf("%s beat %0d (RE %0d, antenna %0d):", entry_name(k), beat, beat / 4, beat % 4);
    for (int s = 0; s < 4; s++) begin
      if (got[32 * s +: 32] != want[32 * s +: 32]) begin
        text = {text, $sformatf(" slot %0d got (%0d, %0d) want (%0d, %0d);", s,
                                $signed(got[32 * s + 16 +: 16]), $signed(got[32 * s +: 16]),
                                $signed(want[32 * s + 16 +: 16]), $signed(want[32 * s +: 16]))};
      end
    end
    fail(text);
  endfunction

  function automatic void est_step();
    int k;
    logic [127:0] want;

    // a beat not taken stays offered, unchanged, unless the core is reset
    if (est_waiting && (!est_valid || est_window !== est_wait_window || est_last !== est_wait_last
                        || est_data !== est_wait_data)) begin
      if (stable_shown < 4) begin
        fail($sformatf("estimate beat %0d of window %0d changed while not taken: est_valid %b, window %0d, last %b%s",
                       est_beat, est_wait_window, est_valid, est_window, est_last,
                       est_data !== est_wait_data ? ", data changed" : ""));
        stable_shown++;
      end else begin
        errors++;
      end
    end

    // nothing is judged before the first reset has acted
    est_ready = core_resets > 0 && !est_hold && rate_pass(est_rate);
    est_waiting = est_valid && !est_ready && core_rst_n;
    est_wait_window = est_window;
    est_wait_last = est_last;
    est_wait_data = est_data;
    if (!(est_valid && est_ready)) begin
      return;
    end
    last_progress = cycle;
    beats_checked++;

    // first beat: the oldest window still expected must be this one
    if (est_beat == 0) begin
      k = 0;
      while (k < entry_count && (entry_done[k] || !expected(k))) begin
        k++;
      end
      if (k < entry_count && entry_index[k] == est_window) begin
        est_entry = k;
      end else begin
        est_entry = -1;
        for (int j = 0; j < entry_count; j++) begin
          if (entry_index[j] == est_window && !entry_done[j]) begin
            est_entry = j;
            break;
          end
        end
        if (est_entry < 0) begin
          fail($sformatf("estimate beat of window %0d, which the bench never sent or already received",
                         est_window));
        end else if (!expected(est_entry)) begin
          fail($sformatf("beat of %s, which must have been dropped", entry_name(est_entry)));
        end else begin
          fail($sformatf("%s arrived ahead of %s", entry_name(est_entry), entry_name(k)));
        end
      end
    end else if (est_entry < 0 || est_window != entry_index[est_entry]) begin
      fail($sformatf("est_window changed to %0d at beat %0d of %s", est_window, est_beat,
                     est_entry >= 0 ? entry_name(est_entry) : "an unknown window"));
    end

    if (est_entry >= 0) begin
      k = est_entry;
      want = win_mem[entry_case[k] * WIN_LINES + 25 + est_beat];
      if (est_data !== want) begin
        if (mismatches_shown < 6) begin
          show_mismatch(k, est_beat, est_data, want);
          mismatches_shown++;
        end else begin
          errors++;
        end
      end
      if (est_last != (est_beat == 95)) begin
        fail($sformatf("est_last %b at beat %0d of %s", est_last, est_beat, entry_name(k)));
      end
    end

    est_beat++;
    if (est_beat == 96 || est_last) begin
      if (est_entry >= 0) begin
        entry_done[est_entry] = 1'b1;
        est_end[est_entry] = cycle;
        windows_checked++;
      end
      est_beat = 0;
      est_entry = -1;
    end
  endfunction

  // core side, driven at the falling edge so that every change meets the next rising edge
  initial forever begin
    @(negedge core_clk);
    cycle++;
    if (!core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > CORE_GRACE && (pilot_ready || sym_ready || est_valid)) begin
        fail($sformatf("core in reset for %0d cycles: pilot_ready %b sym_ready %b est_valid %b",
                       core_reset_cycles, pilot_ready, sym_ready, est_valid));
      end
    end else begin
      core_run_cycles++;
      if (core_run_cycles <= 4 && (pilot_ready || sym_ready || est_valid)) begin
        fail($sformatf("cycle %0d after the core reset: pilot_ready %b sym_ready %b est_valid %b",
                       core_run_cycles, pilot_ready, sym_ready, est_valid));
      end
    end
    pilot_step();
    sym_step();
    input_hold_check();
    input_hold_sample();
    est_step();
  end

  // the slave rests while the fabric is in reset
  initial forever begin
    @(negedge fabric_clk);
    fabric_cycle++;
    if (!fabric_rst_n) begin
      fabric_reset_cycles++;
      if (fabric_reset_cycles > FABRIC_GRACE && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("fabric in reset: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // resets
  function automatic void core_reset_assert();
    core_rst_n = 1'b0;
    core_reset_cycles = 0;
    est_waiting = 1'b0;
  endfunction

  // every window with a beat taken before the reset is gone, and one being sent is cut
  function automatic void core_reset_release();
    core_rst_n = 1'b1;
    core_run_cycles = 0;
    core_resets++;

    // a source that resumes in mid-window sends a short window
    reset_frames = (pilot_beat > 0 ? PILOT_FRAME : 32'd0) | (sym_beat > 0 ? SYM_FRAME : 32'd0);
    for (int k = 0; k < entry_count; k++) begin
      if (!entry_done[k] && (pilot_beats[k] > 0 || sym_beats[k] > 0)) begin
        entry_cut[k] = 1'b1;
      end
    end
    est_beat = 0;
    est_entry = -1;
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    core_wait(cycles);
    core_reset_release();
  endtask

  // ahb master, pipelined, driving 0.2 ns after the rising edge and sampling 0.3 ns before the next
  bit xfer_write [MAX_XFERS];
  logic [15:0] xfer_addr [MAX_XFERS];
  logic [31:0] xfer_wdata [MAX_XFERS];
  logic [2:0] xfer_size [MAX_XFERS];
  logic [1:0] xfer_trans [MAX_XFERS];
  logic [31:0] xfer_rdata [MAX_XFERS];
  bit xfer_error [MAX_XFERS];
  bit xfer_ended [MAX_XFERS];
  real xfer_end [MAX_XFERS];
  int xfer_waits [MAX_XFERS];
  int xfer_count = 0;
  int core_reset_at_xfer = -1;
  int fabric_reset_xfer = -1;
  int fabric_reset_wait = 0;
  bit ahb_aborted = 1'b0;

  function automatic void xfer_clear();
    xfer_count = 0;
  endfunction

  function automatic void xfer_add(input bit write, input logic [15:0] addr, input logic [31:0] data,
                                   input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ);
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count] = addr;
    xfer_wdata[xfer_count] = data;
    xfer_size[xfer_count] = size;
    xfer_trans[xfer_count] = trans;
    xfer_rdata[xfer_count] = '0;
    xfer_error[xfer_count] = 1'b0;
    xfer_ended[xfer_count] = 1'b0;
    xfer_waits[xfer_count] = 0;
    xfer_count++;
  endfunction

  task automatic fabric_edge();
    @(posedge fabric_clk);
    #0.2;
  endtask

  task automatic fabric_wait(input int cycles);
    repeat (cycles) fabric_edge();
  endtask

  function automatic void bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = 16'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
  endfunction

  // one bus engine serves every caller, which keeps the inlined code small
  bit ahb_go = 1'b0;
  bit ahb_aligned = 1'b0;

  initial forever begin
    wait (ahb_go);
    ahb_serve();
    ahb_go = 1'b0;
  end

  task automatic ahb_serve();
    int a;
    int d;
    bit error_first;
    a = 0;
    d = -1;
    error_first = 1'b0;
    ahb_aborted = 1'b0;
    if (!ahb_aligned) begin
      fabric_edge();
    end
    while (a < xfer_count || d >= 0) begin
      // the reset falls with the write data on the bus, and the bus goes idle
      if (d >= 0 && d == fabric_reset_xfer && (xfer_waits[d] == fabric_reset_wait || fabric_reset_wait < 0)) begin
        ahb_hwdata = xfer_wdata[d];
        fabric_rst_n = 1'b0;
        fabric_reset_cycles = 0;
        fabric_reset_xfer = -1;
        ahb_aborted = 1'b1;
        break;
      end

      // address phase
      if (a < xfer_count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = xfer_trans[a];
        ahb_haddr = xfer_addr[a];
        ahb_hwrite = xfer_write[a];
        ahb_hsize = xfer_size[a];
        if (core_reset_at_xfer == a) begin
          core_reset_assert();
          core_reset_at_xfer = -1;
        end
      end else begin
        bus_idle();
      end

      // data phase
      ahb_hwdata = d >= 0 ? xfer_wdata[d] : $urandom;

      #2.0;

      // a wait count of -1 drops the reset 0.3 ns before the edge that takes the transfer
      if (a < xfer_count && a == fabric_reset_xfer && fabric_reset_wait < 0) begin
        fabric_rst_n = 1'b0;
        fabric_reset_cycles = 0;
      end

      if (ahb_hready) begin
        if (d >= 0) begin
          xfer_rdata[d] = ahb_hrdata;
          xfer_error[d] = ahb_hresp;
          xfer_ended[d] = 1'b1;
          xfer_end[d] = $realtime + 0.3;
          if (ahb_hresp && !error_first) begin
            fail($sformatf("ERROR for %h without the cycle of hreadyout low", xfer_addr[d]));
          end
        end else if (ahb_hresp) begin
          fail("ahb_hresp high with no transfer in its data phase");
        end
        error_first = 1'b0;
        d = a < xfer_count ? a : -1;
        if (a < xfer_count) begin
          a++;
        end
      end else if (!ahb_hreadyout) begin
        if (d < 0) begin
          fail("ahb_hreadyout low with no transfer in its data phase");
        end else begin
          if (error_first) begin
            fail($sformatf("ERROR for %h holds ahb_hreadyout low for more than one cycle", xfer_addr[d]));
          end
          error_first = ahb_hresp;
          xfer_waits[d]++;
          if (xfer_waits[d] > 4000) begin
            fail($sformatf("transfer to %h never ends", xfer_addr[d]));
            break;
          end
        end
      end
      fabric_edge();
    end
    bus_idle();
  endtask

  // fabric reset released between two fabric edges
  real release_delay = 0.0;
  bit release_go = 1'b0;

  initial forever begin
    wait (release_go);
    #(release_delay);
    fabric_rst_n = 1'b1;
    release_go = 1'b0;
  end

  task automatic ahb_run(input bit aligned = 1'b0);
    ahb_aligned = aligned;
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    xfer_clear();
    xfer_add(1'b1, addr, data);
    ahb_run();
    if (xfer_error[0]) begin
      fail($sformatf("write of %h to %h ended with ERROR", data, addr));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    xfer_clear();
    xfer_add(1'b0, addr, '0);
    ahb_run();
    if (xfer_error[0]) begin
      fail($sformatf("read of %h ended with ERROR", addr));
    end
    data = xfer_rdata[0];
  endtask

  task automatic ahb_expect_body(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== want) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, addr, data, want));
    end
  endtask

  // status
  task automatic status_read(output logic [31:0] status);
    ahb_read(STATUS, status);
  endtask

  task automatic status_wait_clear_body(input logic [31:0] bits, input int limit, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    status_read(status);
    while ((status & bits) != 0) begin
      reads++;
      if (reads > limit) begin
        fail($sformatf("STATUS %h: %s did not clear", status, what));
        return;
      end
      status_read(status);
    end
  endtask

  // every status bit shows within six fabric cycles of its event
  task automatic status_settle();
    fabric_wait(6);
  endtask

  task automatic sticky_clear_body(input logic [31:0] bits);
    ahb_write(STATUS, bits);
    status_wait_clear_body(CFG_PENDING, 200, "CFG_PENDING after a sticky clear");
    status_settle();
  endtask

  task automatic sticky_expect_body(input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] status;
    status_settle();
    status_read(status);
    if ((status & mask) != (want & mask)) begin
      fail($sformatf("%s: STATUS %h, expected %h in bits %h", what, status, want & mask, mask));
    end
  endtask

  // STATUS read back to back from a beat: every read that ends five fabric cycles or more after it
  // shows the new value, and one that ends earlier may show each changing bit either way
  task automatic status_after_beat_body(input real beat_time, input logic [31:0] earlier,
                                        input logic [31:0] want, input string what);
    real since;
    real shown;
    bit wrong;
    bit at_bound;
    string reads;
    xfer_clear();
    for (int i = 0; i < 10; i++) begin
      xfer_add(1'b0, STATUS, '0);
    end
    ahb_run();
    wrong = 1'b0;
    at_bound = 1'b0;
    reads = "";
    shown = -1.0;
    for (int i = 0; i < xfer_count; i++) begin
      since = xfer_end[i] - beat_time;
      reads = {reads, $sformatf(" %h (%0.1f ns)", xfer_rdata[i], since)};
      if (xfer_rdata[i] !== want) begin
        shown = -1.0;
      end else if (shown < 0.0) begin
        shown = since;
      end
      if (xfer_error[i] || !xfer_ended[i]) begin
        wrong = 1'b1;
      end else if (since >= STICKY_SHOWN_NS) begin
        wrong |= xfer_rdata[i] !== want;
        at_bound |= since < STICKY_SHOWN_NS + FABRIC_PERIOD_NS;
      end else begin
        wrong |= ((xfer_rdata[i] ^ earlier) & ~(earlier ^ want)) != 0;
      end
    end
    if (wrong) begin
      fail($sformatf("%s: STATUS reads, with their end after the beat:%s; expected %h from %0.1f ns, %h or %h before",
                     what, reads, want, STICKY_SHOWN_NS, earlier, want));
    end
    if (!at_bound) begin
      fail($sformatf("%s: no STATUS read ended within a fabric cycle after %0.1f ns:%s", what, STICKY_SHOWN_NS, reads));
    end
    if (shown >= 0.0) begin
      note($sformatf("STATUS %h in every read from the one that ended %0.1f ns after the beat", want, shown));
    end
  endtask

  // configuration registers
  function automatic logic [31:0] slots_value(input cfg_t c);
    return {15'd0, c.cdm_group, c.slot_port, 4'd0, c.slot_en};
  endfunction

  function automatic logic [31:0] prof_value(input cfg_t c);
    return {3'd0, c.prof_sel[19:15], 3'd0, c.prof_sel[14:10], 3'd0, c.prof_sel[9:5], 3'd0, c.prof_sel[4:0]};
  endfunction

  function automatic logic [31:0] wgt_value(input cfg_t c);
    return {21'd0, c.wgt_sel[5:3], 5'd0, c.wgt_sel[2:0]};
  endfunction

  task automatic stage_cfg_body(input cfg_t c, input bit commit);
    xfer_clear();
    xfer_add(1'b1, NOISE_VAR, {16'd0, c.noise_var});
    xfer_add(1'b1, SLOTS, slots_value(c));
    xfer_add(1'b1, PROF_SEL, prof_value(c));
    xfer_add(1'b1, WGT_SEL, wgt_value(c));
    if (commit) begin
      xfer_add(1'b1, COMMIT, 32'd1);
    end
    ahb_run();
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_error[i] || !xfer_ended[i]) begin
        fail($sformatf("configuration write to %h ended with ERROR", xfer_addr[i]));
      end
    end
  endtask

  task automatic check_staged_body(input cfg_t c, input string what);
    ahb_expect_body(NOISE_VAR, {16'd0, c.noise_var}, what);
    ahb_expect_body(SLOTS, slots_value(c), what);
    ahb_expect_body(PROF_SEL, prof_value(c), what);
    ahb_expect_body(WGT_SEL, wgt_value(c), what);
  endtask

  task automatic commit_cfg_body(input cfg_t c);
    stage_cfg_body(c, 1'b1);
    status_wait_clear_body(CFG_PENDING, 400, "CFG_PENDING after COMMIT");
    core_cfg = c;
    core_cfg_known = 1'b1;
  endtask

  // configuration service for the symbol source
  int cfg_mode = 0;
  int cfg_block_from = MAX_ENTRIES;
  int busy_check_entry = -1;

  task automatic serve_cfg();
    int k;
    cfg_t c;
    cfg_t other;
    if (cfg_wanted < 0 || cfg_wanted >= cfg_block_from) begin
      return;
    end
    k = cfg_wanted;
    c = case_cfg(entry_case[k]);

    if (cfg_mode == 1 && k % 3 == 1) begin
      // a second commit while the first block is still crossing
      other = cfg_t'(55'({$urandom, $urandom}));
      stage_cfg(other, 1'b1);
      stage_cfg(c, 1'b1);
      status_wait_clear(CFG_PENDING, 400, "CFG_PENDING after two commits");
    end else if (k == busy_check_entry) begin
      busy_check(c);
    end else begin
      stage_cfg(c, 1'b1);
      status_wait_clear(CFG_PENDING, 400, "CFG_PENDING after COMMIT");
    end
    core_cfg = c;
    core_cfg_known = 1'b1;
    cfg_wanted = -1;

    if (cfg_mode == 1 && k % 2 == 0) begin
      // staged writes without a commit must not reach the core
      other = cfg_t'(55'({$urandom, $urandom}));
      stage_cfg(other, 1'b0);
      check_staged(other, "staged registers after a write without COMMIT");
    end
  endtask

  // CFG_BUSY is raised by the commit and stays until every window older than the block has left
  task automatic busy_check(input cfg_t c);
    logic [31:0] status;
    int older;
    longint clear_at;
    stage_cfg(c, 1'b1);
    status_read(status);
    if ((status & CFG_BUSY) == 0) begin
      fail($sformatf("STATUS %h right after COMMIT: CFG_BUSY clear", status));
    end
    status_wait_clear(CFG_PENDING, 400, "CFG_PENDING after COMMIT");
    older = 0;
    for (int j = 0; j < busy_check_entry; j++) begin
      if (expected(j) && !entry_done[j]) begin
        older++;
      end
    end
    note($sformatf("%0d older windows in flight when the block reached the core", older));
    if (older == 0) begin
      fail("no older window was in flight at the commit, so CFG_BUSY was not tested");
    end
    clear_at = 0;
    forever begin
      status_read(status);
      if ((status & CFG_BUSY) == 0) begin
        break;
      end
      if (all_done(busy_check_entry)) begin
        if (clear_at == 0) begin
          clear_at = fabric_cycle;
        end else if (fabric_cycle - clear_at > 200) begin
          fail("CFG_BUSY still set 200 fabric cycles after the older windows left");
          break;
        end
      end
    end
    for (int j = 0; j < busy_check_entry; j++) begin
      if (expected(j) && !entry_done[j]) begin
        fail($sformatf("CFG_BUSY clear while %s had not left (%0d of its estimate beats taken)",
                       entry_name(j), est_entry == j ? est_beat : 0));
      end
    end
  endtask

  // sram window
  bit ram_loaded [1024];
  bit ram_need [1024];

  function automatic logic [15:0] ram_addr(input int line, input int half);
    return SRAM_BASE + 16'(8 * line + 4 * half);
  endfunction

  // selected profile and weight sets, of disabled slots too
  function automatic void need_sets(input cfg_t c);
    int q;
    int set;
    for (int s = 0; s < 4; s++) begin
      q = int'(c.prof_sel[5 * s +: 5]);
      for (int h = 0; h < 6; h++) begin
        ram_need[256 * (s / 2) + 8 * q + h] = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      set = int'(c.wgt_sel[3 * s +: 3]);
      for (int h = 0; h < 24; h++) begin
        ram_need[512 + 256 * s + 32 * set + h] = 1'b1;
      end
    end
  endfunction

  task automatic ram_write_run();
    ahb_run();
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_error[i] || !xfer_ended[i]) begin
        fail($sformatf("SRAM write to %h ended with ERROR", xfer_addr[i]));
      end
    end
    xfer_clear();
  endtask

  // loads the sets of entries first to last, serving the symbol source between batches
  int load_first = 0;
  int load_last = 0;
  bit load_go = 1'b0;

  initial forever begin
    wait (load_go);
    load_serve(load_first, load_last);
    load_go = 1'b0;
  end

  task automatic load_entries(input int first, input int last);
    load_first = first;
    load_last = last;
    load_go = 1'b1;
    wait (!load_go);
  endtask

  task automatic load_serve(input int first, input int last);
    for (int i = 0; i < 1024; i++) begin
      ram_need[i] = 1'b0;
    end
    for (int k = first; k <= last; k++) begin
      need_sets(case_cfg(entry_case[k]));
    end
    xfer_clear();
    for (int i = 0; i < 1024; i++) begin
      if (ram_need[i] && !ram_loaded[i]) begin
        xfer_add(1'b1, ram_addr(i, 0), ram_mem[i][31:0]);
        xfer_add(1'b1, ram_addr(i, 1), ram_mem[i][63:32]);
        ram_loaded[i] = 1'b1;
        if (xfer_count >= 16) begin
          ram_write_run();
          serve_cfg();
        end
      end
    end
    if (xfer_count > 0) begin
      ram_write_run();
    end
  endtask

  task automatic ram_read_body(input int line, output logic [63:0] word, output bit error);
    xfer_clear();
    xfer_add(1'b0, ram_addr(line, 0), '0);
    xfer_add(1'b0, ram_addr(line, 1), '0);
    ahb_run();
    word = {xfer_rdata[1], xfer_rdata[0]};
    error = xfer_error[0] || xfer_error[1];
  endtask

  task automatic ram_expect_body(input int line, input logic [63:0] want, input string what);
    logic [63:0] word;
    bit error;
    ram_read_body(line, word, error);
    if (error) begin
      fail($sformatf("%s: read of SRAM word %0d ended with ERROR", what, line));
    end else if (word !== want) begin
      fail($sformatf("%s: SRAM word %0d reads %h, expected %h", what, line, word, want));
    end
  endtask

  task automatic ram_write_body(input int line, input logic [63:0] word);
    xfer_clear();
    xfer_add(1'b1, ram_addr(line, 0), word[31:0]);
    xfer_add(1'b1, ram_addr(line, 1), word[63:32]);
    ram_write_run();
  endtask

  // sram accesses beside the traffic, the four rams in turn
  bit ram_probe = 1'b0;
  int probe_count [4] = '{0, 0, 0, 0};
  int probe_turn = 0;

  function automatic int free_line(input int ram);
    int size;
    bit used;
    size = ram < 2 ? 8 : 32;
    for (int b = 256 / size - 1; b >= 0; b--) begin
      used = 1'b0;
      for (int i = 0; i < size; i++) begin
        used |= ram_loaded[256 * ram + size * b + i];
      end
      if (!used) begin
        return 256 * ram + size * b;
      end
    end
    return -1;
  endfunction

  function automatic int loaded_line(input int ram, input int start);
    for (int i = 0; i < 256; i++) begin
      if (ram_loaded[256 * ram + (start + i) % 256]) begin
        return 256 * ram + (start + i) % 256;
      end
    end
    return -1;
  endfunction

  task automatic probe_ram();
    int ram;
    int free;
    int used;
    logic [63:0] word;
    ram = probe_turn % 4;
    free = free_line(ram);
    used = loaded_line(ram, 29 * probe_turn);
    probe_turn++;
    if (free < 0 || used < 0) begin
      fail($sformatf("SRAM %0d has no free set or no loaded word to access beside the traffic", ram));
      return;
    end
    word = {$urandom, $urandom};

    xfer_clear();
    xfer_add(1'b1, ram_addr(free, 0), word[31:0]);
    xfer_add(1'b1, ram_addr(free, 1), word[63:32]);
    xfer_add(1'b0, ram_addr(free, 0), '0);
    xfer_add(1'b0, ram_addr(free, 1), '0);
    xfer_add(1'b0, ram_addr(used, 0), '0);
    xfer_add(1'b0, ram_addr(used, 1), '0);
    ahb_run();
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_error[i] || !xfer_ended[i]) begin
        fail($sformatf("SRAM access to %h beside the traffic ended with ERROR or did not end", xfer_addr[i]));
      end
    end
    if ({xfer_rdata[3], xfer_rdata[2]} !== word) begin
      fail($sformatf("SRAM word %0d reads %h beside the traffic, written %h",
                     free, {xfer_rdata[3], xfer_rdata[2]}, word));
    end
    if ({xfer_rdata[5], xfer_rdata[4]} !== ram_mem[used]) begin
      fail($sformatf("SRAM word %0d reads %h beside the traffic, expected %h",
                     used, {xfer_rdata[5], xfer_rdata[4]}, ram_mem[used]));
    end
    probe_count[ram]++;
  endtask

  // operation server: bus procedures run in one process of their own, so that each call
  // site inlines only its request
  localparam int OP_EXPECT = 1;
  localparam int OP_WAIT_CLEAR = 2;
  localparam int OP_STICKY_CLEAR = 3;
  localparam int OP_STICKY_EXPECT = 4;
  localparam int OP_STAGE = 5;
  localparam int OP_CHECK_STAGED = 6;
  localparam int OP_COMMIT = 7;
  localparam int OP_RAM_READ = 8;
  localparam int OP_RAM_EXPECT = 9;
  localparam int OP_RAM_WRITE = 10;
  localparam int OP_CHECK_ERROR = 11;
  localparam int OP_STATUS_AFTER = 12;

  int op_code = 0;
  bit op_go = 1'b0;
  logic [15:0] op_addr = '0;
  logic [31:0] op_bits = '0;
  logic [31:0] op_mask = '0;
  logic [63:0] op_word = '0;
  logic [2:0] op_size = '0;
  int op_line = 0;
  int op_limit = 0;
  real op_time = 0.0;
  cfg_t op_cfg = '0;
  bit op_flag = 1'b0;
  string op_text = "";

  initial forever begin
    wait (op_go);
    case (op_code)
      OP_EXPECT: ahb_expect_body(op_addr, op_bits, op_text);
      OP_WAIT_CLEAR: status_wait_clear_body(op_bits, op_limit, op_text);
      OP_STICKY_CLEAR: sticky_clear_body(op_bits);
      OP_STICKY_EXPECT: sticky_expect_body(op_bits, op_mask, op_text);
      OP_STAGE: stage_cfg_body(op_cfg, op_flag);
      OP_CHECK_STAGED: check_staged_body(op_cfg, op_text);
      OP_COMMIT: commit_cfg_body(op_cfg);
      OP_RAM_READ: ram_read_body(op_line, op_word, op_flag);
      OP_RAM_EXPECT: ram_expect_body(op_line, op_word, op_text);
      OP_RAM_WRITE: ram_write_body(op_line, op_word);
      OP_CHECK_ERROR: ahb_check_error_body(op_flag, op_addr, op_size, op_text);
      OP_STATUS_AFTER: status_after_beat_body(op_time, op_mask, op_bits, op_text);
      default: fail($sformatf("unknown operation %0d", op_code));
    endcase
    op_go = 1'b0;
  end

  task automatic op_run(input int code);
    op_code = code;
    op_go = 1'b1;
    wait (!op_go);
  endtask

  task automatic ahb_expect(input logic [15:0] addr, input logic [31:0] want, input string what);
    op_addr = addr;
    op_bits = want;
    op_text = what;
    op_run(OP_EXPECT);
  endtask

  task automatic status_wait_clear(input logic [31:0] bits, input int limit, input string what);
    op_bits = bits;
    op_limit = limit;
    op_text = what;
    op_run(OP_WAIT_CLEAR);
  endtask

  task automatic sticky_clear(input logic [31:0] bits);
    op_bits = bits;
    op_run(OP_STICKY_CLEAR);
  endtask

  task automatic sticky_expect(input logic [31:0] want, input logic [31:0] mask, input string what);
    op_bits = want;
    op_mask = mask;
    op_text = what;
    op_run(OP_STICKY_EXPECT);
  endtask

  task automatic status_after_beat(input real beat_time, input logic [31:0] earlier, input logic [31:0] want,
                                   input string what);
    op_time = beat_time;
    op_mask = earlier;
    op_bits = want;
    op_text = what;
    op_run(OP_STATUS_AFTER);
  endtask

  task automatic stage_cfg(input cfg_t c, input bit commit);
    op_cfg = c;
    op_flag = commit;
    op_run(OP_STAGE);
  endtask

  task automatic check_staged(input cfg_t c, input string what);
    op_cfg = c;
    op_text = what;
    op_run(OP_CHECK_STAGED);
  endtask

  task automatic commit_cfg(input cfg_t c);
    op_cfg = c;
    op_run(OP_COMMIT);
  endtask

  task automatic ram_read(input int line, output logic [63:0] word, output bit error);
    op_line = line;
    op_run(OP_RAM_READ);
    word = op_word;
    error = op_flag;
  endtask

  task automatic ram_expect(input int line, input logic [63:0] want, input string what);
    op_line = line;
    op_word = want;
    op_text = what;
    op_run(OP_RAM_EXPECT);
  endtask

  task automatic ram_write(input int line, input logic [63:0] word);
    op_line = line;
    op_word = word;
    op_run(OP_RAM_WRITE);
  endtask

  task automatic ahb_check_error(input bit write, input logic [15:0] addr, input logic [2:0] size,
                                 input string what);
    op_flag = write;
    op_addr = addr;
    op_size = size;
    op_text = what;
    op_run(OP_CHECK_ERROR);
  endtask

  // traffic
  task automatic dump_state();
    $display("  pilot entry %0d beat %0d offer %b ready %b limit %0d, symbol entry %0d beat %0d offer %b ready %b limit %0d",
             pilot_entry, pilot_beat, pilot_offer, pilot_ready, pilot_limit,
             sym_entry, sym_beat, sym_offer, sym_ready, sym_limit);
    $display("  est_valid %b est_ready %b, configuration wanted by entry %0d, core_rst_n %b fabric_rst_n %b",
             est_valid, est_ready, cfg_wanted, core_rst_n, fabric_rst_n);
    for (int k = 0; k < entry_count; k++) begin
      $display("  %s: pilot beats %0d symbol beats %0d expected %b cut %b done %b", entry_name(k),
               pilot_beats[k], sym_beats[k], expected(k), entry_cut[k], entry_done[k]);
    end
  endtask

  // long procedures run in processes of their own, so that the callers inline only a request
  int traffic_limit = 0;
  bit traffic_go = 1'b0;

  initial forever begin
    wait (traffic_go);
    traffic_serve(traffic_limit);
    traffic_go = 1'b0;
  end

  task automatic run_traffic(input int limit);
    traffic_limit = limit;
    traffic_go = 1'b1;
    wait (!traffic_go);
  endtask

  task automatic traffic_serve(input int limit);
    pilot_limit = limit;
    sym_limit = limit;
    last_progress = cycle;
    while (!all_done(limit)) begin
      serve_cfg();
      if (ram_probe) begin
        probe_ram();
      end
      @(negedge core_clk);
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no stream transfer for %0d cycles", STALL_LIMIT));
        dump_state();
        finish_run();
      end
    end
  endtask

  task automatic drain(input int cycles);
    core_wait(cycles);
    if (est_beat != 0) begin
      fail($sformatf("estimate window %0d stopped after %0d beats", est_window, est_beat));
    end
  endtask

  // latency from the last pilot beat taken to the last estimate beat taken
  task automatic measure(output longint latency, output longint interval);
    longint previous;
    latency = 0;
    interval = 0;
    previous = -1;
    for (int k = 0; k < entry_count; k++) begin
      if (entry_done[k]) begin
        if (est_end[k] - pilot_end[k] > latency) begin
          latency = est_end[k] - pilot_end[k];
        end
        if (previous >= 0 && est_end[k] - previous > interval) begin
          interval = est_end[k] - previous;
        end
        previous = est_end[k];
      end
    end
  endtask

  task automatic power_on();
    logic [31:0] status;
    core_reset_assert();
    fabric_rst_n = 1'b0;
    fabric_reset_cycles = 0;
    core_wait(24);
    fabric_edge();
    fabric_rst_n = 1'b1;
    core_wait(4);
    core_reset_release();
    status_read(status);
    for (int i = 0; i < 100 && (status & (CORE_READY | CFG_PENDING)) != CORE_READY; i++) begin
      status_read(status);
    end
    if ((status & (CORE_READY | CFG_PENDING)) != CORE_READY) begin
      fail($sformatf("STATUS %h long after both resets", status));
    end
  endtask

  task automatic start_entries();
    power_on();
    load_entries(0, entry_count - 1);
    commit_cfg(case_cfg(entry_case[0]));
  endtask

  task automatic start_case(input string name);
    load_case(name);
    add_case_windows();
    start_entries();
  endtask

  // sustained full load
  task automatic test_workload();
    longint latency;
    longint interval;
    start_case("workload");
    run_traffic(entry_count);
    drain(400);
    measure(latency, interval);
    for (int k = 0; k < entry_count; k++) begin
      if (est_end[k] - pilot_end[k] > MAX_LATENCY) begin
        fail($sformatf("%s latency %0d cycles", entry_name(k), est_end[k] - pilot_end[k]));
      end
    end
    $display("FIGURE window_cycles %0d", interval);
    $display("FIGURE window_latency %0d", latency);
    if (interval > MAX_INTERVAL) begin
      fail($sformatf("windows end %0d cycles apart, limit %0d", interval, MAX_INTERVAL));
    end
    if (latency > MAX_LATENCY) begin
      fail($sformatf("latency %0d cycles, limit %0d", latency, MAX_LATENCY));
    end
  endtask

  // random gaps on every stream and long output stalls
  task automatic test_stalls();
    longint latency;
    longint interval;
    start_case("workload");
    pilot_rate = 70;
    sym_rate = 60;
    est_rate = 75;
    pause_rate = 20;
    fork
      begin
        while (!(entry_done[1] && est_beat >= 30)) begin
          @(negedge core_clk);
        end
        est_hold = 1'b1;
        note("est_ready held low for 3000 cycles in mid-window");
        core_wait(3000);
        est_hold = 1'b0;
        while (!entry_done[6]) begin
          @(negedge core_clk);
        end
        est_hold = 1'b1;
        note("est_ready held low for 1500 cycles between windows");
        core_wait(1500);
        est_hold = 1'b0;
      end
    join_none
    run_traffic(entry_count);
    drain(400);
    measure(latency, interval);
    note($sformatf("longest latency %0d cycles, longest interval %0d cycles under stalls", latency, interval));
  endtask

  // symbols a whole window ahead of the pilots
  task automatic test_lead();
    longint latency;
    longint interval;
    start_case("workload");
    pilot_follows_sym = 1'b1;
    run_traffic(entry_count);
    drain(400);
    measure(latency, interval);
    note($sformatf("longest latency %0d cycles, longest interval %0d cycles", latency, interval));

    pilot_follows_sym = 1'b0;
    for (int w = 0; w < 5; w++) begin
      add_entry(w, 8'(6 + w), CLEAN, CLEAN);
    end
    pilots_ahead(entry_count - 5);
  endtask

  task automatic test_pilot_first();
    start_case("workload");
    pilots_ahead(0);
  endtask

  // pilots ahead of their symbols: a whole window with stage 2 idle, then four RE by RE
  task automatic pilots_ahead(input int base);
    pilot_watch = 1'b1;
    sym_follows_pilot = 1'b1;
    pilot_limit = base + 1;
    sym_limit = base + 1;
    while (pilot_beats[base] < 12 && sym_follows_pilot) begin
      @(negedge core_clk);
    end
    if (pilot_beats[base] == 12 && sym_beats[base] == 0) begin
      lead_margin_check(base, 1'b1);
    end
    run_traffic(base + 1);

    sym_follows_pilot = 1'b0;
    interleave = 1'b1;
    run_traffic(base + 5);
    interleave = 1'b0;
    pilot_watch = 1'b0;
    drain(400);
  endtask

  // with stage 2 idle and the y buffer empty, the lanes need the y of an offered window at once
  function automatic void lead_margin_check(input int k, input bit whole);
    longint first;
    longint last;
    first = pilot_first[k] - pilot_start[k];
    last = pilot_end[k] - pilot_start[k];
    if (!whole) begin
      note($sformatf("first pilot beat of %s taken %0d cycles after it was offered, before its symbols",
                     entry_name(k), first));
      if (first > OPEN_MARGIN) begin
        fail($sformatf("first pilot beat of %s taken %0d cycles after it was offered, with stage 2 idle and the y buffer empty; admission allows %0d",
                       entry_name(k), first, OPEN_MARGIN));
      end
      return;
    end
    note($sformatf("pilot beats of %s taken %0d to %0d cycles after the first was offered, no symbol sent",
                   entry_name(k), first, last));
    if (first > OPEN_MARGIN || last >= OPEN_MARGIN + 12) begin
      fail($sformatf("pilot beats of %s taken %0d to %0d cycles after the first was offered, with stage 2 idle and the y buffer empty; admission allows %0d and %0d",
                     entry_name(k), first, last, OPEN_MARGIN, OPEN_MARGIN + 11));
    end
  endfunction

  // a different configuration for every window, committed in mid-traffic
  task automatic test_config();
    cfg_mode = 1;
    start_case("config");
    run_traffic(entry_count);
    drain(400);
  endtask

  // new sets loaded in traffic, then selected
  task automatic test_reload();
    load_case("reload");
    add_case_windows();
    power_on();
    load_entries(0, 3);
    commit_cfg(case_cfg(entry_case[0]));
    busy_check_entry = 4;
    cfg_block_from = 4;
    pilot_limit = entry_count;
    sym_limit = entry_count;
    serve_cfg();
    load_entries(4, entry_count - 1);
    note("second profile and weight sets loaded during traffic");
    cfg_block_from = MAX_ENTRIES;
    ram_probe = 1'b1;
    run_traffic(entry_count);
    ram_probe = 1'b0;
    drain(400);
    note($sformatf("SRAM accesses beside the traffic: %0d %0d %0d %0d", probe_count[0], probe_count[1],
                   probe_count[2], probe_count[3]));
    for (int r = 0; r < 4; r++) begin
      if (probe_count[r] == 0) begin
        fail($sformatf("no SRAM access to RAM %0d beside the traffic", r));
      end
    end
  endtask

  // core reset alone, twice, with the sources keeping their place
  task automatic test_core_reset();
    longint start;
    start_case("workload");
    pilot_limit = entry_count;
    sym_limit = entry_count;

    // symbols of entry 3 taken while its pilots wait
    start = cycle;
    while (!(sym_beats[3] == 12 && pilot_entry == 3 && pilot_beats[3] == 0)) begin
      @(negedge core_clk);
      if (cycle - start > 20000) begin
        fail("symbols of entry 3 never ran ahead of its pilots");
        dump_state();
        finish_run();
      end
    end
    note($sformatf("core reset with the symbols of %s taken and its pilots waiting", entry_name(3)));
    core_reset_pulse(24);
    run_traffic(6);
    sticky_expect(WINDOW_DROP | reset_frames, WINDOW_DROP | PILOT_FRAME | SYM_FRAME, "after the pairing discard");
    sticky_clear(STICKY);
    sticky_expect(0, STICKY, "after clearing the sticky bits");

    // in mid-window of the pilots of entry 8
    pilot_limit = entry_count;
    sym_limit = entry_count;
    start = cycle;
    while (!(pilot_entry == 8 && pilot_beats[8] >= 3)) begin
      @(negedge core_clk);
      if (cycle - start > 20000) begin
        fail("pilots of entry 8 never started");
        dump_state();
        finish_run();
      end
    end
    note($sformatf("core reset after %0d pilot beats of %s", pilot_beats[8], entry_name(8)));
    core_reset_pulse(30);
    if ((reset_frames & PILOT_FRAME) == 0) begin
      fail("the pilot window was not cut by the reset, so resynchronization was not tested");
    end
    run_traffic(entry_count);
    drain(400);
    sticky_expect(reset_frames, PILOT_FRAME | SYM_FRAME, "after the cut pilot window");
  endtask

  // configuration committed while the core is held in reset, and in the cycle the reset starts
  task automatic test_reset_commit();
    logic [31:0] status;
    load_case("config");
    add_case_windows();
    power_on();
    load_entries(0, entry_count - 1);

    @(negedge core_clk);
    core_reset_assert();
    fabric_wait(12);
    status_read(status);
    if ((status & CORE_READY) != 0) begin
      fail($sformatf("STATUS %h with the core in reset", status));
    end
    stage_cfg(case_cfg(entry_case[0]), 1'b1);
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_waits[i] != 0) begin
        fail($sformatf("write to %h waited %0d cycles on the core in reset", xfer_addr[i], xfer_waits[i]));
      end
    end
    core_wait(100);
    status_read(status);
    if ((status & (CORE_READY | CFG_PENDING)) != CFG_PENDING) begin
      fail($sformatf("STATUS %h after a commit with the core in reset", status));
    end
    @(negedge core_clk);
    core_reset_release();
    core_cfg = case_cfg(entry_case[0]);
    core_cfg_known = 1'b1;
    run_traffic(1);
    status_wait_clear(CFG_PENDING, 100, "CFG_PENDING after the core reset");
    note("block committed in reset reached the core");

    run_traffic(5);

    stage_cfg(case_cfg(entry_case[5]), 1'b0);
    xfer_clear();
    xfer_add(1'b1, COMMIT, 32'd1);
    core_reset_at_xfer = 0;
    ahb_run();
    if (xfer_error[0]) begin
      fail("COMMIT in the cycle of a core reset ended with ERROR");
    end
    core_wait(30);
    @(negedge core_clk);
    core_reset_release();
    core_cfg = case_cfg(entry_case[5]);
    core_cfg_known = 1'b1;
    run_traffic(entry_count);
    drain(400);
    note("block committed in the cycle of a core reset reached the core");
  endtask

  // core reset during a long output stall
  task automatic test_reset_stall();
    start_case("workload");
    pilot_limit = entry_count;
    sym_limit = entry_count;
    while (!(est_entry == 0 && est_beat >= 20)) begin
      @(negedge core_clk);
    end
    est_hold = 1'b1;
    core_wait(3000);
    if (!est_valid) begin
      fail("est_valid low after 3000 cycles of est_ready low");
    end
    note("core reset after 3000 cycles of est_ready low");
    core_reset_pulse(24);
    core_wait(100);
    est_hold = 1'b0;
    run_traffic(entry_count);
    drain(400);
  endtask

  // fabric and core resets during sram accesses, with readback
  task automatic test_ahb_reset();
    int spare_prof;
    int spare_wgt;
    int line;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] data;
    bit error;
    int written;
    int held;
    int spares [8];

    start_case("workload");
    pilot_limit = entry_count;
    sym_limit = entry_count;

    // sets that no window selects
    spare_prof = 31;
    spare_wgt = 7;
    for (int k = 0; k < entry_count; k++) begin
      for (int s = 0; s < 4; s++) begin
        if (int'(case_cfg(entry_case[k]).prof_sel[5 * s +: 5]) == spare_prof) begin
          fail("profile 31 is selected by the case, so it can't be used for SRAM tests");
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (int'(case_cfg(entry_case[k]).wgt_sel[3 * s +: 3]) == spare_wgt) begin
          fail("weight set 7 is selected by the case, so it can't be used for SRAM tests");
        end
      end
    end
    spares[0] = 8 * spare_prof;
    spares[1] = 8 * spare_prof + 5;
    spares[2] = 256 + 8 * spare_prof + 1;
    spares[3] = 256 + 8 * spare_prof + 7;
    spares[4] = 512 + 32 * spare_wgt;
    spares[5] = 512 + 32 * spare_wgt + 31;
    spares[6] = 768 + 32 * spare_wgt + 2;
    spares[7] = 768 + 32 * spare_wgt + 17;

    // readback in traffic, of the spare words and their neighbours
    for (int i = 0; i < 8; i++) begin
      ram_mem[spares[i]] = {$urandom, $urandom};
      ram_write(spares[i], ram_mem[spares[i]]);
      ram_mem[spares[i] ^ 1] = {$urandom, $urandom};
      ram_write(spares[i] ^ 1, ram_mem[spares[i] ^ 1]);
    end
    for (int i = 0; i < 8; i++) begin
      ram_expect(spares[i], ram_mem[spares[i]], "readback in traffic");
    end

    // fabric reset in the data phase of a half 1 write
    written = 0;
    for (int i = 0; i < 4; i++) begin
      line = spares[2 * i];
      old_word = ram_mem[line];
      new_word = {$urandom, $urandom};
      xfer_clear();
      xfer_add(1'b1, ram_addr(line, 0), new_word[31:0]);
      xfer_add(1'b1, ram_addr(line, 1), new_word[63:32]);
      fabric_reset_xfer = 1;
      fabric_reset_wait = i;
      ahb_run();
      fabric_reset_xfer = -1;
      if (!ahb_aborted) begin
        if (xfer_error[1]) begin
          fail("half 1 write ended with ERROR");
        end
        note($sformatf("half 1 write ended before %0d wait cycles, no reset", i));
        ram_mem[line] = new_word;
        continue;
      end
      bus_idle();
      fabric_wait(6);

      // an access in the first cycle after the reset
      fabric_rst_n = 1'b1;
      xfer_clear();
      if (i % 2 == 0) begin
        xfer_add(1'b0, SLOTS, '0);
      end else begin
        xfer_add(1'b1, NOISE_VAR, 32'h0000_1234);
        xfer_add(1'b0, NOISE_VAR, '0);
      end
      ahb_run(1'b1);
      if (xfer_error[0] || (i % 2 == 0 && xfer_rdata[0] !== 32'h0000_E400)
          || (i % 2 == 1 && xfer_rdata[1] !== 32'h0000_1234)) begin
        fail($sformatf("access in the first cycle after the fabric reset: ERROR %b, read %h",
                       xfer_error[0], xfer_rdata[xfer_count - 1]));
      end

      ram_read(line, word, error);
      if (error) begin
        fail("SRAM read after a fabric reset ended with ERROR");
      end else if (word === new_word) begin
        written++;
        ram_mem[line] = new_word;
      end else if (word !== old_word) begin
        fail($sformatf("fabric reset %0d cycles into a half 1 write: word %0d reads %h, neither old %h nor new %h",
                       i, line, word, old_word, new_word));
      end
      ram_expect(line ^ 1, ram_mem[line ^ 1], "neighbour of the word written in the fabric reset");
      ram_expect(spares[2 * i + 1], ram_mem[spares[2 * i + 1]], "other word after a fabric reset");
    end
    note($sformatf("%0d of 4 half 1 writes cut by a fabric reset were performed", written));

    // a half 1 write held after the release, with the reset falling again
    for (int i = 0; i < 2; i++) begin
      line = spares[5 + 2 * i];
      new_word = {$urandom, $urandom};
      ahb_write(ram_addr(line, 0), new_word[31:0]);
      fabric_rst_n = 1'b0;
      fabric_reset_cycles = 0;
      fabric_wait(6);

      // the reset falls late in the address phase, or in the first cycle of the hold
      fabric_rst_n = 1'b1;
      xfer_clear();
      xfer_add(1'b1, ram_addr(line, 1), new_word[63:32]);
      fabric_reset_xfer = 0;
      fabric_reset_wait = i - 1;
      ahb_run(1'b1);
      fabric_reset_xfer = -1;
      if (!ahb_aborted || ahb_hreadyout !== 1'b0) begin
        fail($sformatf("half 1 write in the first cycle after the fabric reset not held (wait %0d)", i - 1));
      end
      bus_idle();
      fabric_wait(8);

      fabric_rst_n = 1'b1;
      for (int c = 0; c < 12; c++) begin
        #2.0;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("cycle %0d after the fabric reset, bus idle: ahb_hreadyout %b ahb_hresp %b",
                         c + 1, ahb_hreadyout, ahb_hresp));
        end
        fabric_edge();
      end
      ram_expect(line, ram_mem[line], "word of a held half 1 write dropped by the fabric reset");
    end

    // first-cycle access after fabric resets of 5 to 8 cycles
    // A hold that starts near its limit is dropped, and the ports do not show how many
    // reset cycles came before it. Each release phase runs the four lengths twice in a
    // row, so that the reset cycles so far take every value modulo 4.
    held = 0;
    for (int i = 0; i < 16; i++) begin
      int length;
      bit between;
      logic [15:0] value;
      length = 5 + i % 4;
      between = i >= 8;
      fabric_rst_n = 1'b0;
      fabric_reset_cycles = 0;
      fabric_wait(length);

      xfer_clear();
      if (i % 2 == 0) begin
        value = 16'($urandom_range(1, 16'hFFFF));
        xfer_add(1'b1, NOISE_VAR, {16'h0000, value});
        xfer_add(1'b0, NOISE_VAR, '0);
      end else begin
        line = spares[i / 2] ^ 1;
        new_word = {$urandom, $urandom};
        xfer_add(1'b1, ram_addr(line, 0), new_word[31:0]);
        xfer_add(1'b1, ram_addr(line, 1), new_word[63:32]);
      end
      if (between) begin
        release_delay = 0.3 + real'($urandom_range(0, 1500)) / 1000.0;
        release_go = 1'b1;
      end else begin
        fabric_rst_n = 1'b1;
      end
      ahb_run(1'b1);
      if (xfer_waits[0] > 0) begin
        held++;
      end
      if (xfer_waits[0] == 0 || xfer_error[0] || xfer_error[1]) begin
        fail($sformatf("%s in the first cycle after a %0d-cycle fabric reset released %s: waits %0d, ERROR %b %b",
                       i % 2 == 0 ? "register write" : "half 0 write", length,
                       between ? "between edges" : "with the edge", xfer_waits[0], xfer_error[0], xfer_error[1]));
      end

      if (i % 2 == 0) begin
        if (xfer_rdata[1] !== {16'h0000, value}) begin
          fail($sformatf("NOISE_VAR written in the first cycle after a %0d-cycle fabric reset released %s reads %h, expected %h",
                         length, between ? "between edges" : "with the edge", xfer_rdata[1], value));
        end
      end else begin
        ram_mem[line] = new_word;
        ram_expect(line, new_word, $sformatf("word written in the first cycle after a %0d-cycle fabric reset released %s",
                                             length, between ? "between edges" : "with the edge"));
      end
    end
    note($sformatf("%0d of 16 transfers in the first cycle after a fabric reset held, then checked", held));

    ahb_expect(SLOTS, 32'h0000_E400, "SLOTS after a fabric reset");
    ahb_expect(PROF_SEL, 32'h0000_0000, "PROF_SEL after a fabric reset");
    ahb_expect(WGT_SEL, 32'h0000_0000, "WGT_SEL after a fabric reset");

    // the committed set was reset with the fabric, and a core reset sends it again
    commit_cfg(core_cfg);

    // core reset in the address phase of a half 1 write
    line = spares[1];
    old_word = ram_mem[line];
    new_word = {$urandom, $urandom};
    xfer_clear();
    xfer_add(1'b1, ram_addr(line, 0), new_word[31:0]);
    xfer_add(1'b1, ram_addr(line, 1), new_word[63:32]);
    core_reset_at_xfer = 1;
    ahb_run();
    note($sformatf("half 1 write with a core reset in its address phase: %s",
                   xfer_error[1] ? "ERROR" : "OKAY"));
    if (xfer_error[0]) begin
      fail("half 0 write before a core reset ended with ERROR");
    end
    if (!xfer_error[1]) begin
      ram_mem[line] = new_word;
    end

    // sram accesses while the core is in reset end with ERROR, registers do not wait
    fabric_wait(8);
    xfer_clear();
    xfer_add(1'b0, ram_addr(spares[3], 0), '0);
    xfer_add(1'b1, ram_addr(spares[3], 1), 32'hDEAD_BEEF);
    xfer_add(1'b1, NOISE_VAR, 32'h0000_00A4);
    xfer_add(1'b0, STATUS, '0);
    ahb_run();
    if (!xfer_error[0] || !xfer_error[1]) begin
      fail($sformatf("SRAM read and write with the core in reset: ERROR %b %b", xfer_error[0], xfer_error[1]));
    end
    if (xfer_error[2] || xfer_error[3] || xfer_waits[2] != 0 || (xfer_rdata[3] & CORE_READY) != 0) begin
      fail($sformatf("register access with the core in reset: ERROR %b %b, waits %0d, STATUS %h",
                     xfer_error[2], xfer_error[3], xfer_waits[2], xfer_rdata[3]));
    end

    // an access in the first cycle after the core reset ends
    fabric_wait(4);
    core_reset_release();
    xfer_clear();
    xfer_add(1'b0, ram_addr(spares[0], 0), '0);
    ahb_run(1'b1);
    note($sformatf("SRAM read in the first cycle after the core reset: %s",
                   xfer_error[0] ? "ERROR" : "OKAY"));
    if (!xfer_error[0] && xfer_rdata[0] !== ram_mem[spares[0]][31:0]) begin
      fail($sformatf("SRAM read in the first cycle after the core reset returned %h, expected %h",
                     xfer_rdata[0], ram_mem[spares[0]][31:0]));
    end
    for (int i = 0; i < 200; i++) begin
      status_read(data);
      if ((data & CORE_READY) != 0) begin
        break;
      end
    end
    if ((data & CORE_READY) == 0) begin
      fail("CORE_READY never returned after the core reset");
    end

    ram_read(line, word, error);
    if (error) begin
      fail("SRAM read after the core reset ended with ERROR");
    end else if (word !== ram_mem[line] && word !== new_word) begin
      fail($sformatf("word %0d after a core reset in its write reads %h, neither old %h nor new %h",
                     line, word, old_word, new_word));
    end
    ram_expect(spares[3], ram_mem[spares[3]], "word written with the core in reset");

    // the configuration was reset with the fabric, so the core keeps its own block
    for (int i = 0; i < 8; i++) begin
      if (i != 1) begin
        ram_expect(spares[i], ram_mem[spares[i]], "readback after both resets");
      end
    end
    run_traffic(entry_count);
    drain(400);

    // status right after a fabric reset alone, with nothing sticky from the resets above
    status_entries(8'd6);
    sticky_clear(STICKY);
    status_after_fabric_reset(entry_count - 5);
  endtask

  // status reads right after a fabric reset alone, with sticky bits set and a stale record held
  function automatic void status_entries(input logic [7:0] first);
    add_entry(0, first, CLEAN, CLEAN);
    add_entry(1, first + 8'd1, CLEAN, LAST_EARLY);
    add_entry(2, first + 8'd2, CLEAN, CLEAN);
    add_entry(3, first + 8'd3, CLEAN, CLEAN);
    add_entry(4, first + 8'd4, CLEAN, CLEAN);
  endfunction

  task automatic test_status_reset();
    load_case("workload");
    status_entries(8'd250);
    start_entries();
    status_after_fabric_reset(0);
  endtask

  task automatic status_after_fabric_reset(input int base);
    longint start;
    cfg_t other;
    logic [31:0] want;
    bit wrong;
    string reads;

    // the second symbol window ends early, and the third waits at the estimate port
    run_traffic(base + 2);
    est_hold = 1'b1;
    pilot_limit = base + 3;
    sym_limit = base + 3;
    start = cycle;
    while (!est_valid) begin
      @(negedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("%s never reached the estimate port", entry_name(base + 2)));
        dump_state();
        finish_run();
      end
    end

    // a new block makes the held record stale
    other = case_cfg(entry_case[base + 3]);
    other.noise_var = other.noise_var + 16'd1;
    commit_cfg(other);
    want = CORE_READY | CFG_BUSY | SYM_FRAME | WINDOW_DROP;
    sticky_expect(want, 32'hFFFF_FFFF, "before the fabric resets");

    // the first transfer after the release is a status read, its address phase on edge 1 to 8, so
    // that it falls in the internal reset, in the cycles right after it and in neither
    for (int length = 2; length <= 6; length++) begin
      for (int offset = 1; offset <= 8; offset++) begin
        fabric_rst_n = 1'b0;
        fabric_reset_cycles = 0;
        fabric_wait(length);
        fabric_rst_n = 1'b1;
        fabric_wait(offset - 1);
        xfer_clear();
        for (int i = 0; i < 4; i++) begin
          xfer_add(1'b0, STATUS, '0);
        end
        ahb_run(1'b1);
        wrong = 1'b0;
        reads = "";
        for (int i = 0; i < 4; i++) begin
          wrong |= xfer_error[i] || xfer_rdata[i] !== want;
          reads = {reads, $sformatf(" %h", xfer_rdata[i]), xfer_error[i] ? " (ERROR)" : ""};
        end
        if (wrong) begin
          fail($sformatf("STATUS reads after a %0d-cycle fabric reset, the first with its address phase on edge %0d after the release:%s, the core holds %h",
                         length, offset, reads, want));
        end
        sticky_expect(want, 32'hFFFF_FFFF, $sformatf("settled after a %0d-cycle fabric reset", length));
      end
    end

    // the held window leaves with its own record, then traffic goes on
    est_hold = 1'b0;
    run_traffic(base + 3);
    status_wait_clear(CFG_BUSY, 200, "CFG_BUSY after the stale window left");
    sticky_expect(CORE_READY | SYM_FRAME | WINDOW_DROP, 32'hFFFF_FFFF, "after the stale window left");
    sticky_clear(STICKY);
    run_traffic(base + 5);
    drain(400);
  endtask

  // pivot clamp, saturation, noise variance 0, small pivots, one and four ports
  task automatic test_corner();
    logic [31:0] status;
    int clamps;
    int saturations;
    load_case("corner");
    add_case_windows();
    power_on();
    load_entries(0, entry_count - 1);
    clamps = 0;
    saturations = 0;
    for (int k = 0; k < entry_count; k++) begin
      run_traffic(k + 1);
      status_settle();
      status_read(status);
      if (((status & PIVOT_CLAMP) != 0) != case_clamp(entry_case[k])) begin
        fail($sformatf("%s: STATUS %h, PIVOT_CLAMP expected %b", entry_name(k), status,
                       case_clamp(entry_case[k])));
      end
      clamps += case_clamp(entry_case[k]);
      saturations += case_saturates(entry_case[k]);
      note($sformatf("%s: pivot clamp %b, saturation %b, %0d slots enabled, noise variance %0d",
                     entry_name(k), case_clamp(entry_case[k]), case_saturates(entry_case[k]),
                     $countones(case_cfg(entry_case[k]).slot_en), case_cfg(entry_case[k]).noise_var));
      if ((status & PIVOT_CLAMP) != 0) begin
        if (clamps == 1) begin
          sticky_clear(PIVOT_CLAMP);
        end else begin
          // the last clamp is cleared by a core reset instead
          core_reset_pulse(24);
          status_wait_clear(CFG_PENDING, 200, "CFG_PENDING after the core reset");
          status_settle();
        end
        sticky_expect(0, STICKY, "PIVOT_CLAMP after its clear");
      end
    end
    if (clamps < 2 || saturations == 0) begin
      fail($sformatf("corner case has %0d windows that clamp and %0d that saturate", clamps, saturations));
    end
    drain(400);
  endtask

  // responses, reset values, errors and the holding register
  task automatic ahb_check_error_body(input bit write, input logic [15:0] addr, input logic [2:0] size,
                                 input string what);
    xfer_clear();
    xfer_add(write, addr, 32'hFFFF_FFFF, size);
    ahb_run();
    if (!xfer_error[0]) begin
      fail($sformatf("%s %s at %h size %0d: OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
    end
  endtask

  task automatic test_ahb();
    logic [31:0] status;
    int line;
    logic [15:0] bad [10];
    power_on();

    // reset values
    ahb_expect(NOISE_VAR, 32'h0000_0000, "reset value");
    ahb_expect(SLOTS, 32'h0000_E400, "reset value");
    ahb_expect(PROF_SEL, 32'h0000_0000, "reset value");
    ahb_expect(WGT_SEL, 32'h0000_0000, "reset value");
    ahb_expect(COMMIT, 32'h0000_0000, "reset value");
    ahb_expect(STATUS, CORE_READY, "STATUS once the core is out of reset");

    // writable bits, and writes back to back with reads
    xfer_clear();
    xfer_add(1'b1, NOISE_VAR, 32'hFFFF_FFFF);
    xfer_add(1'b0, NOISE_VAR, '0);
    xfer_add(1'b1, SLOTS, 32'hFFFF_FFFF);
    xfer_add(1'b0, SLOTS, '0);
    xfer_add(1'b1, PROF_SEL, 32'hFFFF_FFFF);
    xfer_add(1'b0, PROF_SEL, '0);
    xfer_add(1'b1, WGT_SEL, 32'hFFFF_FFFF);
    xfer_add(1'b0, WGT_SEL, '0);
    xfer_add(1'b1, STATUS, 32'h0000_00FF);
    xfer_add(1'b0, STATUS, '0);
    xfer_add(1'b1, NOISE_VAR, 32'h5A5A_A5A5);
    xfer_add(1'b1, SLOTS, 32'hA5A5_5A5A);
    xfer_add(1'b0, NOISE_VAR, '0);
    xfer_add(1'b0, SLOTS, '0);
    ahb_run();
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_error[i]) begin
        fail($sformatf("register access %0d to %h ended with ERROR", i, xfer_addr[i]));
      end
    end
    if (xfer_rdata[1] !== 32'h0000_FFFF || xfer_rdata[3] !== 32'h0001_FF0F
        || xfer_rdata[5] !== 32'h1F1F_1F1F || xfer_rdata[7] !== 32'h0000_0707
        || (xfer_rdata[9] & ~(CFG_BUSY | CFG_PENDING)) !== CORE_READY
        || xfer_rdata[12] !== 32'h0000_A5A5 || xfer_rdata[13] !== 32'h0001_5A0A) begin
      fail($sformatf("register bits: %h %h %h %h STATUS %h, then %h %h", xfer_rdata[1], xfer_rdata[3],
                     xfer_rdata[5], xfer_rdata[7], xfer_rdata[9], xfer_rdata[12], xfer_rdata[13]));
    end

    // a commit is pending until it reaches the core
    xfer_clear();
    xfer_add(1'b1, COMMIT, 32'd1);
    xfer_add(1'b0, COMMIT, '0);
    xfer_add(1'b0, STATUS, '0);
    ahb_run();
    if ((xfer_rdata[2] & (CFG_PENDING | CFG_BUSY)) != (CFG_PENDING | CFG_BUSY) || xfer_rdata[1] !== 0) begin
      fail($sformatf("after COMMIT: STATUS %h, COMMIT reads %h", xfer_rdata[2], xfer_rdata[1]));
    end
    status_wait_clear(CFG_PENDING | CFG_BUSY, 100, "CFG_PENDING and CFG_BUSY after COMMIT");

    // errors: size, alignment, unmapped
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_check_error(1'b1, NOISE_VAR, 3'(size), "size");
        ahb_check_error(1'b0, SLOTS, 3'(size), "size");
        ahb_check_error(1'b1, ram_addr(600, 1), 3'(size), "size");
        ahb_check_error(1'b0, ram_addr(600, 0), 3'(size), "size");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_check_error(1'b1, NOISE_VAR + 16'(offset), 3'd2, "alignment");
      ahb_check_error(1'b0, STATUS + 16'(offset), 3'd2, "alignment");
      ahb_check_error(1'b1, ram_addr(601, 0) + 16'(offset), 3'd2, "alignment");
      ahb_check_error(1'b0, ram_addr(601, 1) + 16'(offset), 3'd2, "alignment");
    end
    bad = '{16'h0018, 16'h001C, 16'h0020, 16'h0100, 16'h0800, 16'h0FFC, 16'h3000, 16'h4000, 16'h8000, 16'hFFFC};
    for (int i = 0; i < 10; i++) begin
      ahb_check_error(1'b1, bad[i], 3'd2, "unmapped");
      ahb_check_error(1'b0, bad[i], 3'd2, "unmapped");
    end
    ahb_expect(NOISE_VAR, 32'h0000_A5A5, "NOISE_VAR after writes that ended with ERROR");
    ahb_expect(SLOTS, 32'h0001_5A0A, "SLOTS after writes that ended with ERROR");

    // idle and busy end at once, and transfers not taken have no effect
    xfer_clear();
    xfer_add(1'b1, NOISE_VAR, 32'h0000_1111, 3'd2, IDLE);
    xfer_add(1'b1, NOISE_VAR, 32'h0000_2222, 3'd2, BUSY);
    xfer_add(1'b1, 16'h3000, 32'h0000_3333, 3'd2, IDLE);
    xfer_add(1'b0, 16'h0001, '0, 3'd0, BUSY);
    xfer_add(1'b1, ram_addr(602, 1), 32'h0000_4444, 3'd2, IDLE);
    ahb_run();
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_error[i] || xfer_waits[i] != 0) begin
        fail($sformatf("%s transfer to %h: ERROR %b after %0d wait cycles",
                       xfer_trans[i] == IDLE ? "IDLE" : "BUSY", xfer_addr[i], xfer_error[i], xfer_waits[i]));
      end
    end
    ahb_expect(NOISE_VAR, 32'h0000_A5A5, "NOISE_VAR after IDLE and BUSY writes");

    fabric_edge();
    ahb_hsel = 1'b0;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = NOISE_VAR;
    fabric_edge();
    ahb_hwdata = 32'h0000_5555;
    ahb_hsel = 1'b1;
    other_slave_wait = 1'b1;
    fabric_edge();
    other_slave_wait = 1'b0;
    bus_idle();
    ahb_hwdata = 32'h0000_6666;
    fabric_edge();
    ahb_expect(NOISE_VAR, 32'h0000_A5A5, "NOISE_VAR after writes without ahb_hsel or with ahb_hready low");

    // sram decode: first and last word of each ram
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 2; j++) begin
        line = 256 * r + 255 * j;
        ram_mem[line] = {$urandom, $urandom};
        ram_write(line, ram_mem[line]);
      end
    end
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 2; j++) begin
        line = 256 * r + 255 * j;
        ram_expect(line, ram_mem[line], "SRAM decode");
      end
    end

    // holding register: the second half 0 wins
    ram_mem[13] = 64'h0123_4567_89AB_CDEF;
    ram_write(13, ram_mem[13]);
    xfer_clear();
    xfer_add(1'b1, ram_addr(10, 0), 32'h1111_1111);
    xfer_add(1'b1, ram_addr(10, 0), 32'h2222_2222);
    xfer_add(1'b1, ram_addr(10, 1), 32'h3333_3333);
    xfer_add(1'b0, ram_addr(10, 1), '0);
    xfer_add(1'b0, ram_addr(10, 0), '0);
    ram_write_run();
    ram_mem[10] = 64'h3333_3333_2222_2222;
    ram_expect(10, ram_mem[10], "two half 0 writes before half 1");

    // no address compare: half 1 of another word takes the held half 0
    ram_mem[11] = 64'h4444_4444_5555_5555;
    ram_write(11, ram_mem[11]);
    ram_mem[300] = 64'h6666_6666_7777_7777;
    ram_write(300, ram_mem[300]);
    xfer_clear();
    xfer_add(1'b1, ram_addr(11, 0), 32'h8888_8888);
    xfer_add(1'b1, ram_addr(300, 1), 32'h9999_9999);
    ram_write_run();
    ram_mem[300] = 64'h9999_9999_8888_8888;
    ram_expect(11, ram_mem[11], "word of the half 0 write");
    ram_expect(300, ram_mem[300], "half 1 write to another word");

    // kept over register accesses, sram reads and errors
    xfer_clear();
    xfer_add(1'b1, ram_addr(12, 0), 32'hAAAA_0001);
    xfer_add(1'b1, NOISE_VAR, 32'h0000_0042);
    xfer_add(1'b0, ram_addr(300, 0), '0);
    xfer_add(1'b0, ram_addr(11, 1), '0);
    xfer_add(1'b1, 16'h3000, 32'hBBBB_0000);
    xfer_add(1'b1, ram_addr(13, 0) + 16'd2, 32'hCCCC_0000);
    xfer_add(1'b1, ram_addr(13, 0), 32'hDDDD_0000, 3'd1);
    xfer_add(1'b1, ram_addr(12, 1), 32'hAAAA_0002);
    ahb_run();
    if (xfer_error[0] || xfer_error[1] || xfer_error[2] || xfer_error[3] || !xfer_error[4]
        || !xfer_error[5] || !xfer_error[6] || xfer_error[7]) begin
      fail("responses of the accesses between two halves");
    end
    if (xfer_rdata[2] !== ram_mem[300][31:0] || xfer_rdata[3] !== ram_mem[11][63:32]) begin
      fail($sformatf("SRAM reads between two halves returned %h %h", xfer_rdata[2], xfer_rdata[3]));
    end
    ram_mem[12] = 64'hAAAA_0002_AAAA_0001;
    ram_expect(12, ram_mem[12], "holding register kept between two halves");
    ram_expect(13, ram_mem[13], "word of the writes that ended with ERROR");
    ahb_expect(NOISE_VAR, 32'h0000_0042, "register written between two halves");

    // sram accesses while the core is in reset
    @(negedge core_clk);
    core_reset_assert();
    fabric_wait(12);
    status_read(status);
    if ((status & (CORE_READY | STICKY)) != 0) begin
      fail($sformatf("STATUS %h with the core in reset", status));
    end
    ahb_check_error(1'b0, ram_addr(10, 0), 3'd2, "with the core in reset,");
    ahb_check_error(1'b0, ram_addr(700, 1), 3'd2, "with the core in reset,");
    ahb_check_error(1'b1, ram_addr(10, 1), 3'd2, "with the core in reset,");
    ahb_write(NOISE_VAR, 32'h0000_0043);
    ahb_expect(NOISE_VAR, 32'h0000_0043, "register written with the core in reset");
    @(negedge core_clk);
    core_reset_release();
    for (int i = 0; i < 100; i++) begin
      status_read(status);
      if ((status & (CORE_READY | CFG_PENDING)) == CORE_READY) begin
        break;
      end
    end
    ram_expect(10, ram_mem[10], "word written with the core in reset");
    drain(100);
  endtask

  // framing faults and pairing discards, one at a time
  task automatic framing_phase(input int first, input int last, input logic [31:0] want,
                               input logic [31:0] mask, input string what);
    run_traffic(last + 1);
    note($sformatf("%s: entries %0d to %0d", what, first, last));
    sticky_expect(want, mask, what);
  endtask

  task automatic test_framing();
    int first_beat_base;
    load_case("workload");
    add_entry(0, 8'd250, CLEAN, CLEAN);
    add_entry(1, 8'd251, LAST_EARLY, CLEAN);
    add_entry(2, 8'd252, CLEAN, CLEAN);
    add_entry(3, 8'd253, CLEAN, LAST_EARLY);
    add_entry(4, 8'd254, CLEAN, CLEAN);
    add_entry(5, 8'd255, SKIP, CLEAN);
    add_entry(6, 8'd0, CLEAN, CLEAN);
    add_entry(7, 8'd1, CLEAN, SKIP);
    add_entry(8, 8'd2, CLEAN, CLEAN);
    add_entry(9, 8'd3, LAST_MISSING, CLEAN);
    add_entry(10, 8'd4, CLEAN, CLEAN);
    add_entry(11, 8'd5, CLEAN, CLEAN);
    add_entry(0, 8'd6, CLEAN, LAST_MISSING);
    add_entry(1, 8'd7, CLEAN, CLEAN);
    add_entry(2, 8'd8, CLEAN, CLEAN);
    add_entry(3, 8'd9, INDEX_CHANGE, CLEAN);
    add_entry(4, 8'd10, CLEAN, CLEAN);
    add_entry(5, 8'd11, CLEAN, INDEX_CHANGE);
    add_entry(6, 8'd12, CLEAN, CLEAN);
    add_entry(7, 8'd13, SKIP, HELD_EARLY);
    add_entry(8, 8'd14, CLEAN, CLEAN);
    add_entry(9, 8'd15, SKIP, HELD_FULL);
    add_entry(10, 8'd16, CLEAN, CLEAN);
    add_entry(11, 8'd17, SKIP, HELD_MISSING);
    add_entry(0, 8'd18, CLEAN, CLEAN);
    add_entry(1, 8'd19, CLEAN, CLEAN);
    first_beat_base = entry_count;
    first_beat_entries(8'd20);
    start_entries();

    framing_phase(0, 0, 0, STICKY & ~PIVOT_CLAMP, "clean window");
    framing_phase(1, 2, PILOT_FRAME, PILOT_FRAME | SYM_FRAME, "pilot last early");
    sticky_clear(STICKY);
    framing_phase(3, 4, SYM_FRAME | WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP, "symbol last early");
    sticky_clear(SYM_FRAME);
    sticky_expect(WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP, "after clearing SYM_FRAME alone");
    sticky_clear(WINDOW_DROP);
    framing_phase(5, 6, WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP, "pilot window 255 missing");
    sticky_clear(STICKY);
    framing_phase(7, 8, WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP, "symbol window 1 missing");
    sticky_clear(STICKY);
    framing_phase(9, 11, PILOT_FRAME, PILOT_FRAME | SYM_FRAME, "pilot last missing");
    sticky_clear(STICKY);
    framing_phase(12, 14, SYM_FRAME | WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP, "symbol last missing");
    sticky_clear(STICKY);
    framing_phase(15, 16, PILOT_FRAME, PILOT_FRAME | SYM_FRAME, "pilot index change");
    sticky_clear(STICKY);
    framing_phase(17, 18, SYM_FRAME | WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP, "symbol index change");
    sticky_clear(STICKY);

    // pilot window 13 missing: symbol window 13 is discarded in mid-window, then ends early
    framing_phase(19, 20, SYM_FRAME | WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP,
                  "symbol window discarded in mid-window, last early");
    sticky_clear(STICKY);

    // the rest of a discarded symbol window is framed: last on its 12th beat is no error, and
    // a 12th beat without last swallows the next symbol window, whose pilots pairing discards
    framing_phase(21, 22, WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP,
                  "symbol window discarded in mid-window, last in place");
    sticky_clear(STICKY);
    framing_phase(23, 25, SYM_FRAME | WINDOW_DROP, PILOT_FRAME | SYM_FRAME | WINDOW_DROP,
                  "symbol window discarded in mid-window, last missing");
    sticky_clear(STICKY);
    sticky_expect(0, STICKY, "after the last clear");

    first_beat(first_beat_base);
    drain(400);
  endtask

  // symbol windows cut to their first beat while a pilot window is held: of the pilot window's own
  // index, then newer and older than it
  function automatic void first_beat_entries(input logic [7:0] first);
    add_entry(0, first, CLEAN, ONE_BEAT);
    add_entry(1, first + 8'd1, CLEAN, CLEAN);
    add_entry(2, first + 8'd2, CLEAN, ONE_BEAT);
    add_entry(3, first + 8'd3, CLEAN, CLEAN);
    add_entry(4, first + 8'd4, CLEAN, SKIP);
    add_entry(5, first + 8'd5, SKIP, ONE_BEAT);
    add_entry(6, first + 8'd6, CLEAN, CLEAN);
    add_entry(7, first + 8'd7, SKIP, ONE_BEAT);
    add_entry(8, first + 8'd8, CLEAN, CLEAN);
  endfunction

  task automatic test_first_beat();
    load_case("workload");
    first_beat_entries(8'd250);
    start_entries();
    first_beat(0);
    drain(400);
  endtask

  task automatic first_beat(input int base);
    logic [31:0] cut;
    cut = CORE_READY | SYM_FRAME | WINDOW_DROP;
    sticky_expect(CORE_READY, 32'hFFFF_FFFF, "before the first-beat windows");

    // own index: the held pilot window is dropped with its symbol window, then the next window's
    // pilots go ahead of its symbols, whole and then RE by RE
    pilots_held(base);
    symbol_cut(base, cut, $sformatf("symbol window of held %s cut to its first beat", entry_name(base)));
    sticky_clear(STICKY);
    pilots_lead(base + 1, 1'b0);
    sticky_expect(CORE_READY, 32'hFFFF_FFFF, $sformatf("after %s", entry_name(base + 1)));

    pilots_held(base + 2);
    symbol_cut(base + 2, cut, $sformatf("symbol window of held %s cut to its first beat", entry_name(base + 2)));
    sticky_clear(STICKY);
    pilots_lead(base + 3, 1'b1);
    sticky_expect(CORE_READY, 32'hFFFF_FFFF, $sformatf("after %s", entry_name(base + 3)));

    // a newer index: pairing discards the held pilot window
    pilots_held(base + 4);
    symbol_cut(base + 5, cut, $sformatf("one-beat symbol window newer than held %s", entry_name(base + 4)));
    sticky_clear(STICKY);
    pilots_lead(base + 6, 1'b0);
    sticky_expect(CORE_READY, 32'hFFFF_FFFF, $sformatf("after %s", entry_name(base + 6)));

    // an older index: pairing discards the symbol window, and the pilot window stays for its own
    pilots_held(base + 8);
    symbol_cut(base + 7, cut, $sformatf("one-beat symbol window older than held %s", entry_name(base + 8)));
    sticky_clear(STICKY);
    run_traffic(base + 9);
    sticky_expect(CORE_READY, 32'hFFFF_FFFF, $sformatf("after %s paired with its own symbols", entry_name(base + 8)));
  endtask

  // the 12 pilot beats of entry k, offered with stage 2 idle and no symbol window held
  task automatic pilots_held(input int k);
    longint start;
    sym_limit = sym_entry;
    pilot_limit = k + 1;
    start = cycle;
    while (pilot_beats[k] < 12) begin
      @(negedge core_clk);
      if (cycle - start > PILOT_TIMEOUT) begin
        fail($sformatf("%0d of 12 pilot beats of %s taken in %0d cycles, with stage 2 idle and no symbol window held",
                       pilot_beats[k], entry_name(k), PILOT_TIMEOUT));
        dump_state();
        finish_run();
      end
    end
    lead_margin_check(k, 1'b1);
  endtask

  // the one beat of symbol window s, carrying last, then STATUS from that beat on
  task automatic symbol_cut(input int s, input logic [31:0] want, input string what);
    longint start;
    sym_limit = s + 1;
    start = cycle;
    while (sym_beats[s] == 0) begin
      @(negedge core_clk);
      if (cycle - start > STALL_LIMIT) begin
        fail($sformatf("%s: its symbol beat not taken in %0d cycles", what, STALL_LIMIT));
        dump_state();
        finish_run();
      end
    end
    note(what);
    status_after_beat(sym_first_time[s], CORE_READY, want, what);
  endtask

  // the pilots of entry k ahead of its symbols, as a whole window or RE by RE; on a hang the
  // symbols are let go
  task automatic pilots_lead(input int k, input bit by_re);
    pilot_watch = 1'b1;
    sym_follows_pilot = !by_re;
    interleave = by_re;
    pilot_limit = k + 1;
    sym_limit = k + 1;
    while ((by_re ? pilot_beats[k] == 0 : pilot_beats[k] < 12) && (sym_follows_pilot || interleave)) begin
      @(negedge core_clk);
    end
    if (sym_follows_pilot || interleave) begin
      lead_margin_check(k, !by_re);
    end
    run_traffic(k + 1);
    sym_follows_pilot = 1'b0;
    interleave = 1'b0;
    pilot_watch = 1'b0;
  endtask

  // run selection
  initial begin
    int seed;
    int watchdog_us;
    seed = 1;
    watchdog_us = 60;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < 1024; i++) begin
      ram_loaded[i] = 1'b0;
      ram_need[i] = 1'b0;
      ram_mem[i] = '0;
    end

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run longer than %0d us", watchdog_us));
        dump_state();
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "lead": test_lead();
      "config": test_config();
      "reload": test_reload();
      "core_reset": test_core_reset();
      "reset_commit": test_reset_commit();
      "reset_stall": test_reset_stall();
      "ahb_reset": test_ahb_reset();
      "corner": test_corner();
      "ahb": test_ahb();
      "framing": test_framing();
      "pilot_first": test_pilot_first();
      "status_reset": test_status_reset();
      "first_beat": test_first_beat();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
