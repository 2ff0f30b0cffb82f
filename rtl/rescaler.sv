module rescaler
  import rescaler_pkg::*;
#(
  parameter int SPAN = 2
) (
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        clk_wr,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_wr_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [11:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic        ls_strobe,
  input  logic [10:0] ls_line,
  output logic        px_valid,
  output logic        px_last,
  output logic [31:0] px_data,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        scan_mode,
  // the chains are stitched after synthesis, so the RTL reads neither port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic axi_rst_n;
  logic wr_rst_n;
  logic core_in_reset_q;

  // control
  window_desc_t  [WINDOWS-1:0] pend_desc;
  window_desc_t  [WINDOWS-1:0] act_desc;
  logic [WINDOWS-1:0][11:0]    act_x_end;
  logic [WINDOWS-1:0][11:0]    act_y_end;
  window_recip_t [WINDOWS-1:0] act_recip;
  logic [WINDOWS-1:0]          line_zero_cover;
  logic                        commit_req;
  logic                        commit_ack;
  logic [15:0]                 overrun_count;
  logic                        dbg_req;
  logic [11:0]                 dbg_addr;
  logic                        dbg_ack;
  logic [63:0]                 dbg_data;
  logic                        fifo_valid;
  logic [11:0]                 fifo_addr;
  logic [63:0]                 fifo_data;
  logic                        fifo_pop;

  // read slots
  logic                        line_start;
  logic                        step_busy;
  logic                        slot_valid;
  read_slot_t                  slot;
  logic [BANKS-1:0][8:0]       bank_addr;
  logic [BANKS-1:0][63:0]      read_data;

  // render pipeline
  logic                        render_enable;
  logic                        render_clk;
  logic                        aligner_busy;
  logic                        aligned_valid;
  logic [1:0][SPAN:0][SPAN:0][7:0] aligned_cells;
  logic                        aligned_covered;
  logic                        aligned_first;
  logic                        aligned_last;
  logic                        aligned_pair_last;
  logic [1:0][2:0]             aligned_px_cols;
  logic [1:0][16:0]            aligned_px_first_weight;
  logic [1:0][16:0]            aligned_px_last_weight;
  logic [2:0]                  aligned_rows;
  logic [16:0]                 aligned_top_weight;
  logic [16:0]                 aligned_bottom_weight;
  window_recip_t               aligned_recip;
  logic                        horizontal_busy;
  logic                        horizontal_valid;
  logic [1:0][17:0]            top_sums;
  logic [1:0][17:0]            bottom_sums;
  logic [1:0][SPAN-1:1][17:0]  middle_sums;
  logic                        horizontal_covered;
  logic                        horizontal_first;
  logic                        horizontal_last;
  logic                        horizontal_pair_last;
  logic [16:0]                 horizontal_top_weight;
  logic [16:0]                 horizontal_bottom_weight;
  window_recip_t               horizontal_recip;
  logic                        vertical_busy;
  logic                        vertical_valid;
  logic [1:0][23:0]            accumulated;
  logic                        vertical_covered;
  logic                        vertical_last;
  logic                        vertical_pair_last;
  window_recip_t               vertical_recip;
  logic                        pair_valid;
  logic                        pair_covered;
  logic                        pair_last;
  logic [1:0][15:0]            intensity;

  reset_sync u_reset_sync_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_reset_sync_axi (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_rst_n)
  );

  reset_sync u_reset_sync_wr (
    .clk        (clk_wr),
    .rst_n      (rst_wr_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (wr_rst_n)
  );

  // the AXI side reads the core reset from a flop of its own, because the synchronized clear drives the
  // whole core clear tree and would leave no time for the read data path
  always_ff @(posedge clk_core) begin
    core_in_reset_q <= !core_rst_n;
  end

  assign scan_out = 8'd0;

  axi_regfile #(
    .SPAN (SPAN)
  ) u_axi_regfile (
    .clk           (clk_axi),
    .rst_n         (axi_rst_n),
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
    .pend_desc     (pend_desc),
    .commit_req    (commit_req),
    .commit_ack    (commit_ack),
    .core_in_reset (core_in_reset_q),
    .overrun_count (overrun_count),
    .dbg_req       (dbg_req),
    .dbg_addr      (dbg_addr),
    .dbg_ack       (dbg_ack),
    .dbg_data      (dbg_data),
    .scan_mode     (scan_mode)
  );

  descriptor_commit u_descriptor_commit (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .pend_desc       (pend_desc),
    .commit_req      (commit_req),
    .commit_ack      (commit_ack),
    .ls_strobe       (ls_strobe),
    .ls_line         (ls_line),
    .scan_mode       (scan_mode),
    .act_desc        (act_desc),
    .act_x_end       (act_x_end),
    .act_y_end       (act_y_end),
    .act_recip       (act_recip),
    .line_zero_cover (line_zero_cover)
  );

  write_port u_write_port (
    .clk_wr     (clk_wr),
    .wr_rst_n   (wr_rst_n),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .wr_valid   (wr_valid),
    .wr_ready   (wr_ready),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .fifo_valid (fifo_valid),
    .fifo_addr  (fifo_addr),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop)
  );

  step_generator #(
    .SPAN (SPAN)
  ) u_step_generator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ls_strobe       (ls_strobe),
    .ls_line         (ls_line),
    .act_desc        (act_desc),
    .act_x_end       (act_x_end),
    .act_y_end       (act_y_end),
    .act_recip       (act_recip),
    .line_zero_cover (line_zero_cover),
    .line_start      (line_start),
    .busy            (step_busy),
    .slot_valid      (slot_valid),
    .slot            (slot),
    .bank_addr       (bank_addr)
  );

  database u_database (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .slot_valid (slot_valid),
    .slot_read  (slot.read),
    .bank_addr  (bank_addr),
    .dbg_req    (dbg_req),
    .dbg_addr   (dbg_addr),
    .dbg_ack    (dbg_ack),
    .dbg_data   (dbg_data),
    .fifo_valid (fifo_valid),
    .fifo_addr  (fifo_addr),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop),
    .read_data  (read_data)
  );

  // the render clock runs from a line start until the last slot has left the output register, and during
  // reset so that the synchronous clears take effect
  assign render_enable = line_start || step_busy || slot_valid || aligner_busy || horizontal_busy || vertical_busy
                         || pair_valid || px_valid || !core_rst_n;

  clock_gate u_render_clock_gate (
    .clk         (clk_core),
    .enable      (render_enable),
    .test_enable (scan_mode),
    .gclk        (render_clk)
  );

  window_aligner #(
    .SPAN (SPAN)
  ) u_window_aligner (
    .clk                 (render_clk),
    .rst_n               (core_rst_n),
    .flush               (line_start),
    .slot_valid          (slot_valid),
    .slot                (slot),
    .read_data           (read_data),
    .busy                (aligner_busy),
    .valid               (aligned_valid),
    .cells               (aligned_cells),
    .covered             (aligned_covered),
    .first               (aligned_first),
    .last                (aligned_last),
    .pair_last           (aligned_pair_last),
    .px_cols             (aligned_px_cols),
    .px_first_weight     (aligned_px_first_weight),
    .px_last_weight      (aligned_px_last_weight),
    .rows                (aligned_rows),
    .top_weight          (aligned_top_weight),
    .bottom_weight       (aligned_bottom_weight),
    .recip               (aligned_recip)
  );

  horizontal_accumulator #(
    .SPAN (SPAN)
  ) u_horizontal_accumulator (
    .clk              (render_clk),
    .rst_n            (core_rst_n),
    .flush            (line_start),
    .in_valid         (aligned_valid),
    .cells            (aligned_cells),
    .in_covered       (aligned_covered),
    .in_first         (aligned_first),
    .in_last          (aligned_last),
    .in_pair_last     (aligned_pair_last),
    .px_cols          (aligned_px_cols),
    .px_first_weight  (aligned_px_first_weight),
    .px_last_weight   (aligned_px_last_weight),
    .in_rows          (aligned_rows),
    .in_top_weight    (aligned_top_weight),
    .in_bottom_weight (aligned_bottom_weight),
    .in_recip         (aligned_recip),
    .busy             (horizontal_busy),
    .valid            (horizontal_valid),
    .top_sums         (top_sums),
    .bottom_sums      (bottom_sums),
    .middle_sums      (middle_sums),
    .covered          (horizontal_covered),
    .first            (horizontal_first),
    .last             (horizontal_last),
    .pair_last        (horizontal_pair_last),
    .top_weight       (horizontal_top_weight),
    .bottom_weight    (horizontal_bottom_weight),
    .recip            (horizontal_recip)
  );

  vertical_accumulator #(
    .SPAN (SPAN)
  ) u_vertical_accumulator (
    .clk           (render_clk),
    .rst_n         (core_rst_n),
    .flush         (line_start),
    .in_valid      (horizontal_valid),
    .top_sums      (top_sums),
    .bottom_sums   (bottom_sums),
    .middle_sums   (middle_sums),
    .in_covered    (horizontal_covered),
    .in_first      (horizontal_first),
    .in_last       (horizontal_last),
    .in_pair_last  (horizontal_pair_last),
    .top_weight    (horizontal_top_weight),
    .bottom_weight (horizontal_bottom_weight),
    .in_recip      (horizontal_recip),
    .busy          (vertical_busy),
    .valid         (vertical_valid),
    .accumulated   (accumulated),
    .covered       (vertical_covered),
    .last          (vertical_last),
    .pair_last     (vertical_pair_last),
    .recip         (vertical_recip)
  );

  normalizer u_normalizer (
    .clk          (render_clk),
    .rst_n        (core_rst_n),
    .flush        (line_start),
    .in_valid     (vertical_valid),
    .in_last      (vertical_last),
    .accumulated  (accumulated),
    .in_covered   (vertical_covered),
    .in_pair_last (vertical_pair_last),
    .recip        (vertical_recip),
    .valid        (pair_valid),
    .covered      (pair_covered),
    .pair_last    (pair_last),
    .intensity    (intensity)
  );

  output_stage u_output_stage (
    .clk           (render_clk),
    .rst_n         (core_rst_n),
    .line_start    (line_start),
    .pair_valid    (pair_valid),
    .covered       (pair_covered),
    .pair_last     (pair_last),
    .intensity     (intensity),
    .px_valid      (px_valid),
    .px_last       (px_last),
    .px_data       (px_data),
    .overrun_count (overrun_count)
  );

endmodule
