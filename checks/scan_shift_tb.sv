module scan_shift_tb;
  localparam int CHAINS = 8;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_wr = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // functional inputs are left open, since scan_en selects the scan data at every flop
  rescaler dut (
    .clk_core   (clk_core),
    .clk_axi    (clk_axi),
    .clk_wr     (clk_wr),
    .rst_core_n (1'b1),
    .rst_axi_n  (1'b1),
    .rst_wr_n   (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int database [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] polarity;
  logic pattern [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int unchained;
  int window;

  // one shift period of 40 ns; the clocks rise 5 ns apart, so that a chain which runs from clk_core into a later
  // clock loses a bit
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_in = bits;
    #10 clk_core = 1'b1;
    #5 clk_axi = 1'b1;
    #5 clk_wr = 1'b1;
    #5 clk_core = 1'b0;
    #5 clk_axi = 1'b0;
    #5 clk_wr = 1'b0;
    #5;
  endtask

  initial begin
    int longest;
    bit failed;
    string line;

    longest = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("database%0d=%%d", c), database[c])) begin
        $display("scan_shift_tb: no +database%0d", c);
        $fatal(1);
      end
      if (database[c] > longest) longest = database[c];
      measured[c] = 0;
      mismatches[c] = 0;
      lfsr[c] = 32'h1234_5679 + 32'h0101_0101 * c;
    end
    if (!$value$plusargs("unchained=%d", unchained)) begin
      $display("scan_shift_tb: no +unchained");
      $fatal(1);
    end
    window = 2 * longest + 64;

    // flush zeros; a chain's output then settles to its polarity
    repeat (window) shift('0);
    polarity = scan_out;

    // a single one through zeros
    shift('1);
    if (scan_out != polarity) begin
      for (int c = 0; c < CHAINS; c++) if (scan_out[c] != polarity[c]) measured[c] = 1;
    end
    for (int cycle = 2; cycle <= window; cycle++) begin
      shift('0);
      for (int c = 0; c < CHAINS; c++)
        if (measured[c] == 0 && scan_out[c] != polarity[c]) measured[c] = cycle;
    end

    // a pseudo-random pattern longer than every chain, checked against the database's length
    for (int cycle = 1; cycle <= window; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        bits[c] = lfsr[c][0];
        pattern[c].push_back(bits[c]);
      end
      shift(bits);
      for (int c = 0; c < CHAINS; c++) begin
        int length;
        logic expected;
        length = database[c] > 0 ? database[c] : measured[c];
        expected = polarity[c];
        if (length > 0 && cycle >= length) expected = pattern[c][cycle - length] ^ polarity[c];
        if (length <= 0 || scan_out[c] !== expected) mismatches[c]++;
      end
    end

    failed = unchained != 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit good;
      good = database[c] > 0 && measured[c] == database[c] && mismatches[c] == 0;
      line = $sformatf("chain %0d: length %s, database %s, %0d pattern bits, %0d mismatches: %s", c,
                       measured[c] ? $sformatf("%0d", measured[c]) : $sformatf("none within %0d", window),
                       database[c] > 0 ? $sformatf("%0d", database[c]) : "not traced",
                       window, mismatches[c], good ? "PASS" : "FAIL");
      $display("%s", line);
      if (!good) failed = 1;
    end
    if (unchained != 0) $display("%0d scan flops are on no chain", unchained);
    if (failed) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end
endmodule
