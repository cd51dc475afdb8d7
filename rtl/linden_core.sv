// Core of Linden-RBB: sample capture, search, tracking, frame recovery and host port.
// Each unit sits in its own clock domain or domains; the crossings are inside
// capture_buffer, sample_fifo and host_interface.
module linden_core
  import linden_pkg::*;
#(
  parameter int CORRELATORS = 16
) (
  input  logic       clk_core,
  input  logic       smp_clk,
  input  logic       spi_sck,
  input  logic       rst_n,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       spi_miso_enable,
  output logic       irq,
  output logic       frame_pulse,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic       mbist_en,
  output logic       mbist_done,
  output logic       mbist_fail
);

  // Clocks and resets
  logic clk_sample;
  logic clk_spi;
  logic rst_core_n;
  logic datapath_sync_reset;
  logic capture_sync_reset;
  logic rst_sample_n;
  logic rst_sample_por_n;
  logic rst_spi_n;
  logic datapath_reset;
  logic capture_reset;

  clock_reset u_clocks (
    .clk_core            (clk_core),
    .smp_clk             (smp_clk),
    .spi_sck             (spi_sck),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .mbist_en            (mbist_en),
    .datapath_reset      (datapath_reset),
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

  // Sample input
  logic [7:0] sample;
  logic       sample_strobe;

  sample_input u_sample_input (
    .clk           (clk_sample),
    .rst_n         (rst_sample_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .sample        (sample),
    .sample_strobe (sample_strobe)
  );

  // Capture ring
  mbist_command_t mbist_command;
  logic           capture_mbist_error;
  logic           freeze;
  logic           search_hold;
  logic           frozen;
  logic [10:0]    frozen_oldest_word;
  logic [31:0]    frozen_count;
  logic           capture_read_enable;
  logic [10:0]    capture_read_word;
  logic [31:0]    capture_read_data;

  capture_buffer u_capture (
    .clk_sample         (clk_sample),
    .rst_sample_n       (rst_sample_n),
    .rst_sample_por_n   (rst_sample_por_n),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .core_sync_reset    (capture_sync_reset),
    .sample             (sample),
    .sample_strobe      (sample_strobe),
    .freeze_request     (freeze | search_hold),
    .frozen             (frozen),
    .frozen_oldest_word (frozen_oldest_word),
    .frozen_count       (frozen_count),
    .read_enable        (capture_read_enable),
    .read_word          (capture_read_word),
    .read_data          (capture_read_data),
    .mbist_command      (mbist_command),
    .mbist_error        (capture_mbist_error)
  );

  // Live stream to tracking
  logic        head_valid;
  logic [7:0]  head_sample;
  logic [31:0] head_number;
  logic        head_ready;
  logic        tracking_ready;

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

  // The live stream keeps moving while the datapath is held in reset.
  assign head_ready = tracking_ready | datapath_sync_reset;

  // Host port and registers
  code_config_t   code_config;
  search_config_t search_config;
  search_status_t search_status;
  track_config_t  track_config;
  track_status_t  track_status;
  frame_config_t  frame_config;
  frame_status_t  frame_status;
  dump_event_t    dump_event;
  logic           search_start;
  logic           search_abort;
  logic           search_done;
  logic           frame_ready;
  logic           frame_overrun;
  logic           beam_restart;
  logic           frame_release;
  logic           frame_read_request;
  logic [31:0]    frame_read_data;
  logic           frame_read_valid;
  logic           frame_word_consumed;

  host_interface u_host (
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_spi             (clk_spi),
    .rst_spi_n           (rst_spi_n),
    .clk_sample          (clk_sample),
    .rst_sample_por_n    (rst_sample_por_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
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
    .live_count          (head_number),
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

  // Acquisition search
  logic search_mbist_error;

  search_unit #(
    .CORRELATORS (CORRELATORS)
  ) u_search (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .sync_reset         (datapath_sync_reset),
    .scan_en            (scan_en),
    .code_config        (code_config),
    .search_config      (search_config),
    .start              (search_start),
    .abort              (search_abort),
    .hold_freeze        (search_hold),
    .frozen             (frozen),
    .frozen_oldest_word (frozen_oldest_word),
    .read_enable        (capture_read_enable),
    .read_word          (capture_read_word),
    .read_data          (capture_read_data),
    .status             (search_status),
    .done               (search_done),
    .mbist_command      (mbist_command),
    .mbist_error        (search_mbist_error)
  );

  // Tracking
  tracking_unit u_tracking (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .sync_reset   (datapath_sync_reset),
    .scan_en      (scan_en),
    .code_config  (code_config),
    .config_in    (track_config),
    .head_valid   (head_valid),
    .head_sample  (head_sample),
    .head_number  (head_number),
    .head_ready   (tracking_ready),
    .status       (track_status),
    .dump_event   (dump_event)
  );

  // Frame and beam
  logic frame_mbist_error;

  frame_unit u_frame (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .sync_reset         (datapath_sync_reset),
    .scan_en            (scan_en),
    .config_in          (frame_config),
    .track_status       (track_status),
    .dump_event         (dump_event),
    .status             (frame_status),
    .frame_ready        (frame_ready),
    .frame_overrun      (frame_overrun),
    .beam_restart       (beam_restart),
    .release_bank       (frame_release),
    .read_request       (frame_read_request),
    .read_data          (frame_read_data),
    .read_valid         (frame_read_valid),
    .word_consumed      (frame_word_consumed),
    .mbist_command      (mbist_command),
    .mbist_error        (frame_mbist_error)
  );

  // Memory BIST
  mbist_controller u_mbist (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .command       (mbist_command),
    .errors        ({frame_mbist_error, search_mbist_error, capture_mbist_error}),
    .done          (mbist_done),
    .fail          (mbist_fail)
  );

  // The flow stitches the scan chains from scan_in to scan_out.
  assign scan_out = 4'b0000;

endmodule
