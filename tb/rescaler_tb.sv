`timescale 1ns/1ps

module rescaler_tb;

  import rescaler_model_pkg::*;

  localparam int INFO = 'h000;
  localparam int COMMIT = 'h004;
  localparam int STATUS = 'h008;
  localparam int OVERRUN = 'h00C;
  localparam int DBG_ADDR = 'h010;
  localparam int DBG_DATA_LO = 'h014;
  localparam int DBG_DATA_HI = 'h018;
  localparam int WIN_BASE = 'h100;
  localparam int WIN_CTRL = 'h00;
  localparam int WIN_XRANGE = 'h04;
  localparam int WIN_YRANGE = 'h08;
  localparam int WIN_ORIGX = 'h0C;
  localparam int WIN_ORIGY = 'h10;
  localparam int WIN_STEPX = 'h14;
  localparam int WIN_STEPY = 'h18;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam int AXI_TIMEOUT = 40000;
  localparam int LINK_TIMEOUT = 40000;
  // crossing allowance around a change of commit state, in clk_core cycles
  localparam int SETTLE = 24;

  // ports

  logic        clk_core;
  logic        clk_axi;
  logic        clk_wr;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        rst_wr_n;
  logic        wr_valid;
  logic        wr_ready;
  logic [11:0] wr_addr;
  logic [63:0] wr_data;
  logic        ls_strobe;
  logic [10:0] ls_line;
  logic        px_valid;
  logic        px_last;
  logic [31:0] px_data;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  rescaler dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_wr        (clk_wr),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_wr_n      (rst_wr_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .ls_strobe     (ls_strobe),
    .ls_line       (ls_line),
    .px_valid      (px_valid),
    .px_last       (px_last),
    .px_data       (px_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state

  rescaler_model model;
  string  test_name;
  int     seed;
  real    period_ns;
  int     errors;
  bit     checking;
  longint core_edge;
  longint axi_edge;
  longint wr_edge;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR %0.3f ns, core edge %0d: %s", $realtime, core_edge, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns, core edge %0d: %s", $realtime, core_edge, message);
  endfunction

  // clocks

  initial begin
    period_ns = 8.696;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // the write link runs from its own source, 3.3 ns off the core clock at start
  initial begin
    clk_wr = 1'b0;
    #3.3;
    forever begin
      clk_wr = 1'b1;
      #5.0;
      clk_wr = 1'b0;
      #5.0;
    end
  end

  // model state beside the ports

  // commit, as the slave should show it
  bit      commit_pending;
  bit      commit_cancelled;
  bit      commit_prev_pending;
  bit      commit_prev_cancelled;
  longint  commit_change_edge;
  longint  commit_b_edge;
  window_t frozen [WINDOWS];
  recip_t  frozen_recip [WINDOWS];

  // debug read port
  int          dbg_addr;
  bit          dbg_hi_known;
  logic [31:0] dbg_hi_options [$];

  // overrun count of the core
  int     overrun;
  int     overrun_prev;
  longint overrun_change_edge;

  // core reset, the two-flop synchronizer as the specification describes it
  bit     core_sync1;
  bit     core_sync2;
  bit     core_cleared;
  longint core_reset_edge;
  longint core_release_edge;
  int     core_reset_count;
  longint axi_reset_edge;

  // line under way, with a second candidate while a commit may or may not apply
  bit          line_on;
  int          line_number;
  longint      line_strobe_edge;
  longint      reads_busy_until;
  int          last_line;
  int          cand_count;
  bit          cand_live [2];
  bit          cand_new [2];
  logic [31:0] cand_data [2][PAIRS];
  longint      cand_edge [2][PAIRS];
  int          cand_next [2];
  int          line_mismatches;

  // figures over completed lines
  longint obs_first;
  longint obs_last;
  int     obs_pairs;
  longint fig_first_max;
  longint fig_pixels;
  longint fig_cycles;
  int     fig_lines;

  // words on the link, and words that a reset may have lost
  int          flight_addr [$];
  longint      flight_deadline [$];
  logic [63:0] flight_prior [$];
  longint      flight_seq [$];
  logic [63:0] alt_value [WORDS][4];
  longint      alt_seq [WORDS][4];
  int          alt_count [WORDS];
  longint      link_seq;

  // database bookkeeping

  function automatic void add_alt(int address, logic [63:0] value, longint seq);
    for (int i = 0; i < alt_count[address]; i++)
      if (alt_value[address][i] === value) return;
    if (alt_count[address] == 4) begin
      fail($sformatf("bench: too many open values for word %03x", address));
      return;
    end
    alt_value[address][alt_count[address]] = value;
    alt_seq[address][alt_count[address]] = seq;
    alt_count[address]++;
  endfunction

  function automatic bit word_allowed(int address, logic [63:0] value);
    if (value === model.word(address)) return 1'b1;
    for (int i = 0; i < alt_count[address]; i++)
      if (value === alt_value[address][i]) return 1'b1;
    foreach (flight_addr[i])
      if (flight_addr[i] == address && value === flight_prior[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit link_lossy();
    return !rst_wr_n || !rst_core_n || core_cleared;
  endfunction

  // called at the clk_wr edge of a transfer
  function automatic void link_transfer(int address, logic [63:0] data);
    logic [63:0] prior;
    longint deadline;
    prior = model.word(address);
    model.set_word(address, data);
    link_seq++;
    if (link_lossy()) begin
      add_alt(address, prior, link_seq);
      return;
    end
    // 6 clk_wr and 6 clk_core cycles, and one cycle for each word and debug read ahead
    deadline = core_edge + 7 + 6 + flight_addr.size() + 2;
    if (reads_busy_until + 7 + 6 + flight_addr.size() + 2 > deadline)
      deadline = reads_busy_until + 7 + 6 + flight_addr.size() + 2;
    flight_addr.push_back(address);
    flight_deadline.push_back(deadline);
    flight_prior.push_back(prior);
    flight_seq.push_back(link_seq);
  endfunction

  function automatic void flight_retire();
    int address;
    longint seq;
    int kept;
    bit later;
    while (flight_addr.size() > 0 && flight_deadline[0] < core_edge) begin
      address = flight_addr.pop_front();
      void'(flight_deadline.pop_front());
      void'(flight_prior.pop_front());
      seq = flight_seq.pop_front();
      later = 1'b0;
      foreach (flight_addr[i])
        if (flight_addr[i] == address) later = 1'b1;
      if (!later) begin
        kept = 0;
        for (int i = 0; i < alt_count[address]; i++)
          if (alt_seq[address][i] > seq) begin
            alt_value[address][kept] = alt_value[address][i];
            alt_seq[address][kept] = alt_seq[address][i];
            kept++;
          end
        alt_count[address] = kept;
      end
    end
  endfunction

  // a reset of either side of the FIFO may drop every word not yet in its bank
  function automatic void link_reset_loss();
    while (flight_addr.size() > 0) begin
      add_alt(flight_addr[0], flight_prior[0], flight_seq[0]);
      void'(flight_addr.pop_front());
      void'(flight_deadline.pop_front());
      void'(flight_prior.pop_front());
      void'(flight_seq.pop_front());
    end
  endfunction

  always @(negedge rst_wr_n) if (checking) link_reset_loss();
  always @(negedge rst_core_n) if (checking) link_reset_loss();

  // commit bookkeeping

  // a change made by the core reaches the registers through the crossing, one made by the slave at once
  function automatic void commit_set(bit pending, bit cancelled, bit from_core);
    if (from_core && (pending != commit_pending || cancelled != commit_cancelled)) begin
      commit_prev_pending = commit_pending;
      commit_prev_cancelled = commit_cancelled;
      commit_change_edge = core_edge;
    end else if (!from_core) begin
      commit_prev_pending = pending;
      commit_prev_cancelled = cancelled;
    end
    commit_pending = pending;
    commit_cancelled = cancelled;
  endfunction

  function automatic bit commit_unsettled();
    return core_edge - commit_change_edge < SETTLE;
  endfunction

  function automatic void start_commit(longint b_edge);
    commit_set(1'b1, 1'b0, 1'b0);
    commit_b_edge = b_edge;
    for (int w = 0; w < WINDOWS; w++) begin
      frozen[w] = model.pending[w];
      frozen_recip[w] = rescaler_model::reciprocal(frozen[w].sx, frozen[w].sy);
    end
  endfunction

  function automatic void apply_commit();
    model.apply(frozen);
    commit_set(1'b0, 1'b0, 1'b1);
  endfunction

  function automatic void set_overrun(int value);
    overrun_prev = overrun;
    overrun = value;
    overrun_change_edge = core_edge;
  endfunction

  always @(negedge rst_axi_n) begin
    if (checking) begin
      model.reset_pending();
      dbg_addr = 0;
      dbg_hi_known = 1'b1;
      dbg_hi_options.delete();
      dbg_hi_options.push_back(32'd0);
      commit_set(1'b0, 1'b0, 1'b0);
      axi_reset_edge = core_edge;
    end
  end

  // core monitor of resets, strobes and every pixel pair

  function automatic void core_reset_begin();
    line_on = 1'b0;
    cand_count = 0;
    model.disable_active();
    set_overrun(0);
    if (commit_pending) commit_set(1'b0, 1'b1, 1'b1);
    core_reset_edge = core_edge;
    core_reset_count++;
  endfunction

  function automatic void finish_line();
    if (obs_pairs == PAIRS) begin
      fig_lines++;
      if (obs_first - line_strobe_edge > fig_first_max) fig_first_max = obs_first - line_strobe_edge;
      fig_pixels += 2 * obs_pairs;
      fig_cycles += obs_last - obs_first + 1;
    end
    line_on = 1'b0;
  endfunction

  function automatic void resolve(int keep);
    if (cand_new[keep]) note("line 0 rendered with the committed set");
    else note("line 0 rendered with the previous set");
    if (cand_new[keep]) apply_commit();
    cand_live[1 - keep] = 1'b0;
    cand_count = 1;
    if (keep == 1) begin
      cand_data[0] = cand_data[1];
      cand_edge[0] = cand_edge[1];
      cand_next[0] = cand_next[1];
      cand_new[0] = cand_new[1];
      cand_live[0] = 1'b1;
      cand_live[1] = 1'b0;
    end
  endfunction

  function automatic string pair_text(bit valid, bit last, logic [31:0] data);
    return $sformatf("valid %0b last %0b data %04x_%04x", valid, last, data[31:16], data[15:0]);
  endfunction

  function automatic void check_pixels(bit tolerant);
    bit          expect_pair [2];
    bit          match [2];
    bit          any_match;
    bit          observed_zero;
    int          index;
    logic [31:0] expected_data;
    bit          expected_last;

    observed_zero = (px_valid === 1'b0 && px_last === 1'b0 && px_data === 32'd0);
    if (!line_on) begin
      if (!observed_zero) fail($sformatf("pixel output with no pair due: %s", pair_text(px_valid, px_last, px_data)));
      return;
    end

    any_match = 1'b0;
    for (int c = 0; c < 2; c++) begin
      expect_pair[c] = 1'b0;
      match[c] = 1'b0;
      if (!cand_live[c]) continue;
      index = cand_next[c];
      expect_pair[c] = index < PAIRS && cand_edge[c][index] == core_edge;
      if (expect_pair[c])
        match[c] = px_valid === 1'b1 && px_last === (index == PAIRS - 1) && px_data === cand_data[c][index];
      else
        match[c] = observed_zero;
      any_match |= match[c];
    end

    // the core reset may take the output down before it acts on the registers
    if (tolerant && observed_zero && (expect_pair[0] || expect_pair[1])) begin
      line_on = 1'b0;
      return;
    end

    if (!any_match) begin
      line_mismatches++;
      index = cand_next[0];
      if (expect_pair[0]) begin
        expected_data = cand_data[0][index];
        expected_last = index == PAIRS - 1;
      end
      if (line_mismatches <= 4)
        fail($sformatf("line %0d, %0d cycles after its strobe: expected %s, got %s", line_number,
                       core_edge - line_strobe_edge,
                       expect_pair[0] ? $sformatf("pair %0d %s", index, pair_text(1, expected_last, expected_data))
                                      : "no pair",
                       pair_text(px_valid, px_last, px_data)));
    end else if (cand_count == 2 && match[0] != match[1]) begin
      resolve(match[1] ? 1 : 0);
      expect_pair[0] = match[1] ? expect_pair[1] : expect_pair[0];
    end

    if (px_valid === 1'b1) begin
      if (obs_pairs == 0) obs_first = core_edge;
      obs_last = core_edge;
      obs_pairs++;
    end

    for (int c = 0; c < 2; c++)
      if (cand_live[c] && expect_pair[c]) cand_next[c]++;
    if (cand_next[0] >= PAIRS && (cand_count == 1 || cand_next[1] >= PAIRS)) begin
      if (cand_count == 2) fail("bench: the two commit candidates rendered the same line");
      finish_line();
    end
  endfunction

  function automatic void take_strobe(int line);
    int  slots;
    longint sum;
    bit  both;
    if (line >= LINES) return;
    if (line != 0 && line != last_line + 1)
      fail($sformatf("bench: line %0d strobed after line %0d", line, last_line));
    last_line = line;

    if (line_on) begin
      if (cand_count == 2) fail("bench: a line ended before the commit candidates were told apart");
      if (cand_edge[0][PAIRS - 1] > core_edge) set_overrun(overrun + 1);
      line_on = 1'b0;
    end

    both = 1'b0;
    if (line == 0 && commit_pending) begin
      if (core_edge > commit_b_edge + 401) apply_commit();
      else both = 1'b1;
    end

    // slots that read the banks hold back link words and debug reads
    cand_count = both ? 2 : 1;
    slots = 0;
    for (int c = 0; c < cand_count; c++) begin
      int busy;
      if (c == 0) model.render_line(model.active, model.active_recip, line);
      else model.render_line(frozen, frozen_recip, line);
      sum = 0;
      busy = 0;
      for (int k = 0; k < PAIRS; k++) begin
        sum += model.pair_reads[k];
        cand_data[c][k] = model.pair_data[k];
        cand_edge[c][k] = core_edge + 12 + sum;
        if (c == 0 ? model.covering_window(model.active, line, k) >= 0
                   : model.covering_window(frozen, line, k) >= 0) begin
          busy += model.pair_reads[k];
          if (core_edge + 2 + sum > reads_busy_until) reads_busy_until = core_edge + 2 + sum;
        end
      end
      if (busy > slots) slots = busy;
      cand_live[c] = 1'b1;
      cand_new[c] = c == 1;
      cand_next[c] = 0;
    end
    if (cand_count == 1) cand_live[1] = 1'b0;
    foreach (flight_deadline[i]) flight_deadline[i] += slots;

    line_on = 1'b1;
    line_number = line;
    line_strobe_edge = core_edge;
    line_mismatches = 0;
    obs_pairs = 0;
  endfunction

  initial begin
    core_edge = 0;
    core_sync1 = 1'b0;
    core_sync2 = 1'b0;
    core_cleared = 1'b1;
    forever begin
      bit port;
      bit cleared;
      @(posedge clk_core);
      core_edge++;
      port = rst_core_n;
      cleared = !core_sync2;
      core_sync2 = core_sync1;
      core_sync1 = port;
      #(period_ns / 4.0);
      flight_retire();
      if (cleared) begin
        if (!core_cleared && checking) core_reset_begin();
        core_cleared = 1'b1;
        if (checking && !(px_valid === 1'b0 && px_last === 1'b0 && px_data === 32'd0))
          fail($sformatf("pixel output during core reset: %s", pair_text(px_valid, px_last, px_data)));
      end else begin
        if (core_cleared && checking) begin
          core_release_edge = core_edge;
          note($sformatf("core out of reset after %0d cycles", core_edge - core_reset_edge));
        end
        core_cleared = 1'b0;
        if (checking) begin
          check_pixels(!port);
          if (ls_strobe === 1'b1) take_strobe(int'(ls_line));
        end
      end
    end
  end

  // write link monitor

  int  wr_low_edges;
  int  wr_core_edges;
  int  wr_high_edges;
  bit  wr_ready_seen;

  initial begin
    wr_edge = 0;
    wr_low_edges = 0;
    wr_core_edges = 0;
    wr_high_edges = 0;
    forever begin
      @(posedge clk_wr);
      wr_edge++;
      wr_low_edges = rst_wr_n ? 0 : wr_low_edges + 1;
      wr_core_edges = core_cleared ? wr_core_edges + 1 : 0;
      if (rst_wr_n && rst_core_n) wr_high_edges++;
      else begin
        wr_high_edges = 0;
        wr_ready_seen = 1'b0;
      end
      @(negedge clk_wr);
      if (!checking) continue;
      if (wr_low_edges >= 3 && wr_ready !== 1'b0) fail("wr_ready high 3 clk_wr cycles into rst_wr_n");
      if (wr_core_edges >= 3 && wr_ready !== 1'b0) fail("wr_ready high 3 clk_wr cycles into the core reset");
      if (wr_ready === 1'b1) wr_ready_seen = 1'b1;
      if (wr_high_edges == 12 && !wr_ready_seen) fail("wr_ready not up 12 clk_wr cycles after the resets");
      if (wr_ready !== 1'b0 && wr_ready !== 1'b1) fail("wr_ready unknown");
    end
  end

  // AXI monitor of resets and handshakes

  int axi_low_edges;
  int axi_core_edges;

  initial begin
    logic prev_bvalid, prev_bready, prev_rvalid, prev_rready;
    logic [1:0] prev_bresp, prev_rresp;
    logic [31:0] prev_rdata;
    logic prev_awready, prev_wready, prev_arready;
    bit prev_ok;
    axi_edge = 0;
    axi_low_edges = 0;
    axi_core_edges = 0;
    prev_ok = 1'b0;
    forever begin
      @(posedge clk_axi);
      axi_edge++;
      axi_low_edges = rst_axi_n ? 0 : axi_low_edges + 1;
      // after the core monitor has taken this edge
      #(period_ns * 0.3);
      axi_core_edges = core_cleared ? axi_core_edges + 1 : 0;
      if (!checking || !rst_axi_n) prev_ok = 1'b0;
      if (checking && axi_low_edges >= 3 &&
          {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
           s_axi_rdata, s_axi_rresp} !== '0)
        fail("AXI outputs not low 3 clk_axi cycles into rst_axi_n");
      if (checking && axi_core_edges >= 4 && {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000)
        fail($sformatf("AXI ready high %0d clk_axi cycles into the core reset: awready %b wready %b arready %b",
                       axi_core_edges, s_axi_awready, s_axi_wready, s_axi_arready));
      if (prev_ok) begin
        // readies rise only to take a request that is there
        if (prev_awready === 1'b1 && s_axi_awvalid !== 1'b1) fail("awready without awvalid");
        if (prev_wready === 1'b1 && s_axi_wvalid !== 1'b1) fail("wready without wvalid");
        if (prev_arready === 1'b1 && s_axi_arvalid !== 1'b1) fail("arready without arvalid");
        if (prev_bvalid === 1'b1 && prev_bready !== 1'b1 &&
            (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prev_bresp))
          fail("write response dropped or changed before bready");
        if (prev_rvalid === 1'b1 && prev_rready !== 1'b1 &&
            (s_axi_rvalid !== 1'b1 || s_axi_rresp !== prev_rresp || s_axi_rdata !== prev_rdata))
          fail("read response dropped or changed before rready");
      end
      // inputs seen here were present at this edge, outputs hold for the next one
      prev_awready = s_axi_awready;
      prev_wready = s_axi_wready;
      prev_arready = s_axi_arready;
      prev_bvalid = s_axi_bvalid;
      prev_bresp = s_axi_bresp;
      prev_rvalid = s_axi_rvalid;
      prev_rresp = s_axi_rresp;
      prev_rdata = s_axi_rdata;
      #(period_ns * 0.45);
      prev_bready = s_axi_bready;
      prev_rready = s_axi_rready;
      prev_ok = checking && rst_axi_n;
    end
  end

  // AXI4-Lite master

  real    axi_drive_time;
  bit     axi_backpressure;
  longint last_b_edge;
  longint last_ar_edge;
  longint last_r_edge;

  // drive point: half a clk_core period after the clk_axi edge
  task automatic axi_tick();
    @(posedge clk_axi);
    #(period_ns / 2.0);
    axi_drive_time = $realtime;
  endtask

  task automatic axi_sync();
    if ($realtime != axi_drive_time) axi_tick();
  endtask

  // the two channels run as processes of their own, so that the many call sites stay small

  bit          wq_busy;
  bit          wq_go;
  int          wq_address;
  logic [31:0] wq_data;
  logic [3:0]  wq_strb;
  int          wq_order;
  bit          wq_effect;
  logic [1:0]  wq_resp;
  bit          wq_done;

  initial begin
    int  lag, b_delay, b_wait, cycles, order;
    bit  aw_done, w_done, aw_hs, w_hs, b_hs, b_seen;
    wq_go = 1'b0;
    wq_busy = 1'b0;
    forever begin
      wait (wq_go);
      order = wq_order;
      if (order < 0) order = $urandom_range(0, 2);
      lag = axi_backpressure ? $urandom_range(1, 3) : 1;
      b_delay = (axi_backpressure && $urandom_range(0, 2) == 0) ? $urandom_range(1, 4) : 0;
      axi_sync();
      aw_done = 1'b0;
      w_done = 1'b0;
      b_seen = 1'b0;
      b_wait = 0;
      cycles = 0;
      wq_done = 1'b0;
      wq_resp = 2'bxx;
      s_axi_awaddr = 12'(wq_address);
      s_axi_wdata = wq_data;
      s_axi_wstrb = wq_strb;
      forever begin
        if (!rst_axi_n) break;
        // order 0: address first, 1: data first, 2: together
        s_axi_awvalid = !aw_done && (order != 1 || cycles >= lag);
        s_axi_wvalid = !w_done && (order != 0 || cycles >= lag);
        s_axi_bready = 1'b0;
        if (s_axi_bvalid === 1'b1) begin
          if (!(aw_done && w_done)) fail("bvalid before the write was taken");
          if (!b_seen) last_b_edge = core_edge;
          b_seen = 1'b1;
          s_axi_bready = b_wait >= b_delay;
          b_wait++;
        end
        aw_hs = s_axi_awvalid && s_axi_awready === 1'b1;
        w_hs = s_axi_wvalid && s_axi_wready === 1'b1;
        b_hs = s_axi_bready && s_axi_bvalid === 1'b1;
        wq_resp = s_axi_bresp;
        axi_tick();
        // a write that meets an AXI reset counts as lost
        if (!rst_axi_n) break;
        if (aw_hs) aw_done = 1'b1;
        if (w_hs) w_done = 1'b1;
        if (b_hs) begin
          wq_done = 1'b1;
          break;
        end
        cycles++;
        if (cycles > AXI_TIMEOUT) begin
          fail($sformatf("AXI write to %03x not answered", wq_address));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      if (!wq_done && !rst_axi_n) axi_tick();
      if (wq_done && wq_effect) write_effect(wq_address, wq_data, wq_strb, wq_resp);
      wq_go = 1'b0;
    end
  end

  bit          rq_busy;
  bit          rq_go;
  int          rq_address;
  bit          rq_check;
  logic [31:0] rq_data;
  logic [1:0]  rq_resp;
  bit          rq_done;

  initial begin
    int  r_delay, r_wait, cycles;
    bit  ar_done, ar_hs, r_hs, r_seen;
    rq_go = 1'b0;
    rq_busy = 1'b0;
    forever begin
      wait (rq_go);
      r_delay = (axi_backpressure && $urandom_range(0, 2) == 0) ? $urandom_range(1, 4) : 0;
      axi_sync();
      ar_done = 1'b0;
      r_seen = 1'b0;
      r_wait = 0;
      cycles = 0;
      rq_done = 1'b0;
      rq_data = 'x;
      rq_resp = 2'bxx;
      s_axi_araddr = 12'(rq_address);
      forever begin
        if (!rst_axi_n) break;
        s_axi_arvalid = !ar_done;
        s_axi_rready = 1'b0;
        if (s_axi_rvalid === 1'b1) begin
          if (!ar_done) fail("rvalid before the read was taken");
          if (!r_seen) last_r_edge = core_edge;
          r_seen = 1'b1;
          s_axi_rready = r_wait >= r_delay;
          r_wait++;
        end
        ar_hs = s_axi_arvalid && s_axi_arready === 1'b1;
        r_hs = s_axi_rready && s_axi_rvalid === 1'b1;
        rq_data = s_axi_rdata;
        rq_resp = s_axi_rresp;
        axi_tick();
        if (!rst_axi_n) break;
        if (ar_hs) begin
          ar_done = 1'b1;
          last_ar_edge = core_edge;
        end
        if (r_hs) begin
          rq_done = 1'b1;
          break;
        end
        cycles++;
        if (cycles > AXI_TIMEOUT) begin
          fail($sformatf("AXI read of %03x not answered", rq_address));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      if (!rq_done && !rst_axi_n) axi_tick();
      if (rq_done && rq_check) read_check(rq_address, rq_data, rq_resp);
      rq_go = 1'b0;
    end
  end

  task automatic write_request(int address, logic [31:0] data, logic [3:0] strb, int order, bit effect);
    wait (!wq_busy);
    wq_busy = 1'b1;
    wq_address = address;
    wq_data = data;
    wq_strb = strb;
    wq_order = order;
    wq_effect = effect;
    wq_go = 1'b1;
    wait (!wq_go);
    wq_busy = 1'b0;
  endtask

  task automatic read_request(int address, bit check);
    wait (!rq_busy);
    rq_busy = 1'b1;
    rq_address = address;
    rq_check = check;
    rq_go = 1'b1;
    wait (!rq_go);
    rq_busy = 1'b0;
  endtask

  task automatic axi_read(input int address, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    read_request(address, 1'b0);
    data = rq_data;
    resp = rq_resp;
    done = rq_done;
  endtask

  // registers against the model

  function automatic void write_effect(int address, logic [31:0] data, logic [3:0] strb, logic [1:0] resp);
    int a, w, offset;
    bit either;
    a = address & 'hFFC;
    either = commit_unsettled();
    if (a >= WIN_BASE && a < WIN_BASE + 8 * 'h20) begin
      w = (a - WIN_BASE) >> 5;
      offset = a & 'h1C;
      if (offset == 'h1C) begin
        if (!either && !commit_pending && resp !== OKAY) fail($sformatf("write to %03x: response %0d", a, resp));
      end else if (either && (resp === OKAY || resp === SLVERR)) begin
        if (resp === OKAY) model.window_reg_write(w, offset, data, strb);
      end else if (commit_pending) begin
        if (resp !== SLVERR) fail($sformatf("descriptor write to %03x while a commit is pending: response %0d", a, resp));
      end else begin
        if (resp !== OKAY) fail($sformatf("descriptor write to %03x: response %0d", a, resp));
        model.window_reg_write(w, offset, data, strb);
      end
      return;
    end
    case (a)
      COMMIT: begin
        if (strb[0] && data[0]) begin
          if (either && (resp === OKAY || resp === SLVERR)) begin
            if (resp === OKAY) start_commit(last_b_edge);
          end else if (commit_pending) begin
            if (resp !== SLVERR) fail($sformatf("COMMIT while a commit is pending: response %0d", resp));
          end else begin
            if (resp !== OKAY) fail($sformatf("COMMIT: response %0d", resp));
            start_commit(last_b_edge);
          end
        end else if (resp !== OKAY) fail($sformatf("COMMIT write of 0: response %0d", resp));
      end
      DBG_ADDR: begin
        if (resp !== OKAY) fail($sformatf("DBG_ADDR write: response %0d", resp));
        if (strb[0]) dbg_addr = (dbg_addr & 'hF00) | int'(data[7:0]);
        if (strb[1]) dbg_addr = (dbg_addr & 'h0FF) | (int'(data[11:8]) << 8);
      end
      default:
        if (resp !== OKAY) fail($sformatf("write to %03x: response %0d", a, resp));
    endcase
  endfunction

  task automatic reg_write(input int address, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input int order = -1);
    write_request(address, data, strb, order, 1'b1);
  endtask

  function automatic void read_check(int address, logic [31:0] data, logic [1:0] resp);
    int a;
    logic [31:0] expected, other;
    bit have_other, ok;
    a = address & 'hFFC;
    have_other = 1'b0;
    if (resp !== OKAY) begin
      fail($sformatf("read of %03x: response %0d", a, resp));
      return;
    end
    if (a >= WIN_BASE && a < WIN_BASE + 8 * 'h20)
      expected = model.window_reg_read((a - WIN_BASE) >> 5, a & 'h1C);
    else
      case (a)
        INFO: expected = {16'd0, 8'd8, 8'(model.span)};
        COMMIT: begin
          expected = {31'd0, commit_pending};
          other = {31'd0, commit_prev_pending};
          have_other = commit_unsettled();
        end
        STATUS: begin
          expected = {29'd0, 1'b0, commit_cancelled, commit_pending};
          other = {29'd0, 1'b0, commit_prev_cancelled, commit_prev_pending};
          have_other = commit_unsettled();
        end
        OVERRUN: begin
          expected = 32'(overrun & 'hFFFF);
          other = 32'(overrun_prev & 'hFFFF);
          have_other = core_edge - overrun_change_edge < SETTLE;
        end
        DBG_ADDR: expected = 32'(dbg_addr);
        DBG_DATA_HI: begin
          if (!dbg_hi_known) return;
          ok = 1'b0;
          foreach (dbg_hi_options[i]) if (data === dbg_hi_options[i]) ok = 1'b1;
          if (!ok) fail($sformatf("DBG_DATA_HI read %08x, expected %08x", data, dbg_hi_options[0]));
          return;
        end
        default: expected = 32'd0;
      endcase
    if (data !== expected && !(have_other && data === other))
      fail($sformatf("read of %03x: %08x, expected %08x", a, data, expected));
  endfunction

  task automatic reg_read(input int address, output logic [31:0] data);
    read_request(address, 1'b1);
    data = rq_data;
  endtask

  task automatic reg_check(input int address);
    logic [31:0] data;
    logic [63:0] word;
    logic [1:0] resp;
    if ((address & 'hFFC) == DBG_DATA_LO) dbg_read(word, resp);
    else reg_read(address, data);
  endtask

  // read of DBG_DATA_LO, with must_fail when a core reset surely comes before the word
  task automatic dbg_read(output logic [63:0] value, output logic [1:0] resp, input bit must_fail = 1'b0);
    logic [31:0] data;
    bit done, reset_near, ok;
    int resets_before, link;
    resets_before = core_reset_count;
    axi_read(DBG_DATA_LO, data, resp, done);
    value = 'x;
    if (!done) return;
    reset_near = core_reset_count != resets_before || core_cleared ||
                 last_ar_edge - core_reset_edge < 16 || last_ar_edge - core_release_edge < 16;
    if (resp === SLVERR) begin
      if (!reset_near) fail("debug read answered SLVERR with no core reset");
      if (data !== 32'd0) fail($sformatf("debug read SLVERR with rdata %08x", data));
      return;
    end
    if (resp !== OKAY) begin
      fail($sformatf("debug read response %0d", resp));
      return;
    end
    if (must_fail) fail("debug read across a core reset answered OKAY");
    link = rescaler_model::bank_to_link(dbg_addr >> 9, dbg_addr & 511);
    dbg_hi_options.delete();
    ok = 1'b0;
    for (int i = -1; i < alt_count[link]; i++) begin
      logic [63:0] option;
      option = (i < 0) ? model.word(link) : alt_value[link][i];
      if (option[31:0] === data) begin
        dbg_hi_options.push_back(option[63:32]);
        ok = 1'b1;
      end
    end
    foreach (flight_addr[i])
      if (flight_addr[i] == link && flight_prior[i][31:0] === data) begin
        dbg_hi_options.push_back(flight_prior[i][63:32]);
        ok = 1'b1;
      end
    if (!ok) fail($sformatf("debug read of bank %0d address %0d (row %0d, column %0d): low half %08x, expected %08x",
                            dbg_addr >> 9, dbg_addr & 511, link >> 5, 8 * (link & 31), data,
                            model.word(link) & 64'hFFFF_FFFF));
    dbg_hi_known = ok;
    value[31:0] = data;
    if (ok) value[63:32] = dbg_hi_options[0];
    // with no line rendering the word returns within 12 clk_core cycles
    if (!reset_near && last_ar_edge > reads_busy_until + 1 && last_r_edge - last_ar_edge > 12)
      fail($sformatf("debug read took %0d clk_core cycles with no line rendering", last_r_edge - last_ar_edge));
    dbg_addr = (dbg_addr + 1) & 4095;
  endtask

  // reads a word through DBG_ADDR and both data registers
  task automatic dbg_word(input int link, output logic [63:0] value);
    int bank, address;
    logic [1:0] resp;
    logic [31:0] high;
    rescaler_model::link_to_bank(link, bank, address);
    reg_write(DBG_ADDR, 32'((bank << 9) | address));
    dbg_read(value, resp);
    reg_read(DBG_DATA_HI, high);
    value[63:32] = high;
  endtask

  // write link driver

  int          link_q_addr [$];
  logic [63:0] link_q_data [$];
  bit          link_busy;
  int          link_gap_pct;
  int          link_stalls;
  longint      link_transfers;
  real         link_last_time;
  longint      link_last_edge;

  initial begin
    bit offering;
    int waited;
    wr_valid = 1'b0;
    wr_addr = '0;
    wr_data = '0;
    link_busy = 1'b0;
    offering = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk_wr);
      if (!offering) begin
        if (link_q_addr.size() == 0 || (link_gap_pct > 0 && $urandom_range(0, 99) < link_gap_pct)) begin
          wr_valid = 1'b0;
          link_busy = link_q_addr.size() != 0;
          continue;
        end
        offering = 1'b1;
        link_busy = 1'b1;
        waited = 0;
        wr_valid = 1'b1;
        wr_addr = 12'(link_q_addr[0]);
        wr_data = link_q_data[0];
      end
      if (wr_ready === 1'b1) begin
        @(posedge clk_wr);
        link_transfer(link_q_addr.pop_front(), link_q_data.pop_front());
        link_transfers++;
        link_last_time = $realtime;
        link_last_edge = core_edge;
        offering = 1'b0;
      end else begin
        link_stalls++;
        waited++;
        if (waited == LINK_TIMEOUT) fail("write link word never taken");
      end
    end
  end

  task automatic link_push(int address, logic [63:0] data);
    link_q_addr.push_back(address);
    link_q_data.push_back(data);
    link_busy = 1'b1;
  endtask

  task automatic link_wait_idle();
    while (link_busy || link_q_addr.size() != 0) @(negedge clk_wr);
  endtask

  // all link words in their banks
  task automatic link_wait_landed();
    link_wait_idle();
    while (flight_addr.size() != 0) @(negedge clk_core);
  endtask

  // line strobes, driven at the falling edge before their capture edge

  longint strobe_q_edge [$];
  int     strobe_q_line [$];

  initial begin
    forever begin
      @(negedge clk_core);
      while (strobe_q_edge.size() != 0 && strobe_q_edge[0] <= core_edge) begin
        fail($sformatf("bench: strobe for edge %0d came too late", strobe_q_edge[0]));
        void'(strobe_q_edge.pop_front());
        void'(strobe_q_line.pop_front());
      end
      if (strobe_q_edge.size() != 0 && strobe_q_edge[0] == core_edge + 1) begin
        ls_strobe = 1'b1;
        ls_line = 11'(strobe_q_line[0]);
        void'(strobe_q_edge.pop_front());
        void'(strobe_q_line.pop_front());
      end else begin
        ls_strobe = 1'b0;
        ls_line = 11'($urandom);
      end
    end
  end

  // strobe captured at core edge target_edge
  task automatic strobe_at(longint target_edge, int line);
    int i;
    i = 0;
    while (i < strobe_q_edge.size() && strobe_q_edge[i] < target_edge) i++;
    strobe_q_edge.insert(i, target_edge);
    strobe_q_line.insert(i, line);
  endtask

  task automatic strobe_wait();
    while (strobe_q_edge.size() != 0) @(negedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_edge(longint target_edge);
    while (core_edge < target_edge) @(negedge clk_core);
  endtask

  task automatic wait_line_done();
    strobe_wait();
    while (line_on) @(negedge clk_core);
  endtask

  // a line-0 strobe after a commit waits for the divider
  task automatic wait_commit_ready();
    @(negedge clk_core);
    while (commit_pending && core_edge < commit_b_edge + 410) @(negedge clk_core);
  endtask

  // lines first .. first + count - 1 at a fixed strobe period
  task automatic lines(int first, int count, int period);
    longint start;
    if (first == 0) wait_commit_ready();
    strobe_wait();
    start = core_edge + 2;
    for (int i = 0; i < count; i++) strobe_at(start + i * period, first + i);
    wait_line_done();
  endtask

  // read slots of one line of a set
  function automatic int set_slots(window_t set [WINDOWS], int line, int upto = PAIRS - 1);
    recip_t rc [WINDOWS];
    int sum;
    for (int w = 0; w < WINDOWS; w++) rc[w] = rescaler_model::reciprocal(set[w].sx, set[w].sy);
    model.render_line(set, rc, line);
    sum = 0;
    for (int k = 0; k <= upto; k++) sum += model.pair_reads[k];
    return sum;
  endfunction

  // resets

  longint axi_release_edge;
  always @(posedge rst_axi_n) axi_release_edge = core_edge;

  // distance from now to the nearest rising edge of any clock, in ns
  function automatic real edge_distance();
    real t, m, d, best;
    t = $realtime;
    m = (t - period_ns / 2.0) - period_ns * $floor((t - period_ns / 2.0) / period_ns);
    best = (m < period_ns - m) ? m : period_ns - m;
    m = (t - 3.3) - 10.0 * $floor((t - 3.3) / 10.0);
    d = (m < 10.0 - m) ? m : 10.0 - m;
    return (d < best) ? d : best;
  endfunction

  // a port change exactly on a clock edge would race the synchronizer in a zero-delay simulation
  task automatic off_edge();
    if (edge_distance() < 0.002) #0.005;
  endtask

  task automatic reset_assert(bit core, bit axi, bit wr);
    off_edge();
    if (core) rst_core_n = 1'b0;
    if (axi) rst_axi_n = 1'b0;
    if (wr) rst_wr_n = 1'b0;
  endtask

  task automatic reset_release(bit core, bit axi, bit wr);
    off_edge();
    if (core) rst_core_n = 1'b1;
    if (axi) rst_axi_n = 1'b1;
    if (wr) rst_wr_n = 1'b1;
  endtask

  task automatic reset_ports(bit core, bit axi, bit wr, real length_ns);
    reset_assert(core, axi, wr);
    #(length_ns);
    reset_release(core, axi, wr);
  endtask

  // back at a core drive point with every domain out of reset and the FIFO handshake done
  task automatic wait_reset_done();
    repeat (4) @(posedge clk_axi);
    repeat (16) @(posedge clk_wr);
    @(negedge clk_core);
  endtask

  // strobe at the first edge out of reset, called at a core release
  task automatic release_strobe(int line);
    strobe_at(core_edge + 3, line);
  endtask

  // a write and a read present from the first cycle out of reset, called at an AXI release
  task automatic access_after_axi_release(int address, logic [31:0] data);
    logic [31:0] value, earlier;
    logic [1:0] resp;
    bit done;
    @(posedge clk_axi);
    @(posedge clk_axi);
    #(period_ns / 2.0);
    axi_drive_time = $realtime;
    earlier = model.window_reg_read((address - WIN_BASE) >> 5, address & 'h1C);
    fork
      reg_write(address, data);
      axi_read(address, value, resp, done);
    join
    if (resp !== OKAY || (value !== earlier && value !== model.window_reg_read((address - WIN_BASE) >> 5, address & 'h1C)))
      fail($sformatf("read of %03x beside its write after the reset: %08x, response %0d", address, value, resp));
  endtask

  // every word that a reset may have lost, read back and settled
  int words_kept;
  int words_lost;

  task automatic resolve_uncertain();
    logic [63:0] value;
    link_wait_landed();
    for (int a = 0; a < WORDS; a++) begin
      if (alt_count[a] == 0) continue;
      dbg_word(a, value);
      if (!word_allowed(a, value))
        fail($sformatf("word of row %0d, column %0d after a reset: %016x, expected %016x or an earlier value",
                       a >> 5, 8 * (a & 31), value, model.word(a)));
      else begin
        if (value === model.word(a)) words_kept++;
        else words_lost++;
        model.set_word(a, value);
      end
      alt_count[a] = 0;
    end
  endtask

  // every register against the model
  task automatic check_registers();
    reg_check(INFO);
    reg_check(COMMIT);
    reg_check(STATUS);
    reg_check(OVERRUN);
    reg_check(DBG_ADDR);
    reg_check(DBG_DATA_HI);
    for (int w = 0; w < WINDOWS; w++)
      for (int offset = 0; offset < 'h20; offset += 4) reg_check(WIN_BASE + 'h20 * w + offset);
  endtask

  // descriptors

  function automatic window_t window(bit en, int x, int w, int y, int h, longint ox, longint oy,
                                     longint sx, longint sy);
    window_t d;
    d.en = en;
    d.x = x;
    d.w = w;
    d.y = y;
    d.h = h;
    d.ox = ox;
    d.oy = oy;
    d.sx = sx;
    d.sy = sy;
    return d;
  endfunction

  task automatic write_window(int w, window_t d);
    int base;
    base = WIN_BASE + 'h20 * w;
    reg_write(base + WIN_CTRL, {31'd0, d.en});
    reg_write(base + WIN_XRANGE, {5'd0, d.w[10:0], 5'd0, d.x[10:0]});
    reg_write(base + WIN_YRANGE, {5'd0, d.h[10:0], 5'd0, d.y[10:0]});
    reg_write(base + WIN_ORIGX, {8'd0, d.ox[23:0]});
    reg_write(base + WIN_ORIGY, {8'd0, d.oy[23:0]});
    reg_write(base + WIN_STEPX, {12'd0, d.sx[19:0]});
    reg_write(base + WIN_STEPY, {12'd0, d.sy[19:0]});
  endtask

  task automatic write_set(window_t set [WINDOWS]);
    for (int w = 0; w < WINDOWS; w++) write_window(w, set[w]);
  endtask

  task automatic commit();
    reg_write(COMMIT, 32'd1);
  endtask

  function automatic window_t off();
    return rescaler_model::window_reset();
  endfunction

  // database load and the closing comparison through the memory map

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  task automatic load_database(int gap_pct);
    link_gap_pct = gap_pct;
    for (int a = 0; a < WORDS; a++) link_push(a, random_word());
    link_wait_landed();
    link_gap_pct = 0;
  endtask

  task automatic dump_check();
    logic [31:0] low, high;
    logic [1:0] resp;
    bit done, saved;
    int link, bad;
    logic [63:0] value;
    wait_line_done();
    link_wait_landed();
    saved = axi_backpressure;
    axi_backpressure = 1'b0;
    reg_write(DBG_ADDR, 32'd0);
    bad = 0;
    for (int i = 0; i < WORDS; i++) begin
      link = rescaler_model::bank_to_link(i >> 9, i & 511);
      axi_read(DBG_DATA_LO, low, resp, done);
      if (resp !== OKAY) fail($sformatf("closing debug read %0d: response %0d", i, resp));
      if (last_r_edge - last_ar_edge > 12)
        fail($sformatf("closing debug read %0d took %0d clk_core cycles", i, last_r_edge - last_ar_edge));
      axi_read(DBG_DATA_HI, high, resp, done);
      value = {high, low};
      if (!word_allowed(link, value)) begin
        bad++;
        if (bad <= 8)
          fail($sformatf("bank %0d address %0d (row %0d, columns %0d to %0d): %016x, expected %016x",
                         i >> 9, i & 511, link >> 5, 8 * (link & 31), 8 * (link & 31) + 7, value,
                         model.word(link)));
      end
    end
    if (bad > 0) fail($sformatf("%0d words differ from the model", bad));
    dbg_addr = 0;
    reg_check(DBG_ADDR);
    axi_backpressure = saved;
  endtask

  // runs

  // link words into rows 96 to 127, which no window of the reset runs reads
  int stream_next;

  task automatic stream_words(int count);
    for (int i = 0; i < count; i++) begin
      link_push(96 * 32 + stream_next, random_word());
      stream_next = (stream_next + 1) % 1024;
    end
  endtask

  function automatic void clear_set(output window_t set [WINDOWS]);
    for (int w = 0; w < WINDOWS; w++) set[w] = off();
  endfunction

  // workload of sustained lines within the span

  task automatic run_workload();
    window_t set [WINDOWS];
    longint span_step;
    span_step = longint'(model.span) << 16;
    set[0] = window(1, 0, 320, 0, 16, 'h0_4C00, 'h1_B000, 'h0_C000, 'h0_8000);
    set[1] = window(1, 256, 400, 2, 12, 'h3_B333, 'hA_4000, span_step, span_step);
    set[2] = window(1, 600, 500, 0, 16, 'h14_0000, 'h28_0000, 'h1_0000, 'h1_0000);
    set[3] = window(1, 1000, 280, 4, 8, 'h64_8000, 'h3C_2000, 'h1_4000, 'h1_C000);
    set[4] = window(1, 1100, 180, 0, 16, 'h96_0000, 'h0_0000, 'h2_0000, 'h1_8000);
    set[5] = window(0, 0, 1280, 0, 16, 0, 0, 'h1_0000, 'h1_0000);
    set[6] = window(1, 0, 1280, 0, 16, 'h0_0000, 'h64_0000, 'h0_CCCC, 'h1_0000);
    set[7] = window(1, 500, 0, 0, 16, 0, 0, 'h1_0000, 'h1_0000);
    write_set(set);
    commit();
    lines(0, 16, 1295);
    if (fig_lines != 16) fail($sformatf("%0d of 16 workload lines complete", fig_lines));
    $display("FIGURE first_pair_cycles %0d", fig_first_max);
    $display("FIGURE pixels_per_cycle %0.4f", fig_cycles > 0 ? real'(fig_pixels) / real'(fig_cycles) : 0.0);
  endtask

  // coverage, upscale, exact boundaries and the edges of the database

  task automatic run_windows();
    window_t set [WINDOWS];
    longint span_step;
    longint frame_edge;
    longint steps_x [WINDOWS];
    longint steps_y [WINDOWS];
    int period;
    span_step = longint'(model.span) << 16;

    note("nested and overlapping windows, hidden left ends, step 1.0 at integer origins");
    set[0] = window(1, 100, 50, 1, 2, 'h5_0000, 'h7_0000, 'h1_0000, 'h1_0000);
    set[1] = window(1, 80, 200, 0, 5, 'h2_8000, 'h0_8000, 'h0_8000, 'h0_4000);
    set[2] = window(1, 0, 400, 0, 6, 'h0_1234, 'h10_0000, 'h0_6000, 'h0_A000);
    set[3] = window(1, 700, 100, 0, 6, 'hC8_0000, 'h7D_0000, 'h1_0000, 'h1_0000);
    set[4] = window(1, 350, 300, 0, 6, 'h7_1234, 'h3_0F00, 'h1_3333, 'h1_0000);
    set[5] = window(1, 900, 0, 0, 6, 0, 0, 'h1_0000, 'h1_0000);
    set[6] = window(1, 900, 100, 0, 0, 0, 0, 'h1_0000, 'h1_0000);
    set[7] = window(0, 900, 200, 0, 6, 0, 0, 'h1_0000, 'h1_0000);
    write_set(set);
    commit();
    lines(0, 6, 1295);

    note("upscale at 1/4 and 1/16, steps written below the floor, column 255 and row 127 crossed");
    set[0] = window(1, 0, 400, 0, 4, 'h1_2345, 'h2_0001, 'h0_4000, 'h0_4000);
    set[1] = window(1, 400, 400, 0, 6, 'h5_0000, 'h3_F800, 'h0_0800, 'h0_0000);
    set[2] = window(1, 800, 480, 0, 6, 'hFF_F000, 'h7F_C000, 'h0_1000, 'h0_8000);
    set[3] = window(1, 0, 1280, 4, 2, 'h0_0000, 'h20_0000, 'h0_1000, 'h0_1000);
    set[4] = window(1, 0, 1280, 0, 6, 'hF0_0000, 'h0_0000, 'h0_1000, 'h0_2000);
    set[5] = window(1, 1279, 5, 0, 6, 'h1_0000, 'h1_0000, 'h0_4000, 'h1_0000);
    set[6] = off();
    set[7] = off();
    write_set(set);
    commit();
    lines(0, 6, 1295);

    note("cells at 255, half steps on cell boundaries, steps of SPAN");
    for (int a = 120 * 32; a < 124 * 32; a++) link_push(a, '1);
    link_wait_landed();
    set[0] = window(1, 0, 400, 0, 4, 'h0_0000, 'h78_0000, 'h1_0000, 'h1_0000);
    set[1] = window(1, 400, 400, 0, 4, 'h0_0000, 'h78_0000, 'h0_8000, 'h2_0000);
    set[2] = window(1, 800, 480, 0, 4, 'h4_0000, 'h78_0000, span_step, span_step);
    set[3] = window(1, 0, 1280, 0, 4, 'h0_0000, 'h0_0000, 'h1_0000, 'h1_0000);
    for (int w = 4; w < WINDOWS; w++) set[w] = off();
    write_set(set);
    commit();
    lines(0, 4, 1295);

    note("each window with its own footprint area, reciprocal shifts from 7 to 23");
    steps_x = '{'h0_1000, 'h0_4000, 'h0_8000, 'h1_8000, 'h3_0000, 'h5_8000, 'hF_FFFF, 'h2_8000};
    steps_y = '{'h0_1000, 'h0_1000, 'h0_C000, 'h1_0000, 'h3_0000, 'h4_4000, 'hF_FFFF, 'h1_B333};
    for (int rotation = 0; rotation < 8; rotation += 3) begin
      for (int i = 0; i < WINDOWS; i++)
        set[(i + rotation) % WINDOWS] = window(1, 160 * i, steps_x[i] > 'h3_0000 ? 8 : 160, 0, 1440,
                                               'h1_0000 * (7 * i + rotation) + 'h1234 * i,
                                               'h1_0000 * (3 * i + rotation) + 'h0567 * i, steps_x[i], steps_y[i]);
      write_set(set);
      commit();
      period = 12 + set_slots(set, 0) + 3;
      if (12 + set_slots(set, 1) + 3 > period) period = 12 + set_slots(set, 1) + 3;
      lines(0, 2, period);
    end

    // pairs 0 to 3 show in every line strobed 16 cycles apart
    note("whole frames to line 1439: first and last lines of every window, sums beyond 11 bits, walkers beyond 2^31");
    for (int layout = 0; layout < 2; layout++) begin
      int low, high, full;
      low = layout == 0 ? 0 : 4;
      high = layout == 0 ? 4 : 0;
      full = layout == 0 ? 10 : 3;
      set[low] = window(1, 0, 1, layout ? 131 : 100, layout ? 700 : 200, 'h2_0000, 'h1_4000, 'h0_8000, 'h0_1000);
      set[low + 1] = window(1, 1, 1, layout ? 640 : 300, layout ? 511 : 129, 'h6_8000, 'h0_2000, 'h1_0000, 'h0_1400);
      set[low + 2] = window(1, 2, 1, layout ? 1023 : 5, layout ? 300 : 1000, 'h9_0000, 'h3_0000, 'h0_C000, 'h0_1000);
      set[low + 3] = window(1, 3, 1, layout ? 1 : 1000, layout ? 1300 : 2047, 'hC_4000, 'h0_0000, 'h0_4000, 'h0_1200);
      set[high] = window(1, 1276, 2047, 0, 1440, 'h3_0000, 'h2_0000, 'h0_8000, 'h0_0800);
      set[high + 1] = window(1, 1272, 4, 1400, 2047, 'h10_0000, 'h8_0000, 'h0_8000, 'h0_8000);
      set[high + 2] = window(1, 4, 1262, 0, 1440, 'h0_0000, 'h5_0000, 'h1_0000, 'h0_0100);
      set[high + 3] = window(1, 4, 1276, 0, 1440, 'h0_0000, 'h0_0000, 'hF_FFFF, 'hF_FFFF);
      write_set(set);
      commit();
      wait_commit_ready();
      frame_edge = core_edge + 4;
      for (int line = 0; line < LINES - full; line++) strobe_at(frame_edge + 16 * line, line);
      frame_edge += 16 * (LINES - full);
      for (int line = LINES - full; line < LINES; line++) begin
        strobe_at(frame_edge, line);
        frame_edge += 12 + set_slots(set, line) + 3;
      end
      strobe_at(frame_edge, 1440);
      strobe_at(frame_edge + 1, 2047);
      wait_line_done();
      reg_check(OVERRUN);
    end

    // a row of 255 under a step of 0x1001 leaves the row sum at 255 modulo 256 in every pixel, so a one in
    // the lowest bit of a bottom-row product carries into the truncated sum and moves the pixel
    note("bottom row of every pair on the truncation boundary");
    for (int a = 44 * 32; a < 45 * 32; a++) link_push(a, '1);
    link_wait_landed();
    clear_set(set);
    set[0] = window(1, 0, 1280, 0, 2, 'h0_E7FE, 'h2A_8000, 'h0_1001, 'h2_8000);
    write_set(set);
    commit();
    lines(0, 2, 1295);

    // every low bit of the edge products matters to the truncation when the fractions are irregular
    note("irregular fractions in every weight, and a second frame of the same set without a commit");
    for (int w = 0; w < WINDOWS; w++)
      set[w] = window(1, 160 * w, 160, w == 7 ? 64 : 0, 4, 'h3_7A5B + 'h2F_1D3B * w, 'h2_1C3D + 'h3_0B7F * w,
                      'h1_F3B7 - 'h0_1D2C * (w % 3), 'h1_E6A9 - 'h0_2779 * (w % 4));
    write_set(set);
    commit();
    lines(0, 4, 1295);
    lines(0, 4, 1295);
  endtask

  // downscale beyond the span, read gaps, truncated lines and blanking strobes

  task automatic run_downscale();
    window_t set [WINDOWS];
    longint target_edge;
    int period;
    clear_set(set);
    set[0] = window(1, 100, 12, 0, 8, 'h0_1234, 'h0_5678, 'hF_FFFF, 'hF_FFFF);
    set[1] = window(1, 300, 60, 0, 8, 'h3_0000, 'h2_4000, 'h5_8000, 'h4_4000);
    set[2] = window(1, 500, 100, 0, 8, 'h0_0100, 'h1_0000, (longint'(model.span + 1) << 16) + 'h100, 'h1_0000);
    set[3] = window(1, 0, 1, 0, 8, 'h0_0000, 'h0_0000, 'h8_0000, 'h6_0000);
    set[4] = window(1, 700, 200, 2, 3, 'h20_0000, 'h30_0000, 'h0_8000, 'h5_0000);
    write_set(set);
    commit();
    wait_commit_ready();

    note("lines of up to 72 reads a pair, the first pair after 12 reads");
    target_edge = core_edge + 4;
    strobe_at(target_edge, 0);
    target_edge += 12 + set_slots(set, 0) + 3;
    strobe_at(target_edge, 1);
    target_edge += 12 + set_slots(set, 1) + 3;
    strobe_at(target_edge, 2);
    // one edge before the last pair of line 2, then exactly at the last pair of line 3
    target_edge += 12 + set_slots(set, 2) - 1;
    strobe_at(target_edge, 3);
    target_edge += 12 + set_slots(set, 3);
    strobe_at(target_edge, 4);
    // inside the read gap before pair 330 of line 4
    target_edge += 12 + set_slots(set, 4, 330) - 2;
    strobe_at(target_edge, 5);
    strobe_at(target_edge + 100, 1440);
    strobe_at(target_edge + 101, 2047);
    strobe_at(target_edge + 700, 1500);
    target_edge += 12 + set_slots(set, 5) + 5;
    strobe_at(target_edge, 6);
    target_edge += 12 + set_slots(set, 6) + 2;
    strobe_at(target_edge, 7);
    wait_line_done();
    if (overrun != 2) fail($sformatf("bench: overrun model at %0d, 2 planned", overrun));
    reg_check(OVERRUN);

    note("blanking strobes between frames");
    target_edge = core_edge + 4;
    strobe_at(target_edge, 1441);
    strobe_at(target_edge + 1, 1441);
    strobe_at(target_edge + 40, 1800);
    wait_line_done();
    period = 12 + set_slots(set, 0) + 2;
    if (12 + set_slots(set, 1) + 2 > period) period = 12 + set_slots(set, 1) + 2;
    lines(0, 2, period);
    reg_check(OVERRUN);
  endtask

  // commit handshake

  task automatic run_commit();
    window_t a [WINDOWS], b [WINDOWS];
    int deltas [4];
    longint target_edge;
    deltas = '{2, 40, 200, 395};
    clear_set(a);
    clear_set(b);
    // cells under pair 0 of set a are not 0, pair 0 of set b is uncovered
    for (int r = 0; r < 4; r++) begin
      link_push(r * 32, 64'h8081_8283_8485_8687);
      link_push(r * 32 + 1, 64'h9091_9293_9495_9697);
    end
    link_wait_landed();
    a[0] = window(1, 0, 1280, 0, 1440, 'h0_0000, 'h0_0000, 'h1_0000, 'h1_0000);
    a[1] = window(1, 600, 100, 1, 2, 'h20_0000, 'h10_0000, 'h0_8000, 'h0_8000);
    b[0] = window(1, 200, 1080, 0, 1440, 'hA_0000, 'h2_0000, 'h0_C000, 'h1_0000);
    b[2] = window(1, 1, 639, 0, 1440, 'h5_8000, 'h3_0000, 'h1_8000, 'h0_8000);
    write_set(a);
    commit();
    reg_check(COMMIT);
    reg_check(STATUS);
    lines(0, 1, 1295);

    note("set b written and committed while set a renders");
    fork
      lines(1, 3, 1295);
      begin
        wait_core(300);
        write_set(b);
        commit();
        reg_check(COMMIT);
        reg_check(STATUS);
        reg_write(WIN_BASE + WIN_ORIGX, 32'h00AB_CDEF);
        reg_write(WIN_BASE + 'h20 * 7 + WIN_CTRL, 32'd1);
        reg_write(WIN_BASE + 'h20 * 3 + WIN_STEPX, 32'h0000_0800, 4'b0001);
        reg_write(WIN_BASE + 'h20 * 2 + WIN_XRANGE, 32'h0123_0456, 4'b1100);
        reg_write(COMMIT, 32'd1);
        reg_write(COMMIT, 32'd0);
        check_registers();
      end
    join

    note("set b applies at the next line 0");
    lines(0, 2, 1295);
    reg_check(COMMIT);
    reg_check(STATUS);

    note("commits close before the line-0 strobe");
    for (int i = 0; i < 4; i++) begin
      write_set(i % 2 == 0 ? a : b);
      commit();
      target_edge = commit_b_edge + deltas[i];
      if (target_edge < core_edge + 3) target_edge = core_edge + 3;
      note($sformatf("line 0 strobed %0d clk_core cycles after the COMMIT response", target_edge - commit_b_edge));
      strobe_at(target_edge, 0);
      wait_line_done();
      lines(0, 1, 1295);
      reg_check(STATUS);
    end
    check_registers();
  endtask

  // whole database written in blanking, and the FIFO against a covered line

  task automatic run_blanking_load();
    window_t set [WINDOWS];
    real start_ns, taken_ns;
    int stalls, first, target;
    longint target_edge, seventeenth;
    logic [63:0] value, expected;
    logic [1:0] resp;

    note("whole database over the link while blanking lines are strobed");
    target_edge = core_edge + 20;
    for (int i = 0; i < 4; i++) strobe_at(target_edge + 1295 * i, 1440 + 37 * i);
    stalls = link_stalls;
    start_ns = $realtime;
    for (int a = 0; a < WORDS; a++) link_push(a, random_word());
    link_wait_idle();
    taken_ns = link_last_time - start_ns;
    note($sformatf("4096 words in %0.1f ns, wr_ready low in %0d offered cycles", taken_ns, link_stalls - stalls));
    if (link_stalls != stalls) fail($sformatf("wr_ready low in %0d cycles of the blanking load", link_stalls - stalls));
    if (taken_ns > (WORDS + 8) * 10.0) fail($sformatf("blanking load took %0.1f ns", taken_ns));
    // the last word is in its bank 6 clk_wr and 6 clk_core cycles after its transfer
    #(60.0 + 6.0 * period_ns);
    expected = model.word(WORDS - 1);
    dbg_word(WORDS - 1, value);
    if (value !== expected) fail($sformatf("last word of the load reads %016x, expected %016x", value, expected));
    wait_line_done();

    note("lines over the new contents");
    clear_set(set);
    set[0] = window(1, 0, 1280, 0, 1440, 'h0_8000, 'h0_4000, 'h1_0000, 'h1_0000);
    write_set(set);
    commit();
    lines(0, 3, 1295);

    note("20 link words and a debug read during a fully covered line");
    link_wait_landed();
    target = 90 * 32 + 7;
    dbg_word(target - 1, value);
    target_edge = core_edge + 4;
    strobe_at(target_edge, 3);
    wait_edge(target_edge + 100);
    first = link_transfers;
    for (int i = 0; i < 20; i++) link_push(100 * 32 + i, random_word());
    fork
      begin
        wait_edge(target_edge + 300);
        dbg_read(value, resp);
        if (last_r_edge <= target_edge + 2 + PAIRS)
          fail($sformatf("debug read answered %0d cycles after the strobe, inside the line's reads",
                         last_r_edge - target_edge));
      end
      begin
        wait_edge(target_edge + 1250);
        if (link_transfers - first != 16)
          fail($sformatf("%0d link words taken while the banks were busy, the FIFO holds 16", link_transfers - first));
        while (link_transfers - first < 17) @(negedge clk_core);
        seventeenth = link_last_edge;
        note($sformatf("17th word taken %0d cycles after the strobe", seventeenth - target_edge));
        if (seventeenth <= target_edge + 2 + PAIRS || seventeenth > target_edge + 2 + PAIRS + 40)
          fail($sformatf("17th word taken %0d cycles after the strobe", seventeenth - target_edge));
      end
    join
    wait_line_done();
    link_wait_landed();
  endtask

  // AXI4-Lite slave and debug port

  task automatic run_axi();
    logic [31:0] value, old_value, new_value;
    logic [63:0] word, earlier, after;
    logic [1:0] resp;
    bit done;
    int address, other, target, bank, bank_address;
    window_t set [WINDOWS];
    longint target_edge;
    int unmapped [10];
    int steps [7];
    unmapped = '{'h01C, 'h020, 'h0FC, 'h200, 'h204, 'h7FC, 'h800, 'hFFC, 'h11C, 'h1FC};
    steps = '{0, 'hFFF, 'h1000, 'h1001, 'hFFFFF, 'hFFFF_FFFF, 'h0800};

    note("reset values");
    check_registers();
    foreach (unmapped[i]) reg_check(unmapped[i]);

    note("address and data in either order or together, with back-pressure");
    for (int order = 0; order < 3; order++)
      for (int i = 0; i < 10; i++) begin
        address = WIN_BASE + 'h20 * $urandom_range(0, 7) + 4 * $urandom_range(0, 6);
        reg_write(address, $urandom, 4'hF, order);
        reg_check(address);
      end

    note("byte enables");
    for (int i = 0; i < 16; i++) begin
      address = WIN_BASE + 'h20 * (i % 8) + 4 * (i % 7);
      reg_write(address, $urandom, 4'(i));
      reg_check(address);
    end

    note("step floor after the byte enables");
    address = WIN_BASE + 'h20 * 5 + WIN_STEPX;
    foreach (steps[i]) begin
      reg_write(address, steps[i]);
      reg_check(address);
      reg_write(address + 4, steps[i]);
      reg_check(address + 4);
    end
    reg_write(address, 32'h0001_0000);
    reg_write(address, 32'h0000_0000, 4'b0100);
    reg_check(address);
    reg_write(address, 32'h0000_0F00, 4'b0011);
    reg_check(address);
    reg_write(address, 32'h0002_3456, 4'b0101);
    reg_check(address);

    note("low address bits ignored");
    reg_write(WIN_BASE + WIN_ORIGX + 3, 32'h00C0_FFEE);
    reg_check(WIN_BASE + WIN_ORIGX + 1);
    reg_check(WIN_BASE + WIN_ORIGX + 2);

    note("unmapped addresses and read-only registers");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom);
      reg_check(unmapped[i]);
    end
    reg_write(DBG_ADDR, 32'h123);
    reg_write(INFO, $urandom);
    reg_write(STATUS, $urandom);
    reg_write(OVERRUN, $urandom);
    reg_write(DBG_DATA_LO, $urandom);
    reg_write(DBG_DATA_HI, $urandom);
    check_registers();

    note("DBG_ADDR byte enables");
    reg_write(DBG_ADDR, 32'hFFFF_FFFF, 4'b0010);
    reg_check(DBG_ADDR);
    reg_write(DBG_ADDR, 32'hFFFF_FF5A, 4'b0001);
    reg_check(DBG_ADDR);
    reg_write(DBG_ADDR, 32'h0000_0000, 4'b1100);
    reg_check(DBG_ADDR);

    note("read and write in the same cycle");
    for (int i = 0; i < 8; i++) begin
      address = WIN_BASE + 'h20 * $urandom_range(0, 7) + 4 * $urandom_range(0, 6);
      other = WIN_BASE + 'h20 * $urandom_range(0, 7) + 4 * $urandom_range(0, 6);
      if (other == address) other = address ^ 'h20;
      old_value = model.window_reg_read((address - WIN_BASE) >> 5, address & 'h1C);
      new_value = $urandom;
      axi_sync();
      fork
        reg_write(address, new_value, 4'hF, 2);
        axi_read(address, value, resp, done);
      join
      if (resp !== OKAY || (value !== old_value && value !== model.window_reg_read((address - WIN_BASE) >> 5, address & 'h1C)))
        fail($sformatf("read of %03x beside its write: %08x, response %0d", address, value, resp));
      axi_sync();
      fork
        reg_write(other, $urandom, 4'hF, $urandom_range(0, 2));
        reg_check(address);
      join
    end

    note("debug port: increment across banks and the wrap");
    reg_write(DBG_ADDR, 32'h1FE);
    for (int i = 0; i < 3; i++) begin
      dbg_read(word, resp);
      reg_check(DBG_DATA_HI);
      reg_check(DBG_ADDR);
    end
    reg_write(DBG_ADDR, 32'hFFF);
    dbg_read(word, resp);
    reg_check(DBG_ADDR);
    reg_check(DBG_DATA_HI);
    reg_check(DBG_DATA_HI);
    for (int i = 0; i < 8; i++) begin
      reg_write(DBG_ADDR, $urandom_range(0, 4095));
      dbg_read(word, resp);
      reg_check(DBG_DATA_HI);
    end

    note("debug read during a covered line, beside a link write of the same word");
    clear_set(set);
    set[0] = window(1, 0, 1280, 0, 1440, 'h0_0000, 'h0_0000, 'h1_0000, 'h1_0000);
    write_set(set);
    commit();
    lines(0, 1, 1295);
    link_wait_landed();
    target = 90 * 32 + 5;
    earlier = model.word(target);
    rescaler_model::link_to_bank(target, bank, bank_address);
    reg_write(DBG_ADDR, (bank << 9) | bank_address);
    target_edge = core_edge + 4;
    strobe_at(target_edge, 1);
    wait_edge(target_edge + 200);
    after = random_word();
    while (after[31:0] === earlier[31:0]) after = random_word();
    link_push(target, after);
    wait_edge(target_edge + 400);
    dbg_read(word, resp);
    if (last_r_edge <= target_edge + 2 + PAIRS)
      fail($sformatf("debug read answered %0d cycles after the strobe, inside the line's reads", last_r_edge - target_edge));
    if (word[31:0] !== earlier[31:0])
      fail($sformatf("debug read beside a link write of its word: %08x, expected the old %08x", word[31:0], earlier[31:0]));
    reg_read(DBG_DATA_HI, value);
    if (value !== earlier[63:32]) fail($sformatf("DBG_DATA_HI %08x, expected the old %08x", value, earlier[63:32]));
    link_wait_landed();
    dbg_word(target, word);
    if (word !== after) fail($sformatf("word after the link write %016x, expected %016x", word, after));
    wait_line_done();

    note("debug reads and register traffic while lines render");
    fork
      lines(0, 3, 1295);
      for (int i = 0; i < 40; i++) begin
        reg_write(DBG_ADDR, $urandom_range(0, 4095));
        dbg_read(word, resp);
        reg_check(DBG_DATA_HI);
        reg_check(WIN_BASE + 'h20 * (i % 8) + 4 * (i % 7));
      end
    join
  endtask

  // each reset alone in mid-traffic

  task automatic run_reset_each();
    window_t a [WINDOWS], b [WINDOWS], c [WINDOWS];
    logic [63:0] word;
    logic [1:0] resp;
    logic [31:0] hi_before;
    int target;
    longint target_edge, first;
    bit stop;
    clear_set(a);
    clear_set(b);
    clear_set(c);
    a[0] = window(1, 0, 1280, 0, 1440, 'h0_4000, 'h0_8000, 'h1_0000, 'h1_0000);
    b[0] = window(1, 0, 1280, 0, 1440, 'h3_0000, 'h1_0000, 'h0_C000, 'h1_0000);
    b[1] = window(1, 100, 200, 0, 1440, 'h10_0000, 'h2_0000, 'h2_0000, 'h0_8000);
    c[0] = window(1, 0, 640, 0, 1440, 'h8_0000, 'h4_0000, 'h1_8000, 'h1_0000);
    write_set(a);
    commit();
    lines(0, 2, 1295);

    note("rst_wr_n alone while the link streams into a busy core");
    stream_words(160);
    first = link_transfers;
    fork
      lines(2, 3, 1295);
      begin
        while (link_transfers < first + 40) @(negedge clk_wr);
        #3.7;
        reset_ports(1'b0, 1'b0, 1'b1, 300.0);
      end
    join
    wait_reset_done();
    link_wait_idle();
    resolve_uncertain();
    note("FIFO pointers consistent after the reset");
    stream_words(100);
    link_wait_landed();

    note("rst_core_n alone: a line rendering, a debug read waiting, a commit pending, the link streaming");
    write_set(b);
    commit();
    target = 'h2AB;
    reg_write(DBG_ADDR, target - 1);
    dbg_read(word, resp);
    reg_read(DBG_DATA_HI, hi_before);
    stream_words(120);
    target_edge = core_edge + 4;
    strobe_at(target_edge, 5);
    fork
      begin
        wait_edge(target_edge + 100);
        dbg_read(word, resp, 1'b1);
        if (resp !== SLVERR) fail("debug read across the core reset not refused");
      end
      begin
        wait_edge(target_edge + 600);
        #1.3;
        reset_ports(1'b1, 1'b0, 1'b0, 300.0);
        release_strobe(0);
        reg_write(WIN_BASE + 'h20 * 6 + WIN_ORIGX, 32'h0000_1357);
      end
    join
    wait_reset_done();
    reg_check(STATUS);
    reg_check(COMMIT);
    reg_check(OVERRUN);
    reg_check(DBG_ADDR);
    reg_check(DBG_DATA_HI);
    link_wait_idle();
    resolve_uncertain();
    wait_line_done();
    note("the pending set survives the core reset");
    commit();
    lines(0, 2, 1295);

    note("rst_axi_n alone: a commit pending, AXI traffic, lines rendering");
    write_set(c);
    commit();
    stop = 1'b0;
    fork
      lines(2, 3, 1295);
      begin
        wait_core(500);
        fork
          while (!stop) reg_check(WIN_BASE + 4 * $urandom_range(0, 6));
          while (!stop) reg_write(WIN_BASE + 'h20 * 3 + 4 * $urandom_range(0, 6), $urandom);
          begin
            wait_core(37);
            #2.1;
            reset_assert(1'b0, 1'b1, 1'b0);
            stop = 1'b1;
            #300.0;
            reset_release(1'b0, 1'b1, 1'b0);
            access_after_axi_release(WIN_BASE + 'h20 + WIN_ORIGY, 32'h0004_5678);
          end
        join
      end
    join
    wait_reset_done();
    check_registers();
    note("set b still renders: the dropped commit never applies");
    lines(0, 2, 1295);
  endtask

  // resets at exactly the minimum length, late in a cycle, with accesses right after

  task automatic run_reset_all_minimum();
    window_t a [WINDOWS], b [WINDOWS];
    longint target_edge;
    bit stop;
    clear_set(a);
    clear_set(b);
    a[0] = window(1, 0, 1280, 0, 1440, 'h0_4000, 'h0_8000, 'h1_0000, 'h1_0000);
    a[3] = window(1, 300, 300, 1, 1440, 'h10_0000, 'h8_0000, 'h0_6000, 'h0_6000);
    b[0] = window(1, 0, 1280, 0, 1440, 'h3_0000, 'h1_0000, 'h0_C000, 'h1_0000);
    write_set(a);
    commit();
    lines(0, 2, 1295);

    note("all three resets together for 300 ns in mid-traffic");
    write_set(b);
    commit();
    stream_words(120);
    target_edge = core_edge + 4;
    strobe_at(target_edge, 2);
    stop = 1'b0;
    fork
      while (!stop) reg_check(WIN_BASE + 4 * $urandom_range(0, 6));
      begin
        wait_edge(target_edge + 500);
        #0.7;
        reset_assert(1'b1, 1'b1, 1'b1);
        stop = 1'b1;
        #300.0;
        reset_release(1'b1, 1'b1, 1'b1);
        release_strobe(0);
        access_after_axi_release(WIN_BASE + WIN_ORIGX, 32'h0012_3456);
      end
    join
    wait_reset_done();
    link_wait_idle();
    resolve_uncertain();
    check_registers();
    wait_line_done();

    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 0) note("rst_core_n alone for 300 ns in mid-traffic, then an access in the first cycle");
      if (kind == 1) note("rst_axi_n alone for 300 ns in mid-traffic, then an access in the first cycle");
      if (kind == 2) note("rst_wr_n alone for 300 ns in mid-traffic, then an access in the first cycle");
      write_set(a);
      commit();
      lines(0, 1, 1295);
      stream_words(60);
      target_edge = core_edge + 4;
      strobe_at(target_edge, 1);
      stop = 1'b0;
      fork
        while (!stop) reg_check(WIN_BASE + 'h20 * $urandom_range(0, 7) + 4 * $urandom_range(0, 6));
        begin
          wait_edge(target_edge + 300);
          #1.9;
          reset_assert(kind == 0, kind == 1, kind == 2);
          stop = 1'b1;
          #300.0;
          reset_release(kind == 0, kind == 1, kind == 2);
          if (kind == 0) begin
            release_strobe(0);
            fork
              reg_write(WIN_BASE + 'h20 * 7 + WIN_ORIGY, $urandom);
              reg_check(WIN_BASE + 'h20 * 4 + WIN_ORIGX);
            join
          end
          if (kind == 1) access_after_axi_release(WIN_BASE + 'h20 * 2 + WIN_XRANGE, $urandom);
        end
      join
      wait_reset_done();
      link_wait_idle();
      resolve_uncertain();
      check_registers();
      wait_line_done();
    end

    note("resets asserted and released 50 ps before an edge of their own clock");
    write_set(a);
    commit();
    lines(0, 1, 1295);
    stream_words(40);
    @(posedge clk_core);
    #(period_ns - 0.05);
    reset_ports(1'b1, 1'b0, 1'b0, 35 * period_ns);
    release_strobe(0);
    wait_reset_done();
    @(posedge clk_wr);
    #(10.0 - 0.05);
    reset_ports(1'b0, 1'b0, 1'b1, 300.0);
    wait_reset_done();
    @(posedge clk_axi);
    #(2.0 * period_ns - 0.05);
    reset_ports(1'b0, 1'b1, 1'b0, 18 * 2.0 * period_ns);
    access_after_axi_release(WIN_BASE + WIN_CTRL, 32'd1);
    wait_reset_done();
    link_wait_idle();
    resolve_uncertain();
    check_registers();
    wait_line_done();

    note("lines after the resets");
    write_set(a);
    commit();
    lines(0, 2, 1295);

    // scan_en stays low, because a shift would move the bank enables through the chains of a netlist
    note("scan_mode raised and dropped inside a reset of all three domains");
    stream_words(40);
    target_edge = core_edge + 4;
    strobe_at(target_edge, 2);
    wait_edge(target_edge + 400);
    #1.1;
    reset_assert(1'b1, 1'b1, 1'b1);
    #100.0;
    scan_mode = 1'b1;
    #200.0;
    scan_mode = 1'b0;
    #300.0;
    reset_release(1'b1, 1'b1, 1'b1);
    wait_reset_done();
    link_wait_idle();
    resolve_uncertain();
    check_registers();
    write_set(a);
    commit();
    lines(0, 1, 1295);
  endtask

  // random traffic, then resets at random times

  bit traffic_stop;
  bit commit_in_flight;
  bit reset_soon;

  function automatic window_t random_window();
    window_t d;
    d.en = $urandom_range(0, 5) != 0;
    d.x = $urandom_range(0, 1279);
    d.w = $urandom_range(0, 3) == 0 ? $urandom_range(0, 2047) : $urandom_range(0, 500);
    d.y = $urandom_range(0, 6);
    d.h = $urandom_range(0, 20);
    d.ox = $urandom_range(0, 'hC8_0000);
    d.oy = $urandom_range(0, 'h32_0000);
    d.sx = $urandom_range('h0800, 'h2_0000);
    d.sy = $urandom_range('h0800, 'h2_0000);
    if ($urandom_range(0, 4) == 0) begin
      d.sx = $urandom_range('h3_0000, 'h8_0000);
      d.w = $urandom_range(0, 6);
    end
    return d;
  endfunction

  function automatic bit line0_allowed();
    return !commit_in_flight && !reset_soon && rst_core_n && rst_axi_n && !core_cleared &&
           core_edge > core_release_edge + 8 && core_edge > axi_release_edge + 40 &&
           core_edge > axi_reset_edge + 40 && !(commit_pending && core_edge <= commit_b_edge + 402);
  endfunction

  task automatic random_strobes();
    int line;
    line = -1;
    while (!traffic_stop) begin
      wait_core($urandom_range(150, 1700));
      if (traffic_stop) break;
      if (!rst_core_n || core_cleared) continue;
      if (line >= 0 && line < 14 && $urandom_range(0, 5) != 0) begin
        line++;
        strobe_next(line);
      end else if ($urandom_range(0, 2) == 0 || !line0_allowed()) begin
        strobe_next($urandom_range(1440, 2047));
      end else begin
        line = 0;
        strobe_next(0);
      end
    end
  endtask

  task automatic strobe_next(int line);
    strobe_at(core_edge + 2, line);
    strobe_wait();
  endtask

  task automatic random_axi();
    logic [63:0] word;
    logic [1:0] resp;
    int choice;
    int offsets [4];
    while (!traffic_stop) begin
      choice = $urandom_range(0, 99);
      if (choice < 30) begin
        case ($urandom_range(0, 3))
          0: reg_check(4 * $urandom_range(0, 6));
          1: reg_check($urandom_range(0, 'hFFF));
          default: reg_check(WIN_BASE + 4 * $urandom_range(0, 63));
        endcase
      end else if (choice < 50) begin
        reg_write(DBG_ADDR, $urandom_range(0, 4095));
        dbg_read(word, resp);
        reg_check(DBG_DATA_HI);
      end else if (choice < 80) begin
        // CTRL, XRANGE, ORIGX and STEPX only, so that no window reaches the rows the link writes
        offsets = '{WIN_CTRL, WIN_XRANGE, WIN_ORIGX, WIN_STEPX};
        reg_write(WIN_BASE + 'h20 * $urandom_range(0, 7) + offsets[$urandom_range(0, 3)], $urandom,
                  4'($urandom_range(1, 15)));
      end else if (choice < 88) begin
        if (rst_core_n && !core_cleared && core_edge > core_release_edge + 30 && !reset_soon) begin
          commit_in_flight = 1'b1;
          commit();
          commit_in_flight = 1'b0;
        end
      end else begin
        axi_tick();
        repeat ($urandom_range(0, 30)) axi_tick();
      end
    end
  endtask

  task automatic random_link();
    while (!traffic_stop) begin
      if (link_q_addr.size() < 4) stream_words($urandom_range(1, 6));
      repeat ($urandom_range(1, 40)) @(negedge clk_wr);
    end
  endtask

  task automatic run_reset_random();
    window_t set [WINDOWS];
    int kinds;
    real length;
    string names;
    for (int round = 0; round < 4; round++) begin
      for (int w = 0; w < WINDOWS; w++) set[w] = random_window();
      write_set(set);
      commit();
      traffic_stop = 1'b0;
      link_gap_pct = 30;
      fork
        random_strobes();
        random_axi();
        random_link();
        begin
          wait_core($urandom_range(1500, 6000));
          reset_soon = 1'b1;
          wait_core(60);
          while (commit_in_flight) @(negedge clk_core);
          kinds = $urandom_range(1, 7);
          length = 300.0 + $urandom_range(0, 400);
          #($urandom_range(0, 17392) / 1000.0);
          names = "";
          if (kinds[0]) names = {names, " rst_core_n"};
          if (kinds[1]) names = {names, " rst_axi_n"};
          if (kinds[2]) names = {names, " rst_wr_n"};
          note($sformatf("reset%s for %0.1f ns", names, length));
          reset_ports(kinds[0], kinds[1], kinds[2], length);
          wait_core($urandom_range(20, 400));
          reset_soon = 1'b0;
          wait_core($urandom_range(20, 800));
          traffic_stop = 1'b1;
        end
      join
      link_gap_pct = 0;
      wait_reset_done();
      link_wait_idle();
      wait_line_done();
      resolve_uncertain();
      check_registers();
    end
    note("a clean frame after the random rounds");
    for (int w = 0; w < WINDOWS; w++) set[w] = random_window();
    write_set(set);
    commit();
    lines(0, 3, 1295);
  endtask

  // reset swept over every phase of a word's transfer, crossing and bank write

  task automatic run_reset_link_sweep();
    longint earlier;
    real delay;
    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) note("rst_wr_n swept from 0 to 240 ns after a transfer");
      else note("rst_core_n swept from 0 to 240 ns after a transfer");
      for (int step = 0; step < 100; step++) begin
        delay = 0.11 + 2.41 * step;
        link_wait_landed();
        earlier = link_transfers;
        stream_words(3);
        wait (link_transfers != earlier);
        #(delay);
        reset_ports(kind == 1, 1'b0, kind == 0, 300.0);
        stream_words(1);
        if (kind == 1 && step % 25 == 0) release_strobe(0);
        wait_reset_done();
        link_wait_idle();
        resolve_uncertain();
        if (kind == 1 && step % 25 == 0) wait_line_done();
      end
    end
  endtask

  // resets in each phase of a commit

  task automatic run_reset_commit_sweep();
    window_t a [WINDOWS];
    int offsets [27];
    logic [31:0] status;
    logic [1:0] resp;
    bit done;
    longint target_edge;
    offsets = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 16, 20, 24, 32, 48, 64, 96, 128, 192, 256, 320, 384, 400, 410};
    clear_set(a);
    a[0] = window(1, 0, 1280, 0, 1440, 'h0_4000, 'h0_8000, 'h1_0000, 'h1_0000);
    a[1] = window(1, 0, 300, 0, 1440, 'h10_0000, 'h8_0000, 'h0_8000, 'h0_8000);

    note("rst_core_n from 0 to 410 cycles after the COMMIT response");
    foreach (offsets[i]) begin
      a[1].ox = 'h10_0000 + 'h1111 * i;
      write_set(a);
      commit();
      wait_edge(commit_b_edge + offsets[i]);
      // every fifth phase 50 ps before the next edge
      #((i % 5 == 4) ? period_ns / 2.0 - 0.05 : (i % 5) * period_ns / 5.0);
      reset_ports(1'b1, 1'b0, 1'b0, 300.0);
      wait_reset_done();
      reg_check(STATUS);
      reg_check(COMMIT);
      // a cancelled commit never applies, so line 0 renders the cleared set
      wait_commit_ready();
      wait_edge(commit_b_edge + 412);
      strobe_at(core_edge + 2, 0);
      wait_core(40);
    end
    wait_line_done();

    note("rst_core_n around the line-0 strobe that applies a commit");
    for (int j = -3; j <= 4; j++) begin
      a[1].ox = 'h20_0000 + 'h1111 * j;
      write_set(a);
      commit();
      wait_commit_ready();
      target_edge = core_edge + 4;
      strobe_at(target_edge, 0);
      wait_edge(target_edge + j - 1);
      #(period_ns / 2.0 - 0.05);
      reset_ports(1'b1, 1'b0, 1'b0, 300.0);
      wait_reset_done();
      // applied then reset, or cancelled, and never pending
      axi_read(STATUS, status, resp, done);
      if (resp !== OKAY || status[0] !== 1'b0 || status[31:2] !== '0)
        fail($sformatf("STATUS %08x after a reset at the applying strobe", status));
      commit_cancelled = status[1];
      commit_prev_cancelled = status[1];
      strobe_at(core_edge + 2, 0);
      wait_core(40);
    end
    wait_line_done();

    note("rst_axi_n from 0 to 395 cycles after the COMMIT response");
    write_set(a);
    commit();
    lines(0, 1, 1295);
    offsets = '{0, 1, 2, 3, 5, 8, 12, 20, 40, 100, 200, 300, 395, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 13; i++) begin
      a[2] = window(1, 0, 1280, 0, 1440, 'h40_0000, 'h2_0000, 'h0_8000, 'h0_8000);
      write_set(a);
      commit();
      wait_edge(commit_b_edge + offsets[i]);
      #((i % 3) * period_ns / 3.0 + 0.3);
      reset_ports(1'b0, 1'b1, 1'b0, 300.0);
      wait_reset_done();
      reg_check(STATUS);
      wait_edge(commit_b_edge + 412);
      wait_edge(axi_release_edge + 41);
      strobe_at(core_edge + 2, 0);
      wait_core(60);
    end
    wait_line_done();
  endtask

  // main

  initial begin
    longint watchdog_ns;
    logic [31:0] info;
    logic [1:0] resp;
    bit done;

    errors = 0;
    checking = 1'b0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_wr_n = 1'b0;
    ls_strobe = 1'b0;
    ls_line = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axi_drive_time = -1.0;
    axi_backpressure = 1'b1;
    link_gap_pct = 0;
    link_stalls = 0;
    link_transfers = 0;
    link_seq = 0;
    link_last_time = 0.0;
    link_last_edge = 0;
    stream_next = 0;
    traffic_stop = 1'b0;
    commit_in_flight = 1'b0;
    reset_soon = 1'b0;
    axi_release_edge = -1000;
    wr_ready_seen = 1'b0;
    words_kept = 0;
    words_lost = 0;
    for (int a = 0; a < WORDS; a++) alt_count[a] = 0;
    commit_pending = 1'b0;
    commit_cancelled = 1'b0;
    commit_prev_pending = 1'b0;
    commit_prev_cancelled = 1'b0;
    commit_change_edge = -1000;
    commit_b_edge = 0;
    dbg_addr = 0;
    dbg_hi_known = 1'b1;
    dbg_hi_options.push_back(32'd0);
    overrun = 0;
    overrun_prev = 0;
    overrun_change_edge = -1000;
    core_reset_edge = -1000;
    core_release_edge = -1000;
    core_reset_count = 0;
    axi_reset_edge = -1000;
    line_on = 1'b0;
    reads_busy_until = 0;
    last_line = -1;
    cand_count = 0;
    cand_live[0] = 1'b0;
    cand_live[1] = 1'b0;
    fig_first_max = 0;
    fig_pixels = 0;
    fig_cycles = 0;
    fig_lines = 0;
    obs_pairs = 0;
    last_b_edge = 0;
    last_ar_edge = 0;
    last_r_edge = 0;

    watchdog_ns = 5_000_000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-on reset, all clocks running
    #400.0;
    checking = 1'b1;
    core_reset_edge = core_edge;
    #7.1 rst_core_n = 1'b1;
    #3.3 rst_wr_n = 1'b1;
    #5.9 rst_axi_n = 1'b1;
    wait_reset_done();

    axi_read(INFO, info, resp, done);
    if (resp !== OKAY || info[15:8] !== 8'd8 || !(info[7:0] == 2 || info[7:0] == 3) || info[31:16] !== 16'd0) begin
      fail($sformatf("INFO reads %08x", info));
      model.span = 2;
    end else model.span = int'(info[7:0]);
    note($sformatf("test %s, seed %0d, SPAN %0d, clk_core period %0.3f ns", test_name, seed, model.span, period_ns));

    load_database(test_name == "workload" ? 0 : 10);

    case (test_name)
      "workload": run_workload();
      "windows": run_windows();
      "downscale": run_downscale();
      "commit": run_commit();
      "blanking_load": run_blanking_load();
      "axi": run_axi();
      "reset_each": run_reset_each();
      "reset_all_minimum": run_reset_all_minimum();
      "reset_random": run_reset_random();
      "reset_link_sweep": run_reset_link_sweep();
      "reset_commit_sweep": run_reset_commit_sweep();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_line_done();
    resolve_uncertain();
    reg_check(OVERRUN);
    dump_check();
    note($sformatf("%0d complete lines, %0d link words, of the words open at a reset %0d written and %0d lost",
                   fig_lines, link_transfers, words_kept, words_lost));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
