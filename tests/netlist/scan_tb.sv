// Scan shift through the four chains of the linden_rbb netlist
`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 32768;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic [3:0] scan_in = 4'b0000;
  logic [3:0] scan_out;
  logic       mbist_en = 1'b0;
  logic       mbist_done;
  logic       mbist_fail;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       irq;
  logic       frame_pulse;
  logic [3:0] smp_i = 4'b0000;
  logic       smp_clk = 1'b0;
  logic [3:0] smp_q = 4'b0000;

  linden_rbb dut (.*);

  // Chains as traced from the netlist
  int length [CHAINS];
  int depth [CHAINS];
  int invert [CHAINS];
  int bits;
  int cycles;
  string label;

  initial begin
    if (!$value$plusargs("label=%s", label)) begin
      label = "netlist";
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length_value;
      int depth_value;
      int invert_value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_value)
          || !$value$plusargs($sformatf("depth%0d=%%d", chain), depth_value)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert_value)) begin
        $display("SCAN FAIL %s: chain %0d has no traced length", label, chain);
        $fatal(1);
      end
      length[chain] = length_value;
      depth[chain] = depth_value;
      invert[chain] = invert_value;
    end
    if (!$value$plusargs("bits=%d", bits)) begin
      bits = 512;
    end
  end

  // Patterns: a walking one, a walking zero, random bits, then zeros
  // Only the first bits of the stream reach scan_out before the end. The zeros
  // behind them keep most flops still, which halves the run time.
  logic [3:0] stream [MAX_CYCLES];
  logic [3:0] observed [MAX_CYCLES];

  int seed = 20;

  function automatic logic pattern_bit(int chain, int index);
    if (index < 64) begin
      return (index % 8) == ((index / 8 + chain) % 8);
    end else if (index < 128) begin
      return (index % 8) != ((index / 8 + chain) % 8);
    end else if (index < bits) begin
      return $random(seed) & 1;
    end
    return 1'b0;
  endfunction

  // Shift
  // scan_in changes 8 ns after the rising edge and scan_out is sampled 10 ns
  // before the next one, at 25 MHz as in the interface timing.
  initial begin
    int mismatches;
    string failed;
    string lengths;
    string depths;

    #1;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = depth[chain] > cycles ? depth[chain] : cycles;
    end
    cycles += bits;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %s: %0d shift cycles exceed the bench's %0d", label, cycles, MAX_CYCLES);
      $fatal(1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [3:0] word;
      for (int chain = 0; chain < CHAINS; chain++) begin
        word[chain] = pattern_bit(chain, cycle);
      end
      stream[cycle] = word;
    end

    // In test mode rst_n reaches every flop that has a reset directly
    #19 rst_n = 1'b0;
    #40 rst_n = 1'b1;
    #40;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_core = 1'b1;
      #8 scan_in = stream[cycle];
      #12 clk_core = 1'b0;
      #10 observed[cycle] = scan_out;
      #10;
    end

    // Compare each bit with the one shifted in depth cycles earlier
    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = depth[chain]; cycle < cycles; cycle++) begin
        logic [3:0] seen;
        logic [3:0] sent;
        seen = observed[cycle];
        sent = stream[cycle - depth[chain]];
        if (seen[chain] !== (sent[chain] ^ invert[chain][0])) begin
          if (mismatches == 0) begin
            $display("chain %0d: first mismatch in cycle %0d, saw %b for %b", chain, cycle, seen[chain],
                     sent[chain] ^ invert[chain][0]);
          end
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        failed = {failed, failed == "" ? "" : ", ",
                  $sformatf("chain %0d (%0d of %0d bits)", chain, mismatches, cycles - depth[chain])};
      end
      lengths = {lengths, chain == 0 ? "" : ", ", $sformatf("%0d", length[chain])};
      depths = {depths, chain == 0 ? "" : ", ", $sformatf("%0d", depth[chain])};
    end

    if (failed != "") begin
      $display("SCAN FAIL %s: bits differ on %s, with chains of %s flops shifting in %s cycles", label, failed, lengths, depths);
      $fatal(1);
    end
    $display("SCAN PASS %s: chains of %s flops shift %0d bits each in %s cycles", label, lengths, bits, depths);
    $finish;
  end

endmodule
