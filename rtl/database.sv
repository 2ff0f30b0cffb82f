module database
  import rescaler_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   slot_valid,
  input  logic                   slot_read,
  input  logic [BANKS-1:0][8:0]  bank_addr,
  input  logic                   dbg_req,
  input  logic [11:0]            dbg_addr,
  output logic                   dbg_ack,
  output logic [63:0]            dbg_data,
  input  logic                   fifo_valid,
  input  logic [11:0]            fifo_addr,
  input  logic [63:0]            fifo_data,
  output logic                   fifo_pop,
  output logic [BANKS-1:0][63:0] read_data
);

  logic       dbg_req_q;
  logic [2:0] debug_stage_q;
  logic       render;
  logic       debug_wait;
  logic       debug_read;
  logic [2:0] write_bank;
  logic [8:0] write_address;

  // arbitration for the access registers
  assign render = slot_valid && slot_read;
  assign debug_wait = dbg_req_q && !dbg_ack && (debug_stage_q == 3'd0);
  assign debug_read = !render && debug_wait;
  assign fifo_pop = !render && !debug_wait && fifo_valid;

  assign write_bank = {fifo_addr[6:5], fifo_addr[0]};
  assign write_address = {fifo_addr[11:7], fifo_addr[4:1]};

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic       bank_read;
    logic       bank_write;
    logic [8:0] bank_address;

    assign bank_read = render || (debug_read && (dbg_addr[11:9] == 3'(b)));
    assign bank_write = fifo_pop && (write_bank == 3'(b));

    always_comb begin
      if (render) begin
        bank_address = bank_addr[b];
      end else if (debug_read) begin
        bank_address = dbg_addr[8:0];
      end else begin
        bank_address = write_address;
      end
    end

    sram_bank u_sram_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .read       (bank_read),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (fifo_data),
      .read_data  (read_data[b])
    );
  end

  // debug read handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dbg_req_q <= 1'b0;
      debug_stage_q <= 3'd0;
      dbg_ack <= 1'b0;
    end else begin
      dbg_req_q <= dbg_req;
      debug_stage_q <= {debug_stage_q[1:0], debug_read};
      if (debug_stage_q[2]) begin
        dbg_ack <= 1'b1;
      end else if (!dbg_req_q) begin
        dbg_ack <= 1'b0;
      end
    end
  end

  // held for the slower side while dbg_ack is high, because rendering reloads the read registers
  always_ff @(posedge clk) begin
    if (debug_stage_q[2]) begin
      dbg_data <= read_data[dbg_addr[11:9]];
    end
  end

endmodule
