module sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        read_q;
  logic        write_q;
  logic [8:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_done_q;
  logic [63:0] macro_data;

  // access registers beside the address and data-in pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read || write;
      read_q <= read;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read register beside the data pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done_q) begin
      read_data <= macro_data;
    end
  end

endmodule
