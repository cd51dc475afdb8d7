// Linden-RBB top-level testbench

module linden_rbb_tb;

  import linden_rbb_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Test-case file limits
  localparam int MAX_SAMPLES = 131072;
  localparam int MAX_DUMPS = 16384;
  localparam int MAX_CHANNEL_DUMPS = 8192;
  localparam int MAX_FRAME_WORDS = 16384;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_LINES = 256;
  localparam int MAX_CHANGES = 64;
  localparam int SPI_MAX_WORDS = 272;

  // A delivered sample may trail the newest sample at the pins by the FIFO depth and its synchronizers
  localparam int LIVE_LAG_MAX = 12;

  // Window of the LIVE_COUNT bracket around a channel register read
  localparam int DUMP_SETTLE_SAMPLES = 41;
  localparam int BRACKET_TARGET = 44;

  // Pins
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic smp_clk = 1'b0;
  logic [3:0] smp_i = 4'h0;
  logic [3:0] smp_q = 4'h0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  wire frame_pulse;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;
  logic mbist_en = 1'b0;
  wire mbist_done;
  wire mbist_fail;

  linden_rbb dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_en(mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .frame_pulse(frame_pulse),
    .smp_i(smp_i),
    .smp_clk(smp_clk),
    .smp_q(smp_q)
  );

  // Core clock
  real core_period_ns = CORE_PERIOD_NS;
  longint core_cycles = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // Sample clock, which a test can stop between pulses
  bit sample_clock_on = 1'b1;

  initial forever begin
    #(SAMPLE_PERIOD_NS / 2.0);
    if (sample_clock_on) smp_clk = 1'b1;
    #(SAMPLE_PERIOD_NS / 2.0);
    smp_clk = 1'b0;
  end

  // Test-case data
  string cases_dir = "tests/cases";
  string case_name = "";
  logic [7:0] samples [MAX_SAMPLES];
  logic [39:0] config_lines [MAX_LINES];
  logic [39:0] search_lines [MAX_LINES];
  logic [31:0] case_counts [3];
  logic [167:0] dumps [MAX_DUMPS];
  logic [31:0] frame_words [MAX_FRAME_WORDS];
  logic [7:0] frame_info [MAX_FRAMES];
  int sample_count = 0;
  int dump_count = 0;
  int frame_count = 0;
  int channel_dumps [CHANNELS][MAX_CHANNEL_DUMPS];
  int channel_dump_count [CHANNELS];
  logic [35:0] beam_changes [MAX_CHANGES];
  int change_count = 0;

  // Sample stream. Line i of samples.hex is on the pins at the (i + 3)th rising edge after rst_n rises.
  int stream_edges = 0;
  int number_edges = 0;
  int number_slack = 0;

  // Core cycle at which the sample that completes a freeze is taken
  int freeze_sample = 8191;
  longint freeze_sample_cycle = 0;

  always @(negedge rst_n) begin
    stream_edges = 0;
    number_edges = 0;
    number_slack = 0;
  end

  always @(posedge smp_clk) begin
    if (rst_n) begin
      int line;
      stream_edges = stream_edges + 1;
      number_edges = number_edges + 1;
      if (number_edges == freeze_sample + 3) freeze_sample_cycle = core_cycles;
      line = stream_edges - 2;
      if (line >= 0) begin
        #(SAMPLE_SETTLE_NS);
        if (line < sample_count)
          {smp_i, smp_q} = samples[line];
        else
          {smp_i, smp_q} = 8'h00;
      end
    end
  end

  function automatic int newest_sample();
    return number_edges - 3;
  endfunction

  task automatic wait_sample(int number);
    while (newest_sample() < number) @(posedge smp_clk);
  endtask

  task automatic wait_sample_clocks(int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // Check bookkeeping
  int checks = 0;
  int failures = 0;
  int quiet_checks = 0;

  real deadline_ns = 2.0e6;

  function automatic void note_pass(string what);
    checks++;
    $display("ok    %s", what);
  endfunction

  function automatic void note_fail(string what);
    checks++;
    failures++;
    $display("FAIL  %s (at %0.1f ns)", what, $realtime);
  endfunction

  function automatic void check(bit condition, string what);
    if (condition)
      note_pass(what);
    else
      note_fail(what);
  endfunction

  function automatic void check_value(string what, logic [31:0] got, logic [31:0] expected);
    if (got === expected)
      note_pass($sformatf("%s = %08h", what, got));
    else
      note_fail($sformatf("%s = %08h, expected %08h", what, got, expected));
  endfunction

  function automatic void check_quietly(bit condition, string what);
    quiet_checks++;
    if (!condition) note_fail(what);
  endfunction

  // Host event monitors
  int frame_pulses = 0;
  int irq_rises = 0;
  longint irq_rise_cycle = 0;
  int irq_rise_sample = 0;
  bit quiet = 1'b0;
  bit outputs_valid = 1'b0;
  logic frame_pulse_before = 1'b0;

  always @(negedge smp_clk) begin
    if (rst_n && outputs_valid) begin
      if (frame_pulse && !frame_pulse_before) begin
        frame_pulses++;
        if (quiet) note_fail("frame_pulse while a domain is reset alone or under MBIST");
      end
      if (frame_pulse && frame_pulse_before && !mbist_en) note_fail("frame_pulse high for more than one smp_clk cycle");
    end
    frame_pulse_before = frame_pulse;
  end

  always @(posedge irq) begin
    if (rst_n && outputs_valid) begin
      irq_rises++;
      irq_rise_cycle = core_cycles;
      irq_rise_sample = newest_sample();
      if (quiet) note_fail("irq rose while a domain is reset alone or under MBIST");
    end
  end

  // Both event outputs come from smp_clk registers
  always @(irq or frame_pulse) begin
    if (rst_n && !mbist_en && outputs_valid && !smp_clk) note_fail("irq or frame_pulse changed away from a rising edge of smp_clk");
  end

  // SPI host. MOSI and chip select change 10 ns after a rising SCK edge, MISO is sampled at the rising edge.
  logic [31:0] spi_tx [SPI_MAX_WORDS];
  logic [31:0] spi_rx [SPI_MAX_WORDS];
  int spi_edges = 0;
  longint spi_word_cycle = 0;
  int spi_number_at_command = 0;
  int spi_number_at_turnaround = 0;

  function automatic logic spi_stream_bit(logic [7:0] command, int position);
    if (position < 8) return command[7 - position];
    if (command[7]) return 1'b0;
    return spi_tx[(position - 8) / 32][31 - (position - 8) % 32];
  endfunction

  // One transfer of a command and words. A cut stops after that many SCK edges; an early end raises
  // spi_cs_n 1 ns after the last rising edge, the earliest point the port timing allows.
  // A single process shifts every transfer, so that callers stay small.
  logic [7:0] spi_command = 8'h00;
  int spi_words = 0;
  int spi_cut = -1;
  bit spi_early_end = 1'b0;
  bit spi_busy = 1'b0;

  // A test can hold spi_sck low before a given edge until it clears spi_hold
  int spi_hold_edge = -1;
  bit spi_hold = 1'b0;
  bit spi_holding = 1'b0;

  always begin
    int total;
    int edges;
    logic [31:0] shift_in;
    logic miso_bit;
    bit read;
    wait (spi_busy);
    read = spi_command[7];
    total = 8 + (read ? 8 : 0) + 32 * spi_words;
    edges = (spi_cut >= 0 && spi_cut < total) ? spi_cut : total;
    shift_in = 32'h0;
    spi_edges = 0;
    spi_cs_n = 1'b0;
    spi_mosi = spi_stream_bit(spi_command, 0);
    #(SPI_SELECT_SETUP_NS);
    for (int position = 0; position < edges; position++) begin
      if (position == spi_hold_edge) begin
        spi_holding = 1'b1;
        wait (!spi_hold);
        spi_holding = 1'b0;
      end
      miso_bit = spi_miso;
      spi_sck = 1'b1;
      spi_edges = position + 1;
      if (position == 7) spi_number_at_command = newest_sample();
      if (position == 16) spi_number_at_turnaround = newest_sample();
      if (read && position >= 8 && position < 16)
        check_quietly(miso_bit === 1'b0, "spi_miso is 0 during the turnaround byte");
      if (read && position >= 16) begin
        shift_in = {shift_in[30:0], miso_bit};
        if ((position - 16) % 32 == 31) spi_rx[(position - 16) / 32] = shift_in;
      end
      if (!read && position >= 8 && (position - 8) % 32 == 31) spi_word_cycle = core_cycles;
      if (position == edges - 1) break;
      #(SPI_INPUT_DELAY_NS);
      spi_mosi = spi_stream_bit(spi_command, position + 1);
      #(SPI_PERIOD_NS / 2.0 - SPI_INPUT_DELAY_NS);
      spi_sck = 1'b0;
      #(SPI_PERIOD_NS / 2.0);
    end
    if (edges == 0) begin
      #(SPI_PERIOD_NS / 2.0);
      spi_cs_n = 1'b1;
    end else if (spi_early_end) begin
      #1;
      spi_cs_n = 1'b1;
      #(SPI_PERIOD_NS / 2.0 - 1.0);
      spi_sck = 1'b0;
    end else begin
      #(SPI_PERIOD_NS / 2.0);
      spi_sck = 1'b0;
      #(SPI_INPUT_DELAY_NS);
      spi_cs_n = 1'b1;
    end
    spi_edges = 0;
    #(SPI_SELECT_HIGH_NS);
    spi_busy = 1'b0;
  end

  task automatic spi_transfer(logic [7:0] command, int words, int cut = -1, bit early_end = 1'b0);
    spi_command = command;
    spi_words = words;
    spi_cut = cut;
    spi_early_end = early_end;
    spi_busy = 1'b1;
    wait (!spi_busy);
  endtask

  // Register access
  logic [31:0] shadow [128];
  bit shadow_valid [128];

  function automatic void reset_shadow();
    for (int address = 0; address < 128; address++) begin
      shadow[address] = reset_value(7'(address));
      shadow_valid[address] = writable_mask(7'(address)) != 0;
    end
  endfunction

  function automatic void note_write(logic [6:0] address, logic [31:0] data);
    logic [31:0] mask;
    mask = writable_mask(address);
    if (mask != 0) shadow[address] = data & mask;
  endfunction

  task automatic reg_write(logic [6:0] address, logic [31:0] data, bit early_end = 1'b0);
    spi_tx[0] = data;
    spi_transfer({1'b0, address}, 1, -1, early_end);
    note_write(address, data);
  endtask

  // Words come from spi_tx
  task automatic reg_write_burst(logic [6:0] address, int words, bit early_end = 1'b0);
    spi_transfer({1'b0, address}, words, -1, early_end);
    for (int word = 0; word < words; word++)
      if (address != REG_FRAME_DATA) note_write(address + 7'(word), spi_tx[word]);
  endtask

  task automatic reg_read(logic [6:0] address, output logic [31:0] data, input bit early_end = 1'b0);
    spi_transfer({1'b1, address}, 1, -1, early_end);
    data = spi_rx[0];

    // With one dump per bit there is no bit edge to find
    if (address == REG_STATUS && shadow[REG_FRAME_CONFIG][11:8] == 4'd0 && (data & STATUS_BEAM_VALID) != 0)
      check_quietly((data & STATUS_BIT_LOCKED) != 0,
                    $sformatf("STATUS %04h: a beam is selected with one dump per bit, but bit_locked is low", data[15:0]));
  endtask

  // Words land in spi_rx
  task automatic reg_read_burst(logic [6:0] address, int words, bit early_end = 1'b0);
    spi_transfer({1'b1, address}, words, -1, early_end);
  endtask

  // LIVE_COUNT may run at most one past the newest sample at the pins and trail it by at most LIVE_LAG_MAX
  int live_offset = 0;

  task automatic read_live(output int live);
    logic [31:0] value;
    int upper;
    int lower;
    reg_read(REG_LIVE_COUNT, value);
    live = int'(value);
    upper = spi_number_at_turnaround + 1 + number_slack;
    if (upper < 0) upper = 0;
    lower = spi_number_at_command + 1 - LIVE_LAG_MAX - number_slack;
    check_quietly(live <= upper && live >= lower,
                  $sformatf("LIVE_COUNT = %0d, expected %0d to %0d from the sample pins", live, lower, upper));
    live_offset = spi_number_at_command - live;
  endtask

  // Reset and configuration
  int frames_read = 0;
  int irq_settle_edge = 0;
  bit search_running = 1'b0;

  // rst_n rises away from smp_clk edges, so that sample 0 is known
  task automatic release_reset();
    reset_shadow();
    frames_read = 0;
    frame_pulses = 0;
    irq_settle_edge = 0;
    search_running = 1'b0;
    if (sample_clock_on) @(negedge smp_clk);
    rst_n = 1'b1;
    outputs_valid = 1'b1;
  endtask

  // rst_n starts high for a few sample clocks, so that its fall is an event for every asynchronous reset
  // and every reset synchronizer. The port takes a transfer once it has seen spi_cs_n high after the reset.
  task automatic reset_chip(real select_high_ns = SPI_SELECT_HIGH_NS);
    if ($realtime < 300.0) #(300.0 - $realtime);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    spi_mosi = 1'b0;
    #(200.0);
    release_reset();
    #(select_high_ns);
  endtask

  // Consecutive addresses go out as one burst, in file order
  task automatic configure_case();
    int line;
    int words;
    logic [6:0] first;
    line = 0;
    while (line < MAX_LINES && config_lines[line][39:32] != 8'hFF) begin
      first = config_lines[line][38:32];
      words = 0;
      while (line + words < MAX_LINES && config_lines[line + words][39:32] == {1'b0, first + 7'(words)}
             && words < SPI_MAX_WORDS) begin
        spi_tx[words] = config_lines[line + words][31:0];
        words++;
      end
      reg_write_burst(first, words);
      line += words;
    end
    if (shadow[REG_IRQ_ENABLE] != (IRQ_SEARCH_DONE | IRQ_FRAME_READY | IRQ_FRAME_OVERRUN)) begin
      $display("note  %s enables IRQ bits %0h only; the bench enables all three", case_name, shadow[REG_IRQ_ENABLE]);
      reg_write(REG_IRQ_ENABLE, IRQ_SEARCH_DONE | IRQ_FRAME_READY | IRQ_FRAME_OVERRUN);
    end
  endtask

  // A channel armed after its start sample would start late, and every expectation would move
  task automatic check_configured_in_time();
    int live;
    int first_start;
    first_start = 32'h7FFF_FFFF;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (shadow[channel_register(channel, CH_CONTROL)][0] && int'(shadow[channel_register(channel, CH_START)]) < first_start)
        first_start = int'(shadow[channel_register(channel, CH_START)]);
    read_live(live);
    check(live < first_start, $sformatf("%s configured by sample %0d, before the first channel start %0d",
                                        case_name, live, first_start));
  endtask

  function automatic int frame_length();
    return int'(shadow[REG_FRAME_CONFIG][7:0]) + 1;
  endfunction

  // Case files
  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      note_fail($sformatf("missing test-case file %s", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    string folder;
    case_name = name;
    folder = {cases_dir, "/", name};
    require_file({folder, "/counts.hex"});
    require_file({folder, "/samples.hex"});
    require_file({folder, "/config.hex"});
    require_file({folder, "/search.hex"});
    require_file({folder, "/dumps.hex"});
    require_file({folder, "/frames.hex"});
    require_file({folder, "/frame_info.hex"});
    require_file({folder, "/changes.hex"});
    for (int line = 0; line < MAX_LINES; line++) begin
      config_lines[line] = {8'hFF, 32'h0};
      search_lines[line] = {8'hFF, 32'h0};
    end
    $readmemh({folder, "/counts.hex"}, case_counts);
    sample_count = int'(case_counts[0]);
    dump_count = int'(case_counts[1]);
    frame_count = int'(case_counts[2]);
    if (sample_count > MAX_SAMPLES || dump_count > MAX_DUMPS || frame_count > MAX_FRAMES) begin
      note_fail($sformatf("case %s is larger than the bench holds", name));
      finish_run();
    end
    $readmemh({folder, "/samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({folder, "/config.hex"}, config_lines);
    $readmemh({folder, "/search.hex"}, search_lines);
    if (dump_count > 0) $readmemh({folder, "/dumps.hex"}, dumps, 0, dump_count - 1);
    if (frame_count > 0) $readmemh({folder, "/frame_info.hex"}, frame_info, 0, frame_count - 1);
    $readmemh({folder, "/frames.hex"}, frame_words);
    foreach (beam_changes[index]) beam_changes[index] = '1;
    $readmemh({folder, "/changes.hex"}, beam_changes);
    change_count = 0;
    while (change_count < MAX_CHANGES && beam_changes[change_count] !== '1) change_count++;
    for (int channel = 0; channel < CHANNELS; channel++) channel_dump_count[channel] = 0;
    for (int record = 0; record < dump_count; record++) begin
      int channel;
      channel = int'(dumps[record][167:160]);
      if (channel < CHANNELS && channel_dump_count[channel] < MAX_CHANNEL_DUMPS) begin
        channel_dumps[channel][channel_dump_count[channel]] = record;
        channel_dump_count[channel]++;
      end
    end
    $display("case  %s: %0d samples, %0d dumps, %0d frames, %0d beam changes", name, sample_count, dump_count,
             frame_count, change_count);
  endtask

  function automatic logic [31:0] search_expected(logic [6:0] address, output bit found);
    found = 1'b0;
    for (int line = 0; line < MAX_LINES && search_lines[line][39:32] != 8'hFF; line++)
      if (search_lines[line][38:32] == address) begin
        found = 1'b1;
        return search_lines[line][31:0];
      end
    return 32'h0;
  endfunction

  // Frames. The host owns a bank after frame_ready; the pointer moves when the first bit of a word is sampled.
  bit frames_expected = 1'b1;
  bit keep_frame = 1'b0;
  int split_frames = 0;
  int resized_frames = 0;
  int last_frame_beam = -1;

  function automatic int bit_samples();
    return (int'(shadow[REG_FRAME_CONFIG][11:8]) + 1) * int'(shadow[REG_TRACK_DUMP][15:0]);
  endfunction

  // Header and words of one frame
  function automatic int frame_samples();
    return (int'(shadow[REG_FRAME_CONFIG][20:16]) + 1 + 32 * frame_length()) * bit_samples();
  endfunction

  task automatic read_host_frame();
    logic [31:0] status;
    logic [31:0] word;
    logic [31:0] expected_status;
    logic [31:0] frame_config;
    int length;
    int other_length;
    int errors;
    int index;
    bit resized;
    index = frames_read;
    resized = 1'b0;
    length = frame_length();
    if (index >= frame_count && frames_expected) begin
      if (irq_rise_sample < sample_count - 16)
        note_fail($sformatf("frame %0d arrived at sample %0d, the case expects %0d", index, irq_rise_sample, frame_count));
      frames_expected = 1'b0;
    end
    reg_read(REG_FRAME_STATUS, status);
    last_frame_beam = int'(status[11:9]);
    if (!frames_expected) begin
      check_value($sformatf("FRAME_STATUS pointer and overruns at frame %0d", index), status & 32'h00FF_01FF, 32'h0);
      reg_read_burst(REG_FRAME_DATA, length);
      $display("note  frame %0d from beam %0d not compared with the model", index, last_frame_beam);
      frames_read++;
      return;
    end
    expected_status = {16'h0, 3'b000, frame_info[index][3], frame_info[index][2:0], 9'd0};
    check_value($sformatf("FRAME_STATUS at frame %0d", index), status, expected_status);
    if (split_frames > 0 && length > 1) begin
      split_frames--;
      spi_transfer({1'b1, REG_FRAME_DATA}, 1, 16, 1'b1);
      reg_read(REG_FRAME_STATUS, status);
      check_value("FRAME_STATUS after a read cut before its first data bit", status, expected_status);
      reg_read_burst(REG_FRAME_DATA, 1, 1'b1);
      word = spi_rx[0];
      reg_read(REG_FRAME_STATUS, status);
      check_value("FRAME_STATUS after a burst of one word ending at once", status, expected_status | 32'd1);
      reg_read_burst(REG_FRAME_DATA, length - 1);
      for (int position = length - 1; position > 0; position--) spi_rx[position] = spi_rx[position - 1];
      spi_rx[0] = word;
    end else if (resized_frames > 0 && split_frames == 0) begin
      // The old length goes back once the frame is read, before the next header can end,
      // so that later frames still match the model
      resized_frames--;
      resized = 1'b1;
      frame_config = shadow[REG_FRAME_CONFIG];
      other_length = length > 1 ? length - 1 : length + 1;
      reg_write(REG_FRAME_CONFIG, {frame_config[31:8], 8'(other_length - 1)});
      reg_read_burst(REG_FRAME_DATA, length + 1);
      check_value($sformatf("FRAME_DATA after the last word of frame %0d in one burst, FRAME_CONFIG.words now %0d",
                            index, other_length), spi_rx[length], 32'h0);
    end else begin
      reg_read_burst(REG_FRAME_DATA, length);
    end
    errors = 0;
    for (int position = 0; position < length; position++)
      if (spi_rx[position] !== frame_words[index * length + position]) begin
        if (errors == 0)
          $display("      word %0d = %08h, expected %08h", position, spi_rx[position], frame_words[index * length + position]);
        errors++;
      end
    check(errors == 0, $sformatf("frame %0d: %0d words match the model (%0d differ)", index, length, errors));
    reg_read(REG_FRAME_DATA, word);
    check_value("FRAME_DATA past the last word", word, 32'h0);
    reg_read(REG_FRAME_STATUS, status);
    check_value(resized ? "FRAME_STATUS after a frame owned across a FRAME_CONFIG.words write" : "FRAME_STATUS after the frame",
                status, expected_status | 32'(length));
    if (resized) reg_write(REG_FRAME_CONFIG, frame_config);
    frames_read++;
    check(frame_pulses == frames_read, $sformatf("frame_pulse count %0d after %0d frames", frame_pulses, frames_read));
  endtask

  task automatic release_frame();
    logic [31:0] status;
    reg_write(REG_COMMAND, COMMAND_FRAME_RELEASE);
    reg_read(REG_FRAME_STATUS, status);
    check_quietly(status[8:0] == 9'd0, "FRAME_STATUS pointer clears on frame_release");
    reg_read(REG_STATUS, status);
    check_quietly((status & STATUS_HOST_FULL) == 0, "STATUS.host_full clears on frame_release");
  endtask

  // A poll of FRAME_STATUS and FRAME_DATA in one burst while the host owns no frame, held with
  // spi_sck low between the two words until frame_ready rises. The FRAME_DATA word was fetched
  // before the swap, so it reads 0 and leaves the pointer at 0 for the frame's own read.
  task automatic poll_across_swap(int first_sample, int last_sample);
    int hold_sample;
    int ready_sample;
    bit ready_before;
    host_wait(first_sample);
    spi_hold_edge = 16 + 32;
    spi_hold = 1'b1;
    fork
      reg_read_burst(REG_FRAME_STATUS, 2);
      begin
        wait (spi_holding);
        hold_sample = newest_sample();
        ready_before = irq;
        while (!irq && newest_sample() < last_sample) @(posedge smp_clk);
        ready_sample = newest_sample();
        wait_sample_clocks(4);
        spi_hold = 1'b0;
      end
    join
    spi_hold_edge = -1;
    check(!ready_before && irq && ready_sample - hold_sample >= 4,
          $sformatf("frame_ready rises at sample %0d in a poll held from sample %0d", ready_sample, hold_sample));
    check_value("FRAME_STATUS pointer in the held poll", spi_rx[0] & 32'h1FF, 32'h0);
    check_value("FRAME_DATA fetched before the frame swapped in", spi_rx[1], 32'h0);
  endtask

  // Search
  bit search_checked = 1'b0;
  bit freeze_checked = 1'b0;
  bit filling_checked = 1'b0;
  longint search_start_cycle = 0;

  task automatic start_search();
    reg_write(REG_COMMAND, COMMAND_SEARCH_START);
    search_start_cycle = spi_word_cycle;
    search_running = 1'b1;
    search_checked = 1'b0;
    freeze_checked = 1'b0;
  endtask

  bit print_figures = 1'b0;

  task automatic check_search_results(bit timed);
    logic [31:0] expected;
    logic [31:0] search_cycles;
    longint measured;
    longint wait_cycles;
    longint longest;
    int pass_cycles;
    int passes;
    bit found;
    reg_read_burst(REG_RESULT_PEAK, 6);
    for (int offset = 0; offset < 4; offset++) begin
      expected = search_expected(REG_RESULT_PEAK + 7'(offset), found);
      if (found)
        check_value($sformatf("search result register %02h", REG_RESULT_PEAK + 7'(offset)), spi_rx[offset], expected);
      else
        note_fail($sformatf("search.hex of %s has no value for register %02h", case_name, REG_RESULT_PEAK + 7'(offset)));
    end
    pass_cycles = int'(spi_rx[4][15:0]);
    search_cycles = spi_rx[5];
    if (print_figures) $display("FIGURE pass_cycles %0d", pass_cycles);
    check(pass_cycles >= 512 && pass_cycles <= 527, $sformatf("SEARCH_PASS_CYCLES %0d within 512 to 527", pass_cycles));
    measured = irq_rise_cycle - search_start_cycle;
    passes = (int'(shadow[REG_SEARCH_CONFIG][15:8]) + 1) * (int'(shadow[REG_SEARCH_CONFIG][3:0]) + 1)
             * ((1024 + CORRELATORS - 1) / CORRELATORS);
    wait_cycles = freeze_sample_cycle > search_start_cycle ? freeze_sample_cycle - search_start_cycle : 0;
    longest = longint'(passes) * pass_cycles + wait_cycles + longint'(shadow[REG_SEARCH_CODE][26:16]) + 200;
    check(longint'(search_cycles) >= longint'(passes) * 512 && longint'(search_cycles) <= longest,
          $sformatf("SEARCH_CYCLES %0d for %0d passes, after %0d cycles waiting for the ring; at most %0d",
                    search_cycles, passes, wait_cycles, longest));
    if (timed)
      check(longint'(search_cycles) <= measured && measured - longint'(search_cycles) <= 48,
            $sformatf("SEARCH_CYCLES %0d against %0d cycles from the start command to irq", search_cycles, measured));
    else
      $display("note  SEARCH_CYCLES %0d not timed: its interrupt was shared with a frame", search_cycles);
    search_running = 1'b0;
    search_checked = 1'b1;
  endtask

  // While the search holds the ring, FREEZE_COUNT must be the model's
  task automatic check_frozen_ring();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] expected;
    bit found;
    reg_read(REG_STATUS, status);
    if ((status & STATUS_FROZEN) == 0) begin
      if (newest_sample() > 8191 + 400 || !search_running) begin
        note_fail($sformatf("ring not frozen at sample %0d", newest_sample()));
        freeze_checked = 1'b1;
      end
      wait_sample_clocks(16);
      return;
    end
    check((status & STATUS_SEARCH_BUSY) != 0 || !search_running, "STATUS.search_busy while the search holds the ring");
    reg_read(REG_FREEZE_COUNT, count);
    expected = search_expected(REG_FREEZE_COUNT, found);
    check(found, $sformatf("search.hex of %s gives FREEZE_COUNT", case_name));
    check_value("FREEZE_COUNT of the ring the search reads", count, expected);
    freeze_checked = 1'b1;
  endtask

  // Before the ring holds 8,192 samples the search must wait with the ring unfrozen
  task automatic check_ring_filling();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    check((status & STATUS_FROZEN) == 0 && (status & STATUS_SEARCH_BUSY) != 0,
          $sformatf("STATUS %02h at sample %0d: search busy, ring not yet frozen", status[7:0], spi_number_at_command));
    filling_checked = 1'b1;
  endtask

  // Beam changes. A change at a model sample sets IRQ_STATUS.beam_change once that sample has
  // reached the pins, and irq follows within BEAM_CHANGE_LAG samples.
  localparam int BEAM_CHANGE_LAG = 24;
  int beam_changes_seen = 0;

  function automatic int change_sample(int index);
    return int'(beam_changes[index][35:4]);
  endfunction

  // STATUS.beam_valid, then STATUS.selected_beam. The beam number is not compared while no
  // beam is selected, since the specification leaves it open then.
  function automatic bit same_beam(logic [31:0] status, logic [3:0] expected);
    return status[3] == expected[3] && (!expected[3] || status[6:4] == expected[2:0]);
  endfunction

  task automatic check_beam_change(bit timed);
    logic [31:0] status;
    int first;
    int latest;
    reg_read(REG_STATUS, status);
    first = beam_changes_seen;
    while (beam_changes_seen < change_count && change_sample(beam_changes_seen) <= spi_number_at_command)
      beam_changes_seen++;
    if (beam_changes_seen == first) begin
      note_fail($sformatf("IRQ_STATUS.beam_change at sample %0d, with no change of beam in the model since change %0d",
                          spi_number_at_command, first));
      return;
    end
    latest = beam_changes_seen - 1;
    check(same_beam(status, beam_changes[latest][3:0]),
          $sformatf("STATUS %04h after beam_change: the model selects %h at sample %0d", status[15:0],
                    beam_changes[latest][3:0], change_sample(latest)));
    if (timed)
      check(irq_rise_sample >= change_sample(latest) && irq_rise_sample <= change_sample(latest) + BEAM_CHANGE_LAG,
            $sformatf("irq for beam_change rises at sample %0d, the model's change is at sample %0d",
                      irq_rise_sample, change_sample(latest)));
  endtask

  // The model's first selection has set beam_change by now. It is cleared, so that whatever
  // the run does next shows on its own.
  task automatic clear_beam_change(string when);
    logic [31:0] value;
    reg_read(REG_IRQ_STATUS, value);
    check(change_count > 0 && change_sample(0) + BEAM_CHANGE_LAG < spi_number_at_command && value[3],
          $sformatf("IRQ_STATUS %0h %s, beam_change set by the model's selection at sample %0d", value,
                    when, change_sample(0)));
    reg_write(REG_IRQ_STATUS, IRQ_BEAM_CHANGE);
    reg_read(REG_IRQ_STATUS, value);
    check(value[3] == 1'b0, $sformatf("IRQ_STATUS %0h after a write of 1 to beam_change", value));
  endtask

  // Interrupts
  int irq_rises_seen = 0;

  task automatic service_interrupts();
    logic [31:0] status;
    logic [31:0] clear;
    bit single_rise;
    single_rise = irq_rises == irq_rises_seen + 1;
    irq_rises_seen = irq_rises;
    reg_read(REG_IRQ_STATUS, status);
    clear = 32'h0;
    check_quietly((status & shadow[REG_IRQ_ENABLE]) != 0, $sformatf("irq high with IRQ_STATUS %0h", status));
    if ((status & IRQ_FRAME_OVERRUN) != 0) begin
      note_fail("frame_overrun while the host keeps up");
      clear |= IRQ_FRAME_OVERRUN;
    end
    if ((status & shadow[REG_IRQ_ENABLE] & IRQ_BEAM_CHANGE) != 0) begin
      check_beam_change(single_rise && status == IRQ_BEAM_CHANGE);
      clear |= IRQ_BEAM_CHANGE;
    end
    if ((status & IRQ_SEARCH_DONE) != 0) begin
      if (search_running)
        check_search_results(single_rise && (status & IRQ_FRAME_READY) == 0);
      else
        note_fail("search_done without a running search");
      clear |= IRQ_SEARCH_DONE;
    end
    if ((status & IRQ_FRAME_READY) != 0) begin
      read_host_frame();
      clear |= IRQ_FRAME_READY;
    end
    if (clear != 0) reg_write(REG_IRQ_STATUS, clear);
    if ((status & IRQ_FRAME_READY) != 0 && !keep_frame) release_frame();
    irq_settle_edge = number_edges + 6;
  endtask

  function automatic bit irq_due();
    return irq && number_edges >= irq_settle_edge;
  endfunction

  // Channel registers against dumps.hex. A read counts only when LIVE_COUNT before and after it lies
  // between the dump plus its settling time and the channel's next dump.
  int channel_checks = 0;
  int channel_misses = 0;
  int channel_next_check = 0;
  int channel_check_index = 0;

  function automatic logic [31:0] dump_field(int record, int offset);
    case (offset)
      CH_PROMPT: return dumps[record][127:96];
      CH_STATUS: return dumps[record][95:64];
      CH_CARRIER_NOW: return dumps[record][63:32];
      default: return dumps[record][31:0];
    endcase
  endfunction

  task automatic check_channel_register(int channel, int offset);
    int record;
    int dump_sample;
    int next_sample;
    int start;
    int live_before;
    int live_after;
    logic [31:0] value;
    bit found;
    found = 1'b0;
    for (int position = 0; position + 1 < channel_dump_count[channel]; position++) begin
      record = channel_dumps[channel][position];
      dump_sample = int'(dumps[record][159:128]);
      next_sample = int'(dumps[channel_dumps[channel][position + 1]][159:128]);
      start = dump_sample + BRACKET_TARGET + live_offset - 6;
      if (next_sample - dump_sample >= 128 && start > newest_sample() + 2) begin
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      channel_misses++;
      return;
    end
    while (newest_sample() < start) begin
      if (irq_due()) return;
      @(posedge smp_clk);
    end
    read_live(live_before);
    if (live_before < dump_sample + DUMP_SETTLE_SAMPLES || live_before + 82 > next_sample) begin
      channel_misses++;
      return;
    end
    reg_read(channel_register(channel, offset), value);
    read_live(live_after);
    if (live_after > next_sample) begin
      channel_misses++;
      return;
    end
    check_value($sformatf("channel %0d register +%0d after its dump at sample %0d", channel, offset, dump_sample),
                value, dump_field(record, offset));
    channel_checks++;
  endtask

  task automatic next_channel_check(int spacing);
    int channel;
    int offset;
    channel = channel_check_index % CHANNELS;
    offset = CH_STATUS + (channel_check_index / CHANNELS) % 4;
    check_channel_register(channel, offset);
    channel_check_index++;
    channel_next_check = newest_sample() + spacing;
  endtask

  // Bit sync by the specification's rule on the model's dumps, for a case with one enabled channel, which
  // is selected at its first dump. Gives the sample of the dump that finds the bit edge, or -1.
  function automatic int expected_lock_sample();
    int channel;
    int dumps_per_bit;
    int threshold;
    int counts [16];
    int record;
    logic sign;
    logic previous;
    channel = -1;
    for (int candidate = 0; candidate < CHANNELS; candidate++)
      if (shadow[channel_register(candidate, CH_CONTROL)][0]) begin
        if (channel >= 0) return -1;
        channel = candidate;
      end
    dumps_per_bit = int'(shadow[REG_FRAME_CONFIG][11:8]) + 1;
    threshold = int'(shadow[REG_BEAM_CONFIG][23:16]);
    if (threshold == 0) threshold = 1;
    if (channel < 0 || dumps_per_bit == 1) return -1;
    foreach (counts[position]) counts[position] = 0;
    previous = 1'b0;
    for (int index = 0; index < channel_dump_count[channel]; index++) begin
      record = channel_dumps[channel][index];
      sign = dumps[record][127];
      if (index > 0 && sign != previous) begin
        counts[index % dumps_per_bit]++;
        if (counts[index % dumps_per_bit] >= threshold) return int'(dumps[record][159:128]);
      end
      previous = sign;
    end
    return -1;
  endfunction

  // STATUS.bit_locked is low until the locking dump reaches the pins and high once it has settled
  bit lock_watch = 1'b0;
  int lock_sample = 0;
  int lock_spacing = 0;
  int lock_next_poll = 0;

  task automatic poll_bit_lock();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (spi_number_at_turnaround < lock_sample) begin
      check_quietly((status & STATUS_BIT_LOCKED) == 0,
                    $sformatf("STATUS.bit_locked high at sample %0d, before the lock at sample %0d",
                              spi_number_at_command, lock_sample));
    end else if (spi_number_at_command >= lock_sample + DUMP_SETTLE_SAMPLES) begin
      check((status & STATUS_BIT_LOCKED) != 0,
            $sformatf("STATUS %04h at sample %0d: bit sync locked at sample %0d", status[15:0],
                      spi_number_at_command, lock_sample));
      lock_watch = 1'b0;
    end
    lock_next_poll = newest_sample() + lock_spacing;
  endtask

  // Host loop. Interrupts come first, then whatever the run still wants. One process runs it for every caller.
  bit want_filling_check = 1'b0;
  bit host_busy = 1'b0;
  bit host_until_sample = 1'b0;
  int host_frames = 0;
  bit host_search = 1'b0;
  int host_channel_checks = 0;
  int host_spacing = 0;
  int host_last_sample = 0;

  always begin
    wait (host_busy);
    while (1) begin
      if (host_until_sample) begin
        if (irq_due())
          service_interrupts();
        else if (newest_sample() >= host_last_sample)
          break;
        else
          @(posedge smp_clk);
        continue;
      end
      if (frames_read >= host_frames && (!host_search || (search_checked && freeze_checked))
          && channel_checks >= host_channel_checks && !lock_watch)
        break;
      if (newest_sample() >= host_last_sample) begin
        note_fail($sformatf("by sample %0d: %0d of %0d frames, search %s, %0d of %0d channel checks%s",
                            host_last_sample, frames_read, host_frames, search_checked ? "checked" : "not checked",
                            channel_checks, host_channel_checks, lock_watch ? ", bit lock not seen" : ""));
        break;
      end
      if (irq_due())
        service_interrupts();
      else if (want_filling_check && !filling_checked && newest_sample() >= 7600 && newest_sample() < 8150)
        check_ring_filling();
      else if (host_search && search_running && !freeze_checked && newest_sample() >= 8191 + 40)
        check_frozen_ring();
      else if (lock_watch && newest_sample() >= lock_next_poll)
        poll_bit_lock();
      else if (channel_checks < host_channel_checks && newest_sample() >= channel_next_check)
        next_channel_check(host_spacing);
      else
        @(posedge smp_clk);
    end
    host_busy = 1'b0;
  end

  task automatic host_loop(int want_frames, bit want_search, int want_channel_checks, int spacing, int last_sample);
    host_until_sample = 1'b0;
    host_frames = want_frames;
    host_search = want_search;
    host_channel_checks = want_channel_checks;
    host_spacing = spacing;
    host_last_sample = last_sample;
    host_busy = 1'b1;
    wait (!host_busy);
  endtask

  // Serve interrupts until a given sample
  task automatic host_wait(int sample);
    host_until_sample = 1'b1;
    host_last_sample = sample;
    host_busy = 1'b1;
    wait (!host_busy);
  endtask

  task automatic check_latency();
    logic [31:0] latency;
    reg_read(REG_TRACK_LATENCY, latency);
    $display("FIGURE track_latency_cycles %0d", latency[3:0]);
    check(latency[3:0] >= 4'd6 && latency[3:0] <= 4'd12, $sformatf("TRACK_LATENCY %0d within 6 to 12", latency[3:0]));
  endtask

  task automatic check_registers_kept(string when);
    logic [31:0] value;
    int errors;
    errors = 0;
    for (int address = 1; address < 128; address++)
      if (shadow_valid[address]) begin
        reg_read(7'(address), value);
        if (value !== shadow[address]) begin
          $display("      register %02h = %08h, expected %08h", address, value, shadow[address]);
          errors++;
        end
      end
    check(errors == 0, $sformatf("RW registers keep their values %s", when));
  endtask

  // Every RW register and the result registers after rst_n, with later writes taken into account
  task automatic check_reset_values(string when);
    int errors;
    logic [6:0] address;
    logic [31:0] expected;
    errors = 0;
    for (int range = 0; range < 5 + CHANNELS; range++) begin
      logic [6:0] first;
      int words;
      case (range)
        0: begin first = REG_ID; words = 6; end
        1: begin first = REG_CODE_G1_TAPS; words = 4; end
        2: begin first = REG_SEARCH_CONFIG; words = 10; end
        3: begin first = REG_TRACK_DUMP; words = 3; end
        4: begin first = REG_FRAME_CONFIG; words = 5; end
        default: begin first = channel_register(range - 5, CH_CONTROL); words = 6; end
      endcase
      reg_read_burst(first, words);
      for (int offset = 0; offset < words; offset++) begin
        address = first + 7'(offset);
        expected = shadow_valid[address] ? shadow[address] : reset_value(address);
        if (spi_rx[offset] !== expected) begin
          $display("      register %02h = %08h, expected %08h", address, spi_rx[offset], expected);
          errors++;
        end
      end
    end
    check(errors == 0, $sformatf("registers hold their reset values %s", when));
  endtask

  function automatic logic [5:0] enabled_channels();
    logic [5:0] mask;
    for (int channel = 0; channel < CHANNELS; channel++)
      mask[channel] = shadow[channel_register(channel, CH_CONTROL)][0];
    return mask;
  endfunction

  // rst_n low for about two SCK periods from a given edge of the transfer under way
  int reset_pulse_edge = 0;

  always begin
    wait (reset_pulse_edge > 0 && spi_edges >= reset_pulse_edge);
    reset_pulse_edge = 0;
    #(5.0);
    rst_n = 1'b0;
    #(100.0);
    release_reset();
  end

  task automatic pulse_reset_at_edge(int edge_number);
    reset_pulse_edge = edge_number;
  endtask

  task automatic start_case(string name);
    load_case(name);
    deadline_ns = (sample_count + 30000) * SAMPLE_PERIOD_NS;
    reset_chip();
    configure_case();
    check_configured_in_time();
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE);
  endtask

  // Runs

  // Peak workload: search, six channels and frames together
  task automatic run_workload();
    start_case("workload");
    print_figures = 1'b1;
    start_search();
    split_frames = 1;
    resized_frames = 1;
    want_filling_check = 1'b1;
    host_loop(frame_count, 1'b1, 36, 800, sample_count - 100);
    check_latency();
    check(filling_checked, "STATUS read while the ring was filling");
    check(channel_checks >= 24, $sformatf("%0d channel register reads compared, %0d dumps passed over",
                                          channel_checks, channel_misses));
  endtask

  // Automatic beam changes between frames, each also served as a beam_change interrupt
  task automatic run_beams();
    start_case("beams");
    reg_write(REG_IRQ_ENABLE, IRQ_SEARCH_DONE | IRQ_FRAME_READY | IRQ_FRAME_OVERRUN | IRQ_BEAM_CHANGE);
    host_loop(frame_count, 1'b0, 12, 3000, sample_count - 100);
    check(change_count > 0 && newest_sample() > change_sample(change_count - 1) + BEAM_CHANGE_LAG
          && beam_changes_seen == change_count,
          $sformatf("%0d beam_change interrupts served for the model's %0d changes", beam_changes_seen, change_count));
  endtask

  // A forced beam change in the middle of a frame drops the partial frame
  task automatic run_force();
    logic [31:0] status;
    int force_sample;
    int forced;
    int first_frame_sample;
    int whole;
    start_case("short");
    host_loop(1, 1'b0, 6, 300, sample_count - 100);
    first_frame_sample = irq_rise_sample;
    forced = CHANNELS - 1;
    if (forced == last_frame_beam) forced = 0;
    host_wait(first_frame_sample + frame_samples() / 2);
    clear_beam_change("before the forced change");
    check(beam_changes[change_count - 1][3:0] != {1'b1, 3'(forced)},
          $sformatf("the model's selection %h differs from the forced beam %0d", beam_changes[change_count - 1][3:0], forced));
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE | CONTROL_BEAM_FORCE | 32'(forced << 5));
    force_sample = newest_sample();
    reg_read(REG_STATUS, status);
    check((status & STATUS_BEAM_VALID) != 0 && int'(status[6:4]) == forced,
          $sformatf("STATUS %04h selects the forced beam %0d", status[15:0], forced));
    reg_read(REG_IRQ_STATUS, status);
    check(status[3] == 1'b1, $sformatf("IRQ_STATUS %0h after the forced change: beam_change set", status));
    frames_expected = 1'b0;
    host_loop(2, 1'b0, 0, 0, sample_count - 100);

    // The first bit after the change may end soon after it, so one bit is given away
    whole = frame_samples() - bit_samples();
    check(last_frame_beam == forced, $sformatf("frame after the forced change comes from beam %0d", last_frame_beam));
    check(irq_rise_sample - force_sample >= whole,
          $sformatf("frame after the forced change completes %0d samples later, a whole frame takes at least %0d",
                    irq_rise_sample - force_sample, whole));
  endtask

  // rst_n during a search, tracking and an SPI write, then a transfer starting at once
  task automatic run_reset_rst();
    logic [31:0] value;
    logic [31:0] frame_config;
    int live;
    int first_frame_sample;
    int resize_sample;
    start_case("short");
    start_search();
    host_loop(1, 1'b0, 6, 300, sample_count - 100);
    first_frame_sample = irq_rise_sample;
    host_wait(9000);
    reg_read(REG_STATUS, value);
    check((value & STATUS_FROZEN) != 0 && (value & STATUS_SEARCH_BUSY) != 0 && value[13:8] == enabled_channels(),
          $sformatf("STATUS %04h before rst_n: ring frozen, search busy, channels running", value[15:0]));
    for (int word = 0; word < 3; word++) spi_tx[word] = 32'h1212_1212;
    quiet = 1'b1;
    pulse_reset_at_edge(20);
    spi_transfer({1'b0, REG_DOPPLER_START}, 3);
    reg_read(REG_ID, value);
    check_value("ID read right after the interrupted transfer", value, ID_VALUE);
    check_reset_values("after rst_n inside a write");
    reg_read(REG_STATUS, value);
    check_value("STATUS after rst_n", value, 32'h0);
    reg_read(REG_IRQ_STATUS, value);
    check_value("IRQ_STATUS after rst_n", value, 32'h0);
    check(irq === 1'b0 && frame_pulse === 1'b0, "irq and frame_pulse low after rst_n");
    read_live(live);

    // An access in the first core cycle after rst_n. spi_cs_n has not yet been high for
    // 50 ns since rst_n rose, so the port ignores the transfer; the next one is taken.
    reset_chip(core_period_ns);
    reg_write(REG_DOPPLER_STEP, 32'hA5C3_0F96);
    reg_read(REG_DOPPLER_STEP, value);
    check_value("DOPPLER_STEP write in the first cycle after rst_n is ignored", value, 32'h0);
    reg_write(REG_DOPPLER_STEP, 32'hA5C3_0F96);
    reg_read(REG_DOPPLER_STEP, value);
    check_value("DOPPLER_STEP written by the next transfer", value, 32'hA5C3_0F96);

    // The case again from sample 0
    quiet = 1'b0;
    configure_case();
    check_configured_in_time();
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE);

    // FRAME_CONFIG.words goes up 16 bits before frame 0 ends, and back once it has ended. The
    // frame keeps its one word, so it must end where it did before rst_n.
    frame_config = shadow[REG_FRAME_CONFIG];
    resize_sample = first_frame_sample - 16 * bit_samples();
    host_wait(resize_sample);
    reg_write(REG_FRAME_CONFIG, {frame_config[31:8], frame_config[7:0] + 8'd1});
    while (!irq && newest_sample() < first_frame_sample + 64) @(posedge smp_clk);
    if (irq)
      check(irq_rise_sample >= first_frame_sample - 8 && irq_rise_sample <= first_frame_sample + 8,
            $sformatf("frame_ready at sample %0d with FRAME_CONFIG.words raised at sample %0d, at sample %0d before rst_n",
                      irq_rise_sample, resize_sample, first_frame_sample));
    else
      note_fail($sformatf("no frame_ready by sample %0d with FRAME_CONFIG.words raised at sample %0d, frame 0 ended at sample %0d before rst_n",
                          newest_sample(), resize_sample, first_frame_sample));
    reg_write(REG_FRAME_CONFIG, frame_config);
    channel_next_check = 0;
    host_loop(1, 1'b0, 12, 200, sample_count - 100);
  endtask

  // CONTROL.capture_reset during a search after one frame, then with smp_clk stopped
  task automatic run_reset_capture();
    logic [31:0] status;
    logic [31:0] results [4];
    logic [31:0] value;
    int live;
    start_case("short");
    start_search();
    host_loop(1, 1'b0, 6, 300, sample_count - 100);
    host_wait(9500);
    reg_read(REG_STATUS, status);
    check((status & STATUS_FROZEN) != 0 && (status & STATUS_SEARCH_BUSY) != 0,
          $sformatf("STATUS %04h before capture_reset: ring frozen, search busy", status[15:0]));
    reg_read_burst(REG_RESULT_PEAK, 4);
    for (int offset = 0; offset < 4; offset++) results[offset] = spi_rx[offset];
    clear_beam_change("before capture_reset");

    quiet = 1'b1;
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE | CONTROL_CAPTURE_RESET);
    reg_read(REG_STATUS, value);
    check((value & (STATUS_FROZEN | STATUS_SEARCH_BUSY)) == 0 && value[13:8] == status[13:8],
          $sformatf("STATUS %04h in capture_reset: not frozen, search stopped, channels still running", value[15:0]));
    reg_read(REG_LIVE_COUNT, value);
    check_value("LIVE_COUNT in capture_reset", value, 32'h0);
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE);
    number_edges = 0;
    number_slack = 2;
    read_live(live);
    reg_read(REG_IRQ_STATUS, value);
    check_value("IRQ_STATUS after a search stopped by capture_reset", value, 32'h0);
    reg_read_burst(REG_RESULT_PEAK, 4);
    check(spi_rx[0] === results[0] && spi_rx[1] === results[1] && spi_rx[2] === results[2] && spi_rx[3] === results[3],
          "result registers as they were before capture_reset");
    wait_sample_clocks(40);
    read_live(live);
    quiet = 1'b0;
    check(irq === 1'b0, "irq stays low through capture_reset");
    search_running = 1'b0;
    frames_expected = 1'b0;

    // With the sample clock stopped the reset takes effect at once, and sample 0 is the third edge after restart
    @(negedge smp_clk);
    sample_clock_on = 1'b0;
    quiet = 1'b1;
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE | CONTROL_CAPTURE_RESET);
    reg_read(REG_STATUS, value);
    check((value & STATUS_FROZEN) == 0, "STATUS.frozen low in capture_reset with smp_clk stopped");
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE);
    reg_read(REG_LIVE_COUNT, value);
    check_value("LIVE_COUNT after capture_reset with smp_clk stopped", value, 32'h0);
    number_edges = 0;
    number_slack = 0;
    sample_clock_on = 1'b1;
    read_live(live);
    wait_sample_clocks(40);
    read_live(live);
    check(live > 40, $sformatf("LIVE_COUNT %0d counts from 0 after the sample clock restarts", live));
    quiet = 1'b0;

    // Sample numbers restart, so a freeze asked for at once ends at sample 8,191
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE | CONTROL_FREEZE);
    wait_for_freeze(8191, 0);
  endtask

  // The ring must stay unfrozen until it holds sample 'count' and then report that count
  task automatic wait_for_freeze(int count, int tolerance);
    logic [31:0] status;
    logic [31:0] value;
    bit early;
    early = 1'b0;
    while (1) begin
      host_wait(newest_sample());
      reg_read(REG_STATUS, status);
      if ((status & STATUS_FROZEN) != 0) break;
      if (spi_number_at_turnaround > count + tolerance + 64) begin
        note_fail($sformatf("ring not frozen by sample %0d", spi_number_at_turnaround));
        return;
      end
      if (spi_number_at_turnaround < count - 200) host_wait(spi_number_at_turnaround + 150);
    end
    early = spi_number_at_command + 1 < count;
    check(!early, $sformatf("STATUS.frozen rises at sample %0d, not before the ring holds sample %0d",
                            spi_number_at_command, count));
    reg_read(REG_FREEZE_COUNT, value);
    if (tolerance == 0)
      check_value("FREEZE_COUNT", value, 32'(count));
    else
      check(int'(value) >= count && int'(value) <= count + tolerance && value[1:0] == 2'b11,
            $sformatf("FREEZE_COUNT %0d within %0d to %0d, at a word boundary", value, count, count + tolerance));
  endtask

  // CONTROL.datapath_reset for over 2 us after one frame, with the host holding that frame
  task automatic run_reset_datapath();
    logic [31:0] status;
    logic [31:0] value;
    int live;
    int live_before;
    int number_before;
    realtime set_at;
    logic [5:0] enabled;
    start_case("short");
    start_search();
    keep_frame = 1'b1;
    host_loop(1, 1'b0, 6, 300, sample_count - 100);
    host_wait(9500);
    enabled = enabled_channels();
    reg_read(REG_STATUS, status);
    check((status & STATUS_HOST_FULL) != 0 && (status & STATUS_SEARCH_BUSY) != 0 && status[13:8] == enabled,
          $sformatf("STATUS %04h before datapath_reset: host owns a frame, search busy, channels running", status[15:0]));
    check((status & STATUS_BEAM_VALID) != 0, $sformatf("STATUS %04h before datapath_reset: a beam is selected", status[15:0]));
    clear_beam_change("before datapath_reset");

    quiet = 1'b1;
    read_live(live);
    live_before = live;
    number_before = spi_number_at_command;
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE | CONTROL_DATAPATH_RESET);
    set_at = $realtime;
    reg_read(REG_STATUS, value);
    check((value & ~STATUS_FROZEN) == 0, $sformatf("STATUS %04h in datapath_reset", value[15:0]));
    reg_read_burst(REG_RESULT_PEAK, 4);
    check(spi_rx[0] == 0 && spi_rx[1] == 0 && spi_rx[2] == 0 && spi_rx[3] == 0, "result registers read 0 in datapath_reset");
    reg_read(REG_FRAME_STATUS, value);
    check_value("FRAME_STATUS in datapath_reset", value, 32'h0);
    reg_read(REG_FRAME_DATA, value);
    check_value("FRAME_DATA in datapath_reset", value, 32'h0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_read_burst(channel_register(channel, CH_STATUS), 2);
      check(spi_rx[0] == 0 && spi_rx[1] == 0, $sformatf("channel %0d CH_STATUS and CH_PROMPT read 0 in datapath_reset", channel));
    end
    read_live(live);
    check(live - live_before >= spi_number_at_command - number_before - LIVE_LAG_MAX,
          $sformatf("LIVE_COUNT keeps counting in datapath_reset, %0d samples in %0d sample clocks",
                    live - live_before, spi_number_at_command - number_before));

    // The burst follows a non-zero read, so that a word shifted out before its own answer would show
    reg_read_burst(REG_FRAME_DATA, 3);
    check(spi_rx[0] == 0 && spi_rx[1] == 0 && spi_rx[2] == 0,
          $sformatf("FRAME_DATA burst in datapath_reset reads 0 (%08h %08h %08h)", spi_rx[0], spi_rx[1], spi_rx[2]));
    while ($realtime - set_at < 2000.0) #(100.0);
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE);
    reg_read(REG_STATUS, value);
    check(value[13:8] == enabled && (value & (STATUS_SEARCH_BUSY | STATUS_HOST_FULL)) == 0,
          $sformatf("STATUS %04h right after datapath_reset: channels re-armed and running", value[15:0]));
    reg_read(REG_IRQ_STATUS, value);
    check_value("IRQ_STATUS across datapath_reset", value, 32'h0);
    reg_read(channel_register(0, CH_STATUS), value);
    check(value[1:0] == 2'b01, $sformatf("channel 0 CH_STATUS %08h: running, no C/N0 yet", value));
    read_live(live);
    wait_sample_clocks(20);
    quiet = 1'b0;
    check(irq === 1'b0, "irq stays low through datapath_reset");
    search_running = 1'b0;
    keep_frame = 1'b0;
    frames_expected = 1'b0;
    check_registers_kept("across datapath_reset");
    host_wait(newest_sample() + 2 * int'(shadow[REG_TRACK_DUMP][15:0]));
    for (int channel = 0; channel < CHANNELS; channel++)
      if (enabled[channel]) begin
        reg_read(channel_register(channel, CH_STATUS), value);
        check(value[1:0] == 2'b11, $sformatf("channel %0d dumps again after datapath_reset (CH_STATUS %08h)", channel, value));
      end
    read_live(live);
  endtask

  // Transfers cut by spi_cs_n in mid-traffic, then frames read across a FRAME_CONFIG write and a held poll
  task automatic run_reset_cs();
    logic [31:0] value;
    int next_frame;
    start_case("short");
    host_wait(3500);
    reg_write(REG_DOPPLER_START, 32'h0BAD_F00D);
    reg_write(REG_DOPPLER_STEP, 32'h7E57_5EED);

    spi_tx[0] = 32'hDEAD_BEEF;
    spi_transfer({1'b0, REG_DOPPLER_START}, 1, 5);
    reg_read(REG_DOPPLER_START, value);
    check_value("DOPPLER_START after a write cut in its command byte", value, 32'h0BAD_F00D);
    spi_transfer({1'b0, REG_DOPPLER_START}, 1, 8 + 20);
    reg_read(REG_DOPPLER_START, value);
    check_value("DOPPLER_START after a write cut in mid-word", value, 32'h0BAD_F00D);
    spi_transfer({1'b0, REG_DOPPLER_START}, 1, 8 + 31, 1'b1);
    reg_read(REG_DOPPLER_START, value);
    check_value("DOPPLER_START after a write cut one bit short", value, 32'h0BAD_F00D);

    spi_tx[0] = 32'h1122_3344;
    spi_tx[1] = 32'h5566_7788;
    spi_transfer({1'b0, REG_DOPPLER_START}, 2, 8 + 32 + 16);
    note_write(REG_DOPPLER_START, 32'h1122_3344);
    reg_read_burst(REG_DOPPLER_START, 2);
    check(spi_rx[0] == 32'h1122_3344 && spi_rx[1] == 32'h7E57_5EED,
          $sformatf("burst cut in its second word writes only the first (%08h %08h)", spi_rx[0], spi_rx[1]));

    spi_transfer({1'b1, REG_DOPPLER_START}, 1, 16 + 10);
    reg_read(REG_DOPPLER_STEP, value);
    check_value("read after a read cut in mid-word returns its own data", value, 32'h7E57_5EED);
    spi_transfer({1'b1, REG_ID}, 1, 12);
    reg_read(REG_DOPPLER_START, value);
    check_value("read after a read cut in its turnaround returns its own data", value, 32'h1122_3344);
    check_registers_kept("after cut transfers");

    // The rest of the chip is undisturbed. Frame 0 is read across a FRAME_CONFIG.words write.
    resized_frames = 1;
    host_loop(1, 1'b0, 6, 300, sample_count - 100);

    // Frame 1 follows frame 0 directly in this case
    next_frame = irq_rise_sample + frame_samples();
    poll_across_swap(next_frame - 200, next_frame + 400);
    host_loop(2, 1'b0, 6, 300, sample_count - 100);
  endtask

  // Words that would be taken as writes wherever a port restarted its decoding
  localparam logic [31:0] DECOY = 32'h1212_1212;

  // SPI corner cases: early chip-select rise, odd and even counts, rst_n inside writes
  task automatic run_spi();
    logic [31:0] value;
    logic [31:0] pattern [10];
    int positions [6];
    load_case("short");
    deadline_ns = 2.0e6;
    reset_chip();
    for (int index = 0; index < 10; index++) pattern[index] = 32'h9E37_79B9 * (index + 1) ^ 32'h5A5A_0000;

    // Writes of one to four words, each ending at the earliest chip-select rise
    reg_write(REG_DOPPLER_START, pattern[0], 1'b1);
    spi_tx[0] = pattern[1];
    spi_tx[1] = pattern[2];
    reg_write_burst(channel_register(0, CH_START), 2, 1'b1);
    for (int word = 0; word < 3; word++) spi_tx[word] = pattern[3 + word];
    reg_write_burst(channel_register(1, CH_START), 3, 1'b1);
    for (int word = 0; word < 4; word++) spi_tx[word] = pattern[6 + word];
    reg_write_burst(channel_register(2, CH_START), 4, 1'b1);

    // Reads of alternating counts, each ending early, each returning its own words
    reg_read(REG_DOPPLER_START, value, 1'b1);
    check_value("one-word read after early-ended writes", value, pattern[0]);
    reg_read(REG_ID, value, 1'b1);
    check_value("ID read right after another early-ended read", value, ID_VALUE);
    reg_read_burst(channel_register(0, CH_START), 2, 1'b1);
    check(spi_rx[0] == pattern[1] && spi_rx[1] == pattern[2], "two-word read ending early");
    reg_read(REG_TRACK_DUMP, value, 1'b1);
    check_value("TRACK_DUMP read ending early", value, TRACK_DUMP_RESET);
    reg_read_burst(channel_register(1, CH_START), 3, 1'b1);
    check(spi_rx[0] == pattern[3] && spi_rx[1] == pattern[4] && spi_rx[2] == pattern[5], "three-word read ending early");
    reg_read_burst(channel_register(2, CH_START), 4, 1'b1);
    check(spi_rx[0] == pattern[6] && spi_rx[1] == pattern[7] && spi_rx[2] == pattern[8] && spi_rx[3] == 32'h0,
          "four-word read ending early, the last word from the read-only CH_STATUS");
    reg_read(channel_register(0, CH_CODE_RATE), value, 1'b1);
    check_value("register after a two-word write keeps its reset value", value, CODE_RATE_RESET);

    // A write and its read-back, both ending early, in turn on two registers
    for (int round = 0; round < 4; round++) begin
      logic [6:0] address;
      address = round[0] ? REG_SYNC_HEADER : REG_DOPPLER_STEP;
      reg_write(address, pattern[round] ^ 32'hFFFF_0000, 1'b1);
      reg_read(address, value, 1'b1);
      check_value($sformatf("register %02h read back at once", address), value, pattern[round] ^ 32'hFFFF_0000);
    end

    // Read-only, reserved and unlisted bits
    reg_write(REG_ID, 32'h0, 1'b1);
    reg_write(REG_CODE_LENGTH, 32'hFFFF_FFFF);
    reg_write(7'h30, 32'hFFFF_FFFF);
    reg_read(REG_ID, value);
    check_value("ID ignores writes", value, ID_VALUE);
    reg_read(REG_CODE_LENGTH, value);
    check_value("CODE_LENGTH reserved bits read 0", value, 32'h0000_07FF);
    reg_read(7'h30, value);
    check_value("unlisted address reads 0", value, 32'h0);
    reg_read(REG_COMMAND, value);
    check_value("COMMAND reads 0", value, 32'h0);
    check_registers_kept("after the early-ended transfers");

    // rst_n inside a write, at several byte positions
    positions = '{4, 12, 20, 28, 36, 44};
    foreach (positions[index]) begin
      for (int word = 0; word < 3; word++) spi_tx[word] = DECOY;
      reg_write(REG_SEARCH_CODE, 32'h0123_0456);
      pulse_reset_at_edge(positions[index]);
      spi_transfer({1'b0, REG_DOPPLER_START}, 3);
      check(rst_n === 1'b1, $sformatf("rst_n pulsed at edge %0d of a write", positions[index]));
      reg_write(REG_DOPPLER_STEP, pattern[index]);
      reg_read(REG_DOPPLER_STEP, value);
      check_value($sformatf("transfer after rst_n at edge %0d", positions[index]), value, pattern[index]);
      check_reset_values($sformatf("after rst_n at edge %0d", positions[index]));
    end
  endtask

  task automatic load_search_lines(string file);
    string path;
    path = {cases_dir, "/", case_name, "/", file};
    require_file(path);
    for (int line = 0; line < MAX_LINES; line++) search_lines[line] = {8'hFF, 32'h0};
    $readmemh(path, search_lines);
  endtask

  localparam int GROUPS = (1024 + CORRELATORS - 1) / CORRELATORS;

  // A search of two blocks whose SEARCH_CONFIG is rewritten to one block and two Doppler bins
  // in its last pass, then an ordinary search of one block on the same frozen capture
  task automatic check_search_after_rewrite();
    logic [31:0] status;
    logic [31:0] value;
    longint last_pass;
    longint lead;
    longint rewrite_cycle;
    longint expected_cycles;
    int start_chip;
    int search_samples;
    start_chip = int'(shadow[REG_SEARCH_CODE][26:16]);
    reg_write(REG_SEARCH_CONFIG, 32'h0000_0001);
    start_search();
    freeze_checked = 1'b1;

    // Interrupts are served until well before the last pass, then the write is timed to land
    // in its middle. The first read comes start_chip + CORRELATORS + 7 cycles after the start.
    last_pass = search_start_cycle + start_chip + CORRELATORS + 7 + 512 * (2 * GROUPS - 1);
    lead = longint'((SPI_SELECT_SETUP_NS + 39.0 * SPI_PERIOD_NS) / core_period_ns);
    host_wait(newest_sample() + int'(real'(last_pass - 12000 - core_cycles) * core_period_ns / SAMPLE_PERIOD_NS));
    while (core_cycles < last_pass + 256 - lead) @(posedge clk_core);
    reg_write(REG_SEARCH_CONFIG, 32'h0000_0100);
    rewrite_cycle = spi_word_cycle;
    check(rewrite_cycle >= last_pass + 64 && rewrite_cycle <= last_pass + 448,
          $sformatf("SEARCH_CONFIG rewritten %0d cycles into the last pass", rewrite_cycle - last_pass));

    // The search still ends. Its results mean nothing, so search_done is cleared here.
    expected_cycles = 512 * 2 * GROUPS + start_chip + 2 * CORRELATORS + 19;
    do reg_read(REG_STATUS, status);
    while ((status & STATUS_SEARCH_BUSY) != 0 && core_cycles < search_start_cycle + expected_cycles + 2000);
    check((status & STATUS_SEARCH_BUSY) == 0,
          $sformatf("search with SEARCH_CONFIG rewritten in its last pass ends by cycle %0d, %0d stated",
                    core_cycles - search_start_cycle, expected_cycles));
    reg_read(REG_IRQ_STATUS, value);
    check((value & IRQ_SEARCH_DONE) != 0, $sformatf("IRQ_STATUS %0h after the rewritten search: search_done set", value));
    reg_write(REG_IRQ_STATUS, IRQ_SEARCH_DONE);
    irq_rises_seen = irq_rises;
    search_running = 1'b0;

    // One block and one Doppler bin
    reg_write(REG_SEARCH_CONFIG, 32'h0);
    load_search_lines("search_one_block.hex");
    start_search();
    freeze_checked = 1'b1;
    expected_cycles = 512 * GROUPS + start_chip + 2 * CORRELATORS + 19;
    search_samples = int'(real'(expected_cycles) * core_period_ns / SAMPLE_PERIOD_NS);
    host_loop(0, 1'b1, 0, 0, newest_sample() + search_samples + 100);
    check(search_checked, $sformatf("search_done within %0d samples of the start after the rewritten search", search_samples + 100));
    reg_read(REG_SEARCH_CYCLES, value);
    check(value == 32'(expected_cycles),
          $sformatf("SEARCH_CYCLES %0d after the rewritten search, %0d stated for one block", value, expected_cycles));
    load_search_lines("search.hex");
  endtask

  // Freeze and search start in one transfer, a search rewritten in its last pass and one after it,
  // then unfreeze and freeze again within 0.5 ms
  task automatic run_freeze();
    logic [31:0] value;
    int unfreeze_sample;
    bit found;
    start_case("short");

    // The write must end shortly before sample 8,191, so a pending frame waits for it
    wait_sample(8100 - 70);
    spi_tx[0] = CONTROL_FRAME_ENABLE | CONTROL_FREEZE;
    spi_tx[1] = COMMAND_SEARCH_START;
    reg_write_burst(REG_CONTROL, 2);
    search_start_cycle = spi_word_cycle;
    search_running = 1'b1;
    host_loop(2, 1'b1, 0, 0, sample_count - 100);
    reg_read(REG_STATUS, value);
    check((value & (STATUS_FROZEN | STATUS_SEARCH_BUSY)) == STATUS_FROZEN,
          $sformatf("STATUS %04h after the search: CONTROL.freeze still holds the ring", value[15:0]));
    reg_read(REG_FREEZE_COUNT, value);
    check_value("FREEZE_COUNT after the search", value, search_expected(REG_FREEZE_COUNT, found));
    check_search_after_rewrite();

    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE);
    unfreeze_sample = newest_sample();
    host_wait(unfreeze_sample + 30);
    reg_read(REG_STATUS, value);
    check((value & STATUS_FROZEN) == 0, "STATUS.frozen falls when the freeze is dropped");
    host_wait(unfreeze_sample + 800);
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE | CONTROL_FREEZE);
    wait_for_freeze(unfreeze_sample + 8191, 16);
    reg_read(REG_FREEZE_COUNT, value);
    check(int'(value) - int'(search_expected(REG_FREEZE_COUNT, found)) >= 8192,
          $sformatf("FREEZE_COUNT moves from %0d to %0d", search_expected(REG_FREEZE_COUNT, found), value));
  endtask

  // A beam at long dumps with its bit edges on the last dump position, then a tone that fills the ring. The
  // freeze comes late, so that the first block runs from bank 2 into bank 3, and FREEZE_COUNT in search.hex
  // is where it should land. The tone repeats with every word, so any freeze within the window gives the
  // same result. CONTROL.freeze keeps the capture for a second search with the same settings.
  localparam int FREEZE_WINDOW = 32;
  localparam int BANK_WORDS = 512;
  localparam int BLOCK_WORDS = 128;

  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] count;
    int nominal;
    int oldest_word;
    bit found;
    start_case("ring");
    nominal = int'(search_expected(REG_FREEZE_COUNT, found));
    check(found, $sformatf("search.hex of %s gives FREEZE_COUNT", case_name));
    lock_sample = expected_lock_sample();
    check(lock_sample > 0, $sformatf("dumps of %s lock bit sync at sample %0d", case_name, lock_sample));

    // Tracking and bit sync while the ring fills
    lock_spacing = 256;
    lock_next_poll = 0;
    lock_watch = 1'b1;
    host_loop(0, 1'b0, 8, 40, nominal - 100);

    // Freeze and start in one write, with the ring long full
    host_wait(nominal - 40);
    spi_tx[0] = CONTROL_FRAME_ENABLE | CONTROL_FREEZE;
    spi_tx[1] = COMMAND_SEARCH_START;
    reg_write_burst(REG_CONTROL, 2);
    search_start_cycle = spi_word_cycle;
    search_running = 1'b1;
    search_checked = 1'b0;
    wait_sample_clocks(8);
    reg_read(REG_STATUS, value);
    check((value & (STATUS_FROZEN | STATUS_SEARCH_BUSY)) == (STATUS_FROZEN | STATUS_SEARCH_BUSY),
          $sformatf("STATUS %04h after the late freeze: ring frozen, search busy", value[15:0]));
    reg_read(REG_FREEZE_COUNT, count);
    check(int'(count) >= nominal - FREEZE_WINDOW && int'(count) <= nominal + FREEZE_WINDOW && count[1:0] == 2'b11,
          $sformatf("FREEZE_COUNT %0d within %0d of %0d, at a word boundary", count, FREEZE_WINDOW, nominal));
    oldest_word = (int'(count) - 8191) / 4 % (4 * BANK_WORDS);
    check(oldest_word < 3 * BANK_WORDS && oldest_word + BLOCK_WORDS > 3 * BANK_WORDS,
          $sformatf("oldest word at ring address %0d, so the first block reads banks 2 and 3", oldest_word));
    freeze_checked = 1'b1;
    host_loop(0, 1'b1, 0, 0, nominal + 12000);

    // The same capture again
    start_search();
    freeze_checked = 1'b1;
    host_loop(0, 1'b1, 0, 0, nominal + 24000);
    reg_read(REG_FREEZE_COUNT, value);
    check_value("FREEZE_COUNT after two searches of one capture", value, count);
  endtask

  // Beam change interrupt: the model's steps on the short case. Each step is a host action at
  // its sample, then a burst read of STATUS, IRQ_STATUS and IRQ_ENABLE and a look at irq at its
  // check sample, all compared with the model.
  localparam int MAX_STEPS = 64;
  localparam int STEP_SLACK = 4;
  localparam int STEP_CONTROL = 1;
  localparam int STEP_IRQ_STATUS = 2;
  localparam int STEP_IRQ_ENABLE = 3;
  localparam int STEP_STOP_CHANNEL = 4;
  localparam int STEP_MBIST_ENTRY = 5;
  localparam int STEP_MBIST_EXIT = 6;

  logic [119:0] beam_steps [MAX_STEPS];

  task automatic wait_step_sample(int index, int sample, string what);
    wait_sample(sample);
    check_quietly(newest_sample() <= sample + STEP_SLACK,
                  $sformatf("beam step %0d %s at sample %0d, due at %0d", index, what, newest_sample(), sample));
  endtask

  task automatic take_beam_step(int index);
    int action;
    int sample;
    logic [31:0] argument;
    int check_at;
    logic [6:0] address;
    logic [3:0] beam;
    logic [3:0] status;
    logic [3:0] enable;
    logic irq_expected;
    {action, sample, argument, check_at} = {24'd0, beam_steps[index][119:16]};
    {beam, status, enable, irq_expected} = {beam_steps[index][15:4], beam_steps[index][0]};

    wait_step_sample(index, sample, "starts");
    case (action)
      STEP_CONTROL: reg_write(REG_CONTROL, argument);
      STEP_IRQ_STATUS: reg_write(REG_IRQ_STATUS, argument);
      STEP_IRQ_ENABLE: reg_write(REG_IRQ_ENABLE, argument);
      STEP_STOP_CHANNEL: begin
        address = channel_register(int'(argument), CH_CONTROL);
        reg_write(address, shadow[address] & ~32'h1);
      end
      STEP_MBIST_ENTRY: begin
        quiet = 1'b1;
        mbist_en = 1'b1;
      end
      STEP_MBIST_EXIT: begin
        check(mbist_done === 1'b1 && mbist_fail === 1'b0, "MBIST passed with a beam selected before it");
        mbist_en = 1'b0;
      end
      default: ;
    endcase

    wait_step_sample(index, check_at, "reads");
    reg_read_burst(REG_STATUS, 3);
    check(same_beam(spi_rx[0], beam) && spi_rx[1] == 32'(status) && spi_rx[2] == 32'(enable) && irq === irq_expected,
          $sformatf("beam step %0d at sample %0d: STATUS %04h, IRQ_STATUS %0h, IRQ_ENABLE %0h, irq %b; the model has beam %h, %0h, %0h, %b",
                    index, check_at, spi_rx[0][15:0], spi_rx[1], spi_rx[2], irq, beam, status, enable, irq_expected));
  endtask

  task automatic run_beam_change();
    int steps;
    start_case("short");
    require_file({cases_dir, "/short/beam_steps.hex"});
    foreach (beam_steps[index]) beam_steps[index] = '1;
    $readmemh({cases_dir, "/short/beam_steps.hex"}, beam_steps);
    steps = 0;
    while (steps < MAX_STEPS && beam_steps[steps] !== '1) steps++;
    check(steps > 0, $sformatf("%0d beam steps in the short case", steps));
    for (int index = 0; index < steps; index++) take_beam_step(index);
    quiet = 1'b0;
  endtask

  // MBIST with the sample clock running, then normal use after rst_n
  task automatic run_mbist();
    logic [31:0] value;
    load_case("short");
    deadline_ns = 3.0e6;
    reset_chip();
    wait_sample_clocks(8);
    check(mbist_done === 1'b0 && mbist_fail === 1'b0, "mbist_done and mbist_fail low before MBIST");
    quiet = 1'b1;
    mbist_en = 1'b1;
    for (int waited = 0; waited < 2000 && mbist_done !== 1'b1; waited++) #(1000.0);
    check(mbist_done === 1'b1, $sformatf("mbist_done rises %0.1f us after mbist_en", $realtime / 1000.0));
    check(mbist_fail === 1'b0, "mbist_fail low");
    wait_sample_clocks(20);
    check(mbist_done === 1'b1 && mbist_fail === 1'b0, "mbist_done and mbist_fail hold while mbist_en is high");
    mbist_en = 1'b0;
    #(200.0);
    check(mbist_done === 1'b0, "mbist_done falls with mbist_en");
    quiet = 1'b0;
    reset_chip();
    reg_read(REG_ID, value);
    check_value("ID after MBIST and rst_n", value, ID_VALUE);
    reg_write(REG_DOPPLER_START, 32'h1357_9BDF);
    reg_read(REG_DOPPLER_START, value);
    check_value("DOPPLER_START written after MBIST", value, 32'h1357_9BDF);
    configure_case();
    reg_write(REG_CONTROL, CONTROL_FRAME_ENABLE);
    host_loop(0, 1'b0, 6, 200, sample_count - 100);
  endtask

  task automatic finish_run();
    if (failures == 0 && checks > 0) begin
      $display("%0d checks passed, %0d repeated checks held", checks, quiet_checks);
      $display("BENCH PASS");
    end else begin
      $display("%0d of %0d checks failed", failures, checks);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    while ($realtime < deadline_ns) #(1000.0);
    note_fail($sformatf("watchdog: run still going at %0.1f us", $realtime / 1000.0));
    finish_run();
  end

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    reset_shadow();
    $display("test  %s", test);
    case (test)
      "workload": run_workload();
      "beams": run_beams();
      "force": run_force();
      "reset_rst": run_reset_rst();
      "reset_capture": run_reset_capture();
      "reset_datapath": run_reset_datapath();
      "reset_cs": run_reset_cs();
      "spi": run_spi();
      "freeze": run_freeze();
      "ring": run_ring();
      "mbist": run_mbist();
      "beam_change": run_beam_change();
      default: note_fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
