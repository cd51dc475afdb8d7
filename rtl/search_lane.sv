// One correlator lane: I and Q sums over a pass, and the dump pair the walk shifts out
module search_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [5:0]  wiped_i,
  input  logic [5:0]  wiped_q,
  input  logic        last,
  input  logic        code,
  input  logic        walk_shift,
  input  logic [15:0] next_i,
  input  logic [15:0] next_q,
  output logic [15:0] dump_i,
  output logic [15:0] dump_q
);

  // Code bit 1 stands for -1: invert the sample and add one through the carry.
  logic [15:0] term_i;
  logic [15:0] term_q;
  logic [15:0] sum_i;
  logic [15:0] sum_q;
  logic [15:0] accumulator_i;
  logic [15:0] accumulator_q;

  assign term_i = {{10{wiped_i[5]}}, wiped_i} ^ {16{code}};
  assign term_q = {{10{wiped_q[5]}}, wiped_q} ^ {16{code}};
  assign sum_i  = accumulator_i + term_i + {15'd0, code};
  assign sum_q  = accumulator_q + term_q + {15'd0, code};

  always_ff @(posedge clk) begin
    if (last) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

  // Dump pair
  logic dump_clock;

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (last | walk_shift),
    .test_enable (scan_en),
    .gated_clk   (dump_clock)
  );

  always_ff @(posedge dump_clock) begin
    if (last) begin
      dump_i <= sum_i;
      dump_q <= sum_q;
    end else begin
      dump_i <= next_i;
      dump_q <= next_q;
    end
  end

endmodule
