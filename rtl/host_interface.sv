// Host port: SPI slave, register file, interrupt and frame pulse.
// The SPI shift logic runs on clk_spi and is held in reset while spi_cs_n is high. Register
// accesses cross to clk_core as toggles with held fields, and read data returns the same way.
// irq and frame_pulse are registered on the sample clock, from core-side levels and toggles
// that only rst_n clears.
module host_interface
  import linden_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            clk_spi,
  input  logic            rst_spi_n,
  input  logic            clk_sample,
  input  logic            rst_sample_por_n,
  input  logic            test_mode,
  input  logic            scan_en,
  input  logic            spi_cs_n,
  input  logic            spi_mosi,
  output logic            spi_miso,
  output logic            spi_miso_enable,
  output logic            irq,
  output logic            frame_pulse,
  output logic            freeze,
  output logic            datapath_reset,
  output logic            capture_reset,
  input  logic            frozen,
  input  logic [31:0]     frozen_count,
  input  logic [31:0]     live_count,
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
  output logic            frame_read_request,
  input  logic [31:0]     frame_read_data,
  input  logic            frame_read_valid,
  output logic            frame_word_consumed
);

  logic        spi_enable;
  logic        shift_rst_n;
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        consumed_toggle;
  logic        answer_toggle;
  logic [31:0] answer_data;
  logic        write_strobe;
  logic [6:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_value;
  logic        irq_level;
  logic        frame_toggle;

  // The shift logic is reset by spi_cs_n and by the core's reset. A transfer counts only if
  // spi_enable was already high at its first edge, so after rst_n the rest of a cut transfer,
  // and any transfer that starts before the core has seen spi_cs_n high, is ignored whole.
  // Scan takes rst_spi_n instead.
  assign shift_rst_n = test_mode ? rst_spi_n : (rst_core_n && !spi_cs_n);

  // The MISO pad drives whenever chip select is low.
  assign spi_miso_enable = !spi_cs_n;

  spi_port u_spi_port (
    .clk_spi         (clk_spi),
    .rst_spi_n       (rst_spi_n),
    .shift_rst_n     (shift_rst_n),
    .spi_enable      (spi_enable),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .consumed_toggle (consumed_toggle),
    .answer_toggle   (answer_toggle),
    .answer_data     (answer_data)
  );

  register_access u_register_access (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .spi_cs_n            (spi_cs_n),
    .spi_enable          (spi_enable),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .consumed_toggle     (consumed_toggle),
    .answer_toggle       (answer_toggle),
    .answer_data         (answer_data),
    .write_strobe        (write_strobe),
    .access_address      (access_address),
    .access_data         (access_data),
    .read_value          (read_value),
    .frame_read_request  (frame_read_request),
    .frame_read_valid    (frame_read_valid),
    .frame_read_data     (frame_read_data),
    .frame_word_consumed (frame_word_consumed)
  );

  register_file u_register_file (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .write_strobe   (write_strobe),
    .address        (access_address),
    .write_data     (access_data),
    .read_value     (read_value),
    .frozen         (frozen),
    .frozen_count   (frozen_count),
    .live_count     (live_count),
    .freeze         (freeze),
    .datapath_reset (datapath_reset),
    .capture_reset  (capture_reset),
    .code_config    (code_config),
    .search_config  (search_config),
    .search_start   (search_start),
    .search_abort   (search_abort),
    .search_status  (search_status),
    .search_done    (search_done),
    .track_config   (track_config),
    .track_status   (track_status),
    .frame_config   (frame_config),
    .frame_status   (frame_status),
    .frame_ready    (frame_ready),
    .frame_overrun  (frame_overrun),
    .beam_restart   (beam_restart),
    .frame_release  (frame_release),
    .irq_level      (irq_level),
    .frame_toggle   (frame_toggle)
  );

  event_output u_event_output (
    .clk          (clk_sample),
    .rst_n        (rst_sample_por_n),
    .irq_level    (irq_level),
    .frame_toggle (frame_toggle),
    .irq          (irq),
    .frame_pulse  (frame_pulse)
  );

endmodule
