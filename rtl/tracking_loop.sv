// Loop unit of the tracking channels. Dumps queue in order of arrival, and each one runs
// through a fixed program of 39 steps on one adder, one shifter and the divider. Each step's
// operands are registered in the step before it, so the first step only fetches. While the
// divider works on the delay-lock discriminator, the adder updates the C/N0 averages and the
// carrier loop, and during the C/N0 division it runs the code loop. Each result is registered
// and written into the channel in the next cycle, or one cycle later if that channel has its
// slot.
module tracking_loop
  import linden_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sync_reset,

  // Settings
  input  logic [4:0]                carrier_kp,
  input  logic [4:0]                carrier_ki,
  input  logic [4:0]                code_kp,
  input  logic [4:0]                code_ki,
  input  logic [3:0]                cn0_shift,
  input  logic [CHANNELS-1:0]       carrier_loop,
  input  logic [CHANNELS-1:0]       code_loop,
  input  logic [CHANNELS-1:0][31:0] carrier_base,
  input  logic [CHANNELS-1:0][31:0] code_base,

  // Dumps, and the rotation's slots one cycle ahead
  input  logic                      dump_valid,
  input  logic [2:0]                dump_channel,
  input  logic [CHANNELS-1:0]       slot_next,

  // Channel registers
  input  logic [CHANNELS-1:0][23:0] prompt_i,
  input  logic [CHANNELS-1:0][23:0] prompt_q,
  input  logic [CHANNELS-1:0][24:0] early_magnitude,
  input  logic [CHANNELS-1:0][24:0] late_magnitude,
  input  logic [CHANNELS-1:0][23:0] signal_average,
  input  logic [CHANNELS-1:0][23:0] noise_average,
  input  logic [CHANNELS-1:0][31:0] carrier_integrator,
  input  logic [CHANNELS-1:0][31:0] code_integrator,
  input  logic [CHANNELS-1:0]       estimate_valid,

  // Writes into the channel
  output logic [CHANNELS-1:0]       write_select,
  output logic                      write_signal,
  output logic                      write_noise,
  output logic                      write_carrier_integrator,
  output logic                      write_carrier_pending,
  output logic                      write_code_integrator,
  output logic                      write_code_pending,
  output logic                      write_estimate,
  output logic [31:0]               write_data,

  output dump_event_t               dump_event
);

  // Program steps
  localparam logic [5:0] STEP_FETCH                = 6'd0;
  localparam logic [5:0] STEP_DIFFERENCE           = 6'd1;
  localparam logic [5:0] STEP_TOTAL                = 6'd2;
  localparam logic [5:0] STEP_MAGNITUDE            = 6'd3;
  localparam logic [5:0] STEP_SIGNAL_MAGNITUDE     = 6'd4;
  localparam logic [5:0] STEP_SIGNAL_DIFFERENCE    = 6'd5;
  localparam logic [5:0] STEP_SIGNAL_SHIFT         = 6'd6;
  localparam logic [5:0] STEP_SIGNAL               = 6'd7;
  localparam logic [5:0] STEP_NOISE_MAGNITUDE      = 6'd8;
  localparam logic [5:0] STEP_NOISE_DIFFERENCE     = 6'd9;
  localparam logic [5:0] STEP_NOISE_SHIFT          = 6'd10;
  localparam logic [5:0] STEP_NOISE                = 6'd11;
  localparam logic [5:0] STEP_COSTAS               = 6'd12;
  localparam logic [5:0] STEP_CARRIER_INTEGRAL     = 6'd13;
  localparam logic [5:0] STEP_CARRIER_INTEGRATOR   = 6'd14;
  localparam logic [5:0] STEP_CARRIER_PROPORTIONAL = 6'd15;
  localparam logic [5:0] STEP_CARRIER_PENDING      = 6'd16;
  localparam logic [5:0] STEP_DELAY_LAST           = 6'd19;
  localparam logic [5:0] STEP_CODE_DISCRIMINATOR   = 6'd20;
  localparam logic [5:0] STEP_ESTIMATE_CHECK       = 6'd21;
  localparam logic [5:0] STEP_CODE_INTEGRATOR      = 6'd22;
  localparam logic [5:0] STEP_CODE_PROPORTIONAL    = 6'd23;
  localparam logic [5:0] STEP_CODE_PENDING         = 6'd24;
  localparam logic [5:0] STEP_ESTIMATE_LAST        = 6'd37;
  localparam logic [5:0] STEP_ESTIMATE             = 6'd38;

  // Dump queue
  logic [2:0] queue [8];
  logic [3:0] queue_write;
  logic [3:0] queue_read;
  logic       queue_empty;
  logic       start;

  assign queue_empty = queue_write == queue_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
    end else if (sync_reset) begin
      queue_write <= 4'd0;
      queue_read  <= 4'd0;
    end else begin
      if (dump_valid) begin
        queue_write <= queue_write + 4'd1;
      end
      if (start) begin
        queue_read <= queue_read + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      queue[queue_write[2:0]] <= dump_channel;
    end
  end

  // Sequencer. A new dump waits until the last result of the previous one is written.
  // A result held back by the slot is written in the next cycle, since a channel's slots are
  // six cycles apart, and so before the next result, which is at least two steps later.
  logic                busy;
  logic [5:0]          step;
  logic [CHANNELS-1:0] channel_select;
  logic                channel_slot;
  logic                write_pending;
  logic                write_now;
  logic                write_step;

  assign start     = ~busy & ~write_pending & ~queue_empty;
  assign write_now = write_pending & ~channel_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      step           <= 6'd0;
      channel_select <= '0;
    end else if (sync_reset) begin
      busy           <= 1'b0;
      step           <= 6'd0;
      channel_select <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= STEP_FETCH;
      for (int k = 0; k < CHANNELS; k++) begin
        channel_select[k] <= queue[queue_read[2:0]] == 3'(k);
      end
    end else if (busy) begin
      busy <= step != STEP_ESTIMATE;
      step <= step + 6'd1;
    end
  end

  // Whether the channel has its slot in this cycle, known a cycle ahead. Right after a start it
  // still refers to the previous channel, which does not matter since no write is pending then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_slot <= 1'b0;
    end else if (sync_reset) begin
      channel_slot <= 1'b0;
    end else begin
      channel_slot <= |(slot_next & channel_select);
    end
  end

  always_comb begin
    case (step)
      STEP_SIGNAL,
      STEP_NOISE,
      STEP_CARRIER_INTEGRATOR,
      STEP_CARRIER_PENDING,
      STEP_CODE_INTEGRATOR,
      STEP_CODE_PENDING,
      STEP_ESTIMATE: write_step = 1'b1;
      default:       write_step = 1'b0;
    endcase
  end

  // Channel registers of the dump in hand
  logic [23:0] selected_prompt_i;
  logic [23:0] selected_prompt_q;
  logic [24:0] selected_early;
  logic [24:0] selected_late;
  logic [23:0] selected_signal;
  logic [23:0] selected_noise;
  logic [31:0] selected_carrier_integrator;
  logic [31:0] selected_code_integrator;
  logic [31:0] selected_carrier_base;
  logic [31:0] selected_code_base;
  logic        selected_carrier_loop;
  logic        selected_code_loop;
  logic        selected_valid;

  always_comb begin
    selected_prompt_i           = '0;
    selected_prompt_q           = '0;
    selected_early              = '0;
    selected_late               = '0;
    selected_signal             = '0;
    selected_noise              = '0;
    selected_carrier_integrator = '0;
    selected_code_integrator    = '0;
    selected_carrier_base       = '0;
    selected_code_base          = '0;
    selected_carrier_loop       = 1'b0;
    selected_code_loop          = 1'b0;
    selected_valid              = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      selected_prompt_i           |= prompt_i[k] & {24{channel_select[k]}};
      selected_prompt_q           |= prompt_q[k] & {24{channel_select[k]}};
      selected_early              |= early_magnitude[k] & {25{channel_select[k]}};
      selected_late               |= late_magnitude[k] & {25{channel_select[k]}};
      selected_signal             |= signal_average[k] & {24{channel_select[k]}};
      selected_noise              |= noise_average[k] & {24{channel_select[k]}};
      selected_carrier_integrator |= carrier_integrator[k] & {32{channel_select[k]}};
      selected_code_integrator    |= code_integrator[k] & {32{channel_select[k]}};
      selected_carrier_base       |= carrier_base[k] & {32{channel_select[k]}};
      selected_code_base          |= code_base[k] & {32{channel_select[k]}};
      selected_carrier_loop       |= carrier_loop[k] & channel_select[k];
      selected_code_loop          |= code_loop[k] & channel_select[k];
      selected_valid              |= estimate_valid[k] & channel_select[k];
    end
  end

  // The first dump after a start finds no integrators, which read as zero then. The averages
  // take the first magnitudes whole, as a step with no shift.
  logic        first_dump;
  logic [31:0] carrier_integrator_before;
  logic [31:0] code_integrator_before;
  logic [4:0]  average_shift;

  assign carrier_integrator_before = first_dump ? 32'd0 : selected_carrier_integrator;
  assign code_integrator_before    = first_dump ? 32'd0 : selected_code_integrator;
  assign average_shift             = first_dump ? 5'd0 : {1'b0, cn0_shift};

  // Working registers
  logic [31:0] accumulator;
  logic [31:0] term;
  logic [23:0] discriminator;
  logic        negative;
  logic        no_total;
  logic [15:0] quotient;
  logic        overflow;

  // Operands of each step, loaded in the step before it: channel registers through the six-way
  // select, and flags that add the accumulator, the term or the quotient. The select drives
  // hundreds of gates from channel_select, so the adder starts from these registers alone. Each
  // case is the step that uses the operands, and a step not listed adds nothing.
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        a_accumulator;
  logic        b_accumulator;
  logic        b_term;
  logic        b_quotient;
  logic        subtract;

  always_ff @(posedge clk) begin
    operand_a     <= 32'd0;
    operand_b     <= 32'd0;
    a_accumulator <= 1'b0;
    b_accumulator <= 1'b0;
    b_term        <= 1'b0;
    b_quotient    <= 1'b0;
    subtract      <= 1'b0;
    case (step + 6'd1)
      STEP_DIFFERENCE: begin
        operand_a <= {7'd0, selected_early};
        operand_b <= {7'd0, selected_late};
        subtract  <= 1'b1;
      end
      STEP_TOTAL: begin
        operand_a <= {7'd0, selected_early};
        operand_b <= {7'd0, selected_late};
      end
      STEP_MAGNITUDE: begin
        b_accumulator <= 1'b1;
        subtract      <= accumulator[31];
      end
      STEP_SIGNAL_MAGNITUDE: begin
        operand_b <= {{8{selected_prompt_i[23]}}, selected_prompt_i};
        subtract  <= selected_prompt_i[23];
      end
      STEP_SIGNAL_DIFFERENCE: begin
        a_accumulator <= 1'b1;
        operand_b     <= {8'd0, selected_signal};
        subtract      <= 1'b1;
      end
      STEP_SIGNAL: begin
        operand_a <= {8'd0, selected_signal};
        b_term    <= 1'b1;
      end
      STEP_NOISE_MAGNITUDE: begin
        operand_b <= {{8{selected_prompt_q[23]}}, selected_prompt_q};
        subtract  <= selected_prompt_q[23];
      end
      STEP_NOISE_DIFFERENCE: begin
        a_accumulator <= 1'b1;
        operand_b     <= {8'd0, selected_noise};
        subtract      <= 1'b1;
      end
      STEP_NOISE: begin
        operand_a <= {8'd0, selected_noise};
        b_term    <= 1'b1;
      end
      STEP_COSTAS: begin
        operand_b <= {{8{selected_prompt_q[23]}}, selected_prompt_q};
        subtract  <= selected_prompt_i[23];
      end
      STEP_CARRIER_INTEGRATOR: begin
        operand_a <= carrier_integrator_before;
        b_term    <= 1'b1;
      end
      STEP_CARRIER_PROPORTIONAL,
      STEP_CODE_PROPORTIONAL: begin
        a_accumulator <= 1'b1;
        b_term        <= 1'b1;
      end
      STEP_CARRIER_PENDING: begin
        operand_a     <= selected_carrier_base;
        b_accumulator <= selected_carrier_loop;
      end
      STEP_CODE_DISCRIMINATOR: begin
        b_quotient <= 1'b1;
        subtract   <= negative;
      end
      STEP_CODE_INTEGRATOR: begin
        operand_a <= code_integrator_before;
        b_term    <= 1'b1;
      end
      STEP_CODE_PENDING: begin
        operand_a     <= selected_code_base;
        b_accumulator <= selected_code_loop;
      end
      default: begin
      end
    endcase
  end

  // Adder: alu_a + alu_b, or alu_a - alu_b
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [31:0] alu_result;

  assign alu_a      = operand_a | (accumulator & {32{a_accumulator}});
  assign alu_b      = operand_b | (accumulator & {32{b_accumulator}}) | (term & {32{b_term}})
                      | {16'd0, quotient & {16{b_quotient}}};
  assign alu_result = alu_a + (alu_b ^ {32{subtract}}) + {31'd0, subtract};

  // Shifter: the loop terms floor(D * 256 / 2^K) and the average steps
  logic [31:0] shift_in;
  logic [4:0]  shift_amount;
  logic [31:0] shifted;
  logic        shift_step;

  always_comb begin
    shift_in     = {discriminator, 8'd0};
    shift_amount = 5'd0;
    shift_step   = 1'b1;
    case (step)
      STEP_SIGNAL_SHIFT,
      STEP_NOISE_SHIFT: begin
        shift_in     = accumulator;
        shift_amount = average_shift;
      end
      STEP_CARRIER_INTEGRAL:   shift_amount = carrier_ki;
      STEP_CARRIER_INTEGRATOR: shift_amount = carrier_kp;
      STEP_ESTIMATE_CHECK:     shift_amount = code_ki;
      STEP_CODE_INTEGRATOR:    shift_amount = code_kp;
      default:                 shift_step   = 1'b0;
    endcase
  end

  assign shifted = $signed(shift_in) >>> shift_amount;

  // Delay-lock discriminator from the quotient: signed, saturated, and zero without a total
  logic [15:0] code_value;

  always_comb begin
    if (no_total) begin
      code_value = 16'd0;
    end else if (!negative && quotient[15]) begin
      code_value = 16'h7FFF;
    end else begin
      code_value = alu_result[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      case (step)
        STEP_DIFFERENCE,
        STEP_SIGNAL_MAGNITUDE,
        STEP_SIGNAL_DIFFERENCE,
        STEP_NOISE_MAGNITUDE,
        STEP_NOISE_DIFFERENCE,
        STEP_CARRIER_INTEGRATOR,
        STEP_CARRIER_PROPORTIONAL,
        STEP_CODE_INTEGRATOR,
        STEP_CODE_PROPORTIONAL: accumulator <= alu_result;
        default: begin
        end
      endcase

      if (shift_step) begin
        term <= shifted;
      end

      if (step == STEP_DIFFERENCE) begin
        first_dump <= ~selected_valid;
      end

      if (step == STEP_TOTAL) begin
        negative <= accumulator[31];
        no_total <= (operand_a == 32'd0) && (operand_b == 32'd0);
      end

      if (step == STEP_COSTAS) begin
        discriminator <= alu_result[23:0];
      end else if (step == STEP_CODE_DISCRIMINATOR) begin
        discriminator <= {{8{code_value[15]}}, code_value};
      end
    end
  end

  // Divider: |E - Lm| * 2^15 / (E + Lm), then signal * 256 / max(noise, 1)
  logic        load_divisor;
  logic [25:0] divisor_in;
  logic        load_dividend;
  logic [24:0] dividend_high;
  logic [15:0] dividend_low;
  logic        check;
  logic        iterate;

  always_comb begin
    load_divisor  = 1'b0;
    divisor_in    = alu_result[25:0];
    load_dividend = 1'b0;
    dividend_high = alu_result[25:1];
    dividend_low  = {alu_result[0], 15'd0};
    if (step == STEP_TOTAL) begin
      load_divisor = busy;
    end
    if (step == STEP_MAGNITUDE) begin
      load_dividend = busy;
    end
    if (step == STEP_CODE_DISCRIMINATOR) begin
      load_divisor  = busy;
      divisor_in    = (selected_noise == 24'd0) ? 26'd1 : {2'd0, selected_noise};
      load_dividend = busy;
      dividend_high = {9'd0, selected_signal[23:8]};
      dividend_low  = {selected_signal[7:0], 8'd0};
    end
  end

  assign iterate = busy & (((step >= STEP_SIGNAL_MAGNITUDE) && (step <= STEP_DELAY_LAST))
                            || ((step >= STEP_CODE_INTEGRATOR) && (step <= STEP_ESTIMATE_LAST)));

  // The check step picks the divider's trial operand, so it is decoded a step ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else if (sync_reset) begin
      check <= 1'b0;
    end else begin
      check <= busy & (step + 6'd1 == STEP_ESTIMATE_CHECK);
    end
  end

  tracking_divider u_divider (
    .clk           (clk),
    .load_divisor  (load_divisor),
    .divisor_in    (divisor_in),
    .load_dividend (load_dividend),
    .dividend_high (dividend_high),
    .dividend_low  (dividend_low),
    .check         (check),
    .iterate       (iterate),
    .quotient      (quotient),
    .overflow      (overflow)
  );

  // Result register, whose write waits while the channel has its slot
  logic [6:0]  write_field;
  logic [31:0] result;

  always_comb begin
    case (step)
      STEP_CARRIER_INTEGRATOR: result = selected_carrier_loop ? alu_result : 32'd0;
      STEP_CODE_INTEGRATOR:    result = selected_code_loop ? alu_result : 32'd0;
      STEP_ESTIMATE:           result = {16'd0, overflow ? 16'hFFFF : quotient};
      default:                 result = alu_result;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (sync_reset) begin
      write_pending <= 1'b0;
    end else if (busy && write_step) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && write_step) begin
      write_data  <= result;
      write_field <= {step == STEP_ESTIMATE,
                      step == STEP_CODE_PENDING,
                      step == STEP_CODE_INTEGRATOR,
                      step == STEP_CARRIER_PENDING,
                      step == STEP_CARRIER_INTEGRATOR,
                      step == STEP_NOISE,
                      step == STEP_SIGNAL};
    end
  end

  assign write_select             = channel_select;
  assign write_signal             = write_now & write_field[0];
  assign write_noise              = write_now & write_field[1];
  assign write_carrier_integrator = write_now & write_field[2];
  assign write_carrier_pending    = write_now & write_field[3];
  assign write_code_integrator    = write_now & write_field[4];
  assign write_code_pending       = write_now & write_field[5];
  assign write_estimate           = write_now & write_field[6];

  // The frame unit hears of a dump once its estimate is in the status.
  logic        event_valid;
  logic [2:0]  event_channel;
  logic [23:0] event_prompt_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (sync_reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= write_estimate;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && step == STEP_ESTIMATE) begin
      event_prompt_i <= selected_prompt_i;
      for (int k = 0; k < CHANNELS; k++) begin
        if (channel_select[k]) begin
          event_channel <= 3'(k);
        end
      end
    end
  end

  assign dump_event.valid    = event_valid;
  assign dump_event.channel  = event_channel;
  assign dump_event.prompt_i = event_prompt_i;

endmodule
