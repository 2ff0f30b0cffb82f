module horizontal_accumulator
  import rescaler_pkg::*;
#(
  parameter int SPAN = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          flush,
  input  logic                          in_valid,
  input  logic [SPAN:0][7:0][7:0]       cells,
  input  logic                          in_covered,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic                          in_pair_last,
  input  logic [1:0][2:0]               px_offset,
  input  logic [1:0][2:0]               px_cols,
  input  logic [1:0][16:0]              px_first_weight,
  input  logic [1:0][16:0]              px_last_weight,
  input  logic [2:0]                    in_rows,
  input  logic [16:0]                   in_top_weight,
  input  logic [16:0]                   in_bottom_weight,
  input  window_recip_t                 in_recip,
  output logic                          busy,
  output logic                          valid,
  output logic [1:0][SPAN:0][17:0]      row_sums,
  output logic                          covered,
  output logic                          first,
  output logic                          last,
  output logic                          pair_last,
  output logic [2:0]                    rows,
  output logic [16:0]                   top_weight,
  output logic [16:0]                   bottom_weight,
  output window_recip_t                 recip
);

  typedef struct packed {
    logic          covered;
    logic          first;
    logic          last;
    logic          pair_last;
    logic [2:0]    rows;
    logic [16:0]   top_weight;
    logic [16:0]   bottom_weight;
    window_recip_t recip;
  } carried_t;

  logic     product_valid_q;
  carried_t carried;
  carried_t product_carried_q;
  carried_t sum_carried_q;

  logic [1:0][SPAN:0][24:0] first_product_q;
  logic [1:0][SPAN:0][24:0] last_product_q;
  logic [1:0][SPAN:0][8:0]  middle_sum_q;

  assign carried.covered = in_covered;
  assign carried.first = in_first;
  assign carried.last = in_last;
  assign carried.pair_last = in_pair_last;
  assign carried.rows = in_rows;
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
    sum_carried_q <= product_carried_q;
  end

  // edge products and middle columns, edge 8
  for (genvar p = 0; p < 2; p++) begin : pixel
    for (genvar r = 0; r <= SPAN; r++) begin : row
      logic [7:0][7:0] pixel_cells;
      logic [7:0]      first_cell;
      logic [7:0]      last_cell;
      logic [8:0]      middle_sum;
      logic [25:0]     row_sum;

      assign pixel_cells = cells[r] >> (8 * px_offset[p]);
      assign first_cell = (px_cols[p] != 3'd0) ? pixel_cells[0] : 8'd0;

      always_comb begin
        last_cell = 8'd0;
        middle_sum = 9'd0;
        for (int m = 1; m <= SPAN; m++) begin
          if (px_cols[p] == 3'(m + 1)) begin
            last_cell = pixel_cells[m];
          end
          if (m < SPAN && px_cols[p] > 3'(m + 1)) begin
            middle_sum = middle_sum + 9'(pixel_cells[m]);
          end
        end
      end

      always_ff @(posedge clk) begin
        first_product_q[p][r] <= first_cell * px_first_weight[p];
        last_product_q[p][r] <= last_cell * px_last_weight[p];
        middle_sum_q[p][r] <= middle_sum;
      end

      // row sum, edge 9
      assign row_sum = 26'(first_product_q[p][r]) + 26'(last_product_q[p][r]) + {1'b0, middle_sum_q[p][r], 16'd0};

      always_ff @(posedge clk) begin
        row_sums[p][r] <= 18'(row_sum >> 8);
      end
    end
  end

  assign busy = product_valid_q || valid;

  assign covered = sum_carried_q.covered;
  assign first = sum_carried_q.first;
  assign last = sum_carried_q.last;
  assign pair_last = sum_carried_q.pair_last;
  assign rows = sum_carried_q.rows;
  assign top_weight = sum_carried_q.top_weight;
  assign bottom_weight = sum_carried_q.bottom_weight;
  assign recip = sum_carried_q.recip;

endmodule
