// Clock roots and the reset of every domain. rst_n asserts asynchronously and
// is released through a synchronizer on each clock. The datapath reset and the
// core side of the capture reset are synchronous clk_core resets, while the
// sample side of the capture reset asserts asynchronously. In test mode every
// reset follows rst_n directly, so the tester controls them during scan.
module clock_reset (
  input  logic clk_core,
  input  logic smp_clk,
  input  logic spi_sck,
  input  logic rst_n,
  input  logic test_mode,
  input  logic mbist_en,
  input  logic datapath_reset,
  input  logic capture_reset,
  output logic clk_sample,
  output logic clk_spi,
  output logic rst_core_n,
  output logic datapath_sync_reset,
  output logic capture_sync_reset,
  output logic rst_sample_n,
  output logic rst_sample_por_n,
  output logic rst_spi_n
);

  // Clock roots
  logic sample_select;

  assign sample_select = test_mode | mbist_en;

  clock_mux u_sample_clock_mux (
    .clk0   (smp_clk),
    .clk1   (clk_core),
    .select (sample_select),
    .clk    (clk_sample)
  );

  clock_mux u_spi_clock_mux (
    .clk0   (spi_sck),
    .clk1   (clk_core),
    .select (test_mode),
    .clk    (clk_spi)
  );

  // Core domain
  logic core_sync_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_sync_n (core_sync_n)
  );

  assign rst_core_n = test_mode ? rst_n : core_sync_n;

  // Datapath: held by the register bit and during BIST
  logic mbist_core;
  logic datapath_run;

  sync_bit u_mbist_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (mbist_en),
    .q     (mbist_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      datapath_run <= 1'b0;
    end else begin
      datapath_run <= ~(datapath_reset | mbist_core);
    end
  end

  // A synchronous reset keeps every path from the datapath into the
  // registers, the FIFO and the SRAMs an ordinary clk_core path.
  assign datapath_sync_reset = ~datapath_run & ~test_mode;

  // Capture reset
  // The sample side must reset even with smp_clk stopped, so capture_reset
  // and mbist_en act on its synchronizer asynchronously. capture_reset is
  // blocked in test mode, because as a scan flop it would reset the
  // synchronizer during shift. The core side takes the same bits as a
  // synchronous reset, so the FIFO head and the frozen level change only at a
  // clk_core edge.
  logic capture_raw_n;
  logic capture_hold;
  logic sample_sync_n;

  assign capture_raw_n = rst_n & ~(capture_reset & ~test_mode) & ~mbist_en;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      capture_hold <= 1'b0;
    end else begin
      capture_hold <= capture_reset | mbist_core;
    end
  end

  assign capture_sync_reset = capture_hold & ~test_mode;

  reset_sync u_sample_reset (
    .clk        (clk_sample),
    .rst_n      (capture_raw_n),
    .rst_sync_n (sample_sync_n)
  );

  assign rst_sample_n = test_mode ? rst_n : sample_sync_n;

  // Power-on resets of the sample and SPI domains
  logic sample_por_sync_n;
  logic spi_sync_n;

  reset_sync u_sample_por_reset (
    .clk        (clk_sample),
    .rst_n      (rst_n),
    .rst_sync_n (sample_por_sync_n)
  );

  assign rst_sample_por_n = test_mode ? rst_n : sample_por_sync_n;

  reset_sync u_spi_reset (
    .clk        (clk_spi),
    .rst_n      (rst_n),
    .rst_sync_n (spi_sync_n)
  );

  assign rst_spi_n = test_mode ? rst_n : spi_sync_n;

endmodule
