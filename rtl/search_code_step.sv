// Next state of a search Gold generator, advanced by one chip or by one sample
module search_code_step
  import linden_pkg::*;
(
  input  code_config_t code_config,
  input  logic [10:0]  g2_init,
  input  logic         by_sample,
  input  logic [10:0]  g1,
  input  logic [10:0]  g2,
  input  logic [10:0]  chip,
  input  logic [1:0]   phase,
  output logic [10:0]  next_g1,
  output logic [10:0]  next_g2,
  output logic [10:0]  next_chip,
  output logic [1:0]   next_phase
);

  logic        chip_step;
  logic [10:0] chip_plus_one;

  assign chip_step     = ~by_sample | (phase == 2'd3);
  assign chip_plus_one = chip + 11'd1;
  assign next_phase    = by_sample ? phase + 2'd1 : phase;

  always_comb begin
    next_g1   = g1;
    next_g2   = g2;
    next_chip = chip;
    if (chip_step) begin
      if (chip_plus_one == code_config.length) begin
        next_g1   = code_config.g1_init;
        next_g2   = g2_init;
        next_chip = '0;
      end else begin
        next_g1   = {g1[9:0], ^(g1 & code_config.g1_taps)};
        next_g2   = {g2[9:0], ^(g2 & code_config.g2_taps)};
        next_chip = chip_plus_one;
      end
    end
  end

endmodule
