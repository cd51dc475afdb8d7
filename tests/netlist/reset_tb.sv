// Four-state check of the linden_rbb control outputs through a reset pulse
`timescale 1ns/1ps

module reset_tb;

  localparam logic [31:0] CHIP_ID = 32'h4C52_4242;
  localparam int SETTLE_CYCLES = 4;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'bx;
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

  // Clocks and sample stream, running through the reset
  always #4.1665 clk_core = ~clk_core;
  always #30.635 smp_clk = ~smp_clk;
  always #25 spi_sck = ~spi_sck;

  int seed = 7;

  always @(posedge smp_clk) begin
    #5;
    smp_i = $random(seed);
    smp_q = $random(seed);
  end

  // Output check
  // Sampled 1 ns after each falling edge of clk_core, so that changes made by
  // the bench in the same step have settled.
  localparam int OUTPUTS = 9;

  logic  checking = 1'b0;
  int    unknown [OUTPUTS + 1];
  string output_name [OUTPUTS + 1];
  int    checks = 0;

  initial begin
    output_name[0] = "irq";
    output_name[1] = "frame_pulse";
    output_name[2] = "mbist_done";
    output_name[3] = "mbist_fail";
    for (int index = 0; index < 4; index++) begin
      output_name[4 + index] = $sformatf("scan_out[%0d]", index);
    end
    output_name[8] = "spi_miso";
    output_name[9] = "spi_miso released";
    for (int index = 0; index <= OUTPUTS; index++) begin
      unknown[index] = 0;
    end
  end

  task automatic check_known(input int index, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown[index] == 0) begin
        $display("%s is %b at %0.3f ns", output_name[index], value, $realtime);
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      #1;
      checks++;
      check_known(0, irq);
      check_known(1, frame_pulse);
      check_known(2, mbist_done);
      check_known(3, mbist_fail);
      for (int index = 0; index < 4; index++) begin
        check_known(4 + index, scan_out[index]);
      end
      if (spi_cs_n === 1'b0) begin
        check_known(8, spi_miso);
      end else if (spi_miso !== 1'bz) begin
        if (unknown[9] == 0) begin
          $display("spi_miso is %b with spi_cs_n high at %0.3f ns", spi_miso, $realtime);
        end
        unknown[9]++;
      end
    end
  end

  // SPI read, mode 0
  // Inputs change 10 ns after the rising edge of spi_sck, and spi_miso is
  // taken on the rising edge.
  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [7:0] command;

    command = {1'b1, address};
    data = '0;
    @(posedge spi_sck);
    #10;
    spi_cs_n = 1'b0;
    spi_mosi = command[7];
    for (int index = 0; index < 48; index++) begin
      @(posedge spi_sck);
      if (index >= 16) begin
        data = {data[30:0], spi_miso};
      end
      #10;
      spi_mosi = index < 7 ? command[6 - index] : 1'b0;
    end
    spi_cs_n = 1'b1;
  endtask

  // Reset pulse, then an ID read
  // rst_n starts unknown, as at power-up, and falls before the first clock
  // edge, so no flop can take a known value from its neighbours first.
  string label;
  logic [31:0] identity;

  initial begin
    int failures;
    string names;

    if (!$value$plusargs("label=%s", label)) begin
      label = "netlist";
    end

    #1;
    rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    #300;
    rst_n = 1'b1;
    repeat (100) @(posedge clk_core);
    spi_read(7'h00, identity);
    repeat (40) @(posedge clk_core);
    checking = 1'b0;

    failures = 0;
    for (int index = 0; index <= OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        names = {names, failures == 0 ? "" : ", ", $sformatf("%s (%0d of %0d cycles)", output_name[index], unknown[index], checks)};
        failures++;
      end
    end
    if (failures > 0) begin
      $display("RESET FAIL %s: unknown after reset: %s; ID %h", label, names, identity);
      $fatal(1);
    end
    if (identity !== CHIP_ID) begin
      $display("RESET FAIL %s: ID register read as %h", label, identity);
      $fatal(1);
    end
    $display("RESET PASS %s: every control output known in %0d cycles from %0d cycles into reset, spi_miso released with spi_cs_n high, ID %h",
             label, checks, SETTLE_CYCLES, identity);
    $finish;
  end

endmodule
