// Bit synchronization on the selected beam's dumps.
// Before lock we count, for each dump position modulo the dumps per bit, the prompt sign
// changes from the dump before. The first position whose count reaches the threshold marks
// the bit edge, and from the next dump at that position on, each group of dumps gives one bit,
// 1 when the prompt sum is negative. With one dump per bit every dump is a bit.
module bit_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_reset,
  input  logic        restart,
  input  logic [3:0]  dumps_per_bit_minus_one,
  input  logic [7:0]  threshold,
  input  logic        dump_valid,
  input  logic [23:0] prompt,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        locked
);

  logic [7:0]  edge_count [16];
  logic [3:0]  position;
  logic        previous_sign;
  logic        have_previous;
  logic [3:0]  phase;
  logic        started;
  logic [27:0] sum;

  logic        single;
  logic        sign;
  logic        transition;
  logic [7:0]  count_next;
  logic        edge_found;
  logic [27:0] sum_next;
  logic        bit_done;

  assign single = (dumps_per_bit_minus_one == 4'd0);
  assign sign   = prompt[23];

  // Edge search. A count locks on reaching the threshold, so it never passes 255.
  assign transition = have_previous && (sign != previous_sign);
  assign count_next = edge_count[position] + 8'(transition);
  assign edge_found = transition && (count_next >= threshold);

  // Bit integration. The bit is the sign of the finished sum, taken from its register.
  assign sum_next  = ((phase == 4'd0) ? 28'd0 : sum) + {{4{prompt[23]}}, prompt};
  assign bit_done  = started && (phase >= dumps_per_bit_minus_one);
  assign bit_value = sum[27];

  // A restart comes in the cycle before the first dump of the new beam. A dump that meets a
  // restart belongs to the old beam and is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 16; j++) begin
        edge_count[j] <= '0;
      end
      position      <= '0;
      previous_sign <= 1'b0;
      have_previous <= 1'b0;
      locked        <= 1'b0;
      phase         <= '0;
      started       <= 1'b0;
      sum           <= '0;
      bit_valid     <= 1'b0;
    end else if (sync_reset) begin
      for (int j = 0; j < 16; j++) begin
        edge_count[j] <= '0;
      end
      position      <= '0;
      previous_sign <= 1'b0;
      have_previous <= 1'b0;
      locked        <= 1'b0;
      phase         <= '0;
      started       <= 1'b0;
      sum           <= '0;
      bit_valid     <= 1'b0;
    end else begin
      bit_valid <= 1'b0;

      if (restart) begin
        for (int j = 0; j < 16; j++) begin
          edge_count[j] <= '0;
        end
        position      <= '0;
        have_previous <= 1'b0;
        locked        <= 1'b0;
        phase         <= '0;
        started       <= 1'b0;
      end else if (dump_valid) begin
        previous_sign <= sign;
        have_previous <= 1'b1;

        if (single) begin
          sum       <= {{4{prompt[23]}}, prompt};
          bit_valid <= 1'b1;
        end else if (!locked) begin
          edge_count[position] <= count_next;
          position <= (position >= dumps_per_bit_minus_one) ? 4'd0 : position + 4'd1;
          if (edge_found) begin
            locked  <= 1'b1;
            phase   <= 4'd1;
            started <= 1'b0;
          end
        end else begin
          sum   <= sum_next;
          phase <= (phase >= dumps_per_bit_minus_one) ? 4'd0 : phase + 4'd1;
          if (phase == 4'd0) begin
            started <= 1'b1;
          end
          if (bit_done) begin
            bit_valid <= 1'b1;
          end
        end
      end
    end
  end

endmodule
