// Header search, frame packing and the ping-pong banks with the host's read port.
// While no frame is being filled, the last header_length bits are compared with the sync
// header, upright and inverted. After a header the next 32 * words bits are packed MSB first
// into the filling bank, inverted if the header was, and the full frame swaps the banks if the
// host owns none or is dropped and counted otherwise. A frame keeps the word count in force
// when its header was found, through the fill and while the host owns it. Host reads have no
// side effect, since only word_consumed moves the host's pointer, and only past a word that
// was fetched from the frame the host still owns.
module frame_buffer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sync_reset,
  input  logic                  restart,
  input  logic [7:0]            words_minus_one,
  input  logic [4:0]            header_minus_one,
  input  logic [31:0]           header,
  input  logic                  bit_valid,
  input  logic                  bit_value,
  input  logic [2:0]            beam,
  input  logic                  release_bank,
  input  logic                  read_request,
  input  logic                  word_consumed,
  output logic                  read_valid,
  output logic [31:0]           read_data,
  output logic                  frame_ready,
  output logic                  frame_overrun,
  output logic                  filling,
  output logic                  host_full,
  output logic [2:0]            host_beam,
  output logic                  host_inverted,
  output logic [8:0]            host_pointer,
  output logic [7:0]            overruns,
  output logic [1:0]            bank_enable,
  output logic [1:0]            bank_write,
  output logic [1:0][7:0]       bank_address,
  output logic [31:0]           bank_write_data,
  input  logic [1:0][31:0]      bank_read_data
);

  logic [30:0] history;
  logic [4:0]  history_count;
  logic        frame_inverted;
  logic [2:0]  frame_beam;
  logic [7:0]  frame_words;
  logic [7:0]  host_words;
  logic        fetched_owned;
  logic [4:0]  bit_count;
  logic [7:0]  word_index;
  logic [30:0] word_shift;
  logic        frame_done;
  logic        fill_bank;
  logic [2:0]  read_stage;
  logic [2:0]  read_zero;
  logic [2:0]  read_bank;

  logic        new_bit;
  logic [31:0] history_next;
  logic [31:0] header_mask;
  logic [31:0] difference;
  logic        upright;
  logic        inverted;
  logic        header_found;
  logic        data_bit;
  logic [31:0] word;
  logic        word_done;
  logic        host_owned;
  logic        past_end;

  // A restart drops the bit that arrives with it, since that bit belongs to the old beam.
  assign new_bit = bit_valid && !restart;

  // Header compare
  assign history_next = {history, bit_value};
  assign header_mask  = ~(32'hFFFF_FFFE << header_minus_one);
  assign difference   = history_next ^ header;
  assign upright      = ((difference & header_mask) == 32'd0);
  assign inverted     = ((difference | ~header_mask) == 32'hFFFF_FFFF);
  assign header_found = (history_count >= header_minus_one) && (upright || inverted);

  // Packing
  assign data_bit  = bit_value ^ frame_inverted;
  assign word      = {word_shift, data_bit};
  assign word_done = (bit_count == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history        <= '0;
      history_count  <= '0;
      filling        <= 1'b0;
      frame_inverted <= 1'b0;
      frame_beam     <= '0;
      frame_words    <= '0;
      bit_count      <= '0;
      word_index     <= '0;
      word_shift     <= '0;
      frame_done     <= 1'b0;
    end else if (sync_reset) begin
      history        <= '0;
      history_count  <= '0;
      filling        <= 1'b0;
      frame_inverted <= 1'b0;
      frame_beam     <= '0;
      frame_words    <= '0;
      bit_count      <= '0;
      word_index     <= '0;
      word_shift     <= '0;
      frame_done     <= 1'b0;
    end else begin
      frame_done <= 1'b0;

      if (restart) begin
        filling       <= 1'b0;
        history_count <= '0;
      end else if (new_bit) begin
        history <= history_next[30:0];
        if (history_count != 5'd31) begin
          history_count <= history_count + 5'd1;
        end

        if (!filling) begin
          if (header_found) begin
            filling        <= 1'b1;
            frame_inverted <= !upright;
            frame_beam     <= beam;
            frame_words    <= words_minus_one;
            bit_count      <= '0;
            word_index     <= '0;
          end
        end else begin
          word_shift <= word[30:0];
          bit_count  <= bit_count + 5'd1;
          if (word_done) begin
            word_index <= word_index + 8'd1;
            if (word_index >= frame_words) begin
              filling    <= 1'b0;
              frame_done <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Bank ports. The last word is stored in the cycle after frame_done is set, before the swap
  // makes the bank the host's, so a host read never meets a write on the same bank.
  assign past_end = (host_pointer > {1'b0, host_words});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
      read_stage  <= '0;
      read_zero   <= '0;
      read_bank   <= '0;
    end else if (sync_reset) begin
      bank_enable <= '0;
      bank_write  <= '0;
      read_stage  <= '0;
      read_zero   <= '0;
      read_bank   <= '0;
    end else begin
      bank_enable <= '0;

      if (new_bit && filling && word_done) begin
        bank_enable[fill_bank] <= 1'b1;
        bank_write[fill_bank]  <= 1'b1;
      end

      if (read_request && host_full && !past_end) begin
        bank_enable[!fill_bank] <= 1'b1;
        bank_write[!fill_bank]  <= 1'b0;
      end

      read_stage <= {read_stage[1:0], read_request};
      read_zero  <= {read_zero[1:0], !host_full || past_end};
      read_bank  <= {read_bank[1:0], !fill_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (new_bit && filling && word_done) begin
      bank_address[fill_bank] <= word_index;
      bank_write_data         <= word;
    end
    if (read_request) begin
      bank_address[!fill_bank] <= host_pointer[7:0];
    end
  end

  // Read data, four cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data  <= '0;
    end else if (sync_reset) begin
      read_valid <= 1'b0;
      read_data  <= '0;
    end else begin
      read_valid <= read_stage[2];
      if (read_stage[2]) begin
        read_data <= read_zero[2] ? 32'd0 : bank_read_data[read_bank[2]];
      end
    end
  end

  // Host ownership; a release in the same cycle as a completed frame lets that frame in
  assign host_owned = host_full && !release_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank     <= 1'b0;
      host_full     <= 1'b0;
      host_beam     <= '0;
      host_inverted <= 1'b0;
      host_words    <= '0;
      host_pointer  <= '0;
      fetched_owned <= 1'b0;
      overruns      <= '0;
      frame_ready   <= 1'b0;
      frame_overrun <= 1'b0;
    end else if (sync_reset) begin
      fill_bank     <= 1'b0;
      host_full     <= 1'b0;
      host_beam     <= '0;
      host_inverted <= 1'b0;
      host_words    <= '0;
      host_pointer  <= '0;
      fetched_owned <= 1'b0;
      overruns      <= '0;
      frame_ready   <= 1'b0;
      frame_overrun <= 1'b0;
    end else begin
      frame_ready   <= 1'b0;
      frame_overrun <= 1'b0;

      // A swap or a release leaves any word already fetched with the old frame.
      if (frame_done && !host_owned) begin
        fill_bank     <= !fill_bank;
        host_full     <= 1'b1;
        host_beam     <= frame_beam;
        host_inverted <= frame_inverted;
        host_words    <= frame_words;
        host_pointer  <= '0;
        fetched_owned <= 1'b0;
        frame_ready   <= 1'b1;
      end else if (release_bank) begin
        host_full     <= 1'b0;
        host_pointer  <= '0;
        fetched_owned <= 1'b0;
      end else begin
        if (read_request) begin
          fetched_owned <= host_full && !past_end;
        end
        if (word_consumed && fetched_owned && host_full && !past_end) begin
          host_pointer <= host_pointer + 9'd1;
        end
      end

      if (frame_done && host_owned) begin
        if (overruns != 8'hFF) begin
          overruns <= overruns + 8'd1;
        end
        frame_overrun <= 1'b1;
      end
    end
  end

endmodule
