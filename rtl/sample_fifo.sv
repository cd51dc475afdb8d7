// Eight-entry FIFO that carries every sample from the sample domain to
// tracking. The pointers cross in Gray code, and the entry at the read pointer
// is moved into a head register in the core domain. head_number counts the
// samples popped since reset, which is the number of the head sample.
module sample_fifo (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_sync_reset,
  input  logic [7:0]  sample,
  input  logic        sample_strobe,
  output logic        head_valid,
  output logic [7:0]  head_sample,
  output logic [31:0] head_number,
  input  logic        head_ready
);

  // Storage, written on the sample side
  logic [7:0] entries [8];

  // Write side
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] write_binary_next;
  logic       full;
  logic       push;

  // A sample that finds the FIFO full is dropped. Tracking pops faster than
  // samples arrive, so that takes a reader stall of more than five samples.
  assign write_binary_next = write_binary + 4'd1;
  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};
  assign push = sample_strobe & ~full;

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_sample) begin
    if (push) begin
      entries[write_binary[2:0]] <= sample;
    end
  end

  // Read side
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_seen;
  logic [3:0] read_binary_next;
  logic       empty;
  logic       pop;
  logic       take;

  assign read_binary_next = read_binary + 4'd1;
  assign empty = read_gray == write_gray_seen;
  assign pop   = head_valid & head_ready;
  assign take  = ~empty & (~head_valid | pop);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      head_valid  <= 1'b0;
      head_number <= 32'd0;
    end else if (core_sync_reset) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
      head_valid  <= 1'b0;
      head_number <= 32'd0;
    end else begin
      if (take) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
      head_valid <= take | (head_valid & ~pop);
      if (pop) begin
        head_number <= head_number + 32'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take) begin
      head_sample <= entries[read_binary[2:0]];
    end
  end

  // Pointer synchronizers
  for (genvar i = 0; i < 4; i++) begin : g_pointer_sync
    sync_bit u_write_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );

    sync_bit u_read_sync (
      .clk   (clk_sample),
      .rst_n (rst_sample_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

endmodule
