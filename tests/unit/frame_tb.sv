// Unit testbench of frame_unit, fed with dump events of six synthetic beams
`timescale 1ns / 1ps

module frame_tb;
  import linden_pkg::*;

  localparam real PERIOD     = 8.333;
  localparam int  MAX_FRAMES = 48;
  localparam int  MAX_WORDS  = 4;
  localparam int  EVENT_GAP  = 12;

  logic            clk = 1'b0;
  logic            rst_n = 1'b1;
  logic            sync_reset = 1'b0;
  frame_config_t   config_in = '0;
  track_status_t   track_status = '0;
  dump_event_t     dump_event = '0;
  frame_status_t   status;
  logic            frame_ready;
  logic            frame_overrun;
  logic            release_bank = 1'b0;
  logic            read_request = 1'b0;
  logic [31:0]     read_data;
  logic            read_valid;
  logic            word_consumed = 1'b0;
  mbist_command_t  mbist_command;
  logic            mbist_error;

  always #(PERIOD / 2.0) clk = !clk;

  assign mbist_command = '{reset_n: rst_n, default: '0};

  frame_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sync_reset    (sync_reset),
    .scan_en       (1'b0),
    .config_in     (config_in),
    .track_status  (track_status),
    .dump_event    (dump_event),
    .status        (status),
    .frame_ready   (frame_ready),
    .frame_overrun (frame_overrun),
    .release_bank  (release_bank),
    .read_request  (read_request),
    .read_data     (read_data),
    .read_valid    (read_valid),
    .word_consumed (word_consumed),
    .mbist_command (mbist_command),
    .mbist_error   (mbist_error)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("ERROR %s: %08h, expected %08h at %0t", what, seen, expected, $time);
    end
  endtask

  // Beams. Each transmits header and payload frames back to back; a beam's dump k carries
  // bit (k + offset) / B with a prompt of fixed sign per bit and some amplitude noise.
  int          words;
  int          header_length;
  int          dumps_per_bit;
  logic [31:0] header;
  logic [31:0] payload [CHANNELS][MAX_FRAMES][MAX_WORDS];
  int          dump_offset [CHANNELS];
  int          dump_count [CHANNELS];
  logic        polarity [CHANNELS];
  logic        channel_running [CHANNELS];
  logic [15:0] estimate [CHANNELS];

  function automatic int frame_bits();
    return header_length + 32 * words;
  endfunction

  function automatic logic stream_bit(input int channel, input int index);
    int frame = index / frame_bits();
    int offset = index % frame_bits();
    if (offset < header_length) return header[header_length - 1 - offset];
    offset -= header_length;
    return payload[channel][frame % MAX_FRAMES][offset / 32][31 - offset % 32];
  endfunction

  // Payloads must not hold the header, upright or inverted, at any bit position
  function automatic logic header_at(input int channel, input int last);
    logic [31:0] window = '0;
    logic [31:0] mask = (header_length == 32) ? 32'hFFFF_FFFF : ((32'd1 << header_length) - 1);
    for (int b = 0; b < header_length; b++) window[b] = stream_bit(channel, last - b);
    return ((window ^ header) & mask) == 0 || ((window ^ ~header) & mask) == 0;
  endfunction

  task automatic make_beams(input int words_in, input int header_in, input int dumps_in,
                            input logic [31:0] header_value);
    words         = words_in;
    header_length = header_in;
    dumps_per_bit = dumps_in;
    header        = header_value;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int f = 0; f < MAX_FRAMES; f++) begin
        for (int w = 0; w < MAX_WORDS; w++) payload[c][f][w] = $urandom;
      end
      // A false header can span two frames, so both are drawn again.
      for (int pass = 0; pass < 50; pass++) begin
        int fixed = 0;
        for (int n = header_length; n < MAX_FRAMES * frame_bits(); n++) begin
          if ((n % frame_bits()) != header_length - 1 && header_at(c, n)) begin
            for (int w = 0; w < MAX_WORDS; w++) begin
              payload[c][(n / frame_bits()) % MAX_FRAMES][w] = $urandom;
              payload[c][((n - header_length + 1) / frame_bits()) % MAX_FRAMES][w] = $urandom;
            end
            fixed++;
          end
        end
        if (fixed == 0) break;
        if (pass == 49) begin
          errors++;
          $display("ERROR no payload without a false header for beam %0d", c);
        end
      end
      dump_offset[c]     = $urandom_range(dumps_per_bit * frame_bits() - 1);
      dump_count[c]      = 0;
      polarity[c]        = 1'b0;
      channel_running[c] = 1'b0;
      estimate[c]        = '0;
    end
    config_in.words_minus_one         = 8'(words - 1);
    config_in.header_minus_one        = 5'(header_length - 1);
    config_in.dumps_per_bit_minus_one = 4'(dumps_per_bit - 1);
    config_in.header                  = header;
  endtask

  function automatic logic [23:0] prompt_for(input int channel);
    int index = dump_count[channel] + dump_offset[channel];
    logic value = stream_bit(channel, index / dumps_per_bit) ^ polarity[channel];
    int amplitude = 20000 + $urandom_range(15000);
    return value ? 24'(-amplitude) : 24'(amplitude);
  endfunction

  // One dump of every running channel; the estimate is in place before each event, as the
  // loop unit writes it before it raises the event
  logic [15:0] held_estimate [CHANNELS];

  task automatic run_round();
    for (int c = 0; c < CHANNELS; c++) begin
      track_status.channel[c].running = channel_running[c];
      if (!channel_running[c]) begin
        track_status.channel[c].cn0_valid = 1'b0;
        continue;
      end
      @(negedge clk);
      track_status.channel[c].cn0       = estimate[c];
      track_status.channel[c].cn0_valid = 1'b1;
      dump_event = '{valid: 1'b1, channel: 3'(c), prompt_i: prompt_for(c)};
      dump_count[c]++;
      @(negedge clk);
      dump_event.valid = 1'b0;
      repeat (EVENT_GAP) @(negedge clk);
    end
  endtask

  task automatic start_channel(input int channel, input logic [15:0] value);
    channel_running[channel] = 1'b1;
    estimate[channel]        = value;
  endtask

  // Host side
  logic        auto_read = 1'b1;
  int          frames_seen = 0;
  int          last_beam = -1;
  int          last_frame = -1;
  int          ready_count = 0;
  int          overrun_count = 0;
  logic [31:0] frame_data [MAX_WORDS];

  always @(posedge clk) begin
    if (frame_ready) ready_count++;
    if (frame_overrun) overrun_count++;
  end

  task automatic read_word(output logic [31:0] value, input logic consume = 1'b1);
    @(negedge clk);
    read_request = 1'b1;
    @(negedge clk);
    read_request = 1'b0;
    @(posedge read_valid);
    @(negedge clk);
    value = read_data;
    if (consume) begin
      word_consumed = 1'b1;
      @(negedge clk);
      word_consumed = 1'b0;
    end
  endtask

  task automatic release_frame();
    @(negedge clk);
    release_bank = 1'b1;
    @(negedge clk);
    release_bank = 1'b0;
  endtask

  // Find which frame of its beam the host frame is, and check it follows the last one
  task automatic take_frame(input logic expect_next = 1'b1);
    int beam = int'(status.host_beam);
    int found = -1;
    check("host frame polarity", 32'(status.host_inverted), 32'(polarity[beam]));
    for (int w = 0; w < words; w++) begin
      logic [31:0] first;
      read_word(first, 1'b0);
      read_word(frame_data[w]);
      check("fetch has no side effect", frame_data[w], first);
      check("pointer", 32'(status.host_pointer), 32'(w + 1));
    end
    for (int f = 0; f < MAX_FRAMES && found < 0; f++) begin
      logic same = 1'b1;
      for (int w = 0; w < words; w++) same &= (payload[beam][f][w] == frame_data[w]);
      if (same) found = f;
    end
    checks++;
    if (found < 0) begin
      errors++;
      $display("ERROR frame from beam %0d matches no transmitted frame at %0t", beam, $time);
    end else if (expect_next && beam == last_beam && found != (last_frame + 1) % MAX_FRAMES) begin
      errors++;
      $display("ERROR beam %0d frame %0d follows frame %0d", beam, found, last_frame);
    end
    last_beam  = beam;
    last_frame = found;
    frames_seen++;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (frame_ready && auto_read) begin
        @(negedge clk);
        take_frame();
        release_frame();
      end
    end
  end

  // Each test starts from the datapath reset, as the host restarts the unit
  task automatic reset_unit();
    @(negedge clk);
    sync_reset = 1'b1;
    repeat (3) @(negedge clk);
    sync_reset = 1'b0;
    track_status = '0;
    frames_seen  = 0;
    last_beam    = -1;
    last_frame   = -1;
  endtask

  task automatic rounds_until_frames(input int count, input int limit = 4000);
    int target = frames_seen + count;
    for (int r = 0; r < limit && frames_seen < target; r++) run_round();
    check("frames delivered", 32'(frames_seen >= target), 32'd1);
  endtask

  task automatic rounds_until_filling(input int bits_in);
    for (int r = 0; r < 4000; r++) begin
      run_round();
      if (dut.u_frame_buffer.filling && dut.u_frame_buffer.word_index == 0 &&
          dut.u_frame_buffer.bit_count >= 5'(bits_in)) break;
    end
    check("filling", 32'(dut.u_frame_buffer.filling), 32'd1);
  endtask

  // Tests
  logic [31:0] value;
  int          count_before;
  int          frame_before;

  task automatic test_upright();
    $display("test: header upright, two dumps per bit");
    reset_unit();
    make_beams(2, 16, 2, 32'h0000_EB90);
    config_in.enable            = 1'b1;
    config_in.hysteresis        = 16'd200;
    config_in.bitsync_threshold = 8'd4;
    start_channel(3, 16'd3000);
    start_channel(2, 16'd3000);
    start_channel(5, 16'd3000);
    start_channel(0, 16'd1000);
    run_round();
    check("stronger beam", 32'(status.selected_beam), 32'd2);

    // With every beam taking part, the first choice is the strongest, lowest on a tie
    config_in.enable = 1'b0;
    repeat (2) @(negedge clk);
    config_in.enable = 1'b1;
    run_round();
    check("strongest beam, lowest on a tie", 32'(status.selected_beam), 32'd2);
    check("beam valid", 32'(status.beam_valid), 32'd1);
    rounds_until_frames(4);
    check("host beam", 32'(last_beam), 32'd2);
    check("bit locked", 32'(status.bit_locked), 32'd1);

    // No bank, no data, and the pointer stays
    read_word(value);
    check("no host frame reads 0", value, 32'd0);
    check("no host frame pointer", 32'(status.host_pointer), 32'd0);
  endtask

  task automatic test_inverted();
    $display("test: header inverted, one dump per bit");
    reset_unit();
    make_beams(3, 8, 1, 32'h0000_00B5);
    polarity[4] = 1'b1;
    start_channel(4, 16'd2000);
    start_channel(1, 16'd1000);
    rounds_until_frames(4);
    check("host beam", 32'(last_beam), 32'd4);
    check("inverted", 32'(status.host_inverted), 32'd1);
  endtask

  task automatic test_overrun();
    $display("test: overrun while the host holds its bank");
    auto_read = 1'b0;
    count_before = overrun_count;
    frame_before = ready_count;
    for (int r = 0; r < 6000 && ready_count == frame_before; r++) run_round();
    check("host full", 32'(status.host_full), 32'd1);
    for (int r = 0; r < 6000 && overrun_count < count_before + 2; r++) run_round();
    check("overrun pulses", 32'(overrun_count - count_before), 32'd2);
    check("overruns", 32'(status.overruns), 32'd2);
    check("no swap while held", 32'(ready_count - frame_before), 32'd1);

    // The held frame is intact, then the pointer stops past the last word
    take_frame(1'b1);
    read_word(value);
    check("past the last word", value, 32'd0);
    check("pointer stays", 32'(status.host_pointer), 32'(words));
    release_frame();
    check("released", 32'(status.host_full), 32'd0);
    check("pointer cleared", 32'(status.host_pointer), 32'd0);
    frame_before = last_frame;
    last_beam    = -1;
    auto_read    = 1'b1;
    rounds_until_frames(1);
    check("frame after the dropped two", 32'(last_frame), 32'((frame_before + 3) % MAX_FRAMES));
    rounds_until_frames(1);
  endtask

  task automatic test_forced_change();
    $display("test: forced beam change in mid-frame");
    reset_unit();
    make_beams(2, 16, 2, 32'h0000_F00D);
    config_in.enable            = 1'b1;
    config_in.beam_force        = 1'b0;
    config_in.hysteresis        = 16'd200;
    config_in.bitsync_threshold = 8'd3;
    start_channel(1, 16'd3000);
    start_channel(5, 16'd1000);
    rounds_until_frames(2);
    check("beam before", 32'(last_beam), 32'd1);
    count_before = ready_count;
    rounds_until_filling(10);
    config_in.forced_beam = 3'd5;
    config_in.beam_force  = 1'b1;
    repeat (2) @(negedge clk);
    check("forced beam", 32'(status.selected_beam), 32'd5);
    check("partial frame discarded", 32'(dut.u_frame_buffer.filling), 32'd0);
    check("bit sync restarted", 32'(status.bit_locked), 32'd0);
    rounds_until_frames(2);
    check("frames after the change", 32'(last_beam), 32'd5);
    check("no frame of the old beam", 32'(ready_count - count_before), 32'(2));

    // A forced beam that stops running is lost, and nothing else is chosen while forced
    channel_running[5] = 1'b0;
    run_round();
    repeat (2) @(negedge clk);
    check("forced beam lost", 32'(status.beam_valid), 32'd0);
    config_in.beam_force = 1'b0;
    run_round();
    check("automatic after force", 32'(status.selected_beam), 32'd1);
  endtask

  task automatic test_held_change();
    $display("test: automatic change held until the frame ends");
    reset_unit();
    make_beams(2, 16, 2, 32'h0000_3A5C);
    config_in.enable            = 1'b1;
    config_in.beam_force        = 1'b0;
    config_in.hysteresis        = 16'd500;
    config_in.bitsync_threshold = 8'd3;
    start_channel(2, 16'd3000);
    start_channel(3, 16'd1000);
    rounds_until_frames(1);

    // Within the hysteresis nothing moves
    estimate[3] = 16'd3500;
    repeat (300) run_round();
    check("hysteresis holds", 32'(status.selected_beam), 32'd2);

    rounds_until_filling(3);
    estimate[3] = 16'd3501;
    count_before = frames_seen;
    for (int r = 0; r < 2000 && frames_seen == count_before; r++) begin
      run_round();
      if (dut.u_frame_buffer.filling) check("held during the frame", 32'(status.selected_beam), 32'd2);
    end
    check("frame of the old beam", 32'(last_beam), 32'd2);
    run_round();
    check("change after the frame", 32'(status.selected_beam), 32'd3);
    rounds_until_frames(2);
    check("frames of the new beam", 32'(last_beam), 32'd3);

    // Loss of the selected beam discards the partial frame
    rounds_until_filling(3);
    channel_running[3] = 1'b0;
    track_status.channel[3].running = 1'b0;
    repeat (2) @(negedge clk);
    check("lost beam", 32'(status.beam_valid), 32'd0);
    check("lost partial frame", 32'(dut.u_frame_buffer.filling), 32'd0);
    run_round();
    check("next strongest", 32'(status.selected_beam), 32'd2);

    config_in.enable = 1'b0;
    repeat (2) @(negedge clk);
    check("disabled", 32'(status.beam_valid), 32'd0);
    run_round();
    check("stays disabled", 32'(status.beam_valid), 32'd0);
  endtask

  initial begin
    #100;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    test_upright();
    test_overrun();
    test_inverted();
    test_forced_change();
    test_held_change();

    $display("frame_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
