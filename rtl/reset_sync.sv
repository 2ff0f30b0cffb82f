module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic sync_q1;
  logic sync_q2;

  // assertion is synchronized too, so that every clear is a timed path
  always_ff @(posedge clk) begin
    sync_q1 <= rst_n;
    sync_q2 <= sync_q1;
  end

  // scan mode hands the clears to the reset port
  assign rst_sync_n = scan_mode ? rst_n : sync_q2;

endmodule
