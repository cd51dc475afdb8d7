// Frame and beam unit: beam selection, bit sync, header search and the ping-pong frame banks.
// It acts on each dump event of the tracking unit, which arrives once the loop unit has
// updated that channel's C/N0 estimate, and hands complete frames to the host.
module frame_unit
  import linden_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            sync_reset,
  // No clock gate here, since the state moves at every dump and host access.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic            scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  frame_config_t   config_in,
  // Only the running flags and the estimates are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  track_status_t   track_status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  dump_event_t     dump_event,
  output frame_status_t   status,
  output logic            frame_ready,
  output logic            frame_overrun,
  output logic            beam_restart,
  input  logic            release_bank,
  input  logic            read_request,
  output logic [31:0]     read_data,
  output logic            read_valid,
  input  logic            word_consumed,
  input  mbist_command_t  mbist_command,
  output logic            mbist_error
);

  logic [CHANNELS-1:0]       running;
  logic [CHANNELS-1:0]       cn0_valid;
  logic [CHANNELS-1:0][15:0] cn0;
  logic                      beam_valid;
  logic [2:0]                selected_beam;
  logic                      restart;
  logic                      beam_dump_valid;
  logic [23:0]               beam_dump_prompt;
  logic                      bit_valid;
  logic                      bit_value;
  logic                      locked;
  logic                      filling;
  logic                      host_full;
  logic [2:0]                host_beam;
  logic                      host_inverted;
  logic [8:0]                host_pointer;
  logic [7:0]                overruns;
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [1:0][7:0]           bank_address;
  logic [31:0]               bank_write_data;
  logic [1:0][31:0]          bank_read_data;
  logic [1:0]                bank_mbist_error;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      running[c]   = track_status.channel[c].running;
      cn0_valid[c] = track_status.channel[c].cn0_valid;
      cn0[c]       = track_status.channel[c].cn0;
    end
  end

  beam_select u_beam_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_reset       (sync_reset),
    .enable           (config_in.enable),
    .beam_force       (config_in.beam_force),
    .forced_beam      (config_in.forced_beam),
    .hysteresis       (config_in.hysteresis),
    .running          (running),
    .cn0_valid        (cn0_valid),
    .cn0              (cn0),
    .dump_event       (dump_event),
    .filling          (filling),
    .beam_valid       (beam_valid),
    .selected_beam    (selected_beam),
    .restart          (restart),
    .beam_dump_valid  (beam_dump_valid),
    .beam_dump_prompt (beam_dump_prompt)
  );

  assign beam_restart = restart;

  bit_sync u_bit_sync (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .sync_reset              (sync_reset),
    .restart                 (restart),
    .dumps_per_bit_minus_one (config_in.dumps_per_bit_minus_one),
    .threshold               (config_in.bitsync_threshold),
    .dump_valid              (beam_dump_valid),
    .prompt                  (beam_dump_prompt),
    .bit_valid               (bit_valid),
    .bit_value               (bit_value),
    .locked                  (locked)
  );

  frame_buffer u_frame_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .sync_reset       (sync_reset),
    .restart          (restart),
    .words_minus_one  (config_in.words_minus_one),
    .header_minus_one (config_in.header_minus_one),
    .header           (config_in.header),
    .bit_valid        (bit_valid),
    .bit_value        (bit_value),
    .beam             (selected_beam),
    .release_bank     (release_bank),
    .read_request     (read_request),
    .word_consumed    (word_consumed),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .frame_ready      (frame_ready),
    .frame_overrun    (frame_overrun),
    .filling          (filling),
    .host_full        (host_full),
    .host_beam        (host_beam),
    .host_inverted    (host_inverted),
    .host_pointer     (host_pointer),
    .overruns         (overruns),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_data  (bank_write_data),
    .bank_read_data   (bank_read_data)
  );

  // Frame banks
  sram_1p_256x32 u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (bank_enable[0]),
    .write         (bank_write[0]),
    .address       (bank_address[0]),
    .write_data    (bank_write_data),
    .read_data     (bank_read_data[0]),
    .mbist_command (mbist_command),
    .mbist_error   (bank_mbist_error[0])
  );

  sram_1p_256x32 u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (bank_enable[1]),
    .write         (bank_write[1]),
    .address       (bank_address[1]),
    .write_data    (bank_write_data),
    .read_data     (bank_read_data[1]),
    .mbist_command (mbist_command),
    .mbist_error   (bank_mbist_error[1])
  );

  assign mbist_error = |bank_mbist_error;

  assign status = '{
    beam_valid:    beam_valid,
    selected_beam: selected_beam,
    bit_locked:    beam_valid && (locked || (config_in.dumps_per_bit_minus_one == 4'd0)),
    host_full:     host_full,
    host_beam:     host_beam,
    host_inverted: host_inverted,
    host_pointer:  host_pointer,
    overruns:      overruns
  };

endmodule
