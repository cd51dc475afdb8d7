// Types shared by the units of linden_core
package linden_pkg;

  localparam int CHANNELS = 6;

  // MBIST command, broadcast from the sequencer to every collar.
  // reset_n carries the core reset, because the units that hold the collars
  // are themselves in reset while BIST runs. data is the solid background bit.
  typedef struct packed {
    logic       reset_n;
    logic       enable;
    logic       port_b;
    logic       write;
    logic       read;
    logic [8:0] address;
    logic       data;
  } mbist_command_t;

  // Code generator settings common to search and tracking
  typedef struct packed {
    logic [10:0] g1_taps;
    logic [10:0] g2_taps;
    logic [10:0] g1_init;
    logic [10:0] length;
  } code_config_t;

  // Search
  typedef struct packed {
    logic [3:0]  blocks_minus_one;
    logic [7:0]  doppler_minus_one;
    logic [31:0] doppler_start;
    logic [31:0] doppler_step;
    logic [10:0] g2_init;
    logic [10:0] start_chip;
  } search_config_t;

  typedef struct packed {
    logic        busy;
    logic [31:0] peak;
    logic [9:0]  peak_bin;
    logic [7:0]  peak_doppler;
    logic [31:0] second;
    logic [31:0] sum;
    logic [15:0] pass_cycles;
    logic [31:0] search_cycles;
  } search_status_t;

  // Tracking
  typedef struct packed {
    logic        enable;
    logic        carrier_loop;
    logic        code_loop;
    logic [10:0] g2_init;
    logic [31:0] start_sample;
    logic [31:0] carrier_base;
    logic [31:0] code_base;
  } channel_config_t;

  typedef struct packed {
    logic [15:0] dump_samples;
    logic [4:0]  carrier_kp;
    logic [4:0]  carrier_ki;
    logic [4:0]  code_kp;
    logic [4:0]  code_ki;
    logic [3:0]  cn0_shift;
    channel_config_t [CHANNELS-1:0] channel;
  } track_config_t;

  typedef struct packed {
    logic        running;
    logic [15:0] prompt_i;
    logic [15:0] prompt_q;
    logic [31:0] carrier_now;
    logic [31:0] code_now;
    logic [15:0] cn0;
    logic        cn0_valid;
  } channel_status_t;

  typedef struct packed {
    logic [3:0] latency_max;
    channel_status_t [CHANNELS-1:0] channel;
  } track_status_t;

  // One dump of one channel, as seen by the frame unit
  typedef struct packed {
    logic        valid;
    logic [2:0]  channel;
    logic [23:0] prompt_i;
  } dump_event_t;

  // Frame and beam
  typedef struct packed {
    logic        enable;
    logic        beam_force;
    logic [2:0]  forced_beam;
    logic [15:0] hysteresis;
    logic [7:0]  bitsync_threshold;
    logic [3:0]  dumps_per_bit_minus_one;
    logic [4:0]  header_minus_one;
    logic [31:0] header;
    logic [7:0]  words_minus_one;
  } frame_config_t;

  typedef struct packed {
    logic        beam_valid;
    logic [2:0]  selected_beam;
    logic        bit_locked;
    logic        host_full;
    logic [2:0]  host_beam;
    logic        host_inverted;
    logic [8:0]  host_pointer;
    logic [7:0]  overruns;
  } frame_status_t;

endpackage
