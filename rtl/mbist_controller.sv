// March C- sequencer for every SRAM port. While mbist_en is high it waits for
// the functional side to settle into reset, raises BIST enable with no access
// on either side of the change, and runs the march with the all-zeros and
// then the all-ones background, first on port A (and the single-port
// memories) and then on port B. done and fail stay until mbist_en falls.
module mbist_controller
  import linden_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           mbist_en,
  output mbist_command_t command,
  input  logic [2:0]     errors,
  output logic           done,
  output logic           fail
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    SETTLE,
    RUN,
    DRAIN,
    FINISHED
  } state_t;

  // Request and clock gate
  logic   requested;
  logic   gated_clk;
  state_t state;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (requested)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (requested | (state != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // March position
  logic [2:0] delay;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic       background;
  logic       port_b;
  logic       two_ops;
  logic       descending;
  logic       last_address;
  logic       reading;
  logic       op_data;
  logic       march_end;

  assign two_ops      = (element != 3'd0) && (element != 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign reading      = (element != 3'd0) && !second_op;
  assign march_end    = (element == 3'd5) && last_address && background && port_b;

  // Elements 1 and 3 write the inverse background, 2 and 4 read it
  always_comb begin
    if (reading) begin
      op_data = background ^ ((element == 3'd2) || (element == 3'd4));
    end else begin
      op_data = background ^ ((element == 3'd1) || (element == 3'd3));
    end
  end

  // Sequence
  state_t state_next;

  always_comb begin
    state_next = state;
    if (!requested) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          state_next = WAIT;
        end
        WAIT: begin
          if (delay == 3'd7) begin
            state_next = SETTLE;
          end
        end
        SETTLE: begin
          if (delay == 3'd1) begin
            state_next = RUN;
          end
        end
        RUN: begin
          if (march_end) begin
            state_next = DRAIN;
          end
        end
        DRAIN: begin
          if (delay == 3'd7) begin
            state_next = FINISHED;
          end
        end
        // FINISHED holds until mbist_en falls
        default: begin
          state_next = state;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      delay <= 3'd0;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        delay <= 3'd0;
      end else begin
        delay <= delay + 3'd1;
      end
    end
  end

  // March counters
  logic issue;

  assign issue = (state == RUN) && requested;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      element    <= 3'd0;
      second_op  <= 1'b0;
      address    <= 9'd0;
      background <= 1'b0;
      port_b     <= 1'b0;
    end else if (state == WAIT) begin
      element    <= 3'd0;
      second_op  <= 1'b0;
      address    <= 9'd0;
      background <= 1'b0;
      port_b     <= 1'b0;
    end else if (issue) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end else if (element == 3'd5) begin
          element <= 3'd0;
          address <= 9'd0;
          if (!background) begin
            background <= 1'b1;
          end else begin
            background <= 1'b0;
            port_b     <= 1'b1;
          end
        end else begin
          element <= element + 3'd1;
          address <= (element == 3'd2) || (element == 3'd3) ? 9'd511 : 9'd0;
        end
      end
    end
  end

  // Command
  logic       command_enable;
  logic       command_port_b;
  logic       command_write;
  logic       command_read;
  logic [8:0] command_address;
  logic       command_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_port_b <= 1'b0;
      command_write  <= 1'b0;
      command_read   <= 1'b0;
    end else begin
      command_enable <= (state_next != IDLE) && (state_next != WAIT);
      command_port_b <= port_b;
      command_write  <= issue && !reading;
      command_read   <= issue && reading;
    end
  end

  always_ff @(posedge gated_clk) begin
    command_address <= address;
    command_data    <= op_data;
  end

  assign command.reset_n = rst_n;
  assign command.enable  = command_enable;
  assign command.port_b  = command_port_b;
  assign command.write   = command_write;
  assign command.read    = command_read;
  assign command.address = command_address;
  assign command.data    = command_data;

  // Result
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= state_next == FINISHED;
      fail <= (state_next == FINISHED) && (fail || (|errors));
    end
  end

endmodule
