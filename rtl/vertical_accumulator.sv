module vertical_accumulator
  import rescaler_pkg::*;
#(
  parameter int SPAN = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,
  input  logic                       in_valid,
  input  logic [1:0][17:0]           top_sums,
  input  logic [1:0][17:0]           bottom_sums,
  input  logic [1:0][SPAN-1:1][17:0] middle_sums,
  input  logic                       in_covered,
  input  logic                       in_first,
  input  logic                       in_last,
  input  logic                       in_pair_last,
  input  logic [16:0]                top_weight,
  input  logic [16:0]                bottom_weight,
  input  window_recip_t              in_recip,
  output logic                       busy,
  output logic                       valid,
  output logic [1:0][23:0]           accumulated,
  output logic                       covered,
  output logic                       last,
  output logic                       pair_last,
  output window_recip_t              recip
);

  logic                product_valid_q;
  logic                product_first_q;
  logic                product_covered_q;
  logic                product_last_q;
  logic                product_pair_last_q;
  window_recip_t       product_recip_q;
  logic [1:0][26:0]    top_high_q;
  logic [1:0][25:0]    top_low_q;
  logic [1:0][26:0]    bottom_high_q;
  logic [1:0][25:0]    bottom_low_q;
  logic [1:0][18:0]    middle_sum_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      valid <= 1'b0;
    end else if (flush) begin
      product_valid_q <= 1'b0;
      valid <= 1'b0;
    end else begin
      product_valid_q <= in_valid;
      valid <= product_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    product_first_q <= in_first;
    product_covered_q <= in_covered;
    product_last_q <= in_last;
    product_pair_last_q <= in_pair_last;
    product_recip_q <= in_recip;
    covered <= product_covered_q;
    last <= product_last_q;
    pair_last <= product_pair_last_q;
    recip <= product_recip_q;
  end

  for (genvar p = 0; p < 2; p++) begin : pixel
    logic [18:0] middle_sum;
    logic [35:0] vertical_sum;

    // edge products and middle rows, edge 10
    always_comb begin
      middle_sum = 19'd0;
      for (int m = 1; m < SPAN; m++) begin
        middle_sum = middle_sum + 19'(middle_sums[p][m]);
      end
    end

    // products by weight halves, which the vertical sum adds at the next edge, because a full 18x17
    // product with its carry adder misses the clock once placed
    always_ff @(posedge clk) begin
      top_high_q[p] <= top_sums[p] * top_weight[16:8];
      top_low_q[p] <= top_sums[p] * top_weight[7:0];
      bottom_high_q[p] <= bottom_sums[p] * bottom_weight[16:8];
      bottom_low_q[p] <= bottom_sums[p] * bottom_weight[7:0];
      middle_sum_q[p] <= middle_sum;
    end

    // vertical sum and pair accumulator, edge 11
    assign vertical_sum = {1'b0, top_high_q[p], 8'd0} + 36'(top_low_q[p]) + {1'b0, bottom_high_q[p], 8'd0}
                          + 36'(bottom_low_q[p]) + {1'b0, middle_sum_q[p], 16'd0};

    // no enable: the reads of a pair come in consecutive slots, and the first one restarts the sum
    always_ff @(posedge clk) begin
      accumulated[p] <= (product_first_q ? 24'd0 : accumulated[p]) + 24'(vertical_sum >> 16);
    end
  end

  assign busy = product_valid_q || valid;

endmodule
