`timescale 1ns/1ps

// the instance names hold no bank number and no render clock gate path, so the monitors in the project's
// models stay off
module model_agreement_tb;

  localparam int RANDOM_CYCLES = 6000;
  localparam int GATE_STEPS = 20000;
  localparam int SHOWN = 5;
  localparam logic [63:0] ONES = {64{1'b1}};

  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [63:0] din;
    logic [63:0] bm;
  } access_t;

  // SRAM: functional port A and the BIST port
  logic        a_clk = 1'b0;
  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [8:0]  a_addr = '0;
  logic [63:0] a_din = '0;
  logic        a_dly = 1'b0;
  logic [63:0] a_bm = '0;
  logic        bist_clk = 1'b0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  wire  [63:0] project_dout;
  wire  [63:0] kit_dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_project_sram (
    .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(a_dly),
    .A_DOUT(project_dout), .A_BM(a_bm), .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm));

  kit_RM_IHPSG13_1P_512x64_c2_bm_bist u_kit_sram (
    .A_CLK(a_clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(a_dly),
    .A_DOUT(kit_dout), .A_BM(a_bm), .A_BIST_CLK(bist_clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm));

  // clock gate
  logic clk = 1'b0;
  logic gate = 1'b0;
  logic sce = 1'b0;
  wire  project_gclk;
  wire  kit_gclk;

  sg13g2_slgcp_1 u_project_gate (.GCLK(project_gclk), .GATE(gate), .CLK(clk), .SCE(sce));
  kit_sg13g2_slgcp_1 u_kit_gate (.GCLK(kit_gclk), .GATE(gate), .CLK(clk), .SCE(sce));

  bit sram_done;
  bit gate_done;

  // ---------------------------------------------------------------------------------------------------------------
  // SRAM. The kit's array and read register have no initial value, so A_DOUT is unknown (X) in the kit's model until
  // the first read, and so is a read of any word not yet written (in every bit that no write has set). Verilator
  // gives those bits random values instead, different in the two models. The stimulus therefore writes every word
  // before anything else, and A_DOUT is compared from the first read or write-through after that: the samples before
  // it, where the kit's A_DOUT is X, are left out and counted. No input is ever unknown, so no X arises later. Each cycle of 20 ns changes the inputs and
  // A_BIST_EN at 0 ns, while both clocks are low, so that the port select makes no clock edge; A_CLK rises at 4 ns
  // and A_BIST_CLK at 12 ns, and A_DOUT is compared 4 ns after the A_CLK edge and 5 ns after the A_BIST_CLK edge,
  // which is after the 1 ns clock-to-output path of the kit's timing model, whose 1 ns setup and hold and 1 ns
  // pulse width the stimulus also keeps.

  bit    dout_defined;
  bit    initialized;
  string last_access = "none";
  int    sram_samples;
  int    sram_left_out;
  int    sram_differ;
  int    full_writes;
  int    masked_writes;
  int    empty_mask_writes;
  int    write_throughs;
  int    masked_write_throughs;
  int    reads;
  int    enable_off;
  int    idle;
  int    bist_accesses;
  int    ignored_accesses;
  int    port_switches;

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_mask();
    logic [63:0] mask;
    case ($urandom_range(7))
      0, 1: mask = ONES;
      2: mask = '0;
      3, 4: mask = random_word();
      5: begin
        logic [7:0] bytes = 8'($urandom);
        for (int i = 0; i < 8; i++) mask[8 * i +: 8] = {8{bytes[i]}};
      end
      6: mask = 64'd1 << $urandom_range(63);
      default: mask = ~(64'd1 << $urandom_range(63));
    endcase
    return mask;
  endfunction

  // mostly a few addresses, so that reads follow writes of the same word
  function automatic access_t random_access();
    access_t access;
    access.men = $urandom_range(3) != 0;
    access.wen = $urandom_range(1) != 0;
    access.ren = $urandom_range(1) != 0;
    access.addr = $urandom_range(3) == 0 ? 9'($urandom_range(511)) : 9'($urandom_range(7));
    access.din = random_word();
    access.bm = random_mask();
    return access;
  endfunction

  function automatic access_t make_access(logic men, logic wen, logic ren, int addr, logic [63:0] din,
                                          logic [63:0] bm);
    access_t access;
    access.men = men;
    access.wen = wen;
    access.ren = ren;
    access.addr = 9'(addr);
    access.din = din;
    access.bm = bm;
    return access;
  endfunction

  // the access that the selected port makes at its clock edge, for the coverage and the report
  task automatic note_access(bit use_bist, access_t access, access_t other, string name);
    string kind;
    string port_name = "functional";
    if (use_bist) port_name = "BIST";
    if (access.men && access.wen) begin
      kind = access.ren ? "write-through" : "write";
      if (access.ren && access.bm != ONES) masked_write_throughs++;
      if (access.ren) write_throughs++;
      if (access.bm == ONES) full_writes++;
      else if (access.bm == '0) empty_mask_writes++;
      else masked_writes++;
    end else if (access.men && access.ren) begin
      kind = "read";
      reads++;
    end else if (access.men) begin
      kind = "enabled, no read or write";
      idle++;
    end else begin
      kind = "memory enable off";
      if (access.wen || access.ren) enable_off++;
    end
    if (use_bist && access.men) bist_accesses++;
    if (other.men && (other.wen || other.ren)) ignored_accesses++;
    if (initialized && access.men && access.ren) dout_defined = 1'b1;
    last_access = $sformatf("%s: %s on the %s port, MEN %b WEN %b REN %b address %0d mask %h", name, kind,
                            port_name, access.men, access.wen, access.ren, access.addr,
                            access.bm);
  endtask

  task automatic compare_dout(string edge_name);
    if (!dout_defined) begin
      sram_left_out++;
    end else begin
      sram_samples++;
      if (project_dout !== kit_dout) begin
        sram_differ++;
        if (sram_differ <= SHOWN)
          $display("sram: differ at %0.1f ns after the %s edge, %s: project A_DOUT %h, kit A_DOUT %h", $realtime,
                   edge_name, last_access, project_dout, kit_dout);
      end
    end
  endtask

  task automatic drive_functional(access_t access);
    a_men = access.men;
    a_wen = access.wen;
    a_ren = access.ren;
    a_addr = access.addr;
    a_din = access.din;
    a_bm = access.bm;
  endtask

  task automatic drive_bist(access_t access);
    bist_men = access.men;
    bist_wen = access.wen;
    bist_ren = access.ren;
    bist_addr = access.addr;
    bist_din = access.din;
    bist_bm = access.bm;
  endtask

  // one cycle: access on the port that A_BIST_EN selects, other on the port that it leaves
  task automatic sram_cycle(bit use_bist, access_t access, access_t other, string name);
    if (bist_en != use_bist) port_switches++;
    bist_en = use_bist;
    if (use_bist) begin
      drive_bist(access);
      drive_functional(other);
    end else begin
      drive_functional(access);
      drive_bist(other);
    end
    a_dly = 1'($urandom);
    #4 a_clk = 1'b1;
    if (!use_bist) note_access(use_bist, access, other, name);
    #4 compare_dout("A_CLK");
    #1 a_clk = 1'b0;
    #3 bist_clk = 1'b1;
    if (use_bist) note_access(use_bist, access, other, name);
    #4 bist_clk = 1'b0;
    #1 compare_dout("A_BIST_CLK");
    #3;
  endtask

  task automatic sram_access(bit use_bist, access_t access, string name);
    sram_cycle(use_bist, access, random_access(), name);
  endtask

  initial begin : sram_stimulus
    bit use_bist;
    logic [63:0] mask;
    // every word written on the functional port, with a full mask and no read
    for (int address = 0; address < 512; address++)
      sram_access(1'b0, make_access(1'b1, 1'b1, 1'b0, address, random_word(), ONES), "initial write");
    initialized = 1'b1;
    // directed cases, on the functional port and then on the BIST port
    for (int port = 0; port < 2; port++) begin
      use_bist = port != 0;
      for (int address = 0; address < 4; address++)
        sram_access(use_bist, make_access(1'b1, 1'b0, 1'b1, address, random_word(), random_mask()), "read");
      sram_access(use_bist, make_access(1'b1, 1'b1, 1'b0, 20, random_word(), ONES), "write, full mask");
      sram_access(use_bist, make_access(1'b1, 1'b0, 1'b1, 20, random_word(), ONES), "read after write");
      sram_access(use_bist, make_access(1'b1, 1'b1, 1'b1, 21, random_word(), ONES), "write-through, full mask");
      mask = 64'h00ff_f0f0_0f0f_ff00;
      sram_access(use_bist, make_access(1'b1, 1'b1, 1'b1, 21, random_word(), mask), "write-through, bit mask");
      sram_access(use_bist, make_access(1'b1, 1'b0, 1'b1, 21, random_word(), ONES), "read after bit mask");
      sram_access(use_bist, make_access(1'b1, 1'b1, 1'b0, 22, random_word(), ~mask), "write, bit mask");
      sram_access(use_bist, make_access(1'b1, 1'b0, 1'b1, 22, random_word(), ONES), "read after bit mask");
      sram_access(use_bist, make_access(1'b1, 1'b1, 1'b1, 23, random_word(), '0), "write-through, empty mask");
      sram_access(use_bist, make_access(1'b1, 1'b0, 1'b1, 23, random_word(), ONES), "read after empty mask");
      sram_access(use_bist, make_access(1'b0, 1'b1, 1'b1, 24, random_word(), ONES),
                  "memory enable off, write and read");
      sram_access(use_bist, make_access(1'b0, 1'b0, 1'b1, 25, random_word(), ONES), "memory enable off, read");
      sram_access(use_bist, make_access(1'b1, 1'b0, 1'b0, 26, random_word(), ONES), "enabled, no read or write");
      sram_access(use_bist, make_access(1'b1, 1'b0, 1'b1, 24, random_word(), ONES),
                  "read after memory enable off");
    end
    // port select: a write on the port that is not selected must not reach the array, nor its clock the output
    sram_cycle(1'b1, make_access(1'b1, 1'b0, 1'b1, 30, random_word(), ONES),
               make_access(1'b1, 1'b1, 1'b1, 31, random_word(), ONES), "port select, functional write left");
    sram_cycle(1'b0, make_access(1'b1, 1'b0, 1'b1, 31, random_word(), ONES),
               make_access(1'b1, 1'b1, 1'b1, 30, random_word(), ONES), "port select, BIST write left");
    sram_cycle(1'b1, make_access(1'b1, 1'b0, 1'b1, 30, random_word(), ONES),
               make_access(1'b0, 1'b0, 1'b0, 0, random_word(), ONES), "port select, read back");
    // random accesses on both ports, with A_BIST_EN switching
    use_bist = 1'b0;
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if ($urandom_range(3) == 0) use_bist = !use_bist;
      sram_cycle(use_bist, random_access(), random_access(), "random");
    end
    sram_done = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // clock gate. CLK may change at each whole nanosecond, GATE and SCE half a nanosecond later, so that no enable
  // change meets a clock edge (the kit's cell checks setup and hold at 0 ns around the rising edge), and GCLK is
  // compared a quarter of a nanosecond after each change. CLK starts low, so that the kit's latch is open and its
  // output known from the start: no sample is left out. The rising edges of the two GCLKs are counted as well. No
  // input is ever unknown; in a four-state simulator an unknown CLK would make the kit's latch unknown where its data
  // differs from its state, while the project's latch holds, which this two-state comparison cannot see.

  int gate_samples;
  int gate_differ;
  int gate_changes_high;
  int gate_changes_low;
  int sce_changes_high;
  int sce_changes_low;
  int pulses_gate;
  int pulses_sce;
  int pulses_both;
  int clock_edges;
  int project_pulses;
  int kit_pulses;

  always @(posedge project_gclk) project_pulses++;
  always @(posedge kit_gclk) kit_pulses++;

  task automatic compare_gclk();
    gate_samples++;
    if (project_gclk !== kit_gclk) begin
      gate_differ++;
      if (gate_differ <= SHOWN)
        $display("clock gate: differ at %0.2f ns, CLK %b GATE %b SCE %b: project GCLK %b, kit GCLK %b", $realtime,
                 clk, gate, sce, project_gclk, kit_gclk);
    end
  endtask

  initial begin : gate_stimulus
    for (int step = 0; step < GATE_STEPS; step++) begin
      if (step > 0 && $urandom_range(2) == 0) begin
        clk = !clk;
        if (clk) begin
          clock_edges++;
          if (gate && sce) pulses_both++;
          else if (gate) pulses_gate++;
          else if (sce) pulses_sce++;
        end
      end
      #0.25 compare_gclk();
      #0.25;
      if ($urandom_range(3) == 0) begin
        gate = !gate;
        if (clk) gate_changes_high++;
        else gate_changes_low++;
      end
      if ($urandom_range(5) == 0) begin
        sce = !sce;
        if (clk) sce_changes_high++;
        else sce_changes_low++;
      end
      #0.25 compare_gclk();
      #0.25;
    end
    gate_done = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------------------------
  // a part passes when its outputs never differ and each of its cases ran at least once

  function automatic bit covered(string part, string what, int count);
    if (count == 0) $display("%s: no %s in the stimulus, FAIL", part, what);
    return count != 0;
  endfunction

  initial begin : report
    bit sram_pass;
    bit gate_pass;
    bit monitors_off;
    wait (sram_done && gate_done);
    sram_pass = sram_differ == 0 && sram_samples > 0;
    sram_pass &= covered("sram", "full-mask write", full_writes);
    sram_pass &= covered("sram", "bit-mask write", masked_writes);
    sram_pass &= covered("sram", "empty-mask write", empty_mask_writes);
    sram_pass &= covered("sram", "write-through", write_throughs);
    sram_pass &= covered("sram", "bit-mask write-through", masked_write_throughs);
    sram_pass &= covered("sram", "read", reads);
    sram_pass &= covered("sram", "access with the memory enable off", enable_off);
    sram_pass &= covered("sram", "BIST port access", bist_accesses);
    sram_pass &= covered("sram", "access on the port not selected", ignored_accesses);
    sram_pass &= covered("sram", "A_BIST_EN switch", port_switches);
    $display("sram: %0d samples of A_DOUT compared, %0d differ, %0d left out before the first defined read; %0d full-mask, %0d bit-mask and %0d empty-mask writes, %0d write-throughs (%0d with a bit mask), %0d reads, %0d accesses with MEN off, %0d idle, %0d on the BIST port, %0d on the port not selected, %0d port switches, %s",
             sram_samples, sram_differ, sram_left_out, full_writes, masked_writes, empty_mask_writes,
             write_throughs, masked_write_throughs, reads, enable_off, idle, bist_accesses, ignored_accesses,
             port_switches, sram_pass ? "PASS" : "FAIL");
    if (project_pulses != kit_pulses)
      $display("clock gate: %0d GCLK pulses from the project's model, %0d from the kit's", project_pulses,
               kit_pulses);
    gate_pass = gate_differ == 0 && project_pulses == kit_pulses && gate_samples > 0;
    gate_pass &= covered("clock gate", "GATE change while CLK is high", gate_changes_high);
    gate_pass &= covered("clock gate", "GATE change while CLK is low", gate_changes_low);
    gate_pass &= covered("clock gate", "SCE change while CLK is high", sce_changes_high);
    gate_pass &= covered("clock gate", "SCE change while CLK is low", sce_changes_low);
    gate_pass &= covered("clock gate", "pulse enabled by GATE alone", pulses_gate);
    gate_pass &= covered("clock gate", "pulse enabled by SCE alone", pulses_sce);
    $display("clock gate: %0d samples of GCLK compared, %0d differ; %0d rising CLK edges, %0d GCLK pulses (%0d by GATE alone, %0d by SCE alone, %0d by both); GATE changed %0d times with CLK high and %0d with CLK low, SCE %0d and %0d, %s",
             gate_samples, gate_differ, clock_edges, kit_pulses, pulses_gate, pulses_sce, pulses_both,
             gate_changes_high, gate_changes_low, sce_changes_high, sce_changes_low, gate_pass ? "PASS" : "FAIL");
    // the monitors mark their bank or the render clock as watched when they are on
    monitors_off = rescaler_monitor_pkg::bank_monitored == '0 && !rescaler_monitor_pkg::render_monitored;
    if (!monitors_off)
      $display("monitors: on, bank mask %b, render clock %b, FAIL", rescaler_monitor_pkg::bank_monitored,
               rescaler_monitor_pkg::render_monitored);
    if (sram_pass && gate_pass && monitors_off) $display("MODELS PASS");
    else $display("MODELS FAIL");
    $finish;
  end

endmodule
