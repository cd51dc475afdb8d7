// Two-port 512x32 SRAM of the capture ring: port A writes on the sample tree,
// port B reads on the core clock through its DOUT register. Each port has its
// own BIST collar on its own clock. The port-A DOUT register exists only for
// BIST reads, since the function never reads through port A.
module sram_2p_512x32
  import linden_pkg::*;
(
  input  logic           clk_a,
  // Both ports run their collars and DOUT registers during BIST, while the
  // capture logic is held in reset, so the port resets are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           rst_a_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           write_a,
  input  logic [8:0]     address_a,
  input  logic [31:0]    write_data_a,
  input  logic           clk_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           rst_b_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           read_b,
  input  logic [8:0]     address_b,
  output logic [31:0]    read_data_b,
  input  mbist_command_t mbist_command,
  output logic           mbist_error
);

  // Port A collar
  logic [31:0] macro_data_a;
  logic [31:0] read_data_a;
  logic        bist_enable_a;
  logic        bist_memory_enable_a;
  logic        bist_write_a;
  logic        bist_read_a;
  logic [8:0]  bist_address_a;
  logic [31:0] bist_data_a;
  logic        error_a;

  mbist_collar #(
    .ADDRESS_BITS (9),
    .PORT_B       (1'b0)
  ) u_collar_a (
    .clk                (clk_a),
    .mbist_command      (mbist_command),
    .read_data          (read_data_a),
    .bist_enable        (bist_enable_a),
    .bist_memory_enable (bist_memory_enable_a),
    .bist_write         (bist_write_a),
    .bist_read          (bist_read_a),
    .bist_address       (bist_address_a),
    .bist_data          (bist_data_a),
    .error              (error_a)
  );

  // Port B collar
  logic [31:0] macro_data_b;
  logic        bist_enable_b;
  logic        bist_memory_enable_b;
  logic        bist_write_b;
  logic        bist_read_b;
  logic [8:0]  bist_address_b;
  logic [31:0] bist_data_b;
  logic        error_b;

  mbist_collar #(
    .ADDRESS_BITS (9),
    .PORT_B       (1'b1)
  ) u_collar_b (
    .clk                (clk_b),
    .mbist_command      (mbist_command),
    .read_data          (read_data_b),
    .bist_enable        (bist_enable_b),
    .bist_memory_enable (bist_memory_enable_b),
    .bist_write         (bist_write_b),
    .bist_read          (bist_read_b),
    .bist_address       (bist_address_b),
    .bist_data          (bist_data_b),
    .error              (error_b)
  );

  assign mbist_error = error_a | error_b;

  // Macro
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (write_a),
    .A_WEN       (write_a),
    .A_REN       (1'b0),
    .A_ADDR      (address_a),
    .A_DIN       (write_data_a),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_a),
    .A_BIST_EN   (bist_enable_a),
    .A_BIST_MEN  (bist_memory_enable_a),
    .A_BIST_WEN  (bist_write_a),
    .A_BIST_REN  (bist_read_a),
    .A_BIST_ADDR (bist_address_a),
    .A_BIST_DIN  (bist_data_a),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_b),
    .B_MEN       (read_b),
    .B_WEN       (1'b0),
    .B_REN       (read_b),
    .B_ADDR      (address_b),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_data_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_b),
    .B_BIST_EN   (bist_enable_b),
    .B_BIST_MEN  (bist_memory_enable_b),
    .B_BIST_WEN  (bist_write_b),
    .B_BIST_REN  (bist_read_b),
    .B_BIST_ADDR (bist_address_b),
    .B_BIST_DIN  (bist_data_b),
    .B_BIST_BM   ({32{1'b1}})
  );

  // DOUT registers, placed at the macro pins
  always_ff @(posedge clk_a) begin
    read_data_a <= macro_data_a;
  end

  always_ff @(posedge clk_b) begin
    read_data_b <= macro_data_b;
  end

endmodule
