// Code delay line: tap k holds the code k samples ahead of lane 0
module search_delay_line
  import linden_pkg::*;
#(
  parameter int CORRELATORS = 32
) (
  input  logic                   clk,
  input  code_config_t           code_config,
  input  logic [10:0]            g2_init,
  input  logic                   load,
  input  logic                   shift,
  input  logic [CORRELATORS-1:0] shadow_taps,
  input  logic [10:0]            shadow_g1,
  input  logic [10:0]            shadow_g2,
  input  logic [10:0]            shadow_chip,
  input  logic [1:0]             shadow_phase,
  output logic [CORRELATORS-1:0] taps
);

  // Main generator, CORRELATORS samples ahead of lane 0
  logic [10:0] g1;
  logic [10:0] g2;
  logic [10:0] chip;
  logic [1:0]  phase;
  logic [10:0] next_g1;
  logic [10:0] next_g2;
  logic [10:0] next_chip;
  logic [1:0]  next_phase;

  search_code_step u_step (
    .code_config (code_config),
    .g2_init     (g2_init),
    .by_sample   (1'b1),
    .g1          (g1),
    .g2          (g2),
    .chip        (chip),
    .phase       (phase),
    .next_g1     (next_g1),
    .next_g2     (next_g2),
    .next_chip   (next_chip),
    .next_phase  (next_phase)
  );

  // The shadow generator already stands past the shadow taps, so the main one takes its state.
  always_ff @(posedge clk) begin
    if (load) begin
      g1    <= shadow_g1;
      g2    <= shadow_g2;
      chip  <= shadow_chip;
      phase <= shadow_phase;
      taps  <= shadow_taps;
    end else if (shift) begin
      g1    <= next_g1;
      g2    <= next_g2;
      chip  <= next_chip;
      phase <= next_phase;
      taps  <= {g1[10] ^ g2[10], taps[CORRELATORS-1:1]};
    end
  end

endmodule
