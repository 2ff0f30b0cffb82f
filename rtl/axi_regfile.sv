module axi_regfile import rescaler_pkg::*; #(
  parameter int SPAN = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  output logic [1:0]                   s_axi_bresp,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output window_desc_t [WINDOWS-1:0]   pend_desc,
  output logic                         commit_req,
  input  logic                         commit_ack,
  input  logic                         core_in_reset,
  input  logic [15:0]                  overrun_count,
  output logic                         dbg_req,
  output logic [11:0]                  dbg_addr,
  input  logic                         dbg_ack,
  input  logic [63:0]                  dbg_data,
  input  logic                         scan_mode
);

  // word addresses
  localparam logic [9:0] ADDR_INFO = 10'h000;
  localparam logic [9:0] ADDR_COMMIT = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_OVERRUN = 10'h003;
  localparam logic [9:0] ADDR_DBG_ADDR = 10'h004;
  localparam logic [9:0] ADDR_DBG_DATA_LO = 10'h005;
  localparam logic [9:0] ADDR_DBG_DATA_HI = 10'h006;

  // word offsets within a window
  localparam logic [2:0] WIN_CTRL = 3'd0;
  localparam logic [2:0] WIN_XRANGE = 3'd1;
  localparam logic [2:0] WIN_YRANGE = 3'd2;
  localparam logic [2:0] WIN_ORIGX = 3'd3;
  localparam logic [2:0] WIN_ORIGY = 3'd4;
  localparam logic [2:0] WIN_STEPX = 3'd5;
  localparam logic [2:0] WIN_STEPY = 3'd6;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data,
                                              input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge_bytes[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
  endfunction

  function automatic logic [19:0] step_floor(input logic [19:0] step);
    return step < STEP_FLOOR ? STEP_FLOOR : step;
  endfunction

  function automatic logic [31:0] window_word(input window_desc_t desc, input logic [2:0] offset);
    case (offset)
      WIN_CTRL:   return {31'b0, desc.en};
      WIN_XRANGE: return {5'b0, desc.w, 5'b0, desc.x};
      WIN_YRANGE: return {5'b0, desc.h, 5'b0, desc.y};
      WIN_ORIGX:  return {8'b0, desc.ox};
      WIN_ORIGY:  return {8'b0, desc.oy};
      WIN_STEPX:  return {12'b0, desc.sx};
      WIN_STEPY:  return {12'b0, desc.sy};
      default:    return '0;
    endcase
  endfunction

  // write channel
  logic        awready_q;
  logic        wready_q;
  logic        address_held_q;
  logic        data_held_q;
  logic        bvalid_q;
  logic        write_error_q;
  logic [9:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;

  // read channel
  logic        arready_q;
  logic        read_held_q;
  logic        rvalid_q;
  logic        read_error_q;
  logic [9:0]  read_address_q;
  logic [31:0] rdata_q;

  // commit and debug
  logic        commit_req_q;
  logic        cancelled_q;
  logic        dbg_req_q;
  logic [11:0] debug_address_q;
  logic [31:0] debug_high_q;

  logic [WINDOWS-1:0] window_clock;

  logic        pending;
  logic        write_go;
  logic        window_target;
  logic        commit_write;
  logic        write_error;
  logic [WINDOWS-1:0] window_write;
  logic        debug_read;
  logic        debug_done;
  logic [31:0] register_word;

  // the set stays frozen until the core has let go of its ack
  assign pending = commit_req_q || commit_ack;

  // write decode
  // a debug address write waits while a debug read holds dbg_addr
  assign write_go = address_held_q && data_held_q && !(write_address_q == ADDR_DBG_ADDR && dbg_req_q);
  assign window_target = write_address_q[9:6] == 4'h1 && write_address_q[2:0] != 3'd7;
  assign commit_write = write_address_q == ADDR_COMMIT && write_strobe_q[0] && write_data_q[0];
  assign write_error = pending && (window_target || commit_write);

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      window_write[w] = write_go && window_target && !pending && write_address_q[5:3] == 3'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      awready_q <= s_axi_awvalid && !awready_q && !address_held_q && !bvalid_q && !core_in_reset;
      wready_q <= s_axi_wvalid && !wready_q && !data_held_q && !bvalid_q && !core_in_reset;
      if (s_axi_awvalid && awready_q) begin
        address_held_q <= 1'b1;
      end
      if (s_axi_wvalid && wready_q) begin
        data_held_q <= 1'b1;
      end
      if (write_go) begin
        address_held_q <= 1'b0;
        data_held_q <= 1'b0;
        bvalid_q <= 1'b1;
        write_error_q <= write_error;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && awready_q) begin
      write_address_q <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && wready_q) begin
      write_data_q <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end
  end

  // pending descriptors, each window on its own gated clock
  // a field at bit 16 is merged with its data and strobes moved down two bytes
  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    window_desc_t desc_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (window_write[w] || !rst_n),
      .test_enable (scan_mode),
      .gclk        (window_clock[w])
    );

    // this clock only runs for a write to this window or during reset
    always_ff @(posedge window_clock[w]) begin
      if (!rst_n) begin
        desc_q <= '{sx: STEP_RESET, sy: STEP_RESET, default: '0};
      end else begin
        case (write_address_q[2:0])
          WIN_CTRL: begin
            desc_q.en <= 1'(merge_bytes(32'(desc_q.en), write_data_q, write_strobe_q));
          end
          WIN_XRANGE: begin
            desc_q.x <= 11'(merge_bytes(32'(desc_q.x), write_data_q, write_strobe_q));
            desc_q.w <= 11'(merge_bytes(32'(desc_q.w), write_data_q >> 16, write_strobe_q >> 2));
          end
          WIN_YRANGE: begin
            desc_q.y <= 11'(merge_bytes(32'(desc_q.y), write_data_q, write_strobe_q));
            desc_q.h <= 11'(merge_bytes(32'(desc_q.h), write_data_q >> 16, write_strobe_q >> 2));
          end
          WIN_ORIGX: begin
            desc_q.ox <= 24'(merge_bytes(32'(desc_q.ox), write_data_q, write_strobe_q));
          end
          WIN_ORIGY: begin
            desc_q.oy <= 24'(merge_bytes(32'(desc_q.oy), write_data_q, write_strobe_q));
          end
          WIN_STEPX: begin
            desc_q.sx <= step_floor(20'(merge_bytes(32'(desc_q.sx), write_data_q, write_strobe_q)));
          end
          default: begin
            desc_q.sy <= step_floor(20'(merge_bytes(32'(desc_q.sy), write_data_q, write_strobe_q)));
          end
        endcase
      end
    end

    assign pend_desc[w] = desc_q;
  end

  // commit handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_req_q <= 1'b0;
      cancelled_q <= 1'b0;
    end else if (commit_req_q && core_in_reset) begin
      commit_req_q <= 1'b0;
      cancelled_q <= 1'b1;
    end else if (commit_req_q && commit_ack) begin
      commit_req_q <= 1'b0;
    end else if (write_go && commit_write && !pending) begin
      commit_req_q <= 1'b1;
      cancelled_q <= 1'b0;
    end
  end

  // read channel
  assign debug_read = read_held_q && read_address_q == ADDR_DBG_DATA_LO;
  assign debug_done = debug_read && !core_in_reset && dbg_req_q && dbg_ack;

  always_comb begin
    register_word = '0;
    case (read_address_q)
      ADDR_INFO:        register_word = {16'h0, 8'(WINDOWS), 8'(SPAN)};
      ADDR_COMMIT:      register_word = {31'b0, pending};
      ADDR_STATUS:      register_word = {29'b0, core_in_reset, cancelled_q, pending};
      ADDR_OVERRUN:     register_word = {16'b0, overrun_count};
      ADDR_DBG_ADDR:    register_word = {20'b0, debug_address_q};
      ADDR_DBG_DATA_HI: register_word = debug_high_q;
      default: begin
        if (read_address_q[9:6] == 4'h1) begin
          register_word = window_word(pend_desc[read_address_q[5:3]], read_address_q[2:0]);
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      read_held_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_error_q <= 1'b0;
      rdata_q <= '0;
      dbg_req_q <= 1'b0;
    end else begin
      arready_q <= s_axi_arvalid && !arready_q && !read_held_q && !rvalid_q && !core_in_reset;
      // a debug read asks the core at once, to save a cycle of its latency
      if (s_axi_arvalid && arready_q) begin
        read_held_q <= 1'b1;
        if (s_axi_araddr[11:2] == ADDR_DBG_DATA_LO && !core_in_reset && !dbg_ack) begin
          dbg_req_q <= 1'b1;
        end
      end
      if (read_held_q && !debug_read) begin
        read_held_q <= 1'b0;
        rvalid_q <= 1'b1;
        read_error_q <= 1'b0;
        rdata_q <= register_word;
      end else if (debug_read && core_in_reset) begin
        // the core has forgotten the request, so it is answered at once
        read_held_q <= 1'b0;
        rvalid_q <= 1'b1;
        read_error_q <= 1'b1;
        rdata_q <= '0;
        dbg_req_q <= 1'b0;
      end else if (debug_done) begin
        read_held_q <= 1'b0;
        rvalid_q <= 1'b1;
        read_error_q <= 1'b0;
        rdata_q <= dbg_data[31:0];
        dbg_req_q <= 1'b0;
      end else if (debug_read && !dbg_req_q && !dbg_ack) begin
        dbg_req_q <= 1'b1;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && arready_q) begin
      read_address_q <= s_axi_araddr[11:2];
    end
  end

  // debug address and upper word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_address_q <= '0;
      debug_high_q <= '0;
    end else if (debug_done) begin
      debug_address_q <= debug_address_q + 12'd1;
      debug_high_q <= dbg_data[63:32];
    end else if (write_go && write_address_q == ADDR_DBG_ADDR) begin
      debug_address_q <= 12'(merge_bytes({20'b0, debug_address_q}, write_data_q, write_strobe_q));
    end
  end

  // outputs
  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = {write_error_q, 1'b0};
  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = {read_error_q, 1'b0};
  assign s_axi_rdata = rdata_q;
  assign commit_req = commit_req_q;
  assign dbg_req = dbg_req_q;
  assign dbg_addr = debug_address_q;

endmodule
