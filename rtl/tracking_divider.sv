// Restoring divider of the loop unit, one quotient bit per step
module tracking_divider (
  input  logic        clk,
  input  logic        load_divisor,
  input  logic [25:0] divisor_in,
  input  logic        load_dividend,
  input  logic [24:0] dividend_high,
  input  logic [15:0] dividend_low,
  input  logic        check,
  input  logic        iterate,
  output logic [15:0] quotient,
  output logic        overflow
);

  logic [24:0] remainder;
  logic [25:0] divisor;
  logic [15:0] low_bits;
  logic [25:0] trial;
  logic        fits;

  // The remainder stays below the divisor, at most 2^25, so 26 bits hold every trial with its sign.
  // The quotient has 16 bits only while the high part is below the divisor, which the check step tests.
  assign trial = check ? {1'b0, remainder} - divisor
                       : {remainder, low_bits[15]} - divisor;
  assign fits  = ~trial[25];

  always_ff @(posedge clk) begin
    if (load_divisor) begin
      divisor <= divisor_in;
    end

    if (load_dividend) begin
      remainder <= dividend_high;
      low_bits  <= dividend_low;
    end else if (iterate) begin
      remainder <= fits ? trial[24:0] : {remainder[23:0], low_bits[15]};
      low_bits  <= {low_bits[14:0], 1'b0};
      quotient  <= {quotient[14:0], fits};
    end

    if (check) begin
      overflow <= fits;
    end
  end

endmodule
