module descriptor_commit import rescaler_pkg::*; (
  input  logic                              clk,
  input  logic                              rst_n,
  input  window_desc_t  [WINDOWS-1:0]       pend_desc,
  input  logic                              commit_req,
  output logic                              commit_ack,
  input  logic                              ls_strobe,
  input  logic [10:0]                       ls_line,
  input  logic                              scan_mode,
  output window_desc_t  [WINDOWS-1:0]       act_desc,
  output logic          [WINDOWS-1:0][11:0] act_x_end,
  output logic          [WINDOWS-1:0][11:0] act_y_end,
  output window_recip_t [WINDOWS-1:0]       act_recip,
  output logic          [WINDOWS-1:0]       line_zero_cover
);

  // reciprocal of a 1.0 by 1.0 footprint, Q = 0x808000 and k = 8
  localparam window_recip_t RECIP_RESET = '{shift: 5'd15, recip: 16'h8080};

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    READY,
    APPLIED
  } commit_state_t;

  commit_state_t state_q;
  logic          start_q;
  logic          ack_q;
  logic [2:0]    window_q;

  window_desc_t  [WINDOWS-1:0] active_desc_q;
  window_recip_t [WINDOWS-1:0] active_recip_q;
  logic [WINDOWS-1:0][11:0]    active_x_end_q;
  logic [WINDOWS-1:0][11:0]    active_y_end_q;
  window_recip_t [WINDOWS-1:0] next_recip_q;

  logic          divider_done;
  window_recip_t divider_recip;
  logic          window_done;
  logic          ready;
  logic          apply;
  logic          active_clock;

  reciprocal_divider u_divider (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start_q),
    .step_x (pend_desc[window_q].sx),
    .step_y (pend_desc[window_q].sy),
    .done   (divider_done),
    .recip  (divider_recip)
  );

  // a done left over from a dropped commit is ignored while start_q restarts the divider
  assign window_done = state_q == DIVIDE && divider_done && !start_q;

  // commit sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      start_q <= 1'b0;
      ack_q <= 1'b0;
      window_q <= '0;
    end else begin
      start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (commit_req) begin
            state_q <= DIVIDE;
            start_q <= 1'b1;
            window_q <= '0;
          end
        end
        DIVIDE: begin
          if (!commit_req) begin
            state_q <= IDLE;
          end else if (window_done) begin
            if (window_q == 3'(WINDOWS - 1)) begin
              state_q <= READY;
            end else begin
              start_q <= 1'b1;
              window_q <= window_q + 3'd1;
            end
          end
        end
        READY: begin
          if (!commit_req) begin
            state_q <= IDLE;
          end else if (apply) begin
            state_q <= APPLIED;
            ack_q <= 1'b1;
          end
        end
        default: begin
          if (!commit_req) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // reciprocals of the frozen set
  always_ff @(posedge clk) begin
    if (window_done) begin
      next_recip_q[window_q] <= divider_recip;
    end
  end

  // applied at the edge that captures the first line-0 strobe once all eight are ready, so that the strobe's own
  // line reads the new set from these registers at the next edge
  assign ready = state_q == READY && commit_req;
  assign apply = ready && ls_strobe && ls_line == '0;

  // windows that cover line 0 in the set the next line-0 strobe will render
  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      if (ready) begin
        line_zero_cover[w] = pend_desc[w].en && pend_desc[w].y == '0 && pend_desc[w].h != '0;
      end else begin
        line_zero_cover[w] = active_desc_q[w].en && active_desc_q[w].y == '0 && active_desc_q[w].h != '0;
      end
    end
  end

  // the strobe reaches one gate instead of the load enables of the whole set
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply || !rst_n),
    .test_enable (scan_mode),
    .gclk        (active_clock)
  );

  // the window ends are added here, so that the line and pair compares of the walk see registers only
  always_ff @(posedge active_clock) begin
    if (!rst_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        active_desc_q[w] <= '{sx: STEP_RESET, sy: STEP_RESET, default: '0};
        active_recip_q[w] <= RECIP_RESET;
        active_x_end_q[w] <= '0;
        active_y_end_q[w] <= '0;
      end
    end else begin
      active_desc_q <= pend_desc;
      active_recip_q <= next_recip_q;
      for (int w = 0; w < WINDOWS; w++) begin
        active_x_end_q[w] <= {1'b0, pend_desc[w].x} + {1'b0, pend_desc[w].w};
        active_y_end_q[w] <= {1'b0, pend_desc[w].y} + {1'b0, pend_desc[w].h};
      end
    end
  end

  assign act_desc = active_desc_q;
  assign act_x_end = active_x_end_q;
  assign act_y_end = active_y_end_q;
  assign act_recip = active_recip_q;
  assign commit_ack = ack_q;

endmodule
