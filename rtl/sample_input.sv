// Pad registers of the sample bus
module sample_input (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] smp_i,
  input  logic [3:0] smp_q,
  output logic [7:0] sample,
  output logic       sample_strobe
);

  always_ff @(posedge clk) begin
    sample <= {smp_i, smp_q};
  end

  // Every edge after reset gives a sample, so the first one is the pin value
  // at the edge after the reset synchronizer releases.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_strobe <= 1'b0;
    end else begin
      sample_strobe <= 1'b1;
    end
  end

endmodule
