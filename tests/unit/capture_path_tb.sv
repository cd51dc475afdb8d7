// Unit bench of the sample path: sample_input, capture_buffer and sample_fifo behind clock_reset
`timescale 1ns / 1ps

module capture_path_tb;
  import linden_pkg::*;

  localparam realtime CORE_HALF   = 4.1665ns;
  localparam realtime SAMPLE_HALF = 30.635ns;

  // Clocks
  logic clk_core = 1'b0;
  logic smp_clk  = 1'b0;
  logic smp_run  = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;

  // The sample clock stops only in its low phase
  initial begin
    forever begin
      #(SAMPLE_HALF);
      if (smp_run || smp_clk) begin
        smp_clk = ~smp_clk;
      end
    end
  end

  // Design
  logic           rst_n          = 1'b0;
  logic           capture_reset  = 1'b0;
  logic           freeze_request = 1'b0;
  logic           read_enable    = 1'b0;
  logic [10:0]    read_word      = '0;
  logic           head_ready     = 1'b0;
  logic [3:0]     smp_i          = '0;
  logic [3:0]     smp_q          = '0;
  logic           clk_sample;
  logic           clk_spi;
  logic           rst_core_n;
  logic           datapath_sync_reset;
  logic           capture_sync_reset;
  logic           rst_sample_n;
  logic           rst_sample_por_n;
  logic           rst_spi_n;
  logic [7:0]     sample;
  logic           sample_strobe;
  logic           frozen;
  logic [10:0]    frozen_oldest_word;
  logic [31:0]    frozen_count;
  logic [31:0]    read_data;
  logic           mbist_error;
  logic           head_valid;
  logic [7:0]     head_sample;
  logic [31:0]    head_number;
  mbist_command_t mbist_command;
  logic           capture_core_running;

  assign mbist_command = '{reset_n: rst_core_n, default: '0};

  clock_reset u_clocks (
    .clk_core            (clk_core),
    .smp_clk             (smp_clk),
    .spi_sck             (1'b0),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .mbist_en            (1'b0),
    .datapath_reset      (1'b0),
    .capture_reset       (capture_reset),
    .clk_sample          (clk_sample),
    .clk_spi             (clk_spi),
    .rst_core_n          (rst_core_n),
    .datapath_sync_reset (datapath_sync_reset),
    .capture_sync_reset  (capture_sync_reset),
    .rst_sample_n        (rst_sample_n),
    .rst_sample_por_n    (rst_sample_por_n),
    .rst_spi_n           (rst_spi_n)
  );

  sample_input u_sample_input (
    .clk           (clk_sample),
    .rst_n         (rst_sample_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .sample        (sample),
    .sample_strobe (sample_strobe)
  );

  capture_buffer u_capture (
    .clk_sample         (clk_sample),
    .rst_sample_n       (rst_sample_n),
    .rst_sample_por_n   (rst_sample_por_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .core_sync_reset    (capture_sync_reset),
    .sample             (sample),
    .sample_strobe      (sample_strobe),
    .freeze_request     (freeze_request),
    .frozen             (frozen),
    .frozen_oldest_word (frozen_oldest_word),
    .frozen_count       (frozen_count),
    .read_enable        (read_enable),
    .read_word          (read_word),
    .read_data          (read_data),
    .mbist_command      (mbist_command),
    .mbist_error        (mbist_error)
  );

  sample_fifo u_fifo (
    .clk_sample      (clk_sample),
    .rst_sample_n    (rst_sample_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .core_sync_reset (capture_sync_reset),
    .sample          (sample),
    .sample_strobe   (sample_strobe),
    .head_valid      (head_valid),
    .head_sample     (head_sample),
    .head_number     (head_number),
    .head_ready      (head_ready)
  );

  // The core side of the FIFO and the ring runs at every clk_core edge that
  // samples capture_sync_reset low, so the level before the edge is what counts.
  assign capture_core_running = rst_core_n & ~capture_sync_reset;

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

  // Sample pins
  // Pins change 10 ns after each edge. pin_log keeps the value every edge
  // saw, so sample n of a reset whose release came after edge sample_base is
  // pin_log[sample_base + 3 + n].
  localparam int LOG_SIZE = 1 << 18;

  logic [7:0] pin_log [LOG_SIZE];
  int         edge_count  = 0;
  int         sample_base = 0;

  function automatic logic [7:0] pattern(input int index);
    return 8'((index * 167) + ((index >> 8) * 29) + (index >> 16));
  endfunction

  initial begin
    $timeformat(-9, 1, " ns", 12);
    {smp_i, smp_q} = pattern(1);
  end

  always @(posedge smp_clk) begin
    edge_count++;
    pin_log[edge_count % LOG_SIZE] = {smp_i, smp_q};
    #10ns;
    {smp_i, smp_q} = pattern(edge_count + 1);
  end

  function automatic logic [7:0] expected_sample(input longint number);
    return pin_log[(sample_base + 3 + int'(number)) % LOG_SIZE];
  endfunction

  function automatic int samples_seen();
    return edge_count - sample_base - 2;
  endfunction

  // FIFO reader
  // head_ready follows ready_mode: 0 pops every cycle, 1 pops at random,
  // 2 stalls. Every pop must carry the next number and that sample's pins.
  int          ready_mode = 0;
  int unsigned fifo_next  = 0;
  int unsigned pops       = 0;

  always @(posedge clk_core) begin
    if (!capture_core_running) begin
      fifo_next = 0;
    end else if (head_valid && head_ready) begin
      if (head_number != fifo_next) begin
        fail_check($sformatf("FIFO number %0d, expected %0d", head_number, fifo_next));
      end
      if (head_sample != expected_sample(head_number)) begin
        fail_check($sformatf("FIFO sample %0d is %02x, expected %02x", head_number, head_sample,
                             expected_sample(head_number)));
      end
      fifo_next = head_number + 1;
      pops++;
    end
    case (ready_mode)
      0:       head_ready <= 1'b1;
      1:       head_ready <= ($urandom_range(3) != 0);
      default: head_ready <= 1'b0;
    endcase
  end

  // Ring reader
  // A read presented in cycle c is checked against read_data in cycle c+2,
  // and read_data must hold between reads.
  logic        history_valid [2];
  logic [31:0] history_word  [2];
  logic        have_data = 1'b0;
  logic [31:0] last_data;
  logic        read_next_valid = 1'b0;
  logic [31:0] read_next_word;
  int unsigned reads_checked = 0;

  initial begin
    history_valid[0] = 1'b0;
    history_valid[1] = 1'b0;
  end

  always @(posedge clk_core) begin
    if (history_valid[1]) begin
      if (read_data != history_word[1]) begin
        fail_check($sformatf("ring read %08x, expected %08x", read_data, history_word[1]));
      end
      last_data = read_data;
      have_data = 1'b1;
      reads_checked++;
    end else if (have_data && read_data != last_data) begin
      fail_check($sformatf("read_data moved from %08x to %08x without a read", last_data, read_data));
    end
    history_valid[1] = history_valid[0];
    history_word[1]  = history_word[0];
    history_valid[0] = read_next_valid;
    history_word[0]  = read_next_word;
  end

  // Expected ring word at an address, from the frozen count
  function automatic logic [31:0] ring_word(input int unsigned count, input int unsigned oldest,
                                            input int unsigned address);
    longint unsigned word;
    logic [31:0] value;
    word = longint'((count - 32'd8191) >> 2) + longint'((address - oldest) % 2048);
    for (int j = 0; j < 4; j++) begin
      value[8*j +: 8] = expected_sample(longint'(word * 4 + j));
    end
    return value;
  endfunction

  task automatic read_ring_word(input int unsigned address, input logic [31:0] expected);
    @(posedge clk_core);
    read_enable     <= 1'b1;
    read_word       <= 11'(address);
    read_next_valid <= 1'b1;
    read_next_word  <= expected;
  endtask

  task automatic idle_reader(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      read_enable     <= 1'b0;
      read_word       <= 11'($urandom);
      read_next_valid <= 1'b0;
    end
  endtask

  // Reads the whole ring in a shuffled order with random gaps
  task automatic check_ring();
    int unsigned count;
    int unsigned oldest;
    int unsigned order [2048];
    count  = frozen_count;
    oldest = frozen_oldest_word;
    if (count % 4 != 3) begin
      fail_check($sformatf("FREEZE_COUNT %0d does not end a word", count));
    end
    if (oldest != ((count >> 2) + 1) % 2048) begin
      fail_check($sformatf("oldest word %0d with FREEZE_COUNT %0d", oldest, count));
    end
    for (int i = 0; i < 2048; i++) begin
      order[i] = i;
    end
    order.shuffle();
    for (int i = 0; i < 2048; i++) begin
      read_ring_word(order[i], ring_word(count, oldest, order[i]));
      if ($urandom_range(7) == 0) begin
        idle_reader($urandom_range(3) + 1);
      end
      if (!frozen) begin
        fail_check("frozen fell during the ring read");
      end
    end
    idle_reader(6);
  endtask

  // Waiting
  task automatic wait_frozen(input logic level, input int limit_samples);
    int start;
    start = edge_count;
    while (frozen != level) begin
      @(posedge clk_core);
      if (edge_count - start > limit_samples) begin
        fail_check($sformatf("frozen did not reach %0d", level));
        return;
      end
    end
  endtask

  task automatic wait_samples(input int count);
    int start;
    start = edge_count;
    while (edge_count - start < count) begin
      @(posedge clk_core);
    end
  endtask

  // Changes the register-like inputs at a core edge, as the register file does
  task automatic set_freeze(input logic value);
    @(posedge clk_core);
    freeze_request <= value;
  endtask

  // Places the core edge that clears capture_reset well inside a sample
  // period, so the release is at least 5 ns from any sample edge.
  task automatic set_capture_reset(input logic value);
    if (smp_run) begin
      @(posedge smp_clk);
      #20ns;
    end
    @(posedge clk_core);
    capture_reset <= value;
    if (!value) begin
      sample_base = edge_count;
    end
  endtask

  // Checks the first freeze after a sample-domain reset
  task automatic check_first_freeze(input string name);
    wait_frozen(1'b1, 8400);
    if (frozen_count != 32'd8191) begin
      fail_check($sformatf("%s: first FREEZE_COUNT %0d, expected 8191", name, frozen_count));
    end
    if (frozen_oldest_word != 11'd0) begin
      fail_check($sformatf("%s: first oldest word %0d, expected 0", name, frozen_oldest_word));
    end
    if (samples_seen() < 8192 + 2) begin
      fail_check($sformatf("%s: frozen after only %0d samples", name, samples_seen()));
    end
    check_ring();
  endtask

  // Sequence
  int unsigned number_at_request;
  int unsigned count_now;
  logic [31:0] kept_word;

  initial begin
    // Power-on reset, released 5 ns before a sample edge
    ready_mode = 1;
    repeat (20) @(posedge clk_core);
    @(posedge smp_clk);
    #(2 * SAMPLE_HALF - 5ns);
    rst_n = 1'b1;
    sample_base = edge_count;

    // Numbering and the first freeze, asked for at once
    begin_test();
    @(posedge clk_core iff capture_core_running);
    freeze_request <= 1'b1;
    wait (pops > 0);
    if (samples_seen() > 8) begin
      fail_check("first sample reached the FIFO head late");
    end
    check_first_freeze("power-on");
    end_test("numbering and first freeze after power-on reset");

    // Unfreeze and refreeze at once: a full ring of new samples again
    begin_test();
    set_freeze(1'b0);
    number_at_request = samples_seen();
    wait_frozen(1'b0, 8);
    set_freeze(1'b1);
    wait_frozen(1'b1, 8400);
    count_now = frozen_count;
    if (count_now < number_at_request + 8191 || count_now > number_at_request + 8191 + 16) begin
      fail_check($sformatf("refreeze FREEZE_COUNT %0d after unfreeze at sample %0d", count_now,
                           number_at_request));
    end
    check_ring();
    end_test("unfreeze and refreeze");

    // Freeze asked for with the ring already full, during a FIFO stall
    begin_test();
    set_freeze(1'b0);
    wait_frozen(1'b0, 8);
    wait_samples(8300);
    ready_mode = 2;
    repeat (35) @(posedge clk_core);
    ready_mode = 0;
    wait_samples(100);
    set_freeze(1'b1);
    number_at_request = samples_seen();
    wait_frozen(1'b1, 16);
    count_now = frozen_count;
    if (count_now < number_at_request || count_now > number_at_request + 12) begin
      fail_check($sformatf("full-ring FREEZE_COUNT %0d for a request at sample %0d", count_now,
                           number_at_request));
    end
    check_ring();
    end_test("freeze of a full ring and FIFO stall");

    // Capture reset with smp_clk stopped
    begin_test();
    ready_mode = 1;
    @(negedge smp_clk);
    smp_run = 1'b0;
    repeat (10) @(posedge clk_core);
    count_now = frozen_count;
    kept_word = ring_word(count_now, ((count_now >> 2) + 1) % 2048, 5);
    set_capture_reset(1'b1);
    repeat (3) @(posedge clk_core);
    if (frozen || head_valid || head_number != 0) begin
      fail_check("capture reset did not act with smp_clk stopped");
    end
    repeat (20) @(posedge clk_core);
    set_capture_reset(1'b0);
    @(posedge clk_core iff capture_core_running);
    // The ring keeps its words, and the read port works in the first cycle.
    read_ring_word(5, kept_word);
    idle_reader(40);
    if (frozen || head_valid || head_number != 0) begin
      fail_check("capture side moved before smp_clk restarted");
    end
    sample_base = edge_count;
    smp_run = 1'b1;
    check_first_freeze("capture reset");
    end_test("capture reset with smp_clk stopped");

    // Capture reset in mid-traffic, freeze asked for later
    begin_test();
    set_freeze(1'b0);
    wait_frozen(1'b0, 8);
    wait_samples(333);
    set_capture_reset(1'b1);
    repeat (4) @(posedge clk_core);
    set_capture_reset(1'b0);
    wait_samples(1000);
    set_freeze(1'b1);
    check_first_freeze("running capture reset");
    end_test("capture reset in mid-traffic");

    // Chip reset in mid-traffic, released 5 ns after a sample edge
    begin_test();
    set_freeze(1'b0);
    wait_samples(77);
    @(posedge clk_core);
    rst_n = 1'b0;
    freeze_request <= 1'b1;
    repeat (30) @(posedge clk_core);
    @(posedge smp_clk);
    #5ns;
    rst_n = 1'b1;
    sample_base = edge_count;
    check_first_freeze("chip reset");
    end_test("chip reset in mid-traffic");

    // FIFO count against the samples that arrived
    begin_test();
    if (pops < 40000 || reads_checked < 6 * 2048) begin
      fail_check($sformatf("only %0d pops and %0d ring reads", pops, reads_checked));
    end
    if (samples_seen() - int'(head_number) > 12 || samples_seen() < int'(head_number)) begin
      fail_check($sformatf("LIVE_COUNT %0d with %0d samples in", head_number, samples_seen()));
    end
    end_test("FIFO count");

    $display("capture_path_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "capture_path_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #25ms;
    $fatal(1, "capture_path_tb: watchdog");
  end

endmodule
