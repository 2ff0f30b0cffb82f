`timescale 1ns/10ps
module reset_xcheck_tb;

  reg clk_core = 1'b0;
  reg clk_axi = 1'b0;
  reg clk_wr = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_axi_n = 1'b0;
  reg rst_wr_n = 1'b0;

  wire wr_ready;
  wire px_valid;
  wire px_last;
  wire [31:0] px_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [7:0] scan_out;

  integer cycle;
  integer unknown;
  integer reset_ns;

  rescaler dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_wr        (clk_wr),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_wr_n      (rst_wr_n),
    .wr_valid      (1'b0),
    .wr_ready      (wr_ready),
    .wr_addr       (12'd0),
    .wr_data       (64'd0),
    .ls_strobe     (1'b0),
    .ls_line       (11'd0),
    .px_valid      (px_valid),
    .px_last       (px_last),
    .px_data       (px_data),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clk_axi rises with every second clk_core rising edge
  always #4.348 clk_core = !clk_core;
  always @(posedge clk_core) clk_axi <= !clk_axi;
  always #5.0 clk_wr = !clk_wr;

  initial begin
    unknown = 0;
    if (!$value$plusargs("reset_ns=%d", reset_ns))
      reset_ns = 300;
    #(reset_ns);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_wr_n = 1'b1;
    for (cycle = 0; cycle < 40; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (^{wr_ready, px_valid, px_last, s_axi_awready, s_axi_wready, s_axi_bvalid,
            s_axi_arready, s_axi_rvalid} === 1'bx) begin
        unknown = unknown + 1;
        $display("unknown control output at cycle %0d: wr_ready=%b px_valid=%b px_last=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                 cycle, wr_ready, px_valid, px_last, s_axi_awready, s_axi_wready, s_axi_bvalid,
                 s_axi_arready, s_axi_rvalid);
      end
    end
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
