// Core side of the SPI crossing: takes each request, runs it on the register file or the
// frame read port, and answers with the held read data and the answer toggle. It also
// enables the SPI shift logic once spi_cs_n has been seen high after reset.
module register_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  output logic        spi_enable,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        consumed_toggle,
  output logic        answer_toggle,
  output logic [31:0] answer_data,
  output logic        write_strobe,
  output logic [6:0]  access_address,
  output logic [31:0] access_data,
  input  logic [31:0] read_value,
  output logic        frame_read_request,
  input  logic        frame_read_valid,
  input  logic [31:0] frame_read_data,
  output logic        frame_word_consumed
);

  localparam logic [6:0] FRAME_DATA = 7'h2C;

  logic       chip_select_high;
  logic       request_synced;
  logic       request_taken;
  logic       consumed_synced;
  logic       consumed_taken;
  logic       access_valid;
  logic       access_write;
  logic       read_due;
  logic       frame_waiting;
  logic [3:0] frame_wait_count;

  // Synchronizers
  sync_bit u_chip_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (chip_select_high)
  );

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  sync_bit u_consumed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (consumed_toggle),
    .q     (consumed_synced)
  );

  // SPI port enable, set once spi_cs_n has been seen high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_enable <= 1'b0;
    end else if (chip_select_high) begin
      spi_enable <= 1'b1;
    end
  end

  // Request capture; the held fields have been stable since the toggle moved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken  <= 1'b0;
      access_valid   <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      request_taken <= request_synced;
      access_valid  <= request_synced ^ request_taken;
      if (request_synced ^ request_taken) begin
        access_write   <= request_write;
        access_address <= request_address;
        access_data    <= request_data;
      end
    end
  end

  assign write_strobe = access_valid && access_write;

  // Answers. The register file decodes the address into a register first, so its value is
  // taken one cycle after the access. The frame unit does not answer while it is held in reset
  // (datapath_reset or MBIST), so a FRAME_DATA read gives up after 15 cycles and returns 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_toggle      <= 1'b0;
      answer_data        <= '0;
      read_due           <= 1'b0;
      frame_read_request <= 1'b0;
      frame_waiting      <= 1'b0;
      frame_wait_count   <= '0;
    end else begin
      frame_read_request <= 1'b0;
      read_due           <= 1'b0;

      if (access_valid) begin
        if (access_write) begin
          answer_toggle <= request_taken;
        end else if (access_address == FRAME_DATA) begin
          frame_read_request <= 1'b1;
          frame_waiting      <= 1'b1;
          frame_wait_count   <= '0;
        end else begin
          read_due <= 1'b1;
        end
      end else if (read_due) begin
        answer_data   <= read_value;
        answer_toggle <= request_taken;
      end else if (frame_waiting) begin
        frame_wait_count <= frame_wait_count + 4'd1;
        if (frame_read_valid || (frame_wait_count == 4'd15)) begin
          answer_data   <= frame_read_valid ? frame_read_data : 32'd0;
          answer_toggle <= request_taken;
          frame_waiting <= 1'b0;
        end
      end
    end
  end

  // Consumed words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consumed_taken      <= 1'b0;
      frame_word_consumed <= 1'b0;
    end else begin
      consumed_taken      <= consumed_synced;
      frame_word_consumed <= consumed_synced ^ consumed_taken;
    end
  end

endmodule
