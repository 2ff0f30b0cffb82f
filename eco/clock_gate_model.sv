`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) enable_latched <= GATE || SCE;
  end

  assign GCLK = CLK && enable_latched;

  // render clock monitor
  function automatic bit has_part(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  bit render_gate;

  initial render_gate = has_part($sformatf("%m"), "u_render_clock_gate.u_cell");

  always @(posedge GCLK) begin
    if (render_gate) begin
      rescaler_monitor_pkg::render_monitored = 1'b1;
      if (rescaler_monitor_pkg::render_clock_off)
        $error("render clock pulse %0d clk_core edges after the last strobe, last pair or core reset",
               rescaler_monitor_pkg::render_quiet_edges + 1);
    end
  end

endmodule
