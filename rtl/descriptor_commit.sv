module descriptor_commit import rescaler_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  window_desc_t  [WINDOWS-1:0]   pend_desc,
  input  logic                          commit_req,
  output logic                          commit_ack,
  input  logic                          ls_strobe,
  input  logic [10:0]                   ls_line,
  output window_desc_t  [WINDOWS-1:0]   act_desc,
  output window_recip_t [WINDOWS-1:0]   act_recip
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
  window_recip_t [WINDOWS-1:0] next_recip_q;

  logic          divider_done;
  window_recip_t divider_recip;
  logic          window_done;
  logic          apply;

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
  assign apply = state_q == READY && commit_req && ls_strobe && ls_line == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WINDOWS; w++) begin
        active_desc_q[w] <= '{sx: STEP_RESET, sy: STEP_RESET, default: '0};
        active_recip_q[w] <= RECIP_RESET;
      end
    end else if (apply) begin
      active_desc_q <= pend_desc;
      active_recip_q <= next_recip_q;
    end
  end

  assign act_desc = active_desc_q;
  assign act_recip = active_recip_q;
  assign commit_ack = ack_q;

endmodule
