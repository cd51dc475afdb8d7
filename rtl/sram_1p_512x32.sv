// Single-port 512x32 SRAM with its DOUT register and BIST collar
module sram_1p_512x32
  import linden_pkg::*;
(
  input  logic           clk,
  // Every register here must run during BIST, while the unit that owns the
  // wrapper holds its own reset, so rst_n is not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           enable,
  input  logic           write,
  input  logic [8:0]     address,
  input  logic [31:0]    write_data,
  output logic [31:0]    read_data,
  input  mbist_command_t mbist_command,
  output logic           mbist_error
);

  logic [31:0] macro_data;

  // BIST collar
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic [31:0] bist_data;

  mbist_collar #(
    .ADDRESS_BITS (9),
    .PORT_B       (1'b0)
  ) u_collar (
    .clk                (clk),
    .mbist_command      (mbist_command),
    .read_data          (read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .error              (mbist_error)
  );

  // Macro
  // REN is the inverse of write so that a write leaves DOUT holding the last
  // read instead of passing the written word through.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // DOUT register, placed at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
