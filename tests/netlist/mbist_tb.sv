// Memory BIST of the linden_rbb netlist with the sample clock running
`timescale 1ns/1ps

module mbist_tb;

  localparam int TIMEOUT_CYCLES = 40000;
  localparam int HOLD_CYCLES = 32;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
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

  always #4.1665 clk_core = ~clk_core;
  always #30.635 smp_clk = ~smp_clk;

  int seed = 11;

  always @(posedge smp_clk) begin
    #5;
    smp_i = $random(seed);
    smp_q = $random(seed);
  end

  // Stuck bit
  // With +stuck, bit 21 of port B's data output of one capture SRAM reads 1.
  // Port B is marched last, so a caught fault also shows that the sequence
  // reached it.
  bit stuck;

  initial begin
    stuck = $test$plusargs("stuck");
    if (stuck) begin
      force dut.\u_core.u_capture.u_bank2.u_macro .B_DOUT[21] = 1'b1;
    end
  end

  // Run
  initial begin
    int cycles;
    logic expected_fail;
    string fault;
    string label;

    if (!$value$plusargs("label=%s", label)) begin
      label = "netlist";
    end
    expected_fail = stuck;
    fault = stuck ? "with B_DOUT[21] of u_capture.u_bank2 stuck at 1" : "with no fault";

    #200 rst_n = 1'b1;
    repeat (20) @(posedge clk_core);
    #1 mbist_en = 1'b1;

    cycles = 0;
    forever begin
      @(posedge clk_core);
      cycles++;
      if (mbist_done === 1'b1) begin
        break;
      end
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        $display("MBIST FAIL %s: mbist_done %b, mbist_fail %b in cycle %0d, %s", label, mbist_done, mbist_fail, cycles, fault);
        $fatal(1);
      end
      if (cycles == TIMEOUT_CYCLES) begin
        $display("MBIST FAIL %s: no mbist_done in %0d cycles, %s", label, cycles, fault);
        $fatal(1);
      end
    end

    // done and fail are static levels while mbist_en is high
    repeat (HOLD_CYCLES) begin
      @(posedge clk_core);
      if (mbist_done !== 1'b1 || mbist_fail !== expected_fail) begin
        $display("MBIST FAIL %s: mbist_done %b, mbist_fail %b after done, %s", label, mbist_done, mbist_fail, fault);
        $fatal(1);
      end
    end
    $display("MBIST PASS %s: mbist_done after %0d cycles and mbist_fail %b %s", label, cycles, mbist_fail, fault);
    $finish;
  end

endmodule
