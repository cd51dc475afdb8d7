// Register map of the host port, with interrupt status and the core side of the event outputs
module register_file
  import linden_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            write_strobe,
  input  logic [6:0]      address,
  input  logic [31:0]     write_data,
  output logic [31:0]     read_value,
  input  logic            frozen,
  input  logic [31:0]     frozen_count,
  input  logic [31:0]     live_count,
  output logic            freeze,
  output logic            datapath_reset,
  output logic            capture_reset,
  output code_config_t    code_config,
  output search_config_t  search_config,
  output logic            search_start,
  output logic            search_abort,
  input  search_status_t  search_status,
  input  logic            search_done,
  output track_config_t   track_config,
  input  track_status_t   track_status,
  output frame_config_t   frame_config,
  input  frame_status_t   frame_status,
  input  logic            frame_ready,
  input  logic            frame_overrun,
  input  logic            beam_restart,
  output logic            frame_release,
  output logic            irq_level,
  output logic            frame_toggle
);

  localparam logic [6:0] ID             = 7'h00;
  localparam logic [6:0] CONTROL        = 7'h01;
  localparam logic [6:0] COMMAND        = 7'h02;
  localparam logic [6:0] STATUS         = 7'h03;
  localparam logic [6:0] IRQ_STATUS     = 7'h04;
  localparam logic [6:0] IRQ_ENABLE     = 7'h05;
  localparam logic [6:0] FREEZE_COUNT   = 7'h06;
  localparam logic [6:0] LIVE_COUNT     = 7'h07;
  localparam logic [6:0] CODE_G1_TAPS   = 7'h08;
  localparam logic [6:0] CODE_G2_TAPS   = 7'h09;
  localparam logic [6:0] CODE_G1_INIT   = 7'h0A;
  localparam logic [6:0] CODE_LENGTH    = 7'h0B;
  localparam logic [6:0] SEARCH_CONFIG  = 7'h10;
  localparam logic [6:0] SEARCH_CODE    = 7'h11;
  localparam logic [6:0] DOPPLER_START  = 7'h12;
  localparam logic [6:0] DOPPLER_STEP   = 7'h13;
  localparam logic [6:0] RESULT_PEAK    = 7'h14;
  localparam logic [6:0] RESULT_INDEX   = 7'h15;
  localparam logic [6:0] RESULT_SECOND  = 7'h16;
  localparam logic [6:0] RESULT_SUM     = 7'h17;
  localparam logic [6:0] SEARCH_PASS    = 7'h18;
  localparam logic [6:0] SEARCH_CYCLES  = 7'h19;
  localparam logic [6:0] TRACK_DUMP     = 7'h20;
  localparam logic [6:0] LOOP_GAINS     = 7'h21;
  localparam logic [6:0] CN0_CONFIG     = 7'h22;
  localparam logic [6:0] TRACK_LATENCY  = 7'h23;
  localparam logic [6:0] FRAME_CONFIG   = 7'h28;
  localparam logic [6:0] SYNC_HEADER    = 7'h29;
  localparam logic [6:0] BEAM_CONFIG    = 7'h2A;
  localparam logic [6:0] FRAME_STATUS   = 7'h2B;

  localparam logic [2:0] CH_STATUS      = 3'd4;
  localparam logic [2:0] CH_PROMPT      = 3'd5;
  localparam logic [2:0] CH_CARRIER_NOW = 3'd6;
  localparam logic [2:0] CH_CODE_NOW    = 3'd7;

  localparam logic [31:0] CHIP_ID       = 32'h4C52_4242;

  // Writable registers: the global ones in this order, then four per channel
  localparam int GLOBALS  = 16;
  localparam int SETTINGS = GLOBALS + 4 * CHANNELS;

  localparam logic [6:0] GLOBAL_ADDRESS [GLOBALS] = '{
    CONTROL, IRQ_ENABLE, CODE_G1_TAPS, CODE_G2_TAPS, CODE_G1_INIT, CODE_LENGTH,
    SEARCH_CONFIG, SEARCH_CODE, DOPPLER_START, DOPPLER_STEP, TRACK_DUMP, LOOP_GAINS,
    CN0_CONFIG, FRAME_CONFIG, SYNC_HEADER, BEAM_CONFIG
  };

  localparam logic [31:0] GLOBAL_MASK [GLOBALS] = '{
    32'h0000_00FF, 32'h0000_0007, 32'h0000_07FF, 32'h0000_07FF, 32'h0000_07FF, 32'h0000_07FF,
    32'h0000_FF0F, 32'h07FF_07FF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h1F1F_1F1F,
    32'h0000_000F, 32'h001F_0FFF, 32'hFFFF_FFFF, 32'h00FF_FFFF
  };

  localparam logic [31:0] CHANNEL_MASK [4] = '{32'h07FF_0007, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

  function automatic logic [6:0] setting_address(input int index);
    if (index < GLOBALS) return GLOBAL_ADDRESS[index];
    return 7'h40 + 7'(8 * ((index - GLOBALS) / 4) + (index - GLOBALS) % 4);
  endfunction

  function automatic logic [31:0] setting_mask(input int index);
    if (index < GLOBALS) return GLOBAL_MASK[index];
    return CHANNEL_MASK[(index - GLOBALS) % 4];
  endfunction

  function automatic logic [31:0] setting_reset(input int index);
    if (index < GLOBALS) return (GLOBAL_ADDRESS[index] == TRACK_DUMP) ? 32'd1024 : 32'd0;
    return ((index - GLOBALS) % 4 == 3) ? 32'h4000_0000 : 32'd0;
  endfunction

  localparam int CONTROL_INDEX       = 0;
  localparam int IRQ_ENABLE_INDEX    = 1;
  localparam int G1_TAPS_INDEX       = 2;
  localparam int G2_TAPS_INDEX       = 3;
  localparam int G1_INIT_INDEX       = 4;
  localparam int LENGTH_INDEX        = 5;
  localparam int SEARCH_CONFIG_INDEX = 6;
  localparam int SEARCH_CODE_INDEX   = 7;
  localparam int DOPPLER_START_INDEX = 8;
  localparam int DOPPLER_STEP_INDEX  = 9;
  localparam int TRACK_DUMP_INDEX    = 10;
  localparam int LOOP_GAINS_INDEX    = 11;
  localparam int CN0_CONFIG_INDEX    = 12;
  localparam int FRAME_CONFIG_INDEX  = 13;
  localparam int SYNC_HEADER_INDEX   = 14;
  localparam int BEAM_CONFIG_INDEX   = 15;

  logic [31:0] setting [SETTINGS];
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [7:0]  control;
  logic [2:0]  irq_clear;
  logic        command_write;
  logic        beam_change;
  logic        beam_change_enable;

  // Each register is clocked only in the cycle it is written, so its flops need no hold path.
  for (genvar index = 0; index < SETTINGS; index++) begin : g_setting
    logic        clk_setting;
    logic [31:0] value;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_strobe && (address == setting_address(index))),
      .test_enable (scan_en),
      .gated_clk   (clk_setting)
    );

    always_ff @(posedge clk_setting or negedge rst_n) begin
      if (!rst_n) begin
        value <= setting_reset(index);
      end else begin
        value <= write_data & setting_mask(index);
      end
    end

    assign setting[index] = value;
  end

  // Commands and interrupts
  assign command_write = write_strobe && (address == COMMAND);
  assign irq_clear     = (write_strobe && (address == IRQ_STATUS)) ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start  <= 1'b0;
      search_abort  <= 1'b0;
      frame_release <= 1'b0;
      irq_status    <= '0;
      irq_level     <= 1'b0;
      frame_toggle  <= 1'b0;
    end else begin
      search_start  <= command_write && write_data[0] && !write_data[1];
      search_abort  <= command_write && write_data[1];
      frame_release <= command_write && write_data[2];
      irq_status    <= (irq_status & ~irq_clear) | {frame_overrun, frame_ready, search_done};
      irq_level     <= |(irq_status & irq_enable) || (beam_change && beam_change_enable);
      frame_toggle  <= frame_toggle ^ frame_ready;
    end
  end

  // Beam change interrupt
  // Added after release 1.0 on spare cells, so both bits are plain flops on clk rather than
  // part of the clock-gated IRQ_ENABLE register. restart marks every change of beam_valid or
  // selected_beam, and the selector is held in reset by datapath_reset and MBIST, so only a
  // change with frame_enable set is counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_change        <= 1'b0;
      beam_change_enable <= 1'b0;
    end else begin
      beam_change <= (beam_restart && control[3])
                  || (beam_change && !(write_strobe && (address == IRQ_STATUS) && write_data[3]));
      if (write_strobe && (address == IRQ_ENABLE)) begin
        beam_change_enable <= write_data[3];
      end
    end
  end

  // Outputs to the units
  assign control        = setting[CONTROL_INDEX][7:0];
  assign irq_enable     = setting[IRQ_ENABLE_INDEX][2:0];
  assign freeze         = control[0];
  assign datapath_reset = control[1];
  assign capture_reset  = control[2];

  assign code_config = '{
    g1_taps: setting[G1_TAPS_INDEX][10:0],
    g2_taps: setting[G2_TAPS_INDEX][10:0],
    g1_init: setting[G1_INIT_INDEX][10:0],
    length:  setting[LENGTH_INDEX][10:0]
  };

  assign search_config = '{
    blocks_minus_one:  setting[SEARCH_CONFIG_INDEX][3:0],
    doppler_minus_one: setting[SEARCH_CONFIG_INDEX][15:8],
    doppler_start:     setting[DOPPLER_START_INDEX],
    doppler_step:      setting[DOPPLER_STEP_INDEX],
    g2_init:           setting[SEARCH_CODE_INDEX][10:0],
    start_chip:        setting[SEARCH_CODE_INDEX][26:16]
  };

  always_comb begin
    track_config.dump_samples = setting[TRACK_DUMP_INDEX][15:0];
    track_config.carrier_kp   = setting[LOOP_GAINS_INDEX][4:0];
    track_config.carrier_ki   = setting[LOOP_GAINS_INDEX][12:8];
    track_config.code_kp      = setting[LOOP_GAINS_INDEX][20:16];
    track_config.code_ki      = setting[LOOP_GAINS_INDEX][28:24];
    track_config.cn0_shift    = setting[CN0_CONFIG_INDEX][3:0];
    for (int c = 0; c < CHANNELS; c++) begin
      track_config.channel[c].enable       = setting[GLOBALS + 4 * c][0];
      track_config.channel[c].carrier_loop = setting[GLOBALS + 4 * c][1];
      track_config.channel[c].code_loop    = setting[GLOBALS + 4 * c][2];
      track_config.channel[c].g2_init      = setting[GLOBALS + 4 * c][26:16];
      track_config.channel[c].start_sample = setting[GLOBALS + 4 * c + 1];
      track_config.channel[c].carrier_base = setting[GLOBALS + 4 * c + 2];
      track_config.channel[c].code_base    = setting[GLOBALS + 4 * c + 3];
    end
  end

  assign frame_config = '{
    enable:                  control[3],
    beam_force:              control[4],
    forced_beam:             control[7:5],
    hysteresis:              setting[BEAM_CONFIG_INDEX][15:0],
    bitsync_threshold:       setting[BEAM_CONFIG_INDEX][23:16],
    dumps_per_bit_minus_one: setting[FRAME_CONFIG_INDEX][11:8],
    header_minus_one:        setting[FRAME_CONFIG_INDEX][20:16],
    header:                  setting[SYNC_HEADER_INDEX],
    words_minus_one:         setting[FRAME_CONFIG_INDEX][7:0]
  };

  // Read multiplexer in two stages, since the address reaches every register of the map. The
  // address is decoded into registered one-hot selects, and the next cycle gathers the value.
  // Writable registers read back through their masks; the rest is status.
  localparam int STATUS_READS = 13;

  localparam logic [6:0] STATUS_ADDRESS [STATUS_READS] = '{
    ID, STATUS, IRQ_STATUS, FREEZE_COUNT, LIVE_COUNT, RESULT_PEAK, RESULT_INDEX, RESULT_SECOND,
    RESULT_SUM, SEARCH_PASS, SEARCH_CYCLES, TRACK_LATENCY, FRAME_STATUS
  };

  localparam logic [2:0] CHANNEL_FIELD [4] = '{CH_STATUS, CH_PROMPT, CH_CARRIER_NOW, CH_CODE_NOW};

  logic [SETTINGS-1:0]      read_setting;
  logic [STATUS_READS-1:0]  read_status;
  logic [CHANNELS-1:0][3:0] read_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_setting <= '0;
      read_status  <= '0;
      read_channel <= '0;
    end else begin
      for (int index = 0; index < SETTINGS; index++) begin
        read_setting[index] <= address == setting_address(index);
      end
      for (int index = 0; index < STATUS_READS; index++) begin
        read_status[index] <= address == STATUS_ADDRESS[index];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int field = 0; field < 4; field++) begin
          read_channel[c][field] <= address == {1'b1, 3'(c), CHANNEL_FIELD[field]};
        end
      end
    end
  end

  // Status values, in the order of STATUS_ADDRESS
  logic [31:0] status_flags;
  logic [31:0] status_value [STATUS_READS];

  always_comb begin
    status_flags = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      status_flags[8 + c] = track_status.channel[c].running;
    end
    status_flags[7]   = frame_status.bit_locked;
    status_flags[6:4] = frame_status.selected_beam;
    status_flags[3]   = frame_status.beam_valid;
    status_flags[2]   = frame_status.host_full;
    status_flags[1]   = search_status.busy;
    status_flags[0]   = frozen;
  end

  // The held count comes from the sample domain and is only stable while frozen.
  assign status_value = '{
    CHIP_ID,
    status_flags,
    {28'd0, beam_change, irq_status},
    frozen ? frozen_count : 32'd0,
    live_count,
    search_status.peak,
    {8'd0, search_status.peak_doppler, 6'd0, search_status.peak_bin},
    search_status.second,
    search_status.sum,
    {16'd0, search_status.pass_cycles},
    search_status.search_cycles,
    {28'd0, track_status.latency_max},
    {8'd0, frame_status.overruns, 3'd0, frame_status.host_inverted, frame_status.host_beam,
     frame_status.host_pointer}
  };

  // Channel status, in the order of CHANNEL_FIELD
  logic [31:0] channel_value [CHANNELS][4];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_value[c][0] = {track_status.channel[c].cn0, 14'd0, track_status.channel[c].cn0_valid,
                             track_status.channel[c].running};
      channel_value[c][1] = {track_status.channel[c].prompt_i, track_status.channel[c].prompt_q};
      channel_value[c][2] = track_status.channel[c].carrier_now;
      channel_value[c][3] = track_status.channel[c].code_now;
    end
  end

  always_comb begin
    read_value = '0;
    for (int index = 0; index < SETTINGS; index++) begin
      read_value |= setting[index] & {32{read_setting[index]}};
    end
    for (int index = 0; index < STATUS_READS; index++) begin
      read_value |= status_value[index] & {32{read_status[index]}};
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int field = 0; field < 4; field++) begin
        read_value |= channel_value[c][field] & {32{read_channel[c][field]}};
      end
    end
    read_value[3] |= beam_change_enable && read_setting[IRQ_ENABLE_INDEX];
  end

endmodule
