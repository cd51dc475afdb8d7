// Search sample reader: walks the frozen ring one sample per cycle, pass after pass.
// After the start it waits for the frozen ring and the first pass's code, sends one
// bubble that loads the delay line, then reads every pass of the search back to back
// (one ring word every four cycles). Flags leave with each read for the pipeline behind.
module search_reader #(
  parameter int CORRELATORS = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           sync_reset,
  input  logic [3:0]     blocks_minus_one,
  input  logic [7:0]     doppler_minus_one,
  input  logic           begin_search,
  input  logic           stop,
  input  logic           frozen,
  input  logic [10:0]    frozen_oldest_word,
  input  logic           code_ready,
  output logic           read_enable,
  output logic [10:0]    read_word,
  output logic           sample_valid,
  output logic [1:0]     sample_byte,
  output logic           sample_last,
  output logic           sample_load,
  output logic           sample_doppler_end,
  output logic           pass_start,
  output logic [9:0]     bin_base,
  output logic           first_block,
  output logic           last_block,
  output logic           last_group,
  output logic [7:0]     doppler,
  output logic           last_doppler
);

  localparam logic [10:0] LANES = 11'(CORRELATORS);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RUN
  } state_t;

  state_t      state;
  logic [8:0]  sample;
  logic [3:0]  block;
  logic [10:0] oldest_word;
  logic [10:0] block_word;
  logic        final_pass;

  // Pass position. The block and Doppler bounds are read once, as each pass begins, so that
  // the reader and the lanes behind it agree on the search's last pass even when the host
  // rewrites SEARCH_CONFIG in the middle of a search.
  assign first_block = (block == '0);
  assign last_group  = ({1'b0, bin_base} >= 11'd1024 - LANES);
  assign final_pass  = last_group & last_block & last_doppler;

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      sample      <= '0;
      block       <= '0;
      bin_base    <= '0;
      doppler     <= '0;
      oldest_word <= '0;
      block_word  <= '0;
      last_block   <= 1'b0;
      last_doppler <= 1'b0;
    end else if (sync_reset) begin
      state       <= IDLE;
      sample      <= '0;
      block       <= '0;
      bin_base    <= '0;
      doppler     <= '0;
      oldest_word <= '0;
      block_word  <= '0;
      last_block   <= 1'b0;
      last_doppler <= 1'b0;
    end else if (stop) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (begin_search) begin
            state    <= WAIT;
            sample   <= '0;
            block    <= '0;
            bin_base <= '0;
            doppler  <= '0;
          end
        end
        WAIT: begin
          if (frozen & code_ready) begin
            state       <= RUN;
            oldest_word  <= frozen_oldest_word;
            block_word   <= frozen_oldest_word;
            last_block   <= (blocks_minus_one == '0);
            last_doppler <= (doppler_minus_one == '0);
          end
        end
        RUN: begin
          sample <= sample + 9'd1;
          if (sample == 9'd511) begin
            if (final_pass) begin
              state <= IDLE;
            end else if (!last_group) begin
              bin_base     <= bin_base + LANES[9:0];
              last_block   <= (block == blocks_minus_one);
              last_doppler <= (doppler == doppler_minus_one);
            end else if (!last_block) begin
              bin_base     <= '0;
              block        <= block + 4'd1;
              block_word   <= block_word + 11'd128;
              last_block   <= (block + 4'd1 == blocks_minus_one);
              last_doppler <= (doppler == doppler_minus_one);
            end else begin
              bin_base     <= '0;
              block        <= '0;
              block_word   <= oldest_word;
              doppler      <= doppler + 8'd1;
              last_block   <= (blocks_minus_one == '0);
              last_doppler <= (doppler + 8'd1 == doppler_minus_one);
            end
          end
        end
      endcase
    end
  end

  // Read port and sample flags, registered at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable        <= 1'b0;
      read_word          <= '0;
      sample_valid       <= 1'b0;
      sample_byte        <= '0;
      sample_last        <= 1'b0;
      sample_load        <= 1'b0;
      sample_doppler_end <= 1'b0;
      pass_start         <= 1'b0;
    end else if (sync_reset) begin
      read_enable        <= 1'b0;
      read_word          <= '0;
      sample_valid       <= 1'b0;
      sample_byte        <= '0;
      sample_last        <= 1'b0;
      sample_load        <= 1'b0;
      sample_doppler_end <= 1'b0;
      pass_start         <= 1'b0;
    end else begin
      read_enable        <= 1'b0;
      sample_valid       <= 1'b0;
      sample_last        <= 1'b0;
      sample_load        <= 1'b0;
      sample_doppler_end <= 1'b0;
      pass_start         <= 1'b0;
      if (!stop & (state == WAIT) & frozen & code_ready) begin
        // The bubble loads the first pass's code and clears the lanes.
        sample_last <= 1'b1;
        sample_load <= 1'b1;
      end else if (!stop & (state == RUN)) begin
        read_enable        <= (sample[1:0] == 2'd0);
        read_word          <= block_word + {4'd0, sample[8:2]};
        sample_valid       <= 1'b1;
        sample_byte        <= sample[1:0];
        sample_last        <= (sample == 9'd511);
        sample_load        <= (sample == 9'd511) & ~final_pass;
        sample_doppler_end <= (sample == 9'd511) & last_group & last_block;
        pass_start         <= (sample == 9'd0);
      end
    end
  end

endmodule
