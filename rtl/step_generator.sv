module step_generator
  import rescaler_pkg::*;
#(
  parameter int SPAN = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ls_strobe,
  input  logic [10:0]                         ls_line,
  input  window_desc_t  [WINDOWS-1:0]         act_desc,
  input  logic          [WINDOWS-1:0][11:0]   act_x_end,
  input  logic          [WINDOWS-1:0][11:0]   act_y_end,
  input  window_recip_t [WINDOWS-1:0]         act_recip,
  input  logic          [WINDOWS-1:0]         line_zero_cover,
  output logic                                line_start,
  output logic                                busy,
  output logic                                slot_valid,
  output read_slot_t                          slot,
  output logic [BANKS-1:0][8:0]               bank_addr
);

  localparam logic [4:0] LANES = 5'(SPAN + 1);
  localparam logic [4:0] TWO_LANES = 5'(2 * SPAN + 2);
  localparam logic [16:0] FULL_WEIGHT = 17'h10000;

  logic                     line_strobe;
  logic                     line_start_q;
  logic [WINDOWS-1:0]       covers_q;
  logic [WINDOWS-1:0]       top_q;

  logic                     walk_valid_q;
  logic [10:0]              pair_q;
  logic [10:0]              pair_next;
  logic                     shift;
  logic                     advance;
  logic [WINDOWS-1:0]       in_range_first;
  logic [WINDOWS-1:0]       in_range_next;
  logic [WINDOWS-1:0]       in_range_q;
  logic [WINDOWS-1:0]       first_hit;
  logic [WINDOWS-1:0]       first_select;
  logic [WINDOWS-1:0]       hit_next;
  logic [WINDOWS-1:0]       select_next;
  logic [WINDOWS-1:0]       select_q;
  logic [WINDOWS-1:0]       origin_select;
  logic [WINDOWS-1:0][31:0] vertical_q;
  logic [WINDOWS-1:0][31:0] horizontal_q;
  logic [WINDOWS-1:0][31:0] horizontal_source;

  logic [31:0]              chosen_left;
  logic [19:0]              chosen_sx;
  logic [19:0]              chosen_sy;
  window_recip_t            chosen_recip;

  logic                     origin_valid_q;
  logic [WINDOWS-1:0]       origin_select_q;
  logic                     origin_final_q;
  logic [31:0]              origin_left_q;
  logic [19:0]              origin_sx_q;
  logic [19:0]              origin_sy_q;
  window_recip_t            origin_recip_q;

  logic [31:0]              chosen_top;
  logic [20:0]              left_sum;
  logic [20:0]              right_sum;
  logic [20:0]              bottom_sum;
  logic [4:0]               left_columns;
  logic [4:0]               right_columns;
  logic [4:0]               footprint_rows;
  logic                     within_span;

  logic                     pair_valid_q;
  logic                     pair_covered_q;
  logic                     pair_final_q;
  logic                     pair_within_q;
  logic                     pair_right_within_q;
  logic                     pair_single_q;
  logic [15:0]              pair_left_column_q;
  logic [15:0]              pair_right_column_q;
  logic [4:0]               pair_left_columns_q;
  logic [4:0]               pair_right_columns_q;
  logic [16:0]              pair_left_first_q;
  logic [16:0]              pair_left_last_q;
  logic [16:0]              pair_right_first_q;
  logic [16:0]              pair_right_last_q;
  logic [15:0]              pair_row_q;
  logic [4:0]               pair_rows_q;
  logic [16:0]              pair_top_weight_q;
  logic [16:0]              pair_bottom_weight_q;
  window_recip_t            pair_recip_q;

  logic                     more_q;
  logic                     more_last_q;
  logic [15:0]              chunk_row_q;
  logic [4:0]               chunk_rows_q;
  logic                     chunk_top_q;
  logic [15:0]              group_column_q;
  logic                     group_pixel_q;
  logic [4:0]               group_columns_q;
  logic                     group_head_q;

  logic [15:0]              read_row;
  logic [4:0]               rows_left;
  logic                     chunk_top;
  logic                     chunk_end;
  logic [15:0]              read_column;
  logic                     read_pixel;
  logic [4:0]               columns_left;
  logic                     group_head;
  logic                     piece_end;
  logic                     group_end;
  logic                     read_last;
  logic [2:0]               read_rows;
  logic [2:0]               piece_columns;
  logic [1:0][16:0]         head_weight;
  logic [1:0][16:0]         tail_weight;
  logic [16:0]              top_weight;
  logic [16:0]              bottom_weight;
  logic [3:0][4:0]          row_word;
  logic [1:0][3:0]          column_word;

  // line capture
  assign line_strobe = ls_strobe && ls_line < 11'(LINES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_start_q <= 1'b0;
    end else begin
      line_start_q <= line_strobe;
    end
  end

  // window coverage of the line, compared at the strobe, so that the walk starts from registers. a line-0
  // strobe may apply a new set at the same edge, which line_zero_cover already accounts for
  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (!rst_n) begin
        covers_q[w] <= 1'b0;
      end else if (line_strobe && ls_line == '0) begin
        covers_q[w] <= line_zero_cover[w];
      end else if (line_strobe) begin
        covers_q[w] <= act_desc[w].en && ls_line >= act_desc[w].y && {1'b0, ls_line} < act_y_end[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_strobe) begin
      for (int w = 0; w < WINDOWS; w++) begin
        top_q[w] <= ls_line == act_desc[w].y || ls_line == '0;
      end
    end
  end

  assign line_start = line_start_q;
  assign busy = origin_valid_q || pair_valid_q || slot_valid;

  // window coverage, with pairs in order, so a display range opens at X and closes at X + W
  assign pair_next = line_start_q ? 11'd1 : pair_q + 11'd1;

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      in_range_first[w] = act_desc[w].x == 11'd0 && act_desc[w].w != 11'd0;
      if (pair_next == act_desc[w].x) begin
        in_range_next[w] = act_desc[w].w != 11'd0;
      end else begin
        in_range_next[w] = (line_start_q ? in_range_first[w] : in_range_q[w])
                           && {1'b0, pair_next} != act_x_end[w];
      end
    end
  end

  assign first_hit = covers_q & in_range_first;
  assign hit_next = covers_q & in_range_next;

  // lowest window that hits
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      first_select[w] = first_hit[w] && (first_hit & WINDOWS'((1 << w) - 1)) == '0;
      select_next[w] = hit_next[w] && (hit_next & WINDOWS'((1 << w) - 1)) == '0;
    end
  end

  // vertical walkers
  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (!rst_n) begin
        vertical_q[w] <= '0;
      end else if (line_start_q && covers_q[w] && top_q[w]) begin
        vertical_q[w] <= {8'd0, act_desc[w].oy};
      end else if (line_start_q && covers_q[w]) begin
        vertical_q[w] <= vertical_q[w] + {12'd0, act_desc[w].sy};
      end
    end
  end

  // pair 0 goes from the descriptors straight to the origin stage, so at the line start the horizontal
  // walkers step past it and then stay one pair ahead of that stage
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      horizontal_source[w] = line_start_q ? {8'd0, act_desc[w].ox} : horizontal_q[w];
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (line_start_q && !in_range_first[w]) begin
        horizontal_q[w] <= {8'd0, act_desc[w].ox};
      end else if (line_start_q || (advance && in_range_q[w])) begin
        horizontal_q[w] <= horizontal_source[w] + {11'd0, act_desc[w].sx, 1'b0};
      end
    end
  end

  // pair walk
  assign shift = !line_start_q && (!pair_valid_q || read_last);
  assign advance = shift && walk_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid_q <= 1'b0;
    end else if (line_start_q) begin
      walk_valid_q <= 1'b1;
    end else if (advance && pair_q == 11'(PAIRS - 1)) begin
      walk_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start_q || advance) begin
      pair_q <= pair_next;
      in_range_q <= in_range_next;
      select_q <= select_next;
    end
  end

  // origin stage: covering window and left edge of the pair
  assign origin_select = line_start_q ? first_select : select_q;

  always_comb begin
    chosen_left = '0;
    chosen_sx = '0;
    chosen_sy = '0;
    chosen_recip = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      chosen_left = chosen_left | (horizontal_source[w] & {32{origin_select[w]}});
      chosen_sx = chosen_sx | (act_desc[w].sx & {20{origin_select[w]}});
      chosen_sy = chosen_sy | (act_desc[w].sy & {20{origin_select[w]}});
      chosen_recip = chosen_recip | (act_recip[w] & {$bits(window_recip_t){origin_select[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_valid_q <= 1'b0;
    end else if (line_start_q) begin
      origin_valid_q <= 1'b1;
    end else if (shift) begin
      origin_valid_q <= walk_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start_q || advance) begin
      origin_select_q <= origin_select;
      origin_final_q <= !line_start_q && pair_q == 11'(PAIRS - 1);
      origin_left_q <= chosen_left;
      origin_sx_q <= chosen_sx;
      origin_sy_q <= chosen_sy;
      origin_recip_q <= chosen_recip;
    end
  end

  // pair stage: cells and edge weights
  always_comb begin
    chosen_top = '0;
    for (int w = 0; w < WINDOWS; w++) begin
      chosen_top = chosen_top | (vertical_q[w] & {32{origin_select_q[w]}});
    end
  end

  assign left_sum = {5'd0, origin_left_q[15:0]} + {1'b0, origin_sx_q};
  assign right_sum = {5'd0, origin_left_q[15:0]} + {origin_sx_q, 1'b0};
  assign bottom_sum = {5'd0, chosen_top[15:0]} + {1'b0, origin_sy_q};

  // counts stay below 32, so bits 20:16 of the sums are enough
  assign left_columns = left_sum[20:16] + {4'd0, |left_sum[15:0]};
  assign right_columns = right_sum[20:16] - left_sum[20:16] + {4'd0, |right_sum[15:0]};
  assign footprint_rows = bottom_sum[20:16] + {4'd0, |bottom_sum[15:0]};
  assign within_span = left_columns <= LANES && right_columns <= LANES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else if (line_start_q) begin
      pair_valid_q <= 1'b0;
    end else if (shift) begin
      pair_valid_q <= origin_valid_q;
    end
  end

  // a single cell takes the whole step, which is then at most 1.0
  always_ff @(posedge clk) begin
    if (shift) begin
      pair_covered_q <= |origin_select_q;
      pair_final_q <= origin_final_q;
      pair_within_q <= within_span;
      pair_right_within_q <= right_columns <= LANES;
      pair_single_q <= !(|origin_select_q) || (within_span && footprint_rows <= LANES);
      pair_left_column_q <= origin_left_q[31:16];
      pair_right_column_q <= origin_left_q[31:16] + {11'd0, left_sum[20:16]};
      pair_left_columns_q <= left_columns;
      pair_right_columns_q <= right_columns;
      pair_left_first_q <= left_columns == 5'd1 ? origin_sx_q[16:0] : FULL_WEIGHT - {1'b0, origin_left_q[15:0]};
      pair_left_last_q <= |left_sum[15:0] ? {1'b0, left_sum[15:0]} : FULL_WEIGHT;
      pair_right_first_q <= right_columns == 5'd1 ? origin_sx_q[16:0] : FULL_WEIGHT - {1'b0, left_sum[15:0]};
      pair_right_last_q <= |right_sum[15:0] ? {1'b0, right_sum[15:0]} : FULL_WEIGHT;
      pair_row_q <= chosen_top[31:16];
      pair_rows_q <= footprint_rows;
      pair_top_weight_q <= footprint_rows == 5'd1 ? origin_sy_q[16:0] : FULL_WEIGHT - {1'b0, chosen_top[15:0]};
      pair_bottom_weight_q <= |bottom_sum[15:0] ? {1'b0, bottom_sum[15:0]} : FULL_WEIGHT;
      pair_recip_q <= origin_recip_q;
    end
  end

  // read stage: current read of the pair
  assign read_row = more_q ? chunk_row_q : pair_row_q;
  assign rows_left = more_q ? chunk_rows_q : pair_rows_q;
  assign chunk_top = !more_q || chunk_top_q;
  assign chunk_end = rows_left <= LANES;
  assign read_rows = chunk_end ? rows_left[2:0] : LANES[2:0];

  assign read_column = more_q ? group_column_q : pair_left_column_q;
  assign read_pixel = more_q && group_pixel_q;
  assign columns_left = more_q ? group_columns_q : pair_left_columns_q;
  assign group_head = !more_q || group_head_q;
  assign piece_end = columns_left <= LANES;
  assign piece_columns = piece_end ? columns_left[2:0] : LANES[2:0];
  assign group_end = pair_within_q || (read_pixel && piece_end);

  // the last flag comes from registers, because it decides the shift of every stage
  assign read_last = more_q ? more_last_q : pair_single_q;

  // a group of both pixels always has its head and end flags set, so it takes the pair values unchanged
  assign head_weight[0] = group_head ? pair_left_first_q : (columns_left == 5'd1 ? pair_left_last_q : FULL_WEIGHT);
  assign head_weight[1] = group_head ? pair_right_first_q : (columns_left == 5'd1 ? pair_right_last_q : FULL_WEIGHT);
  assign tail_weight[0] = piece_end ? pair_left_last_q : FULL_WEIGHT;
  assign tail_weight[1] = piece_end ? pair_right_last_q : FULL_WEIGHT;
  assign top_weight = chunk_top ? pair_top_weight_q : (rows_left == 5'd1 ? pair_bottom_weight_q : FULL_WEIGHT);
  assign bottom_weight = chunk_end ? pair_bottom_weight_q : FULL_WEIGHT;

  // next read: groups inside a vertical chunk, then the next chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more_q <= 1'b0;
    end else begin
      more_q <= pair_valid_q && !read_last && !line_start_q;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      more_last_q <= pair_within_q && rows_left <= TWO_LANES;
    end else if (piece_end) begin
      more_last_q <= chunk_end && pair_right_within_q;
    end else begin
      more_last_q <= chunk_end && read_pixel && columns_left <= TWO_LANES;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end) begin
      chunk_row_q <= read_row + {11'd0, LANES};
      chunk_rows_q <= rows_left - LANES;
      chunk_top_q <= 1'b0;
      group_column_q <= pair_left_column_q;
      group_pixel_q <= 1'b0;
      group_columns_q <= pair_left_columns_q;
      group_head_q <= 1'b1;
    end else begin
      chunk_row_q <= read_row;
      chunk_rows_q <= rows_left;
      chunk_top_q <= chunk_top;
      if (piece_end) begin
        group_column_q <= pair_right_column_q;
        group_pixel_q <= 1'b1;
        group_columns_q <= pair_right_columns_q;
        group_head_q <= 1'b1;
      end else begin
        group_column_q <= read_column + {11'd0, LANES};
        group_pixel_q <= read_pixel;
        group_columns_q <= columns_left - LANES;
        group_head_q <= 1'b0;
      end
    end
  end

  // bank words
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      row_word[phase] = read_row[6:2] + {4'd0, 2'(phase) < read_row[1:0]};
    end
    column_word[0] = read_column[7:4] + {3'd0, read_column[3]};
    column_word[1] = read_column[7:4];
  end

  // read slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= pair_valid_q && !line_start_q;
    end
  end

  always_ff @(posedge clk) begin
    slot.read <= pair_covered_q;
    slot.covered <= pair_covered_q;
    slot.first <= !more_q;
    slot.last <= read_last;
    slot.pair_last <= pair_final_q;
    slot.row_phase <= read_row[1:0];
    slot.col_shift <= read_column[3:0];
    for (int i = 0; i < 4; i++) begin
      slot.row_valid[i] <= read_row < 16'(128 - i);
    end
    for (int j = 0; j < 8; j++) begin
      slot.col_valid[j] <= read_column < 16'(256 - j);
    end
    slot.px_offset[0] <= 3'd0;
    slot.px_offset[1] <= pair_within_q ? pair_right_column_q[2:0] - pair_left_column_q[2:0] : 3'd0;
    slot.px_cols[0] <= read_pixel ? 3'd0 : piece_columns;
    slot.px_cols[1] <= pair_within_q ? pair_right_columns_q[2:0] : (read_pixel ? piece_columns : 3'd0);
    slot.px_first_weight <= head_weight;
    slot.px_last_weight <= tail_weight;
    slot.rows <= read_rows;
    slot.top_weight <= top_weight;
    slot.bottom_weight <= bottom_weight;
    slot.recip <= pair_recip_q;
    for (int phase = 0; phase < 4; phase++) begin
      for (int parity = 0; parity < 2; parity++) begin
        bank_addr[2 * phase + parity] <= {row_word[phase], column_word[parity]};
      end
    end
  end

endmodule
