module write_port (
  input  logic        clk_wr,
  input  logic        wr_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [11:0] wr_addr,
  input  logic [63:0] wr_data,
  output logic        fifo_valid,
  output logic [11:0] fifo_addr,
  output logic [63:0] fifo_data,
  input  logic        fifo_pop
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    for (int i = 0; i < 5; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [4:0] gray_increment(input logic [4:0] gray);
    logic [4:0] binary;
    binary = gray_to_binary(gray) + 5'd1;
    return binary ^ (binary >> 1);
  endfunction

  logic [75:0] storage_q [DEPTH];

  logic [4:0] write_pointer_q;
  logic       ready_q;
  logic [4:0] read_pointer_seen;
  logic       core_reset_seen_n;
  logic       stopped_seen;
  logic       push;
  logic [4:0] write_pointer_next;

  logic [4:0] read_pointer_q;
  logic       stopped_q;
  logic [4:0] write_pointer_seen;
  logic       write_reset_seen_n;
  logic       reading;
  logic [4:0] fetch_pointer_q;
  logic       take;
  logic [3:0] read_index;
  logic        word_valid_q;
  logic [75:0] word_q;

  // write domain
  cdc_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (clk_wr),
    .d   (read_pointer_q),
    .q   (read_pointer_seen)
  );

  cdc_sync u_core_reset_sync (
    .clk (clk_wr),
    .d   (core_rst_n),
    .q   (core_reset_seen_n)
  );

  cdc_sync u_stopped_sync (
    .clk (clk_wr),
    .d   (stopped_q),
    .q   (stopped_seen)
  );

  assign push = wr_valid && ready_q;
  assign write_pointer_next = push ? gray_increment(write_pointer_q) : write_pointer_q;

  // the pointer is cleared by the core's stop report alone, never by the
  // write reset, because the core may still be reading when rst_wr_n falls
  always_ff @(posedge clk_wr) begin
    if (stopped_seen) begin
      write_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
    end
  end

  // full when the pointers differ in the two top gray bits only
  always_ff @(posedge clk_wr) begin
    if (!wr_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_reset_seen_n && !stopped_seen
                 && write_pointer_next != {~read_pointer_seen[4:3], read_pointer_seen[2:0]};
    end
  end

  always_ff @(posedge clk_wr) begin
    if (push) begin
      storage_q[4'(gray_to_binary(write_pointer_q))] <= {wr_addr, wr_data};
    end
  end

  assign wr_ready = ready_q;

  // core domain
  cdc_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk (clk_core),
    .d   (write_pointer_q),
    .q   (write_pointer_seen)
  );

  cdc_sync u_write_reset_sync (
    .clk (clk_core),
    .d   (wr_rst_n),
    .q   (write_reset_seen_n)
  );

  // the stop is held until the cleared write pointer has come through, so
  // that a reset shorter than the handshake cannot expose old words
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stopped_q <= 1'b1;
    end else begin
      stopped_q <= !write_reset_seen_n || (stopped_q && write_pointer_seen != '0);
    end
  end

  assign reading = core_rst_n && write_reset_seen_n && !stopped_q;

  // the head is taken into a one-word register, which keeps the storage mux away from the bank registers. its
  // slot is released to the write side only when the word is popped, so the FIFO still holds 16 words
  assign take = fetch_pointer_q != write_pointer_seen && (!word_valid_q || fifo_pop);

  always_ff @(posedge clk_core) begin
    if (!reading) begin
      read_pointer_q <= '0;
      fetch_pointer_q <= '0;
    end else begin
      if (fifo_pop) begin
        read_pointer_q <= gray_increment(read_pointer_q);
      end
      if (take) begin
        fetch_pointer_q <= gray_increment(fetch_pointer_q);
      end
    end
  end

  assign read_index = 4'(gray_to_binary(fetch_pointer_q));

  always_ff @(posedge clk_core) begin
    if (!reading) begin
      word_valid_q <= 1'b0;
    end else if (take) begin
      word_valid_q <= 1'b1;
    end else if (fifo_pop) begin
      word_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      word_q <= storage_q[read_index];
    end
  end

  assign fifo_valid = reading && word_valid_q;
  assign fifo_addr = word_q[75:64];
  assign fifo_data = word_q[63:0];

endmodule
