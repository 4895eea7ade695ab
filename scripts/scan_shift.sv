// Shift test of every scan chain of the routed netlist.
module scan_shift;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 9;
  localparam int EXTRA_BITS = 64;      // pattern bits beyond the chain length
  localparam int ALTERNATING_BITS = 64;
  localparam int REPORTED = 5;         // mismatches printed per chain

  // CLOCKS
  // Both clocks run at the shift period of 40 ns. ring_clk is offset so that
  // no edge of one clock meets an edge of the other.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever #20.0 clk = ~clk;
  end

  initial begin
    #10.0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [15:0]       ring_out_data;
  logic              ring_out_valid;
  logic              pixel_ready;
  logic              replay_req;
  logic [63:0]       result_data;
  logic              result_valid;
  logic              result_last;

  // Both resets stay asserted: test_mode must hold them off for the shift.
  saguenay dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .ring_in_data   (16'h0000),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .pixel_data     (64'h0),
    .pixel_valid    (1'b0),
    .pixel_last     (1'b0),
    .pixel_ready    (pixel_ready),
    .replay_req     (replay_req),
    .replay_ack     (1'b0),
    .result_data    (result_data),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_ready   (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LIST
  int   chain_length [CHAINS];
  logic on_ring_clock [CHAINS];
  logic pattern [CHAINS][$];
  int   mismatches [CHAINS];
  int   compared [CHAINS];

  // PATTERNS
  // Alternating bits, then single ones behind gaps that grow by one, then a
  // sequence from a 16-bit LFSR seeded by the chain index, so that two
  // chains of equal length never carry the same bits.
  task automatic build_pattern(input int chain);
    int   total;
    int   gap;
    logic [15:0] lfsr;

    total = chain_length[chain] + EXTRA_BITS;
    for (int index = 0; index < ALTERNATING_BITS; index++) begin
      pattern[chain].push_back(index % 2 == 0);
    end

    gap = 1;
    while (pattern[chain].size() + gap + 1 <= ALTERNATING_BITS + chain_length[chain] / 2) begin
      pattern[chain].push_back(1'b1);
      repeat (gap) pattern[chain].push_back(1'b0);
      gap++;
    end

    lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35 + 1);
    while (pattern[chain].size() < total) begin
      pattern[chain].push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endtask

  // SHIFT
  // Bits go in at the falling edge ahead of each rising edge. The bit that
  // went in before rising edge k must be at scan_out before edge k + length.
  task automatic shift_chain(input int chain);
    int length;
    int bits;

    length = chain_length[chain];
    bits = pattern[chain].size();
    for (int edge_index = 0; edge_index < length + bits; edge_index++) begin
      if (on_ring_clock[chain]) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end

      if (edge_index >= length) begin
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][edge_index - length]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED) begin
            $display("chain %0d: bit %0d came out as %b, expected %b (%0.1f ns)",
                     chain, edge_index - length, scan_out[chain],
                     pattern[chain][edge_index - length], $realtime);
          end
        end
      end

      scan_in[chain] = edge_index < bits ? pattern[chain][edge_index] : 1'b0;
    end
  endtask

  // RUN
  initial begin
    int failed;
    string clock_name;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain]) ||
          chain_length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $error("chain list incomplete");
        $finish;
      end
      clock_name = "clk";
      void'($value$plusargs($sformatf("clock%0d=%%s", chain), clock_name));
      on_ring_clock[chain] = clock_name == "ring_clk";
      build_pattern(chain);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: %0d flops, %0d bits compared, %0d mismatches",
               chain, on_ring_clock[chain] ? "ring_clk" : "clk", chain_length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] <= chain_length[chain]) begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shifted", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains did not shift", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #10ms;
    $display("SCAN SHIFT FAIL: watchdog");
    $error("scan shift did not finish");
    $finish;
  end

endmodule
