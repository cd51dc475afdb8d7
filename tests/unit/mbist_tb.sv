// Unit bench of the SRAM wrappers and the memory BIST on the kit's SRAM models
// +fault=0 runs on good memories; 1, 2 and 3 hold one bit of the two-port,
// the 512-word and the 256-word memory stuck, and 4 breaks one bit of the
// two-port memory's port-A reads alone. BIST must fail on every fault.
`timescale 1ns / 1ps

module mbist_tb;
  import linden_pkg::*;

  localparam realtime CORE_HALF   = 4.1665ns;
  localparam realtime SAMPLE_HALF = 30.635ns;

  // Clocks
  logic clk_core = 1'b0;
  logic smp_clk  = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(SAMPLE_HALF) smp_clk = ~smp_clk;

  // Design
  logic           rst_n     = 1'b0;
  logic           mbist_en  = 1'b0;
  logic           test_mode = 1'b0;
  logic           clk_sample;
  logic           clk_spi;
  logic           rst_core_n;
  logic           datapath_sync_reset;
  logic           capture_sync_reset;
  logic           rst_sample_n;
  logic           rst_sample_por_n;
  logic           rst_spi_n;
  mbist_command_t mbist_command;
  logic [2:0]     mbist_errors;
  logic           mbist_done;
  logic           mbist_fail;

  clock_reset u_clocks (
    .clk_core            (clk_core),
    .smp_clk             (smp_clk),
    .spi_sck             (1'b0),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .mbist_en            (mbist_en),
    .datapath_reset      (1'b0),
    .capture_reset       (1'b0),
    .clk_sample          (clk_sample),
    .clk_spi             (clk_spi),
    .rst_core_n          (rst_core_n),
    .datapath_sync_reset (datapath_sync_reset),
    .capture_sync_reset  (capture_sync_reset),
    .rst_sample_n        (rst_sample_n),
    .rst_sample_por_n    (rst_sample_por_n),
    .rst_spi_n           (rst_spi_n)
  );

  mbist_controller u_mbist (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .scan_en  (1'b0),
    .mbist_en (mbist_en),
    .command  (mbist_command),
    .errors   (mbist_errors),
    .done     (mbist_done),
    .fail     (mbist_fail)
  );

  // Memories, one of each kind, with their functional ports driven as flops
  logic        ring_write       = 1'b0;
  logic [8:0]  ring_write_address = '0;
  logic [31:0] ring_write_data  = '0;
  logic        ring_read        = 1'b0;
  logic [8:0]  ring_read_address = '0;
  logic [31:0] ring_read_data;
  logic        bins_enable      = 1'b0;
  logic        bins_write       = 1'b0;
  logic [8:0]  bins_address     = '0;
  logic [31:0] bins_write_data  = '0;
  logic [31:0] bins_read_data;
  logic        frame_enable     = 1'b0;
  logic        frame_write      = 1'b0;
  logic [7:0]  frame_address    = '0;
  logic [31:0] frame_write_data = '0;
  logic [31:0] frame_read_data;

  sram_2p_512x32 u_ring (
    .clk_a         (clk_sample),
    .rst_a_n       (rst_sample_n),
    .write_a       (ring_write),
    .address_a     (ring_write_address),
    .write_data_a  (ring_write_data),
    .clk_b         (clk_core),
    .rst_b_n       (rst_core_n),
    .read_b        (ring_read),
    .address_b     (ring_read_address),
    .read_data_b   (ring_read_data),
    .mbist_command (mbist_command),
    .mbist_error   (mbist_errors[0])
  );

  sram_1p_512x32 u_bins (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .enable        (bins_enable),
    .write         (bins_write),
    .address       (bins_address),
    .write_data    (bins_write_data),
    .read_data     (bins_read_data),
    .mbist_command (mbist_command),
    .mbist_error   (mbist_errors[1])
  );

  sram_1p_256x32 u_frame (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .enable        (frame_enable),
    .write         (frame_write),
    .address       (frame_address),
    .write_data    (frame_write_data),
    .read_data     (frame_read_data),
    .mbist_command (mbist_command),
    .mbist_error   (mbist_errors[2])
  );

  // Results
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int errors_at_start = 0;

  task automatic fail_check(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endtask

  task automatic begin_test();
    errors_at_start = errors;
  endtask

  task automatic end_test(input string name);
    if (errors == errors_at_start) begin
      passed++;
      $display("%t PASS %s", $realtime, name);
    end else begin
      failed++;
      $display("%t FAIL %s (%0d errors)", $realtime, name, errors - errors_at_start);
    end
  endtask

  // Stuck bits
  int fault = 0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("fault=%d", fault));
  end

  // Port-A read fault
  // Only a plain read through port A returns bit 5 high. The cells, port B and
  // port A's write-through data stay good, so only the port-A collar's own
  // read checks can find it.
  logic port_a_read = 1'b0;

  always @(posedge clk_sample) begin
    port_a_read <= u_ring.u_macro.A_BIST_EN & u_ring.u_macro.A_BIST_MEN
                   & u_ring.u_macro.A_BIST_REN & ~u_ring.u_macro.A_BIST_WEN;
  end

  always @(negedge clk_core) begin
    case (fault)
      1:       u_ring.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[300][7] = 1'b1;
      2:       u_bins.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[17][31] = 1'b0;
      3:       u_frame.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[255][0] = 1'b1;
      4: begin
        if (port_a_read) begin
          u_ring.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r[5] = 1'b1;
        end
      end
      default: ;
    endcase
  end

  function automatic logic faulty_address(input int memory, input int address);
    return (memory == 0 && address == 300) || (memory == 1 && address == 17) ||
           (memory == 2 && address == 255);
  endfunction

  // Functional reads
  // Memory 0 is the ring's port B, 1 the bins, 2 the frame buffer. A read
  // presented in cycle c is checked in cycle c+2, and read_data must hold
  // until the next read's data arrives.
  logic [31:0] model [3][512];
  logic        pending_valid [3];
  logic [31:0] pending_word  [3];
  logic        history_valid [3][2];
  logic [31:0] history_word  [3][2];
  logic        have_data [3];
  logic [31:0] last_data [3];
  int          reads_checked = 0;

  initial begin
    for (int m = 0; m < 3; m++) begin
      pending_valid[m]    = 1'b0;
      history_valid[m][0] = 1'b0;
      history_valid[m][1] = 1'b0;
      have_data[m]        = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    logic [31:0] data [3];
    data[0] = ring_read_data;
    data[1] = bins_read_data;
    data[2] = frame_read_data;
    for (int m = 0; m < 3; m++) begin
      if (mbist_en) begin
        have_data[m] = 1'b0;
      end
      if (history_valid[m][1]) begin
        if (data[m] != history_word[m][1]) begin
          fail_check($sformatf("memory %0d read %08x, expected %08x", m, data[m], history_word[m][1]));
        end
        last_data[m] = data[m];
        have_data[m] = 1'b1;
        reads_checked++;
      end else if (have_data[m] && data[m] != last_data[m]) begin
        fail_check($sformatf("memory %0d read_data moved without a read", m));
      end
      history_valid[m][1] = history_valid[m][0];
      history_word[m][1]  = history_word[m][0];
      history_valid[m][0] = pending_valid[m];
      history_word[m][0]  = pending_word[m];
    end
  end

  // One functional cycle on every memory: a write, a read or nothing each
  task automatic functional_cycle(input int memory, input logic write, input logic read,
                                  input int address, input logic [31:0] data);
    @(posedge clk_core);
    ring_read     <= 1'b0;
    bins_enable   <= 1'b0;
    frame_enable  <= 1'b0;
    pending_valid <= '{default: 1'b0};
    case (memory)
      0: begin
        ring_read         <= read;
        ring_read_address <= 9'(address);
      end
      1: begin
        bins_enable     <= write | read;
        bins_write      <= write;
        bins_address    <= 9'(address);
        bins_write_data <= data;
      end
      default: begin
        frame_enable     <= write | read;
        frame_write      <= write;
        frame_address    <= 8'(address);
        frame_write_data <= data;
      end
    endcase
    if (write) begin
      model[memory][address] = data;
    end
    if (read) begin
      pending_valid[memory] <= 1'b1;
      pending_word[memory]  <= model[memory][address];
    end
  endtask

  // Ring writes go through port A on the sample tree
  task automatic ring_write_word(input int address, input logic [31:0] data);
    @(posedge clk_sample);
    ring_write         <= 1'b1;
    ring_write_address <= 9'(address);
    ring_write_data    <= data;
    @(posedge clk_sample);
    ring_write <= 1'b0;
    model[0][address] = data;
  endtask

  task automatic functional_test();
    int addresses [3][24];
    int size;
    for (int m = 0; m < 3; m++) begin
      size = (m == 2) ? 256 : 512;
      for (int i = 0; i < 24; i++) begin
        do begin
          addresses[m][i] = $urandom_range(size - 1);
        end while (faulty_address(m, addresses[m][i]));
      end
    end

    // Fill
    for (int i = 0; i < 24; i++) begin
      ring_write_word(addresses[0][i], $urandom);
      functional_cycle(1, 1'b1, 1'b0, addresses[1][i], $urandom);
      functional_cycle(2, 1'b1, 1'b0, addresses[2][i], $urandom);
    end

    // Back-to-back reads, reads after writes and idle gaps
    for (int i = 0; i < 200; i++) begin
      int m;
      int a;
      m = $urandom_range(2);
      a = addresses[m][$urandom_range(23)];
      case ($urandom_range(3))
        0: functional_cycle(m, 1'b0, 1'b0, a, 32'h0);
        1: begin
          if (m == 0) begin
            functional_cycle(m, 1'b0, 1'b1, a, 32'h0);
          end else begin
            functional_cycle(m, 1'b1, 1'b0, a, $urandom);
          end
        end
        default: functional_cycle(m, 1'b0, 1'b1, a, 32'h0);
      endcase
    end
    functional_cycle(0, 1'b0, 1'b0, 0, 32'h0);
    repeat (4) @(posedge clk_core);
  endtask

  // BIST enable protocol
  // On every port no access may be made at the edge before, at and after the
  // one at which BIST_EN changes.
  logic [3:0] port_bist_enable;
  logic [3:0] port_access;

  assign port_bist_enable[0] = u_ring.u_macro.A_BIST_EN;
  assign port_access[0]      = u_ring.u_macro.A_MEN | u_ring.u_macro.A_BIST_MEN;
  assign port_bist_enable[1] = u_ring.u_macro.B_BIST_EN;
  assign port_access[1]      = u_ring.u_macro.B_MEN | u_ring.u_macro.B_BIST_MEN;
  assign port_bist_enable[2] = u_bins.u_macro.A_BIST_EN;
  assign port_access[2]      = u_bins.u_macro.A_MEN | u_bins.u_macro.A_BIST_MEN;
  assign port_bist_enable[3] = u_frame.u_macro.A_BIST_EN;
  assign port_access[3]      = u_frame.u_macro.A_MEN | u_frame.u_macro.A_BIST_MEN;

  logic [3:0] previous_enable = '0;
  logic [3:0] previous_access = '0;
  logic [3:0] changed         = '0;
  int         enable_changes  = 0;

  task automatic check_protocol(input int port);
    if (port_bist_enable[port] !== previous_enable[port]) begin
      enable_changes++;
      if (port_access[port] || previous_access[port]) begin
        fail_check($sformatf("port %0d: access next to a BIST_EN change", port));
      end
      changed[port] = 1'b1;
    end else begin
      if (changed[port] && port_access[port]) begin
        fail_check($sformatf("port %0d: access right after a BIST_EN change", port));
      end
      changed[port] = 1'b0;
    end
    previous_enable[port] = port_bist_enable[port];
    previous_access[port] = port_access[port];
  endtask

  always @(posedge clk_sample) begin
    check_protocol(0);
  end

  always @(posedge clk_core) begin
    for (int port = 1; port < 4; port++) begin
      check_protocol(port);
    end
  end

  // The sample tree runs on clk_core during BIST
  always @(negedge clk_core) begin
    if (mbist_en && clk_sample !== clk_core) begin
      fail_check("sample tree not on clk_core during BIST");
    end
  end

  // BIST status may only rise together
  always @(posedge clk_core) begin
    if (mbist_fail && !mbist_done) begin
      fail_check("mbist_fail without mbist_done");
    end
  end

  // Runs BIST to the end and returns its cycle count
  task automatic run_bist(output int cycles, output logic failing);
    #3ns;
    mbist_en = 1'b1;
    cycles = 0;
    while (!mbist_done && cycles < 30000) begin
      @(posedge clk_core);
      cycles++;
    end
    failing = mbist_fail;
    if (!mbist_done) begin
      fail_check("mbist_done did not rise");
    end
    if (!datapath_sync_reset || !capture_sync_reset || rst_sample_n || !rst_core_n) begin
      fail_check("functional side not held in reset during BIST");
    end
    repeat (50) @(posedge clk_core);
    if (!mbist_done || mbist_fail != failing) begin
      fail_check("BIST status did not hold");
    end
    #3ns;
    mbist_en = 1'b0;
    repeat (6) @(posedge clk_core);
    if (mbist_done || mbist_fail || mbist_command.enable) begin
      fail_check("BIST did not reset when mbist_en fell");
    end
  endtask

  task automatic chip_reset();
    @(posedge clk_core);
    rst_n = 1'b0;
    repeat (5) @(posedge clk_core);
    #3ns;
    rst_n = 1'b1;
    repeat (10) @(posedge smp_clk);
  endtask

  // Sequence
  int   bist_cycles;
  logic bist_failing;

  initial begin
    chip_reset();

    begin_test();
    functional_test();
    if (reads_checked < 100) begin
      fail_check($sformatf("only %0d reads checked", reads_checked));
    end
    end_test("functional writes and reads");

    // Abort in mid-run, with the port protocol kept
    begin_test();
    #3ns;
    mbist_en = 1'b1;
    repeat (4000) @(posedge clk_core);
    #3ns;
    mbist_en = 1'b0;
    repeat (6) @(posedge clk_core);
    if (mbist_done || mbist_command.enable) begin
      fail_check("BIST did not stop when mbist_en fell");
    end
    end_test("BIST aborted by mbist_en");

    begin_test();
    run_bist(bist_cycles, bist_failing);
    $display("%t BIST took %0d cycles, fail %0d", $realtime, bist_cycles, bist_failing);
    if (bist_failing != (fault != 0)) begin
      fail_check($sformatf("mbist_fail %0d with fault %0d", bist_failing, fault));
    end
    end_test(fault == 0 ? "BIST passes on good memories" : "BIST finds the stuck bit");

    begin_test();
    chip_reset();
    functional_test();
    if (enable_changes != 16) begin
      fail_check($sformatf("BIST_EN changed %0d times on four ports in two runs", enable_changes));
    end
    end_test("functional writes and reads after BIST");

    // Test mode: clock roots on clk_core, every asynchronous reset straight
    // from rst_n, and the synchronous resets held off
    begin_test();
    test_mode = 1'b1;
    repeat (3) @(posedge clk_core);
    #1ns;
    if (clk_sample !== clk_core || clk_spi !== clk_core) begin
      fail_check("test mode clocks not on clk_core");
    end
    rst_n = 1'b0;
    #1ns;
    if ({rst_core_n, rst_sample_n, rst_sample_por_n, rst_spi_n} != 4'b0) begin
      fail_check("test mode resets did not follow rst_n low");
    end
    if (datapath_sync_reset || capture_sync_reset) begin
      fail_check("synchronous resets asserted in test mode with rst_n low");
    end
    #10ns;
    rst_n = 1'b1;
    #1ns;
    if ({rst_core_n, rst_sample_n, rst_sample_por_n, rst_spi_n} != 4'hf) begin
      fail_check("test mode resets did not follow rst_n high");
    end
    if (datapath_sync_reset || capture_sync_reset) begin
      fail_check("synchronous resets asserted in test mode with rst_n high");
    end
    test_mode = 1'b0;
    chip_reset();
    end_test("test mode clocks and resets");

    $display("mbist_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mbist_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "mbist_tb: watchdog");
  end

endmodule
