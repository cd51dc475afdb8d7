// Register map and pin timing used by the Linden-RBB testbench

package linden_rbb_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Pin timing in ns
  localparam real CORE_PERIOD_NS = 8.333;
  localparam real SAMPLE_PERIOD_NS = 61.27;
  localparam real SAMPLE_SETTLE_NS = 10.0;
  localparam real SPI_PERIOD_NS = 50.0;
  localparam real SPI_INPUT_DELAY_NS = 10.0;
  localparam real SPI_SELECT_SETUP_NS = 20.0;
  localparam real SPI_SELECT_HIGH_NS = 50.0;

  // Global registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_COMMAND = 7'h02;
  localparam logic [6:0] REG_STATUS = 7'h03;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h04;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] REG_FREEZE_COUNT = 7'h06;
  localparam logic [6:0] REG_LIVE_COUNT = 7'h07;
  localparam logic [6:0] REG_CODE_G1_TAPS = 7'h08;
  localparam logic [6:0] REG_CODE_G2_TAPS = 7'h09;
  localparam logic [6:0] REG_CODE_G1_INIT = 7'h0A;
  localparam logic [6:0] REG_CODE_LENGTH = 7'h0B;

  // Search registers
  localparam logic [6:0] REG_SEARCH_CONFIG = 7'h10;
  localparam logic [6:0] REG_SEARCH_CODE = 7'h11;
  localparam logic [6:0] REG_DOPPLER_START = 7'h12;
  localparam logic [6:0] REG_DOPPLER_STEP = 7'h13;
  localparam logic [6:0] REG_RESULT_PEAK = 7'h14;
  localparam logic [6:0] REG_RESULT_INDEX = 7'h15;
  localparam logic [6:0] REG_RESULT_SECOND = 7'h16;
  localparam logic [6:0] REG_RESULT_SUM = 7'h17;
  localparam logic [6:0] REG_SEARCH_PASS_CYCLES = 7'h18;
  localparam logic [6:0] REG_SEARCH_CYCLES = 7'h19;

  // Tracking registers
  localparam logic [6:0] REG_TRACK_DUMP = 7'h20;
  localparam logic [6:0] REG_LOOP_GAINS = 7'h21;
  localparam logic [6:0] REG_CN0_CONFIG = 7'h22;
  localparam logic [6:0] REG_TRACK_LATENCY = 7'h23;

  // Frame and beam registers
  localparam logic [6:0] REG_FRAME_CONFIG = 7'h28;
  localparam logic [6:0] REG_SYNC_HEADER = 7'h29;
  localparam logic [6:0] REG_BEAM_CONFIG = 7'h2A;
  localparam logic [6:0] REG_FRAME_STATUS = 7'h2B;
  localparam logic [6:0] REG_FRAME_DATA = 7'h2C;

  // Channel registers, eight per channel from 0x40
  localparam logic [6:0] CHANNEL_BASE = 7'h40;
  localparam int CH_CONTROL = 0;
  localparam int CH_START = 1;
  localparam int CH_CARRIER = 2;
  localparam int CH_CODE_RATE = 3;
  localparam int CH_STATUS = 4;
  localparam int CH_PROMPT = 5;
  localparam int CH_CARRIER_NOW = 6;
  localparam int CH_CODE_NOW = 7;
  localparam int CHANNELS = 6;

  // Correlator lanes of the search
  localparam int CORRELATORS = 16;

  // Field values
  localparam logic [31:0] ID_VALUE = 32'h4C524242;
  localparam logic [31:0] CONTROL_FREEZE = 32'h01;
  localparam logic [31:0] CONTROL_DATAPATH_RESET = 32'h02;
  localparam logic [31:0] CONTROL_CAPTURE_RESET = 32'h04;
  localparam logic [31:0] CONTROL_FRAME_ENABLE = 32'h08;
  localparam logic [31:0] CONTROL_BEAM_FORCE = 32'h10;
  localparam logic [31:0] COMMAND_SEARCH_START = 32'h1;
  localparam logic [31:0] COMMAND_SEARCH_ABORT = 32'h2;
  localparam logic [31:0] COMMAND_FRAME_RELEASE = 32'h4;
  localparam logic [31:0] STATUS_FROZEN = 32'h01;
  localparam logic [31:0] STATUS_SEARCH_BUSY = 32'h02;
  localparam logic [31:0] STATUS_HOST_FULL = 32'h04;
  localparam logic [31:0] STATUS_BEAM_VALID = 32'h08;
  localparam logic [31:0] STATUS_BIT_LOCKED = 32'h80;
  localparam logic [31:0] IRQ_SEARCH_DONE = 32'h1;
  localparam logic [31:0] IRQ_FRAME_READY = 32'h2;
  localparam logic [31:0] IRQ_FRAME_OVERRUN = 32'h4;
  localparam logic [31:0] IRQ_BEAM_CHANGE = 32'h8;
  localparam logic [31:0] CODE_RATE_RESET = 32'h40000000;
  localparam logic [31:0] TRACK_DUMP_RESET = 32'd1024;

  function automatic logic [6:0] channel_register(int channel, int offset);
    return CHANNEL_BASE + 7'(8 * channel + offset);
  endfunction

  // Bits that a host write can set and read back
  function automatic logic [31:0] writable_mask(logic [6:0] address);
    if (address >= CHANNEL_BASE && address < CHANNEL_BASE + 7'(8 * CHANNELS)) begin
      case (int'(address[2:0]))
        CH_CONTROL: return 32'h07FF_0007;
        CH_START, CH_CARRIER, CH_CODE_RATE: return 32'hFFFF_FFFF;
        default: return 32'h0;
      endcase
    end
    case (address)
      REG_CONTROL: return 32'h0000_00FF;
      REG_IRQ_ENABLE: return 32'h0000_000F;
      REG_CODE_G1_TAPS, REG_CODE_G2_TAPS, REG_CODE_G1_INIT, REG_CODE_LENGTH: return 32'h0000_07FF;
      REG_SEARCH_CONFIG: return 32'h0000_FF0F;
      REG_SEARCH_CODE: return 32'h07FF_07FF;
      REG_DOPPLER_START, REG_DOPPLER_STEP, REG_SYNC_HEADER: return 32'hFFFF_FFFF;
      REG_TRACK_DUMP: return 32'h0000_FFFF;
      REG_LOOP_GAINS: return 32'h1F1F_1F1F;
      REG_CN0_CONFIG: return 32'h0000_000F;
      REG_FRAME_CONFIG: return 32'h001F_0FFF;
      REG_BEAM_CONFIG: return 32'h00FF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [6:0] address);
    if (address >= CHANNEL_BASE && address < CHANNEL_BASE + 7'(8 * CHANNELS) && int'(address[2:0]) == CH_CODE_RATE)
      return CODE_RATE_RESET;
    case (address)
      REG_ID: return ID_VALUE;
      REG_TRACK_DUMP: return TRACK_DUMP_RESET;
      default: return 32'h0;
    endcase
  endfunction

endpackage
