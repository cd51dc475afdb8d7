// BIST collar of one SRAM port. It registers the broadcast command onto the
// macro's BIST pins when the command addresses this port, and compares every
// BIST read in the cycle its data sits in the wrapper's DOUT register. A
// mismatch sets a sticky error, which clears while BIST is disabled.
module mbist_collar
  import linden_pkg::*;
#(
  parameter int ADDRESS_BITS = 9,
  parameter bit PORT_B       = 1'b0
) (
  input  logic                    clk,
  input  mbist_command_t          mbist_command,
  input  logic [31:0]             read_data,
  output logic                    bist_enable,
  output logic                    bist_memory_enable,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic [31:0]             bist_data,
  output logic                    error
);

  logic collar_rst_n;
  logic selected;
  logic in_range;

  assign collar_rst_n = mbist_command.reset_n;
  assign selected     = mbist_command.port_b == PORT_B;

  // Smaller macros skip the upper addresses
  if (ADDRESS_BITS < 9) begin : g_short
    assign in_range = ~|mbist_command.address[8:ADDRESS_BITS];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // BIST pins
  // BIST_EN stays high for one cycle after an access, so an abort never
  // drops it next to an access. That matters for port A of the capture
  // SRAMs, whose clock leaves clk_core as soon as mbist_en falls.
  logic data_bit;

  always_ff @(posedge clk or negedge collar_rst_n) begin
    if (!collar_rst_n) begin
      bist_enable        <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write         <= 1'b0;
      bist_read          <= 1'b0;
    end else begin
      bist_enable        <= mbist_command.enable | (bist_enable & bist_memory_enable);
      bist_memory_enable <= selected & in_range & (mbist_command.write | mbist_command.read);
      bist_write         <= mbist_command.write;
      bist_read          <= mbist_command.read;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= mbist_command.address[ADDRESS_BITS-1:0];
    data_bit     <= mbist_command.data;
  end

  assign bist_data = {32{data_bit}};

  // Compare two cycles after the pins
  logic [1:0] check;
  logic [1:0] expected;

  always_ff @(posedge clk) begin
    expected <= {expected[0], data_bit};
  end

  always_ff @(posedge clk or negedge collar_rst_n) begin
    if (!collar_rst_n) begin
      check <= 2'b00;
      error <= 1'b0;
    end else begin
      check <= {check[0], bist_memory_enable & bist_read};
      if (!bist_enable) begin
        error <= 1'b0;
      end else if (check[1] && read_data != {32{expected[1]}}) begin
        error <= 1'b1;
      end
    end
  end

endmodule
