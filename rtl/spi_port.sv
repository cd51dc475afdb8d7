// SPI slave (mode 0) and the SPI side of the register crossing.
// A transfer is a command byte, a turnaround byte on reads, then 32-bit words, MSB first.
// Each register access leaves here as a request toggle with held command, address and
// write data; read data comes back as an answer toggle with held data, which we load into
// the transmit register at the end of the turnaround byte or of the previous word.
module spi_port (
  input  logic        clk_spi,
  input  logic        rst_spi_n,
  input  logic        shift_rst_n,
  input  logic        spi_enable,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  output logic        consumed_toggle,
  input  logic        answer_toggle,
  input  logic [31:0] answer_data
);

  localparam logic [6:0] FRAME_DATA = 7'h2C;

  typedef enum logic [1:0] {
    COMMAND,
    TURNAROUND,
    WORDS
  } phase_t;

  phase_t      phase;
  logic [4:0]  bit_index;
  logic [30:0] receive;
  logic        read_mode;
  logic [6:0]  address;
  logic [31:0] transmit;
  logic        transmit_frame;
  logic        answer_synced;
  logic        started;
  logic        accepted;

  logic [31:0] incoming;
  logic        last_bit;
  logic        command_done;
  logic [6:0]  next_address;
  logic        read_request;
  logic        next_word_request;
  logic        write_request;
  logic        load;
  logic        answer_ready;

  // Bit and word decode
  assign incoming          = {receive, spi_mosi};
  assign last_bit          = (phase == WORDS) ? (bit_index == 5'd31) : (bit_index == 5'd7);
  assign command_done      = (phase == COMMAND) && last_bit;
  assign next_address      = (address == FRAME_DATA) ? address : address + 7'd1;
  assign next_word_request = (phase == WORDS) && read_mode && (bit_index == 5'd1) && accepted;
  assign read_request      = (command_done && incoming[7] && accepted) || next_word_request;
  assign write_request     = (phase == WORDS) && !read_mode && last_bit && accepted;
  assign load              = (phase != COMMAND) && read_mode && last_bit;
  assign answer_ready      = (answer_synced == request_toggle);

  // Transfer acceptance
  // spi_enable comes from the core and may change near the first edge only when the host
  // starts a transfer too soon after rst_n. It is sampled once, at the first edge, and first
  // used at the command's last edge, seven edges later, so a late change ignores the whole
  // transfer and never a part of it.
  always_ff @(posedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      started  <= 1'b0;
      accepted <= 1'b0;
    end else if (!started) begin
      started  <= 1'b1;
      accepted <= spi_enable;
    end
  end

  // Shift logic, held in reset while spi_cs_n is high
  always_ff @(posedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      phase          <= COMMAND;
      bit_index      <= '0;
      receive        <= '0;
      read_mode      <= 1'b0;
      address        <= '0;
      transmit       <= '0;
      transmit_frame <= 1'b0;
    end else begin
      receive   <= incoming[30:0];
      bit_index <= last_bit ? 5'd0 : bit_index + 5'd1;

      case (phase)
        COMMAND: begin
          if (last_bit) begin
            read_mode <= incoming[7];
            address   <= incoming[6:0];
            phase     <= incoming[7] ? TURNAROUND : WORDS;
          end
        end
        TURNAROUND: begin
          if (last_bit) begin
            phase <= WORDS;
          end
        end
        default: begin
          if (next_word_request || write_request) begin
            address <= next_address;
          end
        end
      endcase

      // An answer that has not arrived shifts out as zeros rather than half-settled data.
      if (load) begin
        transmit       <= answer_ready ? answer_data : 32'd0;
        transmit_frame <= (address == FRAME_DATA);
      end else begin
        transmit <= {transmit[30:0], 1'b0};
      end
    end
  end

  // MISO launch on the falling edge
  always_ff @(negedge clk_spi or negedge shift_rst_n) begin
    if (!shift_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= transmit[31];
    end
  end

  // Requests and held fields, kept across spi_cs_n
  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else begin
      if (read_request || write_request) begin
        request_toggle <= ~request_toggle;
        request_write  <= write_request;
      end

      if (command_done) begin
        request_address <= incoming[6:0];
      end else if (next_word_request) begin
        request_address <= next_address;
      end else if (write_request) begin
        request_address <= address;
      end

      if (write_request) begin
        request_data <= incoming;
      end
    end
  end

  // The host samples the first bit of a FRAME_DATA word at this edge. We flip the consumed
  // toggle one edge ahead of the next word's request, so the core sees them in that order.
  always_ff @(posedge clk_spi or negedge rst_spi_n) begin
    if (!rst_spi_n) begin
      consumed_toggle <= 1'b0;
    end else if ((phase == WORDS) && read_mode && (bit_index == 5'd0) && transmit_frame && accepted) begin
      consumed_toggle <= ~consumed_toggle;
    end
  end

  // Answer toggle from the core
  sync_bit u_answer_sync (
    .clk   (clk_spi),
    .rst_n (rst_spi_n),
    .d     (answer_toggle),
    .q     (answer_synced)
  );

endmodule
