module horizontal_accumulator
  import rescaler_pkg::*;
#(
  parameter int SPAN = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            flush,
  input  logic                            in_valid,
  input  logic [1:0][SPAN:0][SPAN:0][7:0] cells,
  input  logic                            in_covered,
  input  logic                            in_first,
  input  logic                            in_last,
  input  logic                            in_pair_last,
  input  logic [1:0][2:0]                 px_cols,
  input  logic [1:0][16:0]                px_first_weight,
  input  logic [1:0][16:0]                px_last_weight,
  input  logic [2:0]                      in_rows,
  input  logic [16:0]                     in_top_weight,
  input  logic [16:0]                     in_bottom_weight,
  input  window_recip_t                   in_recip,
  output logic                            busy,
  output logic                            valid,
  output logic [1:0][17:0]                top_sums,
  output logic [1:0][17:0]                bottom_sums,
  output logic [1:0][SPAN-1:1][17:0]      middle_sums,
  output logic                            covered,
  output logic                            first,
  output logic                            last,
  output logic                            pair_last,
  output logic [16:0]                     top_weight,
  output logic [16:0]                     bottom_weight,
  output window_recip_t                   recip
);

  typedef struct packed {
    logic          covered;
    logic          first;
    logic          last;
    logic          pair_last;
    logic [16:0]   top_weight;
    logic [16:0]   bottom_weight;
    window_recip_t recip;
  } carried_t;

  logic       product_valid_q;
  carried_t   carried;
  carried_t   product_carried_q;
  carried_t   sum_carried_q;
  logic [2:0] product_rows_q;

  logic [1:0][SPAN:0][16:0] first_high_q;
  logic [1:0][SPAN:0][15:0] first_low_q;
  logic [1:0][SPAN:0][16:0] last_high_q;
  logic [1:0][SPAN:0][15:0] last_low_q;
  logic [1:0][SPAN:0][8:0]  middle_sum_q;
  logic [1:0][17:0]         bottom_sum;

  assign carried.covered = in_covered;
  assign carried.first = in_first;
  assign carried.last = in_last;
  assign carried.pair_last = in_pair_last;
  assign carried.top_weight = in_top_weight;
  assign carried.bottom_weight = in_bottom_weight;
  assign carried.recip = in_recip;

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
    product_carried_q <= carried;
    product_rows_q <= in_rows;
    sum_carried_q <= product_carried_q;
  end

  // edge products and middle columns, edge 8
  // the aligner puts a pixel's first column in lane 0 and zeros its lanes past the last one
  for (genvar p = 0; p < 2; p++) begin : pixel
    logic [SPAN:0][17:0] row_sums;

    for (genvar r = 0; r <= SPAN; r++) begin : row
      logic [7:0]  last_cell;
      logic [8:0]  middle_sum;
      logic [25:0] row_sum;

      always_comb begin
        last_cell = 8'd0;
        middle_sum = 9'd0;
        for (int m = 1; m <= SPAN; m++) begin
          if (px_cols[p] == 3'(m + 1)) begin
            last_cell = cells[p][r][m];
          end
          if (m < SPAN && px_cols[p] > 3'(m + 1)) begin
            middle_sum = middle_sum + 9'(cells[p][r][m]);
          end
        end
      end

      // products by weight halves, which the row sum adds, so the multipliers end without a carry adder
      always_ff @(posedge clk) begin
        first_high_q[p][r] <= cells[p][r][0] * px_first_weight[p][16:8];
        first_low_q[p][r] <= cells[p][r][0] * px_first_weight[p][7:0];
        last_high_q[p][r] <= last_cell * px_last_weight[p][16:8];
        last_low_q[p][r] <= last_cell * px_last_weight[p][7:0];
        middle_sum_q[p][r] <= middle_sum;
      end

      // row sum, edge 9
      assign row_sum = {1'b0, first_high_q[p][r], 8'd0} + 26'(first_low_q[p][r]) + {1'b0, last_high_q[p][r], 8'd0}
                       + 26'(last_low_q[p][r]) + {1'b0, middle_sum_q[p][r], 16'd0};
      assign row_sums[r] = 18'(row_sum >> 8);
    end

    // bottom row picked here, so that the vertical edge multipliers take no data select
    always_comb begin
      bottom_sum[p] = 18'd0;
      for (int m = 1; m <= SPAN; m++) begin
        if (product_rows_q == 3'(m + 1)) begin
          bottom_sum[p] = row_sums[m];
        end
      end
    end

    always_ff @(posedge clk) begin
      top_sums[p] <= row_sums[0];
      bottom_sums[p] <= bottom_sum[p];
      for (int m = 1; m < SPAN; m++) begin
        middle_sums[p][m] <= product_rows_q > 3'(m + 1) ? row_sums[m] : 18'd0;
      end
    end
  end

  assign busy = product_valid_q || valid;

  assign covered = sum_carried_q.covered;
  assign first = sum_carried_q.first;
  assign last = sum_carried_q.last;
  assign pair_last = sum_carried_q.pair_last;
  assign top_weight = sum_carried_q.top_weight;
  assign bottom_weight = sum_carried_q.bottom_weight;
  assign recip = sum_carried_q.recip;

endmodule
