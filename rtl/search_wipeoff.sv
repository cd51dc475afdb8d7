// Search front end: unpacks the ring words into samples and wipes off the carrier.
// The ring word arrives two cycles after its read and is held while its four samples
// are taken in turn. The carrier phase restarts at zero with every pass, and the Doppler
// word moves one step after the last sample of each Doppler bin.
module search_wipeoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_reset,
  input  logic        flush,
  input  logic        begin_search,
  input  logic [31:0] doppler_start,
  input  logic [31:0] doppler_step,
  input  logic        sample_valid,
  input  logic [1:0]  sample_byte,
  input  logic        sample_last,
  input  logic        sample_load,
  input  logic        sample_doppler_end,
  input  logic [31:0] read_data,
  output logic [5:0]  wiped_i,
  output logic [5:0]  wiped_q,
  output logic        wiped_valid,
  output logic        wiped_last,
  output logic        wiped_load
);

  // Flags: two cycles of read latency, then unpack and wipe
  logic       read_valid;
  logic [1:0] read_byte;
  logic       read_last;
  logic       read_load;
  logic       read_doppler_end;
  logic       data_valid;
  logic [1:0] data_byte;
  logic       data_last;
  logic       data_load;
  logic       data_doppler_end;
  logic       unpack_valid;
  logic [1:0] unpack_byte;
  logic       unpack_last;
  logic       unpack_load;
  logic       unpack_doppler_end;
  logic       rotate_valid;
  logic       rotate_last;
  logic       rotate_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid         <= 1'b0;
      read_byte          <= '0;
      read_last          <= 1'b0;
      read_load          <= 1'b0;
      read_doppler_end   <= 1'b0;
      data_valid         <= 1'b0;
      data_byte          <= '0;
      data_last          <= 1'b0;
      data_load          <= 1'b0;
      data_doppler_end   <= 1'b0;
      unpack_valid       <= 1'b0;
      unpack_byte        <= '0;
      unpack_last        <= 1'b0;
      unpack_load        <= 1'b0;
      unpack_doppler_end <= 1'b0;
      rotate_valid       <= 1'b0;
      rotate_last        <= 1'b0;
      rotate_load        <= 1'b0;
      wiped_valid        <= 1'b0;
      wiped_last         <= 1'b0;
      wiped_load         <= 1'b0;
    end else if (sync_reset) begin
      read_valid         <= 1'b0;
      read_byte          <= '0;
      read_last          <= 1'b0;
      read_load          <= 1'b0;
      read_doppler_end   <= 1'b0;
      data_valid         <= 1'b0;
      data_byte          <= '0;
      data_last          <= 1'b0;
      data_load          <= 1'b0;
      data_doppler_end   <= 1'b0;
      unpack_valid       <= 1'b0;
      unpack_byte        <= '0;
      unpack_last        <= 1'b0;
      unpack_load        <= 1'b0;
      unpack_doppler_end <= 1'b0;
      rotate_valid       <= 1'b0;
      rotate_last        <= 1'b0;
      rotate_load        <= 1'b0;
      wiped_valid        <= 1'b0;
      wiped_last         <= 1'b0;
      wiped_load         <= 1'b0;
    end else begin
      read_valid         <= sample_valid & ~flush;
      read_byte          <= sample_byte;
      read_last          <= sample_last & ~flush;
      read_load          <= sample_load & ~flush;
      read_doppler_end   <= sample_doppler_end & ~flush;
      data_valid         <= read_valid & ~flush;
      data_byte          <= read_byte;
      data_last          <= read_last & ~flush;
      data_load          <= read_load & ~flush;
      data_doppler_end   <= read_doppler_end & ~flush;
      unpack_valid       <= data_valid & ~flush;
      unpack_byte        <= data_byte;
      unpack_last        <= data_last & ~flush;
      unpack_load        <= data_load & ~flush;
      unpack_doppler_end <= data_doppler_end & ~flush;
      rotate_valid       <= unpack_valid & ~flush;
      rotate_last        <= unpack_last & ~flush;
      rotate_load        <= unpack_load & ~flush;
      wiped_valid        <= rotate_valid & ~flush;
      wiped_last         <= rotate_last & ~flush;
      wiped_load         <= rotate_load & ~flush;
    end
  end

  // Ring word
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (data_valid & (data_byte == 2'd0)) begin
      word <= read_data;
    end
  end

  // Unpack and carrier phase
  logic [31:0] doppler_word;
  logic [31:0] theta;
  logic [7:0]  sample;
  logic [2:0]  table_index;

  always_ff @(posedge clk) begin
    sample      <= word[8*unpack_byte +: 8];
    table_index <= theta[31:29];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta        <= '0;
      doppler_word <= '0;
    end else if (sync_reset) begin
      theta        <= '0;
      doppler_word <= '0;
    end else begin
      if (unpack_last) begin
        theta <= '0;
      end else if (unpack_valid) begin
        theta <= theta + doppler_word;
      end
      if (begin_search) begin
        doppler_word <= doppler_start;
      end else if (unpack_valid & unpack_doppler_end) begin
        doppler_word <= doppler_word + doppler_step;
      end
    end
  end

  // Carrier table: cos is 2 for k = 0, 3, 4, 7 and negative for k = 2 to 5,
  // sin is 2 for k = 1, 2, 5, 6 and negative for k = 4 to 7.
  logic       cos_double;
  logic       cos_negative;
  logic       sin_double;
  logic       sin_negative;
  logic [5:0] sample_i;
  logic [5:0] sample_q;

  assign cos_double   = ~(table_index[0] ^ table_index[1]);
  assign cos_negative = table_index[1] ^ table_index[2];
  assign sin_double   = table_index[0] ^ table_index[1];
  assign sin_negative = table_index[2];
  assign sample_i     = {{2{sample[7]}}, sample[7:4]};
  assign sample_q     = {{2{sample[3]}}, sample[3:0]};

  function automatic logic [5:0] scale(input logic [5:0] value, input logic double,
                                       input logic negative);
    logic [5:0] magnitude;
    magnitude = double ? {value[4:0], 1'b0} : value;
    return negative ? 6'd0 - magnitude : magnitude;
  endfunction

  // Qw takes I * sin with the opposite sign. Idle cycles send zeros, so the lanes hold still.
  always_ff @(posedge clk) begin
    if (rotate_valid) begin
      wiped_i <= scale(sample_i, cos_double, cos_negative) + scale(sample_q, sin_double, sin_negative);
      wiped_q <= scale(sample_q, cos_double, cos_negative) + scale(sample_i, sin_double, ~sin_negative);
    end else begin
      wiped_i <= '0;
      wiped_q <= '0;
    end
  end

endmodule
