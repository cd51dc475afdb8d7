// Capture ring of 8,192 samples in four two-port SRAMs. The sample side packs
// four samples into a word and writes word w at ring address w mod 2048, so
// the ring position follows the sample number. A freeze request stops the
// writes at a word boundary once the ring holds 8,192 consecutive samples,
// holds the newest sample number and raises frozen, which qualifies the held
// count into the core domain. The core side reads any word with a latency of
// two cycles.
module capture_buffer
  import linden_pkg::*;
(
  input  logic           clk_sample,
  input  logic           rst_sample_n,
  input  logic           rst_sample_por_n,
  input  logic           clk_core,
  input  logic           rst_core_n,
  input  logic           core_sync_reset,
  input  logic [7:0]     sample,
  input  logic           sample_strobe,
  input  logic           freeze_request,
  output logic           frozen,
  output logic [10:0]    frozen_oldest_word,
  output logic [31:0]    frozen_count,
  input  logic           read_enable,
  input  logic [10:0]    read_word,
  output logic [31:0]    read_data,
  input  mbist_command_t mbist_command,
  output logic           mbist_error
);

  // Freeze request, registered so the synchronizer sees a single flop
  logic request_core;
  logic request_sample;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_core <= 1'b0;
    end else if (core_sync_reset) begin
      request_core <= 1'b0;
    end else begin
      request_core <= freeze_request;
    end
  end

  sync_bit u_request_sync (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (request_core),
    .q     (request_sample)
  );

  // Sample numbering and packing
  logic [31:0] number;
  logic [31:0] write_data;
  logic        word_start;
  logic        word_end;

  assign word_start = number[1:0] == 2'd0;
  assign word_end   = number[1:0] == 2'd3;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      number <= 32'd0;
    end else if (sample_strobe) begin
      number <= number + 32'd1;
    end
  end

  // Samples shift in from the top, so the word's first sample ends in bits 7:0.
  always_ff @(posedge clk_sample) begin
    if (sample_strobe) begin
      write_data <= {sample, write_data[31:8]};
    end
  end

  // Ring state
  // writing covers whole words from a word start; stopping is the cycle in
  // which the last word is written, so frozen rises only after that write.
  logic        writing;
  logic        stopping;
  logic        frozen_sample;
  logic [10:0] words;
  logic [31:0] held_count;
  logic        ring_full;

  assign ring_full = words == 11'd2047;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      writing       <= 1'b0;
      stopping      <= 1'b0;
      frozen_sample <= 1'b0;
      words         <= 11'd0;
    end else begin
      stopping <= 1'b0;
      if (frozen_sample) begin
        if (!request_sample) begin
          frozen_sample <= 1'b0;
        end
      end else if (stopping) begin
        frozen_sample <= 1'b1;
      end else if (!writing) begin
        if (sample_strobe && word_start) begin
          writing <= 1'b1;
          words   <= 11'd0;
        end
      end else if (sample_strobe && word_end) begin
        if (!ring_full) begin
          words <= words + 11'd1;
        end
        if (request_sample && ring_full) begin
          writing  <= 1'b0;
          stopping <= 1'b1;
        end
      end
    end
  end

  // Count at the freeze
  // The core reads it only while frozen_sample is high, so only rst_n clears
  // it. A capture reset would reach FREEZE_COUNT's registers through a clear
  // pin in the cycle it asserts, on a path that static timing does not follow.
  always_ff @(posedge clk_sample or negedge rst_sample_por_n) begin
    if (!rst_sample_por_n) begin
      held_count <= 32'd0;
    end else if (writing && sample_strobe && word_end && request_sample && ring_full) begin
      held_count <= number;
    end
  end

  // Write port
  logic [3:0] write_bank;
  logic [8:0] write_address;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      write_bank <= 4'b0000;
    end else begin
      write_bank <= '0;
      if (writing && sample_strobe && word_end) begin
        write_bank[number[12:11]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_sample) begin
    write_address <= number[10:2];
  end

  // Frozen level into the core domain
  logic frozen_seen;

  sync_bit u_frozen_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (frozen_sample),
    .q     (frozen_seen)
  );

  // The held count is stable while the synchronized level is high, so it is
  // loaded once as the level arrives.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frozen             <= 1'b0;
      frozen_count       <= 32'd0;
      frozen_oldest_word <= 11'd0;
    end else if (core_sync_reset) begin
      frozen             <= 1'b0;
      frozen_count       <= 32'd0;
      frozen_oldest_word <= 11'd0;
    end else begin
      frozen <= frozen_seen;
      if (frozen_seen && !frozen) begin
        frozen_count       <= held_count;
        frozen_oldest_word <= held_count[12:2] + 11'd1;
      end
    end
  end

  // Read port
  // Only the addressed bank is read, which costs one decode gate between the
  // reader's flops and the macro enables. The bank select follows the read to
  // the DOUT registers, so read_data holds between reads.
  logic [3:0]  bank_read;
  logic [1:0]  select_issued;
  logic [1:0]  select_data;
  logic [31:0] bank_data [4];

  always_comb begin
    bank_read = '0;
    bank_read[read_word[10:9]] = read_enable;
  end

  always_ff @(posedge clk_core) begin
    if (read_enable) begin
      select_issued <= read_word[10:9];
    end
    select_data <= select_issued;
  end

  assign read_data = bank_data[select_data];

  // Banks
  logic [3:0] bank_error;

  sram_2p_512x32 u_bank0 (
    .clk_a         (clk_sample),
    .rst_a_n       (rst_sample_n),
    .write_a       (write_bank[0]),
    .address_a     (write_address),
    .write_data_a  (write_data),
    .clk_b         (clk_core),
    .rst_b_n       (rst_core_n),
    .read_b        (bank_read[0]),
    .address_b     (read_word[8:0]),
    .read_data_b   (bank_data[0]),
    .mbist_command (mbist_command),
    .mbist_error   (bank_error[0])
  );

  sram_2p_512x32 u_bank1 (
    .clk_a         (clk_sample),
    .rst_a_n       (rst_sample_n),
    .write_a       (write_bank[1]),
    .address_a     (write_address),
    .write_data_a  (write_data),
    .clk_b         (clk_core),
    .rst_b_n       (rst_core_n),
    .read_b        (bank_read[1]),
    .address_b     (read_word[8:0]),
    .read_data_b   (bank_data[1]),
    .mbist_command (mbist_command),
    .mbist_error   (bank_error[1])
  );

  sram_2p_512x32 u_bank2 (
    .clk_a         (clk_sample),
    .rst_a_n       (rst_sample_n),
    .write_a       (write_bank[2]),
    .address_a     (write_address),
    .write_data_a  (write_data),
    .clk_b         (clk_core),
    .rst_b_n       (rst_core_n),
    .read_b        (bank_read[2]),
    .address_b     (read_word[8:0]),
    .read_data_b   (bank_data[2]),
    .mbist_command (mbist_command),
    .mbist_error   (bank_error[2])
  );

  sram_2p_512x32 u_bank3 (
    .clk_a         (clk_sample),
    .rst_a_n       (rst_sample_n),
    .write_a       (write_bank[3]),
    .address_a     (write_address),
    .write_data_a  (write_data),
    .clk_b         (clk_core),
    .rst_b_n       (rst_core_n),
    .read_b        (bank_read[3]),
    .address_b     (read_word[8:0]),
    .read_data_b   (bank_data[3]),
    .mbist_command (mbist_command),
    .mbist_error   (bank_error[3])
  );

  assign mbist_error = |bank_error;

endmodule
