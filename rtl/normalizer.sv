module normalizer
  import rescaler_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                in_valid,
  input  logic                in_last,
  input  logic [1:0][23:0]    accumulated,
  input  logic                in_covered,
  input  logic                in_pair_last,
  input  window_recip_t       recip,
  output logic                valid,
  output logic                covered,
  output logic                pair_last,
  output logic [1:0][15:0]    intensity
);

  logic [1:0][39:0] product_q;
  logic [4:0]       shift_q;

  // only the last read of a pair goes on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (flush) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    covered <= in_covered;
    pair_last <= in_pair_last;
    shift_q <= recip.shift - 5'd1;
  end

  for (genvar p = 0; p < 2; p++) begin : pixel
    logic [39:0] scaled;
    logic        saturate;

    // reciprocal product, edge 12
    always_ff @(posedge clk) begin
      product_q[p] <= accumulated[p] * recip.recip;
    end

    // rounding as ((P >> (S - 1)) + 1) >> 1, which equals (P + 2^(S - 1)) >> S and needs no wide adder
    assign scaled = product_q[p] >> shift_q;
    assign saturate = (scaled[39:17] != 23'd0) || (scaled[16:0] == 17'h1ffff);
    assign intensity[p] = saturate ? 16'hffff : scaled[16:1] + 16'(scaled[0]);
  end

endmodule
