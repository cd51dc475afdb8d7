// Unit bench of tracking_unit, which checks every dump against the reference model
`timescale 1ns / 1ps

module tracking_tb;
  import linden_pkg::*;

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_DUMPS   = 8192;
  localparam int MAX_ACTIONS = 16;
  localparam int DRAIN       = 3000;
  localparam int LOOP_SETTLE = 400;

  // Cycles from a sample's take to channel c's dump stage (c + 2), and to the first cycle in
  // which channel 5's accumulators hold it (7). The bench reads the dump stage to learn the
  // sample number and the six sums of each dump.
  localparam int DUMP_STAGE   = 2;
  localparam int FILL_CYCLES  = 7;
  localparam int LATENCY_MAX  = 12;

  localparam logic [7:0] SET   = 8'd1;
  localparam logic [7:0] RESET = 8'd3;

  // Clock and ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          sync_reset = 1'b0;
  code_config_t  code_config;
  track_config_t config_in;
  logic          head_valid = 1'b0;
  logic [7:0]    head_sample = 8'd0;
  logic [31:0]   head_number = 32'd0;
  logic          head_ready;
  track_status_t status;
  dump_event_t   dump_event;

  always #4.1665 clk = ~clk;

  // Out of both resets
  // sync_reset changes at a falling edge and acts at the next rising edge, so
  // the monitors, which look at falling edges, treat it like rst_n.
  logic unit_running;

  assign unit_running = rst_n & ~sync_reset;

  tracking_unit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sync_reset  (sync_reset),
    .scan_en     (1'b0),
    .code_config (code_config),
    .config_in   (config_in),
    .head_valid  (head_valid),
    .head_sample (head_sample),
    .head_number (head_number),
    .head_ready  (head_ready),
    .status      (status),
    .dump_event  (dump_event)
  );

  // Run files
  string        folder;
  logic [15:0]  sample_words [MAX_SAMPLES];
  logic [31:0]  settings [34];
  logic [263:0] dumps [MAX_DUMPS];
  logic [87:0]  actions [MAX_ACTIONS];
  logic [31:0]  counts [4];
  int           sample_count;
  int           dump_count;
  int           before_reset;
  logic [31:0]  first_number;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("tracking_tb: %s: ERROR %s", folder, message);
    if (errors > 20) begin
      $fatal(1, "tracking_tb: %s: too many errors", folder);
    end
  endtask

  // Expected dump fields
  function automatic logic [7:0] dump_channel(input int index);
    return dumps[index][263:256];
  endfunction

  function automatic logic [31:0] dump_sample(input int index);
    return dumps[index][255:224];
  endfunction

  function automatic logic [23:0] dump_sum(input int index, input int which);
    return dumps[index][223 - 24 * which -: 24];
  endfunction

  function automatic logic [31:0] dump_carrier(input int index);
    return dumps[index][79:48];
  endfunction

  function automatic logic [31:0] dump_code(input int index);
    return dumps[index][47:16];
  endfunction

  function automatic logic [15:0] dump_cn0(input int index);
    return dumps[index][15:0];
  endfunction

  // Time in cycles, counted at every falling edge, where the bench drives and looks
  int cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // Number of the sample taken in each cycle, for the dump stage
  logic [31:0] taken_number [64];
  logic        taken_valid [64];

  // Dump stage monitor: channel, sample and sums
  int stage_index = 0;
  int stage_cycle [MAX_DUMPS];
  int longest_loop = 0;

  always @(negedge clk) begin
    if (unit_running && dut.dump_valid) begin
      int          channel;
      int          slot;
      logic [31:0] number;
      channel = -1;
      for (int k = 0; k < CHANNELS; k++) begin
        if (dut.dump_select[k]) begin
          channel = k;
        end
      end
      slot   = (cycle - channel - DUMP_STAGE) % 64;
      number = taken_number[slot];
      if (!taken_valid[slot]) begin
        fail($sformatf("dump of channel %0d with no sample taken", channel));
      end else if (stage_index >= dump_count) begin
        fail($sformatf("extra dump of channel %0d at sample %08x", channel, number));
      end else begin
        if (channel != int'(dump_channel(stage_index)) || number != dump_sample(stage_index)) begin
          fail($sformatf("dump %0d: channel %0d sample %08x, model channel %0d sample %08x",
                         stage_index, channel, number, dump_channel(stage_index),
                         dump_sample(stage_index)));
        end
        for (int which = 0; which < 6; which++) begin
          if (dut.dump_sums[which] != dump_sum(stage_index, which)) begin
            fail($sformatf("dump %0d (channel %0d sample %08x): sum %0d is %06x, model %06x",
                           stage_index, channel, number, which, dut.dump_sums[which],
                           dump_sum(stage_index, which)));
          end
        end
      end
      stage_cycle[stage_index] <= cycle;
      stage_index <= stage_index + 1;
    end
  end

  // Dump events and the status they leave
  int event_index = 0;

  always @(negedge clk) begin
    if (unit_running && dump_event.valid) begin
      int channel;
      channel = int'(dump_event.channel);
      if (event_index >= dump_count) begin
        fail($sformatf("extra dump event of channel %0d", channel));
      end else begin
        if (channel != int'(dump_channel(event_index))) begin
          fail($sformatf("event %0d: channel %0d, model %0d", event_index, channel,
                         dump_channel(event_index)));
        end else begin
          if (dump_event.prompt_i != dump_sum(event_index, 2)) begin
            fail($sformatf("event %0d (channel %0d): Ip %06x, model %06x", event_index, channel,
                           dump_event.prompt_i, dump_sum(event_index, 2)));
          end
          if (status.channel[channel].prompt_i != dump_sum(event_index, 2) >> 8
              || status.channel[channel].prompt_q != dump_sum(event_index, 3) >> 8) begin
            fail($sformatf("event %0d (channel %0d): prompt status %04x %04x", event_index, channel,
                           status.channel[channel].prompt_i, status.channel[channel].prompt_q));
          end
          if (status.channel[channel].carrier_now != dump_carrier(event_index)
              || status.channel[channel].code_now != dump_code(event_index)) begin
            fail($sformatf("event %0d (channel %0d sample %08x): rates %08x %08x, model %08x %08x",
                           event_index, channel, dump_sample(event_index),
                           status.channel[channel].carrier_now, status.channel[channel].code_now,
                           dump_carrier(event_index), dump_code(event_index)));
          end
          if (status.channel[channel].cn0 != dump_cn0(event_index) || !status.channel[channel].cn0_valid) begin
            fail($sformatf("event %0d (channel %0d): C/N0 %04x valid %0d, model %04x", event_index,
                           channel, status.channel[channel].cn0, status.channel[channel].cn0_valid,
                           dump_cn0(event_index)));
          end
        end
      end
      if (event_index < stage_index && cycle - stage_cycle[event_index] > longest_loop) begin
        longest_loop <= cycle - stage_cycle[event_index];
      end
      event_index <= event_index + 1;
    end
  end

  // Each of the seven loop results of a dump reaches the channel exactly once, before its event.
  // We count the write strobes, since a repeated or late write of the same value never shows in
  // the status.
  localparam int LOOP_RESULTS = 7;
  localparam string RESULT_NAMES [LOOP_RESULTS] = '{"signal average", "noise average",
    "carrier integrator", "carrier pending rate", "code integrator", "code pending rate", "estimate"};

  int result_writes [LOOP_RESULTS];

  always @(negedge clk) begin
    logic [LOOP_RESULTS-1:0] strobes;
    strobes = {dut.loop_estimate, dut.loop_code_pending, dut.loop_code_integrator, dut.loop_carrier_pending,
               dut.loop_carrier_integrator, dut.loop_noise, dut.loop_signal};
    for (int field = 0; field < LOOP_RESULTS; field++) begin
      if (!unit_running) begin
        result_writes[field] = 0;
      end else begin
        if (dump_event.valid) begin
          if (result_writes[field] != 1) begin
            fail($sformatf("event of channel %0d: %s written %0d times", dump_event.channel,
                           RESULT_NAMES[field], result_writes[field]));
          end
          result_writes[field] = 0;
        end
        result_writes[field] += int'(strobes[field]);
      end
    end
  end

  // The loop unit writes a channel only outside its slot.
  int slot_writes_avoided = 0;

  always @(negedge clk) begin
    if (unit_running) begin
      logic writes;
      writes = dut.loop_signal | dut.loop_noise | dut.loop_carrier_integrator | dut.loop_carrier_pending
             | dut.loop_code_integrator | dut.loop_code_pending | dut.loop_estimate;
      if (writes && (dut.loop_select & dut.slot_busy) != '0) begin
        fail("loop unit writes a channel in its slot");
      end
      if (dut.u_loop.write_pending && dut.u_loop.channel_slot) begin
        slot_writes_avoided <= slot_writes_avoided + 1;
      end
    end
  end

  // FIFO head: samples arrive after their gaps, queue up, and move to the head when it is free.
  // No sample at or past stop_before moves to the head.
  int   arrived = 0;
  int   next_arrival = 0;
  int   head_index = 0;
  int   head_first_cycle = 0;
  int   stop_before = 0;
  logic take = 1'b0;
  int   longest_wait = 0;

  task automatic present_cycle(input logic release_reset = 1'b0);
    @(negedge clk);
    if (release_reset) begin
      sync_reset = 1'b0;
    end
    if (take) begin
      head_valid = 1'b0;
      head_index++;
    end
    while (arrived < sample_count && next_arrival <= cycle) begin
      arrived++;
      if (arrived < sample_count) begin
        next_arrival += int'(sample_words[arrived][15:8]);
      end
    end
    if (!head_valid && head_index < arrived && head_index < stop_before) begin
      head_valid       = 1'b1;
      head_sample      = sample_words[head_index][7:0];
      head_number      = first_number + head_index;
      head_first_cycle = cycle;
    end

    // In the core the live stream keeps moving while tracking is held in reset.
    take = head_valid & (head_ready | ~unit_running);
    taken_valid[cycle % 64]  = take & unit_running;
    taken_number[cycle % 64] = head_number;
    if (take && unit_running && cycle - head_first_cycle > longest_wait) begin
      longest_wait = cycle - head_first_cycle;
    end
  endtask

  // A setting changes between two samples, once the rotation and the loop unit have finished
  // with the samples before.
  task automatic change_setting(input int channel, input int field, input logic [31:0] value);
    repeat (LOOP_SETTLE) begin
      present_cycle();
    end
    case (field)
      0:       config_in.channel[channel].enable       = value[0];
      1:       config_in.channel[channel].carrier_loop = value[0];
      2:       config_in.channel[channel].code_loop    = value[0];
      3:       config_in.channel[channel].carrier_base = value;
      default: config_in.channel[channel].code_base    = value;
    endcase
  endtask

  // Settings
  task automatic apply_settings();
    code_config.g1_taps = settings[0][10:0];
    code_config.g2_taps = settings[1][10:0];
    code_config.g1_init = settings[2][10:0];
    code_config.length  = settings[3][10:0];
    config_in.dump_samples = settings[4][15:0];
    config_in.carrier_kp   = settings[5][4:0];
    config_in.carrier_ki   = settings[6][4:0];
    config_in.code_kp      = settings[7][4:0];
    config_in.code_ki      = settings[8][4:0];
    config_in.cn0_shift    = settings[9][3:0];
    for (int k = 0; k < CHANNELS; k++) begin
      config_in.channel[k].enable       = settings[10 + 4 * k][0];
      config_in.channel[k].carrier_loop = settings[10 + 4 * k][1];
      config_in.channel[k].code_loop    = settings[10 + 4 * k][2];
      config_in.channel[k].g2_init      = settings[10 + 4 * k][26:16];
      config_in.channel[k].start_sample = settings[11 + 4 * k];
      config_in.channel[k].carrier_base = settings[12 + 4 * k];
      config_in.channel[k].code_base    = settings[13 + 4 * k];
    end
  endtask

  task automatic check_reset_status();
    if (status.latency_max != 4'd0) begin
      fail("latency not cleared by reset");
    end
    for (int k = 0; k < CHANNELS; k++) begin
      if (status.channel[k] != '0) begin
        fail($sformatf("status of channel %0d not cleared by reset", k));
      end
    end
    if (!head_ready) begin
      fail("head_ready low out of reset");
    end
  endtask

  // Datapath reset in mid-traffic: the samples in flight and the loop unit's queue are lost, the
  // samples that arrive meanwhile are discarded, and the next one is at the head in the first cycle
  // after.
  task automatic reset_in_traffic(input int skipped);
    int next_sample;
    next_sample = head_index + skipped + 1;
    repeat (3) begin
      present_cycle();
    end
    sync_reset   = 1'b1;
    longest_wait = 0;
    stop_before  = next_sample;
    if (arrived <= next_sample) begin
      arrived      = next_sample + 1;
      next_arrival = cycle + int'(sample_words[arrived][15:8]);
    end
    while (head_index < next_sample) begin
      present_cycle();
    end
    check_reset_status();

    for (int index = event_index; index < before_reset; index++) begin
      if (dump_sample(index) + 32'd64 < first_number + next_sample - skipped) begin
        fail($sformatf("dump %0d at sample %08x lost, too old to be in flight", index, dump_sample(index)));
      end
    end
    $display("tracking_tb: %s: reset drops %0d dumps in flight", folder, before_reset - event_index);
    stage_index = before_reset;
    event_index = before_reset;

    stop_before = sample_count;
    present_cycle(1'b1);
    if (!take || head_index != next_sample) begin
      fail("sample not taken in the first cycle after reset");
    end
  endtask

  initial begin
    int action_index;
    #1;
    rst_n = 1'b0;
    if (!$value$plusargs("dir=%s", folder)) begin
      $fatal(1, "tracking_tb: give +dir=FOLDER");
    end
    $readmemh({folder, "/samples.hex"}, sample_words);
    $readmemh({folder, "/settings.hex"}, settings);
    $readmemh({folder, "/dumps.hex"}, dumps);
    $readmemh({folder, "/actions.hex"}, actions);
    $readmemh({folder, "/counts.hex"}, counts);
    sample_count = int'(counts[0]);
    dump_count   = int'(counts[1]);
    before_reset = int'(counts[2]);
    first_number = counts[3];
    for (int slot = 0; slot < 64; slot++) begin
      taken_valid[slot] = 1'b0;
    end
    apply_settings();

    repeat (4) @(negedge clk);
    check_reset_status();
    rst_n = 1'b1;
    next_arrival = cycle + int'(sample_words[0][15:8]);

    action_index = 0;
    stop_before  = sample_count;
    while (head_index < sample_count) begin
      logic [7:0] kind;
      int         at;
      kind = actions[action_index][87:80];
      at   = int'(actions[action_index][79:48]);
      if (kind == SET) begin
        stop_before = at;
        while (kind == SET && head_index == at && !head_valid) begin
          change_setting(int'(actions[action_index][47:40]), int'(actions[action_index][39:32]),
                         actions[action_index][31:0]);
          action_index++;
          kind = actions[action_index][87:80];
          at   = int'(actions[action_index][79:48]);
        end
        stop_before = (kind == SET) ? at : sample_count;
      end else if (kind == RESET && take && head_index == at) begin
        reset_in_traffic(int'(actions[action_index][31:0]));
        action_index++;
      end
      present_cycle();
    end

    repeat (DRAIN) begin
      present_cycle();
    end

    if (stage_index != dump_count || event_index != dump_count) begin
      fail($sformatf("%0d dumps and %0d events seen, model has %0d", stage_index, event_index, dump_count));
    end
    if (int'(status.latency_max) != longest_wait + FILL_CYCLES || status.latency_max > LATENCY_MAX) begin
      fail($sformatf("latency %0d, bench saw a wait of %0d", status.latency_max, longest_wait));
    end
    $display("tracking_tb: %s: %0d samples, %0d dumps, latency %0d, %0d loop writes held off a slot",
             folder, sample_count, dump_count, status.latency_max, slot_writes_avoided);
    $display("tracking_tb: %s: longest time from a dump to its loop result %0d cycles", folder, longest_loop);
    if (errors != 0) begin
      $fatal(1, "tracking_tb: %s: FAIL with %0d errors", folder, errors);
    end
    $display("tracking_tb: %s: PASS", folder);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tracking_tb: watchdog");
  end

endmodule
