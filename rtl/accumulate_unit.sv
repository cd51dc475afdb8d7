// Non-coherent accumulation of the dumped lane sums into the bin SRAMs.
// After each dump the walk takes one lane per cycle from the head of the dump chain,
// forms |I| + |Q| and adds it to the bin's word, even bins in one SRAM and odd bins in
// the other. Each SRAM is read three cycles before its write, so a read and a write of
// the same SRAM never fall in one cycle. In the last block the sums also feed the peak.
module accumulate_unit
  import linden_pkg::*;
#(
  parameter int CORRELATORS = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           sync_reset,
  input  logic           clear,
  input  logic           walk_start,
  input  logic [9:0]     bin_base,
  input  logic           first_block,
  input  logic           last_block,
  input  logic           doppler_end,
  input  logic           search_end,
  input  logic [7:0]     doppler,
  input  logic [15:0]    head_i,
  input  logic [15:0]    head_q,
  output logic           walk_shift,
  output logic           finished,
  output logic [31:0]    best_peak,
  output logic [9:0]     best_bin,
  output logic [7:0]     best_doppler,
  output logic [31:0]    best_second,
  output logic [31:0]    best_sum,
  input  mbist_command_t mbist_command,
  output logic           mbist_error
);

  // Sixteen blocks of at most 2 x 12,288 stay below 2^19, so 19 bits hold every bin sum.
  localparam int SUM_BITS = 19;
  localparam int LANE_BITS = 6;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(CORRELATORS - 1);

  // Walk: one lane per cycle. The lane at the head is taken while the rest shift down.
  logic                 walking;
  logic [LANE_BITS-1:0] lane;
  logic                 issue_valid;
  logic [LANE_BITS-1:0] issue_lane;
  logic [10:0]          issue_bin;
  logic                 issue_in_range;
  logic                 issue_end;

  assign issue_valid    = walk_start | walking;
  assign issue_lane     = walking ? lane : '0;
  assign issue_bin      = {1'b0, bin_base} + 11'(issue_lane);
  assign issue_in_range = issue_valid & ~issue_bin[10];
  assign issue_end      = issue_valid & (issue_lane == LAST_LANE);

  assign walk_shift     = walking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      lane    <= '0;
    end else if (sync_reset) begin
      walking <= 1'b0;
      lane    <= '0;
    end else if (clear) begin
      walking <= 1'b0;
      lane    <= '0;
    end else begin
      walking <= issue_valid & ~issue_end;
      lane    <= issue_lane + LANE_BITS'(1);
    end
  end

  // Bin tags through the magnitude and add stages
  logic       head_valid;
  logic [9:0] head_bin;
  logic       head_end;
  logic       magnitude_valid;
  logic [9:0] magnitude_bin;
  logic       magnitude_end;
  logic       add_valid;
  logic [9:0] add_bin;
  logic       add_end;
  logic       total_valid;
  logic [9:0] total_bin;
  logic       total_end;
  logic       close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid      <= 1'b0;
      head_bin        <= '0;
      head_end        <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_bin   <= '0;
      magnitude_end   <= 1'b0;
      add_valid       <= 1'b0;
      add_bin         <= '0;
      add_end         <= 1'b0;
      total_valid     <= 1'b0;
      total_bin       <= '0;
      total_end       <= 1'b0;
      close           <= 1'b0;
      finished        <= 1'b0;
    end else if (sync_reset) begin
      head_valid      <= 1'b0;
      head_bin        <= '0;
      head_end        <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_bin   <= '0;
      magnitude_end   <= 1'b0;
      add_valid       <= 1'b0;
      add_bin         <= '0;
      add_end         <= 1'b0;
      total_valid     <= 1'b0;
      total_bin       <= '0;
      total_end       <= 1'b0;
      close           <= 1'b0;
      finished        <= 1'b0;
    end else if (clear) begin
      head_valid      <= 1'b0;
      head_end        <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_end   <= 1'b0;
      add_valid       <= 1'b0;
      add_end         <= 1'b0;
      total_valid     <= 1'b0;
      total_end       <= 1'b0;
      close           <= 1'b0;
      finished        <= 1'b0;
    end else begin
      head_valid      <= issue_in_range;
      head_bin        <= issue_bin[9:0];
      head_end        <= issue_end;
      magnitude_valid <= head_valid;
      magnitude_bin   <= head_bin;
      magnitude_end   <= head_end;
      add_valid       <= magnitude_valid;
      add_bin         <= magnitude_bin;
      add_end         <= magnitude_end;
      total_valid     <= add_valid;
      total_bin       <= add_bin;
      total_end       <= add_end;
      close           <= total_end & doppler_end;
      finished        <= close & search_end;
    end
  end

  // Magnitude
  logic [14:0] absolute_i;
  logic [14:0] absolute_q;
  logic [15:0] magnitude;

  // A lane sum never reaches -32768, so fifteen bits hold its magnitude.
  function automatic logic [14:0] absolute(input logic [15:0] value);
    return value[15] ? 15'd0 - value[14:0] : value[14:0];
  endfunction

  always_ff @(posedge clk) begin
    absolute_i <= absolute(head_i);
    absolute_q <= absolute(head_q);
    magnitude  <= {1'b0, absolute_i} + {1'b0, absolute_q};
  end

  // Bin SRAMs: read in the cycle the lane reaches the head, written three cycles later
  logic [1:0]          sram_enable;
  logic [1:0]          sram_write;
  logic [1:0][8:0]     sram_address;
  logic [1:0][31:0]    sram_read_data;
  logic [1:0]          sram_error;
  logic [31:0]         write_data;
  logic [SUM_BITS-1:0] total;

  assign write_data = 32'(total);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_request;
    logic read_request;

    assign write_request = add_valid & (add_bin[0] == bank[0]);
    assign read_request  = issue_in_range & ~first_block & (issue_bin[0] == bank[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sram_enable[bank]  <= 1'b0;
        sram_write[bank]   <= 1'b0;
        sram_address[bank] <= '0;
      end else if (sync_reset) begin
        sram_enable[bank]  <= 1'b0;
        sram_write[bank]   <= 1'b0;
        sram_address[bank] <= '0;
      end else begin
        sram_enable[bank] <= write_request | read_request;
        sram_write[bank]  <= write_request;
        if (write_request) begin
          sram_address[bank] <= add_bin[9:1];
        end else if (read_request) begin
          sram_address[bank] <= issue_bin[9:1];
        end
      end
    end
  end

  sram_1p_512x32 u_bins_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (sram_enable[0]),
    .write         (sram_write[0]),
    .address       (sram_address[0]),
    .write_data    (write_data),
    .read_data     (sram_read_data[0]),
    .mbist_command (mbist_command),
    .mbist_error   (sram_error[0])
  );

  sram_1p_512x32 u_bins_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (sram_enable[1]),
    .write         (sram_write[1]),
    .address       (sram_address[1]),
    .write_data    (write_data),
    .read_data     (sram_read_data[1]),
    .mbist_command (mbist_command),
    .mbist_error   (sram_error[1])
  );

  assign mbist_error = |sram_error;

  // Block 0 of a Doppler bin writes the magnitude; later blocks add the stored sum.
  // The upper bits of a stored word are always zero and are not read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUM_BITS-1:0] stored;

  assign read_word = sram_read_data[add_bin[0]];
  assign stored    = first_block ? '0 : read_word[SUM_BITS-1:0];

  always_ff @(posedge clk) begin
    total <= stored + SUM_BITS'(magnitude);
  end

  // Peak over the last block
  logic [SUM_BITS-1:0] peak_value;
  logic [SUM_BITS-1:0] second_value;

  assign best_peak   = 32'(peak_value);
  assign best_second = 32'(second_value);

  search_peak #(
    .VALUE_BITS (SUM_BITS)
  ) u_peak (
    .clk           (clk),
    .rst_n         (rst_n),
    .sync_reset    (sync_reset),
    .clear         (clear),
    .bin_valid     (total_valid & last_block),
    .bin           (total_bin),
    .value         (total),
    .close         (close),
    .first_doppler (doppler == '0),
    .doppler       (doppler),
    .best_peak     (peak_value),
    .best_bin      (best_bin),
    .best_doppler  (best_doppler),
    .best_second   (second_value),
    .best_sum      (best_sum)
  );

endmodule
