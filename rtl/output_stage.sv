module output_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             line_start,
  input  logic             pair_valid,
  input  logic             covered,
  input  logic             pair_last,
  input  logic [1:0][15:0] intensity,
  output logic             px_valid,
  output logic             px_last,
  output logic [31:0]      px_data,
  output logic [15:0]      overrun_count
);

  logic present;
  logic in_progress_q;

  // a line start drops the pair that would be registered with it
  assign present = pair_valid && !line_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_last <= 1'b0;
      px_data <= 32'd0;
    end else begin
      px_valid <= present;
      px_last <= present && pair_last;
      px_data <= (present && covered) ? intensity : 32'd0;
    end
  end

  // overrun: a line start before the previous line's last pair was registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_progress_q <= 1'b0;
      overrun_count <= 16'd0;
    end else if (line_start) begin
      in_progress_q <= 1'b1;
      if (in_progress_q) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end else if (pair_valid && pair_last) begin
      in_progress_q <= 1'b0;
    end
  end

endmodule
