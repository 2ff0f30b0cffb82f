module window_aligner
  import rescaler_pkg::*;
#(
  parameter int SPAN = 3
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            flush,
  input  logic                            slot_valid,
  input  read_slot_t                      slot,
  input  logic [BANKS-1:0][63:0]          read_data,
  output logic                            busy,
  output logic                            valid,
  output logic [1:0][SPAN:0][SPAN:0][7:0] cells,
  output logic                            covered,
  output logic                            first,
  output logic                            last,
  output logic                            pair_last,
  output logic [1:0][2:0]                 px_cols,
  output logic [1:0][16:0]                px_first_weight,
  output logic [1:0][16:0]                px_last_weight,
  output logic [2:0]                      rows,
  output logic [16:0]                     top_weight,
  output logic [16:0]                     bottom_weight,
  output window_recip_t                   recip
);

  typedef struct packed {
    logic [1:0]         row_phase;
    logic [1:0][3:0]    column;
    logic [3:0]         row_valid;
    logic [1:0][SPAN:0] lane_valid;
  } placement_t;

  typedef struct packed {
    logic             covered;
    logic             first;
    logic             last;
    logic             pair_last;
    logic [1:0][2:0]  px_cols;
    logic [1:0][16:0] px_first_weight;
    logic [1:0][16:0] px_last_weight;
    logic [2:0]       rows;
    logic [16:0]      top_weight;
    logic [16:0]      bottom_weight;
    window_recip_t    recip;
  } carried_t;

  placement_t       placement;
  carried_t         carried;
  logic [2:0]       stage_valid_q;
  placement_t [2:0] placement_q;
  carried_t [2:0]   carried_q;
  carried_t         carried_out_q;

  logic [1:0][3:0][SPAN:0][7:0]    phase_cells;
  logic [1:0][SPAN:0][SPAN:0][7:0] aligned;

  assign placement.row_phase = slot.row_phase;
  // a slot that reads no bank aligns zeros
  assign placement.row_valid = slot.read ? slot.row_valid : 4'd0;

  // each pixel starts at its own column, and its lanes past its last column are zero
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      placement.column[p] = slot.col_shift + {1'b0, slot.px_offset[p]};
      for (int lane = 0; lane <= SPAN; lane++) begin
        placement.lane_valid[p][lane] = 3'(lane) < slot.px_cols[p]
                                        && slot.col_valid[3'(slot.px_offset[p] + 3'(lane))];
      end
    end
  end

  assign carried.covered = slot.covered;
  assign carried.first = slot.first;
  assign carried.last = slot.last;
  assign carried.pair_last = slot.pair_last;
  assign carried.px_cols = slot.px_cols;
  assign carried.px_first_weight = slot.px_first_weight;
  assign carried.px_last_weight = slot.px_last_weight;
  assign carried.rows = slot.rows;
  assign carried.top_weight = slot.top_weight;
  assign carried.bottom_weight = slot.bottom_weight;
  assign carried.recip = slot.recip;

  // slot beside the banks, edges 4 to 6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 3'd0;
      valid <= 1'b0;
    end else if (flush) begin
      stage_valid_q <= 3'd0;
      valid <= 1'b0;
    end else begin
      stage_valid_q <= {stage_valid_q[1:0], slot_valid};
      valid <= stage_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    placement_q <= {placement_q[1:0], placement};
    carried_q <= {carried_q[1:0], carried};
    carried_out_q <= carried_q[2];
  end

  // column select: the two words of a row phase form a ring of 16 columns indexed by column mod 16
  for (genvar p = 0; p < 4; p++) begin : phase
    logic [22:0][7:0] ring;

    assign ring = {read_data[2 * p][55:0], read_data[2 * p + 1], read_data[2 * p]};

    for (genvar x = 0; x < 2; x++) begin : pixel
      assign phase_cells[x][p] = ring[placement_q[2].column[x] +: SPAN + 1];
    end
  end

  // row rotate and masking of cells outside the database or the pixel
  for (genvar x = 0; x < 2; x++) begin : pixel
    for (genvar i = 0; i <= SPAN; i++) begin : row
      logic [1:0] phase_index;

      assign phase_index = placement_q[2].row_phase + 2'(i);

      for (genvar j = 0; j <= SPAN; j++) begin : lane
        assign aligned[x][i][j] = (placement_q[2].row_valid[i] && placement_q[2].lane_valid[x][j])
                                  ? phase_cells[x][phase_index][j] : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cells <= aligned;
  end

  assign busy = (stage_valid_q != 3'd0) || valid;

  assign covered = carried_out_q.covered;
  assign first = carried_out_q.first;
  assign last = carried_out_q.last;
  assign pair_last = carried_out_q.pair_last;
  assign px_cols = carried_out_q.px_cols;
  assign px_first_weight = carried_out_q.px_first_weight;
  assign px_last_weight = carried_out_q.px_last_weight;
  assign rows = carried_out_q.rows;
  assign top_weight = carried_out_q.top_weight;
  assign bottom_weight = carried_out_q.bottom_weight;
  assign recip = carried_out_q.recip;

endmodule
