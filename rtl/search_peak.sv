// Peak detector over the final bin sums of one Doppler bin, and the best Doppler bin so far.
// Bins arrive in ascending order. We keep the running peak, the running second outside the
// peak's neighbours, and the largest value up to two bins back, which becomes the second
// when a new peak appears. Each Doppler bin's result replaces the best one if it is the
// first or its peak is strictly larger.
module search_peak #(
  parameter int VALUE_BITS = 19
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_reset,
  input  logic                  clear,
  input  logic                  bin_valid,
  input  logic [9:0]            bin,
  input  logic [VALUE_BITS-1:0] value,
  input  logic                  close,
  input  logic                  first_doppler,
  input  logic [7:0]            doppler,
  output logic [VALUE_BITS-1:0] best_peak,
  output logic [9:0]            best_bin,
  output logic [7:0]            best_doppler,
  output logic [VALUE_BITS-1:0] best_second,
  output logic [31:0]           best_sum
);

  logic [VALUE_BITS-1:0] peak;
  logic [9:0]            peak_bin;
  logic [VALUE_BITS-1:0] second;
  logic [VALUE_BITS-1:0] earlier_max;
  logic [VALUE_BITS-1:0] previous;
  logic                  previous_was_peak;
  logic [31:0]           sum;

  // Stream rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak              <= '0;
      peak_bin          <= '0;
      second            <= '0;
      earlier_max       <= '0;
      previous          <= '0;
      previous_was_peak <= 1'b0;
      sum               <= '0;
    end else if (sync_reset) begin
      peak              <= '0;
      peak_bin          <= '0;
      second            <= '0;
      earlier_max       <= '0;
      previous          <= '0;
      previous_was_peak <= 1'b0;
      sum               <= '0;
    end else if (clear | close) begin
      peak              <= '0;
      peak_bin          <= '0;
      second            <= '0;
      earlier_max       <= '0;
      previous          <= '0;
      previous_was_peak <= 1'b0;
      sum               <= '0;
    end else if (bin_valid) begin
      if (value > peak) begin
        peak              <= value;
        peak_bin          <= bin;
        second            <= earlier_max;
        previous_was_peak <= 1'b1;
      end else begin
        if (!previous_was_peak & (value > second)) begin
          second <= value;
        end
        previous_was_peak <= 1'b0;
      end
      if (previous > earlier_max) begin
        earlier_max <= previous;
      end
      previous <= value;
      sum      <= sum + 32'(value);
    end
  end

  // Best Doppler bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_peak    <= '0;
      best_bin     <= '0;
      best_doppler <= '0;
      best_second  <= '0;
      best_sum     <= '0;
    end else if (sync_reset) begin
      best_peak    <= '0;
      best_bin     <= '0;
      best_doppler <= '0;
      best_second  <= '0;
      best_sum     <= '0;
    end else if (close & (first_doppler | (peak > best_peak))) begin
      best_peak    <= peak;
      best_bin     <= peak_bin;
      best_doppler <= doppler;
      best_second  <= second;
      best_sum     <= sum;
    end
  end

endmodule
