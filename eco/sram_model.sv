`timescale 1ns/1ps

// allowances that the bench publishes to the monitors here and in the clock gate model. the package lives in
// this file because signoff reads the macro model ahead of the cell models, the RTL and the bench.
package rescaler_monitor_pkg;
  logic [7:0] bank_read_allowed;
  bit   [7:0] bank_monitored;
  bit         render_clock_off;
  int         render_quiet_edges;
  bit         render_monitored;
endpackage

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_word;
  logic [63:0] written;
  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  // port select
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // array, with write-through on a read during a write
  assign written = (memory[address] & ~mask) | (data & mask);

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read) read_word <= written;
    end else if (enable && read) begin
      read_word <= memory[address];
    end
  end

  assign A_DOUT = read_word;

  // access monitor
  function automatic int bank_number(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 4) == "bank[" && path[i + 6] == "]" && path[i + 5] >= "0" && path[i + 5] <= "7")
        return path[i + 5] - "0";
    return -1;
  endfunction

  int bank;

  initial begin
    bank = bank_number($sformatf("%m"));
    if (bank < 0) $display("access monitor off at %m: no bank number in the instance name");
  end

  always @(posedge A_CLK) begin
    if (bank >= 0) begin
      rescaler_monitor_pkg::bank_monitored[bank] = 1'b1;
      if (A_MEN === 1'b1 && A_REN === 1'b1 && !rescaler_monitor_pkg::bank_read_allowed[bank])
        $error("bank %0d read at address %0d with no line rendering and no debug read of it waiting",
               bank, A_ADDR);
    end
  end

endmodule
