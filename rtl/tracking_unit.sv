// Six tracking channels on one rotation datapath, with the loop unit behind them.
// A sample taken from the FIFO head visits channels 0 to 5 in six consecutive cycles. In the
// wipe stage we read the channel's carrier phase, chips and accumulators and wipe off the
// carrier. In the next cycle, the channel's slot, the six-way select feeds the NCO and
// accumulator updates, which are written back into that channel alone, and the code generator
// step follows one cycle later. A dump takes one more stage to form the early and late
// magnitudes and then queues for the loop unit.
module tracking_unit
  import linden_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          sync_reset,
  input  logic          scan_en,
  input  code_config_t  code_config,
  input  track_config_t config_in,
  input  logic          head_valid,
  input  logic [7:0]    head_sample,
  input  logic [31:0]   head_number,
  output logic          head_ready,
  output track_status_t status,
  output dump_event_t   dump_event
);

  function automatic logic [10:0] code_step(input logic [10:0] state, input logic [10:0] taps);
    return {state[9:0], ^(state & taps)};
  endfunction

  function automatic logic [5:0] scale(input logic [5:0] value, input logic [1:0] factor);
    case (factor)
      2'd0:    return value << 1;
      2'd1:    return value;
      2'd2:    return -value;
      default: return -(value << 1);
    endcase
  endfunction

  // Carrier table entry k as {cos, sin}, coded 0: 2, 1: 1, 2: -1, 3: -2
  function automatic logic [11:0] carrier_wipe(input logic [7:0] sample, input logic [2:0] octant);
    logic [5:0] in_phase;
    logic [5:0] quadrature;
    logic [1:0] cosine;
    logic [1:0] sine;
    logic [5:0] wiped_i;
    logic [5:0] wiped_q;
    in_phase   = {{2{sample[7]}}, sample[7:4]};
    quadrature = {{2{sample[3]}}, sample[3:0]};
    case (octant)
      3'd0:    {cosine, sine} = {2'd0, 2'd1};
      3'd1:    {cosine, sine} = {2'd1, 2'd0};
      3'd2:    {cosine, sine} = {2'd2, 2'd0};
      3'd3:    {cosine, sine} = {2'd3, 2'd1};
      3'd4:    {cosine, sine} = {2'd3, 2'd2};
      3'd5:    {cosine, sine} = {2'd2, 2'd3};
      3'd6:    {cosine, sine} = {2'd1, 2'd3};
      default: {cosine, sine} = {2'd0, 2'd2};
    endcase
    wiped_i = scale(in_phase, cosine) + scale(quadrature, sine);
    wiped_q = scale(quadrature, cosine) - scale(in_phase, sine);
    return {wiped_i, wiped_q};
  endfunction

  function automatic logic [24:0] magnitude_sum(input logic [23:0] first, input logic [23:0] second);
    logic [23:0] first_ones;
    logic [23:0] second_ones;
    first_ones  = first ^ {24{first[23]}};
    second_ones = second ^ {24{second[23]}};
    return {1'b0, first_ones} + {1'b0, second_ones} + {24'd0, first[23]} + {24'd0, second[23]};
  endfunction

  function automatic logic [3:0] saturating_increment(input logic [3:0] value);
    return (value == 4'hF) ? value : value + 4'd1;
  endfunction

  // Settings by channel
  logic [CHANNELS-1:0]       channel_enable;
  logic [CHANNELS-1:0]       carrier_loop;
  logic [CHANNELS-1:0]       code_loop;
  logic [CHANNELS-1:0][10:0] g2_init;
  logic [CHANNELS-1:0][31:0] start_sample;
  logic [CHANNELS-1:0][31:0] carrier_base;
  logic [CHANNELS-1:0][31:0] code_base;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_settings
    assign channel_enable[k] = config_in.channel[k].enable;
    assign carrier_loop[k]   = config_in.channel[k].carrier_loop;
    assign code_loop[k]      = config_in.channel[k].code_loop;
    assign g2_init[k]        = config_in.channel[k].g2_init;
    assign start_sample[k]   = config_in.channel[k].start_sample;
    assign carrier_base[k]   = config_in.channel[k].carrier_base;
    assign code_base[k]      = config_in.channel[k].code_base;
  end

  // Limits, one cycle behind their registers
  logic [15:0] dump_last;
  logic [10:0] code_last;

  always_ff @(posedge clk) begin
    dump_last <= (config_in.dump_samples < 16'd64) ? 16'd63 : config_in.dump_samples - 16'd1;
    code_last <= code_config.length - 11'd1;
  end

  // Channel state
  logic [CHANNELS-1:0]            running;
  logic [CHANNELS-1:0][31:0]      carrier_phase;
  logic [CHANNELS-1:0][31:0]      carrier_rate;
  logic [CHANNELS-1:0][31:0]      code_phase;
  logic [CHANNELS-1:0][31:0]      code_rate;
  logic [CHANNELS-1:0][10:0]      g1_state;
  logic [CHANNELS-1:0][10:0]      g2_state;
  logic [CHANNELS-1:0][10:0]      chip_index;
  logic [CHANNELS-1:0][2:0]       chips;
  logic [CHANNELS-1:0][5:0][23:0] sums;
  logic [CHANNELS-1:0][15:0]      dump_count;
  logic [CHANNELS-1:0][23:0]      prompt_i;
  logic [CHANNELS-1:0][23:0]      prompt_q;
  logic [CHANNELS-1:0][24:0]      early_magnitude;
  logic [CHANNELS-1:0][24:0]      late_magnitude;
  logic [CHANNELS-1:0][23:0]      signal_average;
  logic [CHANNELS-1:0][23:0]      noise_average;
  logic [CHANNELS-1:0][31:0]      carrier_integrator;
  logic [CHANNELS-1:0][31:0]      carrier_pending;
  logic [CHANNELS-1:0][31:0]      code_integrator;
  logic [CHANNELS-1:0][31:0]      code_pending;
  logic [CHANNELS-1:0][15:0]      cn0;
  logic [CHANNELS-1:0]            estimate_valid;

  // Sample intake. The head is taken only while idle, which is also head_ready.
  logic        take;
  logic        idle;
  logic [5:1]  phase;
  logic [7:0]  sample_hold;
  logic [31:0] number_hold;

  logic        idle_next;
  logic [5:1]  phase_next;

  assign take       = head_valid & idle;
  assign head_ready = idle;
  assign idle_next  = ~(take | (|phase[4:1]));
  assign phase_next = {phase[4:1], take};

  // The select copies below load the same values, so keep stops synthesis from handing this
  // register's load to one of them.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle  <= 1'b1;
      phase <= 5'd0;
    end else if (sync_reset) begin
      idle  <= 1'b1;
      phase <= 5'd0;
    end else begin
      idle  <= idle_next;
      phase <= phase_next;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      sample_hold <= head_sample;
      number_hold <= head_number;
    end
  end

  // Wipe stage. Channel 0 works on the head itself in the cycle it is taken.
  logic [CHANNELS-1:0] wipe_select;
  logic                wipe_valid;
  logic [7:0]          wipe_sample;
  logic [31:0]         wipe_number;

  assign wipe_select = {phase, idle};
  assign wipe_valid  = take | (|phase);
  assign wipe_sample = idle ? head_sample : sample_hold;
  assign wipe_number = idle ? head_number : number_hold;

  logic [CHANNELS-1:0][2:0] octant;
  logic [CHANNELS-1:0]      half;
  logic [CHANNELS-1:0]      first_g2_chip;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_wipe_fields
    assign octant[k]        = carrier_phase[k][31:29];
    assign half[k]          = code_phase[k][31];
    assign first_g2_chip[k] = g2_init[k][10];
  end

  logic [2:0]  wipe_octant;
  logic        wipe_half;
  logic [2:0]  wipe_chips;
  logic        wipe_running;
  logic        wipe_enable;
  logic [31:0] wipe_start_sample;
  logic        wipe_first_chip;
  logic [15:0] wipe_dump_count;

  // Copies of the wipe select: one per accumulator, one for the start sample and one for the
  // other fields. The accumulator copies also feed the slot's copies. keep stops synthesis from
  // merging them.
  localparam int COPY_START  = 6;
  localparam int COPY_FIELDS = 7;
  localparam int WIPE_COPIES = 8;

  logic [WIPE_COPIES-1:0][CHANNELS-1:0] wipe_copy;

  for (genvar copy = 0; copy < WIPE_COPIES; copy++) begin : g_wipe_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wipe_copy[copy] <= CHANNELS'(1);
      end else if (sync_reset) begin
        wipe_copy[copy] <= CHANNELS'(1);
      end else begin
        wipe_copy[copy] <= {phase_next, idle_next};
      end
    end
  end

  always_comb begin
    wipe_octant       = '0;
    wipe_half         = 1'b0;
    wipe_chips        = '0;
    wipe_running      = 1'b0;
    wipe_enable       = 1'b0;
    wipe_start_sample = '0;
    wipe_first_chip   = 1'b0;
    wipe_dump_count   = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      wipe_octant       |= octant[k] & {3{wipe_copy[COPY_FIELDS][k]}};
      wipe_half         |= half[k] & wipe_copy[COPY_FIELDS][k];
      wipe_chips        |= chips[k] & {3{wipe_copy[COPY_FIELDS][k]}};
      wipe_running      |= running[k] & wipe_copy[COPY_FIELDS][k];
      wipe_enable       |= channel_enable[k] & wipe_copy[COPY_FIELDS][k];
      wipe_start_sample |= start_sample[k] & {32{wipe_copy[COPY_START][k]}};
      wipe_first_chip   |= first_g2_chip[k] & wipe_copy[COPY_FIELDS][k];
      wipe_dump_count   |= dump_count[k] & {16{wipe_copy[COPY_FIELDS][k]}};
    end
    wipe_first_chip ^= code_config.g1_init[10];
  end

  // Accumulators are fetched here, since only the channel's own slot writes them. A channel
  // that is not running reads zero, which is what it starts from if it starts in this slot.
  logic [5:0][23:0] wipe_sums;

  always_comb begin
    wipe_sums = '0;
    for (int j = 0; j < 6; j++) begin
      for (int k = 0; k < CHANNELS; k++) begin
        wipe_sums[j] |= sums[k][j] & {24{wipe_copy[j][k] & running[k]}};
      end
    end
  end

  // Start rule: signed distance from the channel's start sample
  logic start_due;
  logic start_now;
  logic wipe_process;

  assign start_due    = $signed(wipe_number - wipe_start_sample) >= 32'sd0;
  assign start_now    = wipe_enable & ~wipe_running & start_due;
  assign wipe_process = wipe_enable & (wipe_running | start_due);

  // Both wipes are formed so that the start decision only drives the last select.
  logic [5:0] running_i;
  logic [5:0] running_q;
  logic [5:0] first_i;
  logic [5:0] first_q;
  logic [2:0] running_signs;

  assign {running_i, running_q} = carrier_wipe(wipe_sample, wipe_octant);
  assign {first_i, first_q}     = carrier_wipe(wipe_sample, 3'd0);

  // Chip signs as {late, prompt, early}, from chips held as {previous, prompt, next}
  assign running_signs = {wipe_half ? wipe_chips[1] : wipe_chips[2],
                          wipe_chips[1],
                          wipe_half ? wipe_chips[0] : wipe_chips[1]};

  // Terms of the six accumulators (early I and Q, prompt I and Q, late I and Q), inverted here
  // for a negative chip. The slot adds the carry, so the adders get no inversion in front.
  logic [5:0][5:0] running_terms;
  logic [5:0][5:0] first_terms;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      running_terms[j] = ((j % 2 == 0) ? running_i : running_q) ^ {6{running_signs[j / 2]}};
      first_terms[j]   = ((j % 2 == 0) ? first_i : first_q) ^ {6{wipe_first_chip}};
    end
  end

  // Slot stage registers
  logic                slot_valid;
  logic [CHANNELS-1:0] slot_select;
  logic                slot_process;
  logic                slot_start;
  logic [5:0][5:0]     slot_terms;
  logic [2:0]          slot_signs;
  logic                slot_dump_due;
  logic [5:0][23:0]    slot_sums;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else if (sync_reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= wipe_valid;
    end
  end

  // Slot select for the write enables, kept apart from its copies below
  (* keep *)
  always_ff @(posedge clk) begin
    slot_select <= wipe_select;
  end

  // Dump gate enable, one cycle ahead
  // The dump gate's copies are spread over the die and sample their enable early in the clock
  // tree, so the enable comes straight from a register. It takes the channel enable in the wipe
  // stage: if the host clears it in the slot cycle, the dump registers load once with dump_valid
  // low, and nothing reads them then.
  logic slot_dump_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_dump_enable <= 1'b0;
    end else if (sync_reset) begin
      slot_dump_enable <= 1'b0;
    end else begin
      slot_dump_enable <= wipe_valid & wipe_process & ~start_now & (wipe_dump_count >= dump_last);
    end
  end

  always_ff @(posedge clk) begin
    slot_process  <= wipe_process;
    slot_start    <= start_now;
    slot_terms    <= start_now ? first_terms : running_terms;
    slot_signs    <= start_now ? {3{wipe_first_chip}} : running_signs;
    slot_dump_due <= ~start_now & (wipe_dump_count >= dump_last);
    slot_sums     <= wipe_sums;
  end

  // Copies of the slot select, one per group of about 32 state bits, so that no copy drives
  // hundreds of select gates
  localparam int COPY_CARRIER_PHASE   = 0;
  localparam int COPY_CARRIER_RATE    = 1;
  localparam int COPY_CODE_PHASE      = 2;
  localparam int COPY_CODE_RATE       = 3;
  localparam int COPY_CARRIER_PENDING = 4;
  localparam int COPY_CODE_PENDING    = 5;
  localparam int COPY_CARRIER_BASE    = 6;
  localparam int COPY_CODE_BASE       = 7;
  localparam int COPY_COUNT           = 8;
  localparam int SLOT_COPIES          = 9;

  logic [SLOT_COPIES-1:0][CHANNELS-1:0] slot_copy;

  for (genvar copy = 0; copy < SLOT_COPIES; copy++) begin : g_slot_copy
    (* keep *)
    always_ff @(posedge clk) begin
      slot_copy[copy] <= wipe_copy[copy % 6];
    end
  end

  // Slot: the channel is written only if it runs or starts, and is still enabled
  logic [CHANNELS-1:0] slot_next;
  logic [CHANNELS-1:0] slot_busy;
  logic [CHANNELS-1:0] slot_write;
  logic [CHANNELS-1:0] slot_starts;
  logic                slot_active;
  logic                slot_dump;

  assign slot_next   = {CHANNELS{wipe_valid}} & wipe_select;
  assign slot_busy   = {CHANNELS{slot_valid}} & slot_select;
  assign slot_write  = slot_busy & channel_enable & {CHANNELS{slot_process}};
  assign slot_starts = slot_write & {CHANNELS{slot_start}};
  assign slot_active = |slot_write;
  assign slot_dump   = slot_active & slot_dump_due;

  // Six-way select
  logic [31:0]      selected_carrier_phase;
  logic [31:0]      selected_carrier_rate;
  logic [31:0]      selected_code_phase;
  logic [31:0]      selected_code_rate;
  logic [15:0]      selected_dump_count;
  logic             selected_estimate_valid;
  logic [31:0]      selected_carrier_pending;
  logic [31:0]      selected_code_pending;
  logic [31:0]      selected_carrier_base;
  logic [31:0]      selected_code_base;

  always_comb begin
    selected_carrier_phase   = '0;
    selected_carrier_rate    = '0;
    selected_code_phase      = '0;
    selected_code_rate       = '0;
    selected_dump_count      = '0;
    selected_estimate_valid  = 1'b0;
    selected_carrier_pending = '0;
    selected_code_pending    = '0;
    selected_carrier_base    = '0;
    selected_code_base       = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      selected_carrier_phase   |= carrier_phase[k] & {32{slot_copy[COPY_CARRIER_PHASE][k]}};
      selected_carrier_rate    |= carrier_rate[k] & {32{slot_copy[COPY_CARRIER_RATE][k]}};
      selected_code_phase      |= code_phase[k] & {32{slot_copy[COPY_CODE_PHASE][k]}};
      selected_code_rate       |= code_rate[k] & {32{slot_copy[COPY_CODE_RATE][k]}};
      selected_dump_count      |= dump_count[k] & {16{slot_copy[COPY_COUNT][k]}};
      selected_estimate_valid  |= estimate_valid[k] & slot_copy[COPY_COUNT][k];
      selected_carrier_pending |= carrier_pending[k] & {32{slot_copy[COPY_CARRIER_PENDING][k]}};
      selected_code_pending    |= code_pending[k] & {32{slot_copy[COPY_CODE_PENDING][k]}};
      selected_carrier_base    |= carrier_base[k] & {32{slot_copy[COPY_CARRIER_BASE][k]}};
      selected_code_base       |= code_base[k] & {32{slot_copy[COPY_CODE_BASE][k]}};
    end
  end

  // NCOs. A starting channel has zero phases, so its new phases are its base rates.
  logic [31:0] carrier_phase_sum;
  logic [31:0] code_phase_sum;
  logic        code_carry;
  logic [31:0] carrier_phase_next;
  logic [31:0] code_phase_next;

  assign carrier_phase_sum            = selected_carrier_phase + selected_carrier_rate;
  assign {code_carry, code_phase_sum} = {1'b0, selected_code_phase} + {1'b0, selected_code_rate};
  assign carrier_phase_next           = slot_start ? selected_carrier_base : carrier_phase_sum;
  assign code_phase_next              = slot_start ? selected_code_base : code_phase_sum;

  // Dump counter, compared in the wipe stage
  logic [15:0] dump_count_next;

  assign dump_count_next = slot_dump_due ? 16'd0 : (slot_start ? 16'd1 : selected_dump_count + 16'd1);

  // Rates. The pending rates from the previous dump go into use at this one.
  logic [31:0] carrier_rate_now;
  logic [31:0] code_rate_now;
  logic        pending_exists;
  logic [31:0] carrier_rate_next;
  logic [31:0] code_rate_next;

  assign carrier_rate_now  = slot_start ? selected_carrier_base : selected_carrier_rate;
  assign code_rate_now     = slot_start ? selected_code_base : selected_code_rate;
  assign pending_exists    = ~slot_start & selected_estimate_valid;
  assign carrier_rate_next = (slot_dump_due & pending_exists) ? selected_carrier_pending : carrier_rate_now;
  assign code_rate_next    = (slot_dump_due & pending_exists) ? selected_code_pending : code_rate_now;

  // Code generator, one cycle behind the slot. The code carry comes last in the slot, so it only
  // sets a register here, and the next cycle writes the generator step into the channel if its
  // code moved one chip or it started. Its generator state does not change in between, and the
  // channel reads its chips again in its next wipe stage, at least five cycles later.
  logic [CHANNELS-1:0] code_slot;
  logic                code_moves;
  logic                code_start;
  logic [CHANNELS-1:0] code_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_slot  <= '0;
      code_moves <= 1'b0;
      code_start <= 1'b0;
    end else if (sync_reset) begin
      code_slot  <= '0;
      code_moves <= 1'b0;
      code_start <= 1'b0;
    end else begin
      code_slot  <= slot_write;
      code_moves <= code_carry | slot_start;
      code_start <= slot_start;
    end
  end

  assign code_write = code_slot & {CHANNELS{code_moves}};

  logic [10:0] code_g1;
  logic [10:0] code_g2;
  logic [10:0] code_chip_index;
  logic [2:0]  code_chips;
  logic [10:0] code_g2_init;

  always_comb begin
    code_g1         = '0;
    code_g2         = '0;
    code_chip_index = '0;
    code_chips      = '0;
    code_g2_init    = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      code_g1         |= g1_state[k] & {11{code_slot[k]}};
      code_g2         |= g2_state[k] & {11{code_slot[k]}};
      code_chip_index |= chip_index[k] & {11{code_slot[k]}};
      code_chips      |= chips[k] & {3{code_slot[k]}};
      code_g2_init    |= g2_init[k] & {11{code_slot[k]}};
    end
  end

  // Generator step. The index is that of the next chip.
  logic [10:0] g1_first;
  logic [10:0] g2_first;
  logic        code_wraps;
  logic [10:0] g1_after;
  logic [10:0] g2_after;
  logic [10:0] g1_next;
  logic [10:0] g2_next;
  logic [10:0] chip_index_next;
  logic [2:0]  chips_next;

  assign g1_first   = code_step(code_config.g1_init, code_config.g1_taps);
  assign g2_first   = code_step(code_g2_init, code_config.g2_taps);
  assign code_wraps = code_chip_index >= code_last;
  assign g1_after   = code_wraps ? code_config.g1_init : code_step(code_g1, code_config.g1_taps);
  assign g2_after   = code_wraps ? code_g2_init : code_step(code_g2, code_config.g2_taps);

  assign g1_next         = code_start ? g1_first : g1_after;
  assign g2_next         = code_start ? g2_first : g2_after;
  assign chip_index_next = code_start ? 11'd1 : (code_wraps ? 11'd0 : code_chip_index + 11'd1);
  assign chips_next      = code_start ? {{2{code_config.g1_init[10] ^ code_g2_init[10]}},
                                         g1_first[10] ^ g2_first[10]}
                                      : {code_chips[1:0], g1_after[10] ^ g2_after[10]};

  // Accumulators, from the sums fetched in the wipe stage. A term has six bits, so the upper
  // eighteen bits of a sum move by one at most. We form both neighbours straight from the
  // register, and the carry of the low bits and the sign of the term pick one, so no carry
  // ripples through all 24 bits.
  logic [5:0][23:0] sums_total;
  logic [5:0][23:0] sums_next;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      logic [6:0]  low;
      logic [17:0] high;
      low = {1'b0, slot_sums[j][5:0]} + {1'b0, slot_terms[j]} + {6'd0, slot_signs[j / 2]};
      case ({low[6], slot_terms[j][5]})
        2'b10:   high = slot_sums[j][23:6] + 18'd1;
        2'b01:   high = slot_sums[j][23:6] - 18'd1;
        default: high = slot_sums[j][23:6];
      endcase
      sums_total[j] = {high, low[5:0]};
      sums_next[j]  = slot_dump_due ? 24'd0 : sums_total[j];
    end
  end

  // Dump stage: early and late magnitudes for the loop unit
  logic                dump_clk;
  logic                dump_valid;
  logic [CHANNELS-1:0] dump_select;
  logic [5:0][23:0]    dump_sums;
  logic [24:0]         dump_early;
  logic [24:0]         dump_late;
  logic [CHANNELS-1:0] dump_write;
  logic [2:0]          dump_channel;

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (slot_dump_enable),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (sync_reset) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= slot_dump;
    end
  end

  always_ff @(posedge dump_clk) begin
    dump_select <= slot_select;
    dump_sums   <= sums_total;
  end

  assign dump_early = magnitude_sum(dump_sums[0], dump_sums[1]);
  assign dump_late  = magnitude_sum(dump_sums[4], dump_sums[5]);
  assign dump_write = {CHANNELS{dump_valid}} & dump_select;

  always_comb begin
    dump_channel = 3'd0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (dump_select[k]) begin
        dump_channel = 3'(k);
      end
    end
  end

  // Loop unit
  logic [CHANNELS-1:0] loop_select;
  logic                loop_signal;
  logic                loop_noise;
  logic                loop_carrier_integrator;
  logic                loop_carrier_pending;
  logic                loop_code_integrator;
  logic                loop_code_pending;
  logic                loop_estimate;
  logic [31:0]         loop_data;

  tracking_loop u_loop (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .sync_reset               (sync_reset),
    .carrier_kp               (config_in.carrier_kp),
    .carrier_ki               (config_in.carrier_ki),
    .code_kp                  (config_in.code_kp),
    .code_ki                  (config_in.code_ki),
    .cn0_shift                (config_in.cn0_shift),
    .carrier_loop             (carrier_loop),
    .code_loop                (code_loop),
    .carrier_base             (carrier_base),
    .code_base                (code_base),
    .dump_valid               (dump_valid),
    .dump_channel             (dump_channel),
    .slot_next                (slot_next),
    .prompt_i                 (prompt_i),
    .prompt_q                 (prompt_q),
    .early_magnitude          (early_magnitude),
    .late_magnitude           (late_magnitude),
    .signal_average           (signal_average),
    .noise_average            (noise_average),
    .carrier_integrator       (carrier_integrator),
    .code_integrator          (code_integrator),
    .estimate_valid           (estimate_valid),
    .write_select             (loop_select),
    .write_signal             (loop_signal),
    .write_noise              (loop_noise),
    .write_carrier_integrator (loop_carrier_integrator),
    .write_carrier_pending    (loop_carrier_pending),
    .write_code_integrator    (loop_code_integrator),
    .write_code_pending       (loop_code_pending),
    .write_estimate           (loop_estimate),
    .write_data               (loop_data),
    .dump_event               (dump_event)
  );

  // Channels
  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel
    tracking_channel u_channel (
      .clk                      (clk),
      .rst_n                    (rst_n),
      .sync_reset               (sync_reset),
      .scan_en                  (scan_en),
      .enable                   (channel_enable[k]),
      .slot_write               (slot_write[k]),
      .slot_start               (slot_starts[k]),
      .code_write               (code_write[k]),
      .carrier_phase_next       (carrier_phase_next),
      .carrier_rate_next        (carrier_rate_next),
      .code_phase_next          (code_phase_next),
      .code_rate_next           (code_rate_next),
      .g1_next                  (g1_next),
      .g2_next                  (g2_next),
      .chip_index_next          (chip_index_next),
      .chips_next               (chips_next),
      .sums_next                (sums_next),
      .dump_count_next          (dump_count_next),
      .dump_write               (dump_write[k]),
      .dump_prompt_i            (dump_sums[2]),
      .dump_prompt_q            (dump_sums[3]),
      .dump_early               (dump_early),
      .dump_late                (dump_late),
      .write_signal             (loop_signal & loop_select[k]),
      .write_noise              (loop_noise & loop_select[k]),
      .write_carrier_integrator (loop_carrier_integrator & loop_select[k]),
      .write_carrier_pending    (loop_carrier_pending & loop_select[k]),
      .write_code_integrator    (loop_code_integrator & loop_select[k]),
      .write_code_pending       (loop_code_pending & loop_select[k]),
      .write_estimate           (loop_estimate & loop_select[k]),
      .write_data               (loop_data),
      .running                  (running[k]),
      .carrier_phase            (carrier_phase[k]),
      .carrier_rate             (carrier_rate[k]),
      .code_phase               (code_phase[k]),
      .code_rate                (code_rate[k]),
      .g1_state                 (g1_state[k]),
      .g2_state                 (g2_state[k]),
      .chip_index               (chip_index[k]),
      .chips                    (chips[k]),
      .sums                     (sums[k]),
      .dump_count               (dump_count[k]),
      .prompt_i                 (prompt_i[k]),
      .prompt_q                 (prompt_q[k]),
      .early_magnitude          (early_magnitude[k]),
      .late_magnitude           (late_magnitude[k]),
      .signal_average           (signal_average[k]),
      .noise_average            (noise_average[k]),
      .carrier_integrator       (carrier_integrator[k]),
      .carrier_pending          (carrier_pending[k]),
      .code_integrator          (code_integrator[k]),
      .code_pending             (code_pending[k]),
      .cn0                      (cn0[k]),
      .estimate_valid           (estimate_valid[k])
    );
  end

  // Latency from the first cycle a sample is at the head to the cycle after channel 5's slot
  logic [3:0] head_age;
  logic [3:0] flight;
  logic [3:0] latency;
  logic [3:0] latency_max;

  assign latency = saturating_increment(flight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_age    <= 4'd0;
      flight      <= 4'd0;
      latency_max <= 4'd0;
    end else if (sync_reset) begin
      head_age    <= 4'd0;
      flight      <= 4'd0;
      latency_max <= 4'd0;
    end else begin
      if (take || !head_valid) begin
        head_age <= 4'd0;
      end else begin
        head_age <= saturating_increment(head_age);
      end

      if (take) begin
        flight <= saturating_increment(head_age);
      end else begin
        flight <= saturating_increment(flight);
      end

      if (slot_busy[CHANNELS-1] && latency > latency_max) begin
        latency_max <= latency;
      end
    end
  end

  // Status
  channel_status_t [CHANNELS-1:0] channel_status;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_status
    channel_status_t view;

    assign view.running       = running[k];
    assign view.prompt_i      = prompt_i[k][23:8];
    assign view.prompt_q      = prompt_q[k][23:8];
    assign view.carrier_now   = carrier_rate[k];
    assign view.code_now      = code_rate[k];
    assign view.cn0           = cn0[k];
    assign view.cn0_valid     = estimate_valid[k];
    assign channel_status[k]  = view;
  end

  assign status.latency_max = latency_max;
  assign status.channel     = channel_status;

endmodule
