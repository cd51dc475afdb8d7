// Unit testbench of host_interface, driving the SPI pins at 20 MHz
`timescale 1ns / 1ps

module host_tb;
  import linden_pkg::*;

  localparam real CORE_PERIOD   = 8.333;
  localparam real SAMPLE_PERIOD = 61.27;
  localparam real SPI_PERIOD    = 50.0;

  localparam logic [6:0] FRAME_DATA = 7'h2C;

  // Pins and clocks
  logic        clk_core = 1'b0;
  logic        clk_sample = 1'b0;
  logic        spi_sck = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        spi_miso_enable;
  logic        irq;
  logic        frame_pulse;
  logic        rst_core_n;
  logic        rst_spi_n;
  logic        rst_sample_por_n;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(SAMPLE_PERIOD / 2.0) clk_sample = !clk_sample;

  reset_sync u_core_reset (.clk(clk_core), .rst_n(rst_n), .rst_sync_n(rst_core_n));
  reset_sync u_spi_reset (.clk(spi_sck), .rst_n(rst_n), .rst_sync_n(rst_spi_n));
  reset_sync u_sample_reset (.clk(clk_sample), .rst_n(rst_n), .rst_sync_n(rst_sample_por_n));

  // Stand-ins for the other units
  logic            freeze;
  logic            datapath_reset;
  logic            capture_reset;
  logic            frozen = 1'b0;
  logic [31:0]     frozen_count = '0;
  logic [31:0]     live_count = '0;
  code_config_t    code_config;
  search_config_t  search_config;
  logic            search_start;
  logic            search_abort;
  search_status_t  search_status = '0;
  logic            search_done = 1'b0;
  track_config_t   track_config;
  track_status_t   track_status = '0;
  frame_config_t   frame_config;
  frame_status_t   frame_status;
  logic            frame_ready = 1'b0;
  logic            frame_overrun = 1'b0;
  logic            beam_restart = 1'b0;
  logic            frame_release;
  logic            frame_read_request;
  logic [31:0]     frame_read_data = '0;
  logic            frame_read_valid = 1'b0;
  logic            frame_word_consumed;
  frame_status_t   frame_status_random = '0;

  host_interface dut (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_spi             (spi_sck),
    .rst_spi_n           (rst_spi_n),
    .clk_sample          (clk_sample),
    .rst_sample_por_n    (rst_sample_por_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .spi_miso_enable     (spi_miso_enable),
    .irq                 (irq),
    .frame_pulse         (frame_pulse),
    .freeze              (freeze),
    .datapath_reset      (datapath_reset),
    .capture_reset       (capture_reset),
    .frozen              (frozen),
    .frozen_count        (frozen_count),
    .live_count          (live_count),
    .code_config         (code_config),
    .search_config       (search_config),
    .search_start        (search_start),
    .search_abort        (search_abort),
    .search_status       (search_status),
    .search_done         (search_done),
    .track_config        (track_config),
    .track_status        (track_status),
    .frame_config        (frame_config),
    .frame_status        (frame_status),
    .frame_ready         (frame_ready),
    .frame_overrun       (frame_overrun),
    .beam_restart        (beam_restart),
    .frame_release       (frame_release),
    .frame_read_request  (frame_read_request),
    .frame_read_data     (frame_read_data),
    .frame_read_valid    (frame_read_valid),
    .frame_word_consumed (frame_word_consumed)
  );

  // Frame read port stand-in: the host's bank, a pointer moved only by consumed words
  logic [31:0] frame_words [256];
  int          frame_length = 0;
  int          frame_pointer = 0;
  logic        frame_full = 1'b0;
  logic [3:0]  read_delay = '0;
  logic [31:0] read_word = '0;
  int          consumed_count = 0;
  logic        frame_silent = 1'b0;

  always @(posedge clk_core) begin
    frame_read_valid <= 1'b0;
    read_delay       <= {read_delay[2:0], frame_read_request};
    if (frame_read_request) begin
      read_word <= (frame_full && frame_pointer < frame_length) ? frame_words[frame_pointer] : 32'd0;
    end
    if (read_delay[3] && !frame_silent) begin
      frame_read_valid <= 1'b1;
      frame_read_data  <= read_word;
    end
    if (frame_word_consumed) begin
      consumed_count++;
      if (frame_full && frame_pointer < frame_length) begin
        frame_pointer++;
      end
    end
    if (frame_release) begin
      frame_pointer = 0;
    end
  end

  always_comb begin
    frame_status              = frame_status_random;
    frame_status.host_full    = frame_full;
    frame_status.host_pointer = 9'(frame_pointer);
  end

  // Bookkeeping
  int errors = 0;
  int checks = 0;
  int access_count = 0;
  int start_count = 0;
  int abort_count = 0;
  int release_count = 0;
  int frame_pulse_count = 0;
  int frame_pulse_width = 0;

  always @(posedge clk_core) begin
    if (dut.u_register_access.access_valid) access_count++;
    if (search_start) start_count++;
    if (search_abort) abort_count++;
    if (frame_release) release_count++;
  end

  always @(posedge clk_sample) begin
    if (frame_pulse) begin
      frame_pulse_count++;
      frame_pulse_width++;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("ERROR %s: read %08h, expected %08h at %0t", what, seen, expected, $time);
    end
  endtask

  // MISO is driven exactly while chip select is low
  always @(spi_cs_n or spi_miso_enable) begin
    #0.1;
    if (spi_miso_enable !== !spi_cs_n) begin
      errors++;
      $display("ERROR spi_miso_enable %b with spi_cs_n %b", spi_miso_enable, spi_cs_n);
    end
  end

  // SPI master. Bits go out MSB first, MOSI changes 10 ns after each rising edge, and MISO is
  // taken just before each rising edge. rst_n can be pulsed low around one bit.
  bit spi_out [$];
  bit spi_in [$];

  real last_chip_select_delay = 1.0;

  task automatic spi_transfer(input real cs_rise_delay = 1.0, input int reset_bit = -1);
    int last = spi_out.size() - 1;
    spi_in.delete();
    last_chip_select_delay = cs_rise_delay;
    spi_mosi = spi_out[0];
    spi_cs_n = 1'b0;
    #25;
    for (int i = 0; i <= last; i++) begin
      spi_in.push_back(spi_miso);
      spi_sck = 1'b1;
      if (i == last) begin
        #(cs_rise_delay);
        spi_cs_n = 1'b1;
        #(25.0 - cs_rise_delay);
        spi_sck = 1'b0;
      end else begin
        #10;
        if (i == reset_bit) rst_n = 1'b0;
        if (i == reset_bit + 1) rst_n = 1'b1;
        spi_mosi = spi_out[i + 1];
        #15;
        spi_sck = 1'b0;
        #25;
      end
    end
    rst_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  task automatic push_byte(input logic [7:0] value);
    for (int b = 7; b >= 0; b--) spi_out.push_back(value[b]);
  endtask

  task automatic push_word(input logic [31:0] value);
    for (int b = 31; b >= 0; b--) spi_out.push_back(value[b]);
  endtask

  function automatic logic [31:0] pulled_word(input int first_bit);
    logic [31:0] value;
    for (int b = 0; b < 32; b++) value[31 - b] = spi_in[first_bit + b];
    return value;
  endfunction

  // Chip select stays high for the gap, counted from its rise
  task automatic spi_gap(input real gap = 50.0);
    #(gap - 25.0 + last_chip_select_delay);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] words [$],
                           input real cs_rise_delay = 1.0, input real gap = 50.0);
    spi_out.delete();
    push_byte({1'b0, address});
    foreach (words[w]) push_word(words[w]);
    spi_transfer(cs_rise_delay);
    spi_gap(gap);
  endtask

  task automatic spi_read(input logic [6:0] address, input int count, output logic [31:0] words [$],
                          input real cs_rise_delay = 1.0, input real gap = 50.0);
    spi_out.delete();
    push_byte({1'b1, address});
    push_byte(8'h00);
    for (int w = 0; w < count; w++) push_word(32'h0000_0000);
    spi_transfer(cs_rise_delay);
    words.delete();
    for (int b = 0; b < 16; b++) begin
      checks++;
      if (spi_in[b] !== 1'b0) begin
        errors++;
        $display("ERROR MISO not 0 in command or turnaround bit %0d", b);
      end
    end
    for (int w = 0; w < count; w++) words.push_back(pulled_word(16 + 32 * w));
    spi_gap(gap);
  endtask

  task automatic write_one(input logic [6:0] address, input logic [31:0] value);
    logic [31:0] words [$];
    words.push_back(value);
    spi_write(address, words);
  endtask

  task automatic read_one(input logic [6:0] address, output logic [31:0] value);
    logic [31:0] words [$];
    spi_read(address, 1, words);
    value = words[0];
  endtask

  // Register model
  function automatic logic [31:0] writable_mask(input logic [6:0] address);
    if (address >= 7'h40 && address < 7'h70) begin
      case (address[2:0])
        3'd0: return 32'h07FF_0007;
        3'd1, 3'd2, 3'd3: return 32'hFFFF_FFFF;
        default: return 32'h0;
      endcase
    end
    case (address)
      7'h01: return 32'h0000_00FF;
      7'h05: return 32'h0000_000F;
      7'h08, 7'h09, 7'h0A, 7'h0B: return 32'h0000_07FF;
      7'h10: return 32'h0000_FF0F;
      7'h11: return 32'h07FF_07FF;
      7'h12, 7'h13: return 32'hFFFF_FFFF;
      7'h20: return 32'h0000_FFFF;
      7'h21: return 32'h1F1F_1F1F;
      7'h22: return 32'h0000_000F;
      7'h28: return 32'h001F_0FFF;
      7'h29: return 32'hFFFF_FFFF;
      7'h2A: return 32'h00FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  logic [31:0] model [128];

  function automatic void model_reset();
    for (int a = 0; a < 128; a++) model[a] = '0;
    model[7'h20] = 32'd1024;
    for (int c = 0; c < 6; c++) model[7'h43 + 8 * c] = 32'h4000_0000;
  endfunction

  // Read-only values from the stand-ins
  function automatic logic [31:0] read_only_value(input logic [6:0] address);
    logic [31:0] value = '0;
    if (address >= 7'h40 && address < 7'h70) begin
      int c = int'(address[5:3]);
      case (address[2:0])
        3'd4: value = {track_status.channel[c].cn0, 14'd0, track_status.channel[c].cn0_valid,
                       track_status.channel[c].running};
        3'd5: value = {track_status.channel[c].prompt_i, track_status.channel[c].prompt_q};
        3'd6: value = track_status.channel[c].carrier_now;
        3'd7: value = track_status.channel[c].code_now;
        default: value = '0;
      endcase
      return value;
    end
    case (address)
      7'h00: value = 32'h4C52_4242;
      7'h03: begin
        for (int c = 0; c < 6; c++) value[8 + c] = track_status.channel[c].running;
        value[7:0] = {frame_status.bit_locked, frame_status.selected_beam, frame_status.beam_valid,
                      frame_status.host_full, search_status.busy, frozen};
      end
      7'h04: value = '0;
      7'h06: value = frozen ? frozen_count : 32'd0;
      7'h07: value = live_count;
      7'h14: value = search_status.peak;
      7'h15: value = {8'd0, search_status.peak_doppler, 6'd0, search_status.peak_bin};
      7'h16: value = search_status.second;
      7'h17: value = search_status.sum;
      7'h18: value = {16'd0, search_status.pass_cycles};
      7'h19: value = search_status.search_cycles;
      7'h23: value = {28'd0, track_status.latency_max};
      7'h2B: value = {8'd0, frame_status.overruns, 3'd0, frame_status.host_inverted,
                      frame_status.host_beam, frame_status.host_pointer};
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] expected_value(input logic [6:0] address);
    if (writable_mask(address) != 0) return model[address];
    return read_only_value(address);
  endfunction

  task automatic randomize_status();
    search_status       = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    track_status        = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                           $urandom};
    frame_status_random = {$urandom, $urandom};
    frozen_count        = $urandom;
    live_count          = $urandom;
  endtask

  // The settings seen by the units follow the register model
  task automatic check_settings();
    check("freeze", 32'(freeze), 32'(model[1][0]));
    check("datapath_reset", 32'(datapath_reset), 32'(model[1][1]));
    check("capture_reset", 32'(capture_reset), 32'(model[1][2]));
    check("frame enable", 32'(frame_config.enable), 32'(model[1][3]));
    check("beam_force", 32'(frame_config.beam_force), 32'(model[1][4]));
    check("forced_beam", 32'(frame_config.forced_beam), 32'(model[1][7:5]));
    check("g1_taps", 32'(code_config.g1_taps), model[8]);
    check("g2_taps", 32'(code_config.g2_taps), model[9]);
    check("g1_init", 32'(code_config.g1_init), model[10]);
    check("length", 32'(code_config.length), model[11]);
    check("blocks", 32'(search_config.blocks_minus_one), 32'(model[16][3:0]));
    check("dopplers", 32'(search_config.doppler_minus_one), 32'(model[16][15:8]));
    check("search g2", 32'(search_config.g2_init), 32'(model[17][10:0]));
    check("start chip", 32'(search_config.start_chip), 32'(model[17][26:16]));
    check("doppler start", search_config.doppler_start, model[18]);
    check("doppler step", search_config.doppler_step, model[19]);
    check("dump", 32'(track_config.dump_samples), model[32]);
    check("carrier kp", 32'(track_config.carrier_kp), 32'(model[33][4:0]));
    check("carrier ki", 32'(track_config.carrier_ki), 32'(model[33][12:8]));
    check("code kp", 32'(track_config.code_kp), 32'(model[33][20:16]));
    check("code ki", 32'(track_config.code_ki), 32'(model[33][28:24]));
    check("cn0 shift", 32'(track_config.cn0_shift), model[34]);
    check("words", 32'(frame_config.words_minus_one), 32'(model[40][7:0]));
    check("dumps per bit", 32'(frame_config.dumps_per_bit_minus_one), 32'(model[40][11:8]));
    check("header length", 32'(frame_config.header_minus_one), 32'(model[40][20:16]));
    check("header", frame_config.header, model[41]);
    check("hysteresis", 32'(frame_config.hysteresis), 32'(model[42][15:0]));
    check("threshold", 32'(frame_config.bitsync_threshold), 32'(model[42][23:16]));
    for (int c = 0; c < 6; c++) begin
      check("ch enable", 32'(track_config.channel[c].enable), 32'(model[64 + 8 * c][0]));
      check("ch carrier loop", 32'(track_config.channel[c].carrier_loop), 32'(model[64 + 8 * c][1]));
      check("ch code loop", 32'(track_config.channel[c].code_loop), 32'(model[64 + 8 * c][2]));
      check("ch g2", 32'(track_config.channel[c].g2_init), 32'(model[64 + 8 * c][26:16]));
      check("ch start", track_config.channel[c].start_sample, model[65 + 8 * c]);
      check("ch carrier", track_config.channel[c].carrier_base, model[66 + 8 * c]);
      check("ch code", track_config.channel[c].code_base, model[67 + 8 * c]);
    end
  endtask

  task automatic check_all_registers(input string what);
    logic [31:0] value;
    for (int a = 0; a < 128; a++) begin
      if (7'(a) == FRAME_DATA) continue;
      read_one(7'(a), value);
      check($sformatf("%s register %02h", what, a), value, expected_value(7'(a)));
    end
  endtask

  task automatic reset_chip();
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    model_reset();
    #60;
  endtask

  // IRQ_STATUS clear meeting a hardware set: the set is raised in the cycle of the write
  logic collide = 1'b0;
  logic collide_beam = 1'b0;
  int   beam_collisions = 0;

  always @(negedge clk_core) begin
    if (collide && dut.write_strobe && dut.access_address == 7'h04) begin
      search_done = 1'b1;
      @(negedge clk_core);
      search_done = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    if (collide_beam && dut.write_strobe && dut.access_address == 7'h04) begin
      beam_restart = 1'b1;
      @(negedge clk_core);
      beam_restart = 1'b0;
    end
  end

  // The beam selector's restart comes one cycle after the CONTROL write that clears frame_enable
  logic follow_control = 1'b0;

  always @(negedge clk_core) begin
    if (follow_control && dut.write_strobe && dut.access_address == 7'h01) begin
      @(negedge clk_core);
      beam_restart = 1'b1;
      @(negedge clk_core);
      beam_restart = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (beam_restart && dut.write_strobe && dut.access_address == 7'h04 && dut.access_data[3])
      beam_collisions++;
  end

  task automatic pulse_core(ref logic signal);
    @(negedge clk_core);
    signal = 1'b1;
    @(negedge clk_core);
    signal = 1'b0;
  endtask

  // Tests
  logic [31:0] words [$];
  logic [31:0] more [$];
  logic [31:0] value;
  int          count_before;

  task automatic test_registers();
    $display("test: reset values and every register");
    randomize_status();
    check_all_registers("reset");
    check_settings();

    for (int a = 0; a < 128; a++) begin
      logic [31:0] data = $urandom;
      if (7'(a) == 7'h02 || 7'(a) == 7'h04) continue;
      write_one(7'(a), data);
      if (writable_mask(7'(a)) != 0) model[a] = data & writable_mask(7'(a));
    end
    randomize_status();
    frozen = 1'b1;
    check_all_registers("written");
    check_settings();
    frozen = 1'b0;
    read_one(7'h06, value);
    check("FREEZE_COUNT while not frozen", value, 32'd0);
  endtask

  task automatic test_bursts();
    $display("test: bursts");
    words.delete();
    for (int w = 0; w < 4; w++) words.push_back($urandom);
    spi_write(7'h08, words);
    for (int w = 0; w < 4; w++) model[8 + w] = words[w] & 32'h7FF;
    words.delete();
    for (int w = 0; w < 16; w++) words.push_back($urandom);
    spi_write(7'h40, words);
    for (int w = 0; w < 16; w++) begin
      if (writable_mask(7'(64 + w)) != 0) model[64 + w] = words[w] & writable_mask(7'(64 + w));
    end
    spi_read(7'h3E, 20, more);
    for (int w = 0; w < 20; w++) begin
      check($sformatf("burst read %02h", 7'h3E + w), more[w], expected_value(7'(7'h3E + w)));
    end
    check_settings();
    spi_read(7'h7E, 4, more);
    for (int w = 0; w < 4; w++) begin
      check("burst across the top", more[w], expected_value(7'(7'h7E + w)));
    end
  endtask

  task automatic load_frame(input int length);
    for (int w = 0; w < length; w++) frame_words[w] = $urandom;
    frame_length  = length;
    frame_pointer = 0;
    frame_full    = 1'b1;
  endtask

  task automatic test_frame_reads();
    logic [31:0] first [$];
    $display("test: FRAME_DATA as one burst and as two");
    load_frame(8);
    spi_read(FRAME_DATA, 8, first);
    for (int w = 0; w < 8; w++) check("one burst", first[w], frame_words[w]);
    check("pointer after one burst", 32'(frame_pointer), 32'd8);
    spi_read(FRAME_DATA, 2, more);
    check("past the last word", more[0], 32'd0);
    check("past the last word", more[1], 32'd0);
    check("pointer stays", 32'(frame_pointer), 32'd8);

    write_one(7'h02, 32'h4);
    check("release", 32'(release_count), 32'd1);
    spi_read(FRAME_DATA, 3, words);
    spi_read(FRAME_DATA, 5, more);
    words = {words, more};
    for (int w = 0; w < 8; w++) check("two bursts", words[w], first[w]);

    // A burst from FRAME_STATUS runs into FRAME_DATA and stays there
    write_one(7'h02, 32'h4);
    spi_read(7'h2B, 3, words);
    check("burst into FRAME_DATA", words[1], first[0]);
    check("burst into FRAME_DATA", words[2], first[1]);
    check("pointer", 32'(frame_pointer), 32'd2);

    // Stop right after the next word has been loaded: that word comes again
    write_one(7'h02, 32'h4);
    spi_out.delete();
    push_byte({1'b1, FRAME_DATA});
    push_byte(8'h00);
    push_word(32'h0);
    spi_transfer(1.0);
    spi_gap();
    check("stop after load, word", pulled_word(16), first[0]);
    check("stop after load, pointer", 32'(frame_pointer), 32'd1);
    spi_read(FRAME_DATA, 1, words);
    check("word loaded but not shifted comes again", words[0], first[1]);

    // Stop right after the first bit of the next word: that word is consumed
    spi_out.delete();
    push_byte({1'b1, FRAME_DATA});
    push_byte(8'h00);
    push_word(32'h0);
    spi_out.push_back(1'b0);
    spi_transfer(1.0);
    spi_gap();
    check("stop after first bit, word", pulled_word(16), first[2]);
    check("stop after first bit, pointer", 32'(frame_pointer), 32'd4);
    spi_read(FRAME_DATA, 1, words);
    check("word after a sampled bit", words[0], first[4]);
    frame_full = 1'b0;
    spi_read(FRAME_DATA, 1, words);
    check("no host frame", words[0], 32'd0);

    // A frame unit held in reset never answers; the read gives 0 and the port goes on
    load_frame(2);
    frame_silent = 1'b1;
    spi_read(FRAME_DATA, 2, words);
    check("unanswered read", words[0], 32'd0);
    check("unanswered read", words[1], 32'd0);
    frame_silent = 1'b0;
    write_one(7'h02, 32'h4);
    spi_read(7'h2B, 3, words);
    check("read after an unanswered one", words[1], frame_words[0]);
    check("read after an unanswered one", words[2], frame_words[1]);
    frame_full = 1'b0;
  endtask

  task automatic test_earliest_chip_select();
    logic [31:0] values [$];
    $display("test: transfers ending at the earliest chip-select rise");
    for (int count = 1; count <= 4; count++) begin
      write_one(7'h29, 32'hA5A5_0000 + count);
      model[41] = 32'hA5A5_0000 + count;
      count_before = access_count;
      words.delete();
      for (int w = 0; w < count; w++) words.push_back($urandom);
      spi_write(7'(7'h29 - count), words, 0.5, 50.0);
      for (int w = 0; w < count; w++) begin
        model[7'h29 - count + w] = words[w] & writable_mask(7'(7'h29 - count + w));
      end
      #400;
      check($sformatf("accesses for %0d words", count), 32'(access_count - count_before), 32'(count));
      read_one(7'h29, value);
      check("register after the burst", value, model[41]);
      for (int w = 0; w < count; w++) begin
        read_one(7'(7'h29 - count + w), value);
        check("burst word", value, expected_value(7'(7'h29 - count + w)));
      end
    end

    // Reads of different registers back to back, each returning its own data
    write_one(7'h12, 32'h1111_1111);
    write_one(7'h13, 32'h2222_2222);
    write_one(7'h29, 32'h3333_3333);
    model[18] = 32'h1111_1111;
    model[19] = 32'h2222_2222;
    model[41] = 32'h3333_3333;
    for (int round = 0; round < 3; round++) begin
      count_before = access_count;
      spi_read(7'h12, 1, values, 0.5, 50.0);
      check("own data 1", values[0], 32'h1111_1111);
      spi_read(7'h13, 2, values, 0.5, 50.0);
      check("own data 2", values[0], 32'h2222_2222);
      check("own data 2", values[1], expected_value(7'h14));
      spi_read(7'h29, 1, values, 0.5, 50.0);
      check("own data 3", values[0], 32'h3333_3333);
      spi_read(7'h12, 3, values, 0.5, 50.0);
      check("own data 4", values[0], 32'h1111_1111);
      check("own data 4", values[1], 32'h2222_2222);
      check("own data 4", values[2], expected_value(7'h14));
      #400;
      check("read fetches", 32'(access_count - count_before), 32'd11);
    end
  endtask

  task automatic test_reset_cuts();
    $display("test: transfers cut by rst_n at each byte");
    for (int byte_index = 0; byte_index < 5; byte_index++) begin
      write_one(7'h29, 32'hFFFF_FFFF);
      spi_out.delete();
      push_byte(8'h29);
      push_word(32'h1234_5678);
      spi_transfer(1.0, 8 * byte_index + 3);
      model_reset();
      spi_gap();
      check_settings();
      read_one(7'h29, value);
      check($sformatf("write cut at byte %0d", byte_index), value, 32'h0);
      write_one(7'h29, 32'h0000_0042 + byte_index);
      read_one(7'h29, value);
      check("transfer after the cut", value, 32'h0000_0042 + byte_index);
      model[41] = value;
    end

    load_frame(4);
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      frame_pointer = 0;
      count_before = consumed_count;
      spi_out.delete();
      push_byte({1'b1, FRAME_DATA});
      push_byte(8'h00);
      push_word(32'h0);
      push_word(32'h0);
      spi_transfer(1.0, 8 * byte_index + 3);
      spi_gap();
      #400;
      // The first word counts as consumed only if its first bit went out before the reset.
      check($sformatf("read cut at byte %0d", byte_index), 32'(consumed_count - count_before),
            (8 * byte_index + 3 > 16) ? 32'd1 : 32'd0);
      spi_read(FRAME_DATA, 1, words);
      check("read after the cut", words[0], frame_words[(8 * byte_index + 3 > 16) ? 1 : 0]);
    end
    frame_full = 1'b0;
    model_reset();
    model[41] = 32'h0000_0046;

    // A transfer that starts right as rst_n rises is still ignored, and the next one works
    rst_n = 1'b0;
    #100;
    spi_out.delete();
    push_byte(8'h29);
    push_word(32'h0BAD_0BAD);
    fork
      begin
        #12;
        rst_n = 1'b1;
      end
      spi_transfer(1.0);
    join
    spi_gap();
    model_reset();
    read_one(7'h29, value);
    check("write started under reset", value, 32'h0);
  endtask

  task automatic test_chip_select_cut();
    $display("test: transfer cut by spi_cs_n in mid-word");
    write_one(7'h29, 32'h5555_5555);
    spi_out.delete();
    push_byte(8'h29);
    for (int b = 0; b < 20; b++) spi_out.push_back(1'b1);
    spi_transfer(1.0);
    spi_gap();
    read_one(7'h29, value);
    check("partial word discarded", value, 32'h5555_5555);
    words.delete();
    words.push_back(32'hCAFE_0001);
    words.push_back(32'hCAFE_0002);
    spi_out.delete();
    push_byte(8'h29);
    push_word(32'hCAFE_0001);
    push_word(32'hCAFE_0002);
    spi_out = spi_out[0:8 + 32 + 10];
    spi_transfer(1.0);
    spi_gap();
    read_one(7'h29, value);
    check("first word kept", value, 32'hCAFE_0001);
    read_one(7'h2A, value);
    check("second word discarded", value, model[42]);
    model[41] = 32'hCAFE_0001;
  endtask

  task automatic test_commands();
    $display("test: commands");
    count_before = start_count;
    write_one(7'h02, 32'h1);
    check("start", 32'(start_count - count_before), 32'd1);
    count_before = abort_count;
    value = 32'(start_count);
    write_one(7'h02, 32'h3);
    check("abort", 32'(abort_count - count_before), 32'd1);
    check("no start with abort", 32'(start_count), value);
    read_one(7'h02, value);
    check("COMMAND reads 0", value, 32'd0);
  endtask

  task automatic test_interrupts();
    int start_pulses;
    $display("test: interrupts and frame pulse");
    start_pulses = start_count;
    write_one(7'h05, 32'h7);
    model[5] = 32'h7;
    check("irq quiet", 32'(irq), 32'd0);
    pulse_core(search_done);
    pulse_core(frame_overrun);
    repeat (4) @(posedge clk_sample);
    check("irq raised", 32'(irq), 32'd1);
    read_one(7'h04, value);
    check("IRQ_STATUS", value, 32'h5);
    write_one(7'h04, 32'h4);
    read_one(7'h04, value);
    check("IRQ_STATUS after a clear", value, 32'h1);
    write_one(7'h05, 32'h2);
    model[5] = 32'h2;
    repeat (4) @(posedge clk_sample);
    check("irq masked", 32'(irq), 32'd0);
    write_one(7'h05, 32'h7);
    model[5] = 32'h7;

    // Clear and set of the same bit in one cycle: the set wins, the other bits clear
    pulse_core(frame_overrun);
    collide = 1'b1;
    write_one(7'h04, 32'h7);
    collide = 1'b0;
    read_one(7'h04, value);
    check("set wins over clear", value, 32'h1);
    write_one(7'h04, 32'h1);
    read_one(7'h04, value);
    check("cleared", value, 32'h0);
    repeat (4) @(posedge clk_sample);
    check("irq low", 32'(irq), 32'd0);

    // One frame pulse of one sample clock per frame_ready
    frame_pulse_count = 0;
    for (int f = 0; f < 3; f++) begin
      frame_pulse_width = 0;
      pulse_core(frame_ready);
      repeat (6) @(posedge clk_sample);
      check("frame pulse width", 32'(frame_pulse_width), 32'd1);
    end
    check("frame pulses", 32'(frame_pulse_count), 32'd3);
    check("irq on frame_ready", 32'(irq), 32'd1);
    write_one(7'h04, 32'h7);
    check("no commands from interrupts", 32'(start_count), 32'(start_pulses));
  endtask

  task automatic check_irq(input string what, input logic expected);
    repeat (4) @(posedge clk_sample);
    check(what, 32'(irq), 32'(expected));
  endtask

  task automatic check_irq_status(input string what, input logic [31:0] expected);
    read_one(7'h04, value);
    check(what, value, expected);
  endtask

  task automatic test_beam_change();
    logic [31:0] enables [5] = '{32'h8, 32'hF, 32'hFFFF_FFF7, 32'hFFFF_FFF8, 32'h0};
    $display("test: beam change interrupt");
    write_one(7'h04, 32'hF);

    // IRQ_ENABLE[3] beside the clock-gated bits
    foreach (enables[index]) begin
      write_one(7'h05, enables[index]);
      model[5] = enables[index] & 32'hF;
      read_one(7'h05, value);
      check("IRQ_ENABLE read back", value, model[5]);
    end

    // Only frame_enable lets restart through
    write_one(7'h01, 32'hF7);
    model[1] = 32'hF7;
    pulse_core(beam_restart);
    check_irq_status("restart without frame_enable", 32'h0);
    write_one(7'h01, 32'h08);
    model[1] = 32'h08;
    pulse_core(beam_restart);
    check_irq_status("restart with frame_enable", 32'h8);
    check_irq("irq with IRQ_ENABLE 0", 1'b0);

    // irq follows the enable
    write_one(7'h05, 32'h7);
    model[5] = 32'h7;
    check_irq("irq with beam_change masked", 1'b0);
    write_one(7'h05, 32'h8);
    model[5] = 32'h8;
    check_irq("irq on beam_change", 1'b1);
    write_one(7'h05, 32'h0);
    model[5] = 32'h0;
    check_irq("irq after IRQ_ENABLE cleared", 1'b0);
    write_one(7'h05, 32'hF);
    model[5] = 32'hF;
    check_irq("irq after IRQ_ENABLE set again", 1'b1);

    // Write one to clear
    write_one(7'h04, 32'h7);
    check_irq_status("beam_change after a clear of the other bits", 32'h8);
    check_irq("irq after a clear of the other bits", 1'b1);
    pulse_core(beam_restart);
    check_irq_status("a second restart", 32'h8);
    write_one(7'h04, 32'h8);
    check_irq_status("beam_change cleared", 32'h0);
    check_irq("irq after beam_change cleared", 1'b0);

    // Set and clear in one cycle, with the bit set before and clear before: the set wins
    beam_collisions = 0;
    pulse_core(beam_restart);
    collide_beam = 1'b1;
    write_one(7'h04, 32'h8);
    collide_beam = 1'b0;
    check_irq_status("set wins over clear, bit set before", 32'h8);
    write_one(7'h04, 32'h8);
    check_irq_status("cleared after the meeting", 32'h0);
    collide_beam = 1'b1;
    write_one(7'h04, 32'hF);
    collide_beam = 1'b0;
    check("restart in the cycle of the clear", 32'(beam_collisions), 32'd2);
    check_irq_status("set wins over clear, bit clear before", 32'h8);
    check_irq("irq after the meeting", 1'b1);
    write_one(7'h04, 32'h8);
    check_irq_status("cleared again", 32'h0);

    // frame_enable cleared: the deselection's restart comes once the bit is low
    follow_control = 1'b1;
    write_one(7'h01, 32'h00);
    model[1] = 32'h0;
    follow_control = 1'b0;
    check_irq_status("restart after frame_enable cleared", 32'h0);
    check_irq("irq after frame_enable cleared", 1'b0);

    // rst_n clears both bits
    write_one(7'h01, 32'h08);
    pulse_core(beam_restart);
    check_irq_status("set before rst_n", 32'h8);
    reset_chip();
    check_irq_status("after rst_n", 32'h0);
    read_one(7'h05, value);
    check("IRQ_ENABLE after rst_n", value, 32'h0);
    check_irq("irq after rst_n", 1'b0);
    check_settings();
  endtask

  initial begin
    // Let the reset synchronizers fill first, so that rst_n gives every reset a falling edge
    model_reset();
    #200;
    reset_chip();

    test_registers();
    test_bursts();
    test_commands();
    test_frame_reads();
    test_earliest_chip_select();
    test_chip_select_cut();
    test_interrupts();
    test_beam_change();
    test_reset_cuts();

    // After every rst_n an odd number of frames must not leave a pulse behind
    pulse_core(frame_ready);
    repeat (6) @(posedge clk_sample);
    frame_pulse_count = 0;
    reset_chip();
    repeat (8) @(posedge clk_sample);
    check("no frame pulse from a reset", 32'(frame_pulse_count), 32'd0);

    $display("host_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
