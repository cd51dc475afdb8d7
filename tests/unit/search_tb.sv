// Unit testbench of search_unit against the reference model's search results
`timescale 1ns / 1ps

module search_tb;
  import linden_pkg::*;

  parameter int CORRELATORS = 32;

  localparam real PERIOD_NS = 8.333;
  localparam int  TIMEOUT_CYCLES = 2_000_000;

  // Case layout in params.hex
  localparam int P_G1_TAPS        = 0;
  localparam int P_G2_TAPS        = 1;
  localparam int P_G1_INIT        = 2;
  localparam int P_LENGTH         = 3;
  localparam int P_G2_INIT        = 4;
  localparam int P_START_CHIP     = 5;
  localparam int P_BLOCKS_M1      = 6;
  localparam int P_DOPPLERS_M1    = 7;
  localparam int P_DOPPLER_START  = 8;
  localparam int P_DOPPLER_STEP   = 9;
  localparam int P_OLDEST_WORD    = 10;
  localparam int P_PEAK           = 11;
  localparam int P_BIN            = 12;
  localparam int P_DOPPLER        = 13;
  localparam int P_SECOND         = 14;
  localparam int P_SUM            = 15;
  localparam int P_CORRELATORS    = 16;
  localparam int P_COUNT          = 17;

  logic           clk;
  logic           rst_n;
  logic           sync_reset;
  logic           scan_en;
  code_config_t   code_config;
  search_config_t search_config;
  logic           start;
  logic           abort;
  logic           hold_freeze;
  logic           frozen;
  logic [10:0]    frozen_oldest_word;
  logic           read_enable;
  logic [10:0]    read_word;
  logic [31:0]    read_data;
  search_status_t status;
  logic           done;
  mbist_command_t mbist_command;
  logic           mbist_error;

  search_unit #(
    .CORRELATORS (CORRELATORS)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .sync_reset         (sync_reset),
    .scan_en            (scan_en),
    .code_config        (code_config),
    .search_config      (search_config),
    .start              (start),
    .abort              (abort),
    .hold_freeze        (hold_freeze),
    .frozen             (frozen),
    .frozen_oldest_word (frozen_oldest_word),
    .read_enable        (read_enable),
    .read_word          (read_word),
    .read_data          (read_data),
    .status             (status),
    .done               (done),
    .mbist_command      (mbist_command),
    .mbist_error        (mbist_error)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Case files
  logic [31:0] params [P_COUNT];
  logic [31:0] ring [2048];
  logic [31:0] expected_bins [256 * 1024];
  string       case_folder;
  int          errors;
  int          passes;
  int          groups;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Ring read port: data two cycles after the read, junk in every other cycle
  logic        read_pending;
  logic [31:0] read_word_data;

  always_ff @(posedge clk) begin
    read_pending   <= read_enable;
    read_word_data <= ring[read_word];
    read_data      <= read_pending ? read_word_data : $urandom;
  end

  // Frozen level: follows hold_freeze after a synchronizer-like delay, unless forced low
  logic [23:0] freeze_delay;
  logic        force_thaw;
  logic        allow_freeze;
  logic        host_freeze;

  always_ff @(posedge clk) begin
    freeze_delay <= {freeze_delay[22:0], (hold_freeze | host_freeze) & allow_freeze};
  end

  assign frozen = freeze_delay[23] & ~force_thaw;

  // The oldest-word pointer is only valid while frozen
  logic [10:0] pointer_junk;

  always_ff @(posedge clk) begin
    pointer_junk <= 11'($urandom);
  end

  assign frozen_oldest_word = frozen ? params[P_OLDEST_WORD][10:0] : pointer_junk;

  // Read order: one word every four cycles, consecutive words of each block
  int   read_count;
  int   last_read_cycle;
  int   cycle;
  logic reads_expected;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (read_enable) begin
      automatic int pass   = read_count / 128;
      automatic int block  = (pass / groups) % (params[P_BLOCKS_M1] + 1);
      automatic int offset = read_count % 128;
      automatic logic [10:0] word = 11'(params[P_OLDEST_WORD] + 128 * block + offset);
      if (!reads_expected) begin
        fail("read while no search runs");
      end
      if (!frozen) begin
        fail("read while the ring is not frozen");
      end
      if (read_word !== word) begin
        fail($sformatf("read %0d of the search at word %0d, expected %0d", read_count, read_word, word));
      end
      if ((read_count > 0) && (cycle - last_read_cycle != 4)) begin
        fail($sformatf("reads %0d cycles apart at read %0d", cycle - last_read_cycle, read_count));
      end
      read_count      <= read_count + 1;
      last_read_cycle <= cycle;
    end
  end

  // Final bin sums, as written into the bin SRAMs in the last block of each Doppler bin
  logic [31:0] observed [1024];
  int          closed_dopplers;
  logic        check_bins;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (dut.u_accumulate.sram_enable[bank] && dut.u_accumulate.sram_write[bank]) begin
        observed[2 * dut.u_accumulate.sram_address[bank] + bank] = dut.u_accumulate.total;
      end
    end
    if (dut.u_accumulate.close && check_bins) begin
      automatic int doppler = dut.u_accumulate.doppler;
      automatic int wrong = 0;
      for (int bin = 0; bin < 1024; bin++) begin
        if (observed[bin] !== expected_bins[doppler * 1024 + bin]) begin
          if (wrong < 4) begin
            fail($sformatf("Doppler %0d bin %0d sum %0d, model %0d", doppler, bin, observed[bin],
                           expected_bins[doppler * 1024 + bin]));
          end
          wrong++;
        end
        observed[bin] = 'x;
      end
      if (wrong > 0) begin
        fail($sformatf("Doppler %0d: %0d bins differ from the model", doppler, wrong));
      end
      closed_dopplers++;
    end
  end

  // Done pulses
  int done_count;

  always @(posedge clk) begin
    if (done) begin
      done_count++;
      if (status.busy) begin
        fail("busy still set with done");
      end
    end
  end

  // Stimulus helpers; inputs change on the falling edge
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_start(input logic with_abort);
    @(negedge clk);
    start = 1'b1;
    abort = with_abort;
    @(negedge clk);
    start = 1'b0;
    abort = 1'b0;
  endtask

  task automatic pulse_abort();
    @(negedge clk);
    abort = 1'b1;
    @(negedge clk);
    abort = 1'b0;
  endtask

  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!done) begin
      fail("search did not finish");
    end
  endtask

  task automatic check_results(input string label);
    if (status.peak !== params[P_PEAK]) begin
      fail($sformatf("%s: peak %0d, model %0d", label, status.peak, params[P_PEAK]));
    end
    if (status.peak_bin !== params[P_BIN][9:0]) begin
      fail($sformatf("%s: bin %0d, model %0d", label, status.peak_bin, params[P_BIN]));
    end
    if (status.peak_doppler !== params[P_DOPPLER][7:0]) begin
      fail($sformatf("%s: Doppler %0d, model %0d", label, status.peak_doppler, params[P_DOPPLER]));
    end
    if (status.second !== params[P_SECOND]) begin
      fail($sformatf("%s: second %0d, model %0d", label, status.second, params[P_SECOND]));
    end
    if (status.sum !== params[P_SUM]) begin
      fail($sformatf("%s: sum %0d, model %0d", label, status.sum, params[P_SUM]));
    end
  endtask

  task automatic check_idle(input string label);
    if (status.busy || hold_freeze) begin
      fail($sformatf("%s: search still busy", label));
    end
  endtask

  // One complete search with the ring frozen after wait_cycles
  task automatic full_search(input string label, input int wait_cycles, input logic at_release);
    int start_cycle;
    int done_before;
    int dopplers_before;
    int overhead;

    done_before     = done_count;
    dopplers_before = closed_dopplers;
    read_count      = 0;
    reads_expected  = 1'b1;
    if (wait_cycles > 0) begin
      allow_freeze = 1'b0;
    end
    if (at_release) begin
      sync_reset = 1'b0;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end else begin
      pulse_start(1'b0);
    end
    start_cycle = cycle;
    if (!status.busy || !hold_freeze) begin
      fail($sformatf("%s: start not taken", label));
    end

    // No reads until the ring is frozen
    cycles(wait_cycles);
    if (read_count != 0) begin
      fail($sformatf("%s: reads before the ring was frozen", label));
    end
    allow_freeze = 1'b1;

    // A second start in the middle is ignored
    cycles(passes * 256);
    pulse_start(1'b0);

    wait_done(passes * 512 + 20_000);
    @(negedge clk);
    if (done_count != done_before + 1) begin
      fail($sformatf("%s: %0d done pulses", label, done_count - done_before));
    end
    if (closed_dopplers != dopplers_before + params[P_DOPPLERS_M1] + 1) begin
      fail($sformatf("%s: %0d Doppler bins closed", label, closed_dopplers - dopplers_before));
    end
    if (read_count != passes * 128) begin
      fail($sformatf("%s: %0d reads, expected %0d", label, read_count, passes * 128));
    end
    check_idle(label);
    check_results(label);
    if (status.pass_cycles !== 16'd512) begin
      fail($sformatf("%s: pass_cycles %0d", label, status.pass_cycles));
    end

    // Beyond the passes themselves, only the wait for the ring and the first positioning
    overhead = int'(status.search_cycles) - passes * 512;
    if (overhead < int'(params[P_START_CHIP]) ||
        overhead > wait_cycles + 24 + int'(params[P_START_CHIP]) + 2 * CORRELATORS + 40) begin
      fail($sformatf("%s: search_cycles %0d for %0d passes", label, status.search_cycles, passes));
    end
    $display("%s: peak %0d bin %0d Doppler %0d second %0d sum %0d", label, status.peak,
             status.peak_bin, status.peak_doppler, status.second, status.sum);
    $display("%s: pass_cycles %0d, search_cycles %0d, %0d cycles from start to done", label,
             status.pass_cycles, status.search_cycles, cycle - start_cycle);
    reads_expected = 1'b0;
    cycles(40);
  endtask

  // A search that is stopped part way, by abort or by the ring thawing
  task automatic stopped_search(input string label, input logic by_thaw, input int run_cycles);
    int done_before;

    done_before    = done_count;
    read_count     = 0;
    reads_expected = 1'b1;
    allow_freeze   = 1'b1;
    pulse_start(1'b0);
    cycles(run_cycles);
    if (by_thaw) begin
      @(negedge clk);
      force_thaw = 1'b1;
    end else begin
      pulse_abort();
    end
    cycles(3);
    check_idle(label);
    reads_expected = 1'b0;
    cycles(2000);
    if (done_count != done_before) begin
      fail($sformatf("%s: done after a stopped search", label));
    end
    check_results(label);
    @(negedge clk);
    force_thaw = 1'b0;
    cycles(40);
  endtask

  initial begin
    errors          = 0;
    done_count      = 0;
    closed_dopplers = 0;
    read_count      = 0;
    last_read_cycle = 0;
    cycle           = 0;
    reads_expected  = 1'b0;
    check_bins      = 1'b1;
    freeze_delay    = '0;
    force_thaw      = 1'b0;
    allow_freeze    = 1'b0;
    host_freeze     = 1'b0;
    rst_n           = 1'b0;
    sync_reset      = 1'b0;
    scan_en         = 1'b0;
    start           = 1'b0;
    abort           = 1'b0;
    mbist_command   = '0;

    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    $readmemh({case_folder, "/params.hex"}, params);
    $readmemh({case_folder, "/ring.hex"}, ring);
    $readmemh({case_folder, "/bins.hex"}, expected_bins, 0, (params[P_DOPPLERS_M1] + 1) * 1024 - 1);
    if (params[P_CORRELATORS] != CORRELATORS) begin
      $fatal(1, "case made for %0d lanes, bench built for %0d", params[P_CORRELATORS], CORRELATORS);
    end

    groups   = (1024 + CORRELATORS - 1) / CORRELATORS;
    passes   = groups * (params[P_BLOCKS_M1] + 1) * (params[P_DOPPLERS_M1] + 1);

    code_config.g1_taps              = params[P_G1_TAPS][10:0];
    code_config.g2_taps              = params[P_G2_TAPS][10:0];
    code_config.g1_init              = params[P_G1_INIT][10:0];
    code_config.length               = params[P_LENGTH][10:0];
    search_config.g2_init            = params[P_G2_INIT][10:0];
    search_config.start_chip         = params[P_START_CHIP][10:0];
    search_config.blocks_minus_one   = params[P_BLOCKS_M1][3:0];
    search_config.doppler_minus_one  = params[P_DOPPLERS_M1][7:0];
    search_config.doppler_start      = params[P_DOPPLER_START];
    search_config.doppler_step       = params[P_DOPPLER_STEP];

    cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(5);

    // Start and abort together: nothing starts
    pulse_start(1'b1);
    cycles(2);
    check_idle("start with abort");

    // Complete search, started before the ring is frozen
    full_search("first search", int'(params[P_START_CHIP]) + 300, 1'b0);

    // Abort part way, then thaw part way: results stay, no done
    stopped_search("abort", 1'b0, 3000);
    stopped_search("thaw", 1'b1, 5000);

    // Datapath reset in mid-search, with the host holding the ring frozen, clears the
    // results, and a start in the first cycle after the reset completes normally.
    allow_freeze   = 1'b1;
    host_freeze    = 1'b1;
    read_count     = 0;
    reads_expected = 1'b1;
    pulse_start(1'b0);
    cycles(4000);
    @(negedge clk);
    sync_reset = 1'b1;
    cycles(3);
    @(negedge clk);
    if (status.peak !== '0 || status.busy || hold_freeze) begin
      fail("datapath reset left results or busy");
    end
    full_search("after reset", 0, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
