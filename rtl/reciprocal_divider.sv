module reciprocal_divider import rescaler_pkg::*; (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [19:0]   step_x,
  input  logic [19:0]   step_y,
  output logic          done,
  output window_recip_t recip
);

  // 257 * 2^47 is 0x808000 * 2^32, so the low 32 numerator bits are zero
  localparam logic [39:0] NUMERATOR_HIGH = 40'h0000808000;

  logic        multiply_q;
  logic        sum_q;
  logic        divide_q;
  logic        done_q;
  logic [19:0] step_x_q;
  logic [19:0] step_y_q;
  logic [29:0] product_low_q;
  logic [29:0] product_high_q;
  logic [39:0] area_q;
  logic [39:0] remainder_q;
  logic [15:0] quotient_q;
  logic [4:0]  shift_q;

  logic [40:0] trial;
  logic        quotient_bit;

  assign trial = {remainder_q, 1'b0} - {1'b0, area_q};
  assign quotient_bit = !trial[40];

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_q <= 1'b0;
      sum_q <= 1'b0;
      divide_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      if (start) begin
        multiply_q <= 1'b1;
        sum_q <= 1'b0;
        divide_q <= 1'b0;
      end else if (multiply_q) begin
        multiply_q <= 1'b0;
        sum_q <= 1'b1;
      end else if (sum_q) begin
        sum_q <= 1'b0;
        divide_q <= 1'b1;
      end else if (divide_q && quotient_q[14]) begin
        divide_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // area in two stages, split on the low ten bits of step_y
  // the operands only change at start, so the stages need no load enable
  always_ff @(posedge clk) begin
    if (start) begin
      step_x_q <= step_x;
      step_y_q <= step_y;
    end
    product_low_q <= step_x_q * step_y_q[9:0];
    product_high_q <= step_x_q * step_y_q[19:10];
    area_q <= {product_high_q, 10'b0} + 40'(product_low_q);
  end

  // restoring division, one quotient bit per cycle
  // it stops once the leading quotient one reaches bit 15, which leaves R in
  // place without a shifter. the shift count starts at 23 and wraps to end
  // on S = 23 - k.
  always_ff @(posedge clk) begin
    if (sum_q) begin
      remainder_q <= NUMERATOR_HIGH;
      quotient_q <= '0;
      shift_q <= 5'd23;
    end else if (divide_q) begin
      remainder_q <= quotient_bit ? trial[39:0] : {remainder_q[38:0], 1'b0};
      quotient_q <= {quotient_q[14:0], quotient_bit};
      shift_q <= shift_q + 5'd1;
    end
  end

  assign done = done_q;
  assign recip.recip = quotient_q;
  assign recip.shift = shift_q;

endmodule
