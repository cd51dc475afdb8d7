// Linden-RBB chip top: the pad ring around linden_core.

module linden_rbb (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,
  input  logic       mbist_en,
  output logic       mbist_done,
  output logic       mbist_fail,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       frame_pulse,
  input  logic [3:0] smp_i,
  input  logic       smp_clk,
  input  logic [3:0] smp_q
);
  logic       core_clk_core;
  logic       core_rst_n;
  logic       core_test_mode;
  logic       core_scan_en;
  logic [3:0] core_scan_in;
  logic [3:0] core_scan_out;
  logic       core_mbist_en;
  logic       core_mbist_done;
  logic       core_mbist_fail;
  logic       core_spi_sck;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_spi_miso_enable;
  logic       core_irq;
  logic       core_frame_pulse;
  logic [3:0] core_smp_i;
  logic       core_smp_clk;
  logic [3:0] core_smp_q;

  linden_core u_core (
    .clk_core(core_clk_core),
    .smp_clk(core_smp_clk),
    .spi_sck(core_spi_sck),
    .rst_n(core_rst_n),
    .smp_i(core_smp_i),
    .smp_q(core_smp_q),
    .spi_cs_n(core_spi_cs_n),
    .spi_mosi(core_spi_mosi),
    .spi_miso(core_spi_miso),
    .spi_miso_enable(core_spi_miso_enable),
    .irq(core_irq),
    .frame_pulse(core_frame_pulse),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out),
    .mbist_en(core_mbist_en),
    .mbist_done(core_mbist_done),
    .mbist_fail(core_mbist_fail)
  );

  // South side
  (* keep *) sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  (* keep *) sg13g2_IOPadIOVss u_iovss_south ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south ();
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  (* keep *) sg13g2_IOPadVss u_vss_south ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(core_scan_in[3]));
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south ();

  // East side
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  (* keep *) sg13g2_IOPadVdd u_vdd_east ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(core_scan_out[3]));
  (* keep *) sg13g2_IOPadIOVss u_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIn u_pad_mbist_en (.pad(mbist_en), .p2c(core_mbist_en));
  (* keep *) sg13g2_IOPadVss u_vss_east ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_mbist_done (.pad(mbist_done), .c2p(core_mbist_done));
  (* keep *) sg13g2_IOPadOut16mA u_pad_mbist_fail (.pad(mbist_fail), .c2p(core_mbist_fail));
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_east_1 ();

  // North side
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_vss_north_0 ();
  (* keep *) sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(core_spi_sck));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  (* keep *) sg13g2_IOPadVdd u_vdd_north_0 ();
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(core_spi_miso), .c2p_en(core_spi_miso_enable));
  (* keep *) sg13g2_IOPadIOVss u_iovss_north ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  (* keep *) sg13g2_IOPadOut16mA u_pad_frame_pulse (.pad(frame_pulse), .c2p(core_frame_pulse));
  (* keep *) sg13g2_IOPadVdd u_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_1 ();

  // West side
  (* keep *) sg13g2_IOPadIn u_pad_smp_i_0 (.pad(smp_i[0]), .p2c(core_smp_i[0]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_i_1 (.pad(smp_i[1]), .p2c(core_smp_i[1]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_i_2 (.pad(smp_i[2]), .p2c(core_smp_i[2]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_i_3 (.pad(smp_i[3]), .p2c(core_smp_i[3]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(core_smp_clk));
  (* keep *) sg13g2_IOPadIn u_pad_smp_q_0 (.pad(smp_q[0]), .p2c(core_smp_q[0]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_q_1 (.pad(smp_q[1]), .p2c(core_smp_q[1]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_q_2 (.pad(smp_q[2]), .p2c(core_smp_q[2]));
  (* keep *) sg13g2_IOPadIn u_pad_smp_q_3 (.pad(smp_q[3]), .p2c(core_smp_q[3]));
  (* keep *) sg13g2_IOPadVss u_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_vdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_west ();
endmodule
