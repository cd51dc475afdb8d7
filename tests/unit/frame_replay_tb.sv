// Replays dump records into frame_unit and compares its frames with the model's
`timescale 1ns / 1ps

module frame_replay_tb;
  import linden_pkg::*;

  localparam int MAX_RECORDS = 40000;
  localparam int MAX_FRAMES  = 4000;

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

  always #4.1665 clk = !clk;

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

  // Record: channel, prompt, estimate. Frame: four words, then {inverted, beam}.
  logic [43:0] records [MAX_RECORDS];
  logic [31:0] frames [5 * MAX_FRAMES];
  logic [31:0] settings [8];
  int          errors = 0;
  int          received = 0;
  int          words;

  // The host reads every frame as soon as it is ready and gives the bank back
  initial begin
    forever begin
      @(posedge clk);
      if (frame_ready) begin
        @(negedge clk);
        for (int w = 0; w < words; w++) begin
          read_request = 1'b1;
          @(negedge clk);
          read_request = 1'b0;
          @(posedge read_valid);
          @(negedge clk);
          if (received >= int'(settings[1])) begin
            errors++;
            $display("ERROR frame %0d is one more than the model gives", received);
          end else if (read_data !== frames[5 * received + w]) begin
            errors++;
            $display("ERROR frame %0d word %0d: %08h, expected %08h", received, w, read_data,
                     frames[5 * received + w]);
          end
          word_consumed = 1'b1;
          @(negedge clk);
          word_consumed = 1'b0;
        end
        if (received < int'(settings[1]) &&
            {status.host_inverted, status.host_beam} !== frames[5 * received + 4][3:0]) begin
          errors++;
          $display("ERROR frame %0d beam and polarity %h, expected %h", received,
                   {status.host_inverted, status.host_beam}, frames[5 * received + 4][3:0]);
        end
        received++;
        release_bank = 1'b1;
        @(negedge clk);
        release_bank = 1'b0;
      end
    end
  end

  // Each event follows its estimate, 7 to 13 cycles after the one before
  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = ".";
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/frames.hex"}, frames);
    $readmemh({folder, "/settings.hex"}, settings);
    words = int'(settings[2]) + 1;

    config_in.enable                  = 1'b1;
    config_in.words_minus_one         = settings[2][7:0];
    config_in.dumps_per_bit_minus_one = settings[3][3:0];
    config_in.header_minus_one        = settings[4][4:0];
    config_in.header                  = settings[5];
    config_in.hysteresis              = settings[6][15:0];
    config_in.bitsync_threshold       = settings[7][7:0];

    #20;
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++) track_status.channel[c].running = 1'b1;

    for (int r = 0; r < int'(settings[0]); r++) begin
      @(negedge clk);
      track_status.channel[records[r][42:40]].cn0       = records[r][15:0];
      track_status.channel[records[r][42:40]].cn0_valid = 1'b1;
      dump_event = '{valid: 1'b1, channel: records[r][42:40], prompt_i: records[r][39:16]};
      @(negedge clk);
      dump_event.valid = 1'b0;
      repeat (5 + r % 7) @(negedge clk);
    end
    repeat (200) @(negedge clk);

    if (received != int'(settings[1])) begin
      errors++;
      $display("ERROR %0d frames, the model gives %0d", received, settings[1]);
    end
    $display("frame_replay_tb: %0d frames, %0d errors", received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
