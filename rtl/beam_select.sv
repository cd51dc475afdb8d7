// Beam selection from the channels' C/N0 estimates, with hysteresis, a forced beam and loss.
// Each dump event passes three stages: pairwise maxima of the estimates, the overall maximum
// with the selected beam's threshold, and the decision, after which the event goes on to bit
// sync if it is from the selected beam. Forcing and loss are checked in every cycle, and any
// change of beam raises restart for one cycle, a cycle before that event reaches bit sync.
module beam_select
  import linden_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sync_reset,
  input  logic                 enable,
  input  logic                 beam_force,
  input  logic [2:0]           forced_beam,
  input  logic [15:0]          hysteresis,
  input  logic [CHANNELS-1:0]  running,
  input  logic [CHANNELS-1:0]  cn0_valid,
  input  logic [CHANNELS-1:0][15:0] cn0,
  input  dump_event_t          dump_event,
  input  logic                 filling,
  output logic                 beam_valid,
  output logic [2:0]           selected_beam,
  output logic                 restart,
  output logic                 beam_dump_valid,
  output logic [23:0]          beam_dump_prompt
);

  // A candidate's key is {takes part, estimate}, so any candidate beats none and the lower
  // channel wins a tie when we keep the left one on equal keys.
  logic [CHANNELS-1:0] takes_part;
  logic [16:0]         key [CHANNELS];

  // Pairwise stage
  logic                pair_valid;
  logic [2:0]          pair_channel;
  logic [23:0]         pair_prompt;
  logic [2:0]          pair_index [3];
  logic [16:0]         pair_key [3];

  // Maximum stage
  logic                best_event;
  logic [2:0]          best_channel;
  logic [23:0]         best_prompt;
  logic [2:0]          best_index;
  logic [16:0]         best_key;
  logic [16:0]         threshold;

  // Decided stage
  logic                decided_valid;
  logic [23:0]         decided_prompt;

  logic [2:0]          maximum_index;
  logic [16:0]         maximum_key;
  logic                forced_ready;
  logic                next_valid;
  logic [2:0]          next_beam;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      takes_part[c] = running[c] && cn0_valid[c];
      key[c]        = {takes_part[c], cn0[c]};
    end
  end

  assign forced_ready = (forced_beam < 3'(CHANNELS)) && takes_part[forced_beam];

  // Pairwise maxima
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (sync_reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= dump_event.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dump_event.valid) begin
      pair_channel <= dump_event.channel;
      pair_prompt  <= dump_event.prompt_i;
      for (int p = 0; p < 3; p++) begin
        if (key[2 * p] >= key[2 * p + 1]) begin
          pair_index[p] <= 3'(2 * p);
          pair_key[p]   <= key[2 * p];
        end else begin
          pair_index[p] <= 3'(2 * p + 1);
          pair_key[p]   <= key[2 * p + 1];
        end
      end
    end
  end

  // Overall maximum and the selected beam's threshold
  always_comb begin
    if ((pair_key[0] >= pair_key[1]) && (pair_key[0] >= pair_key[2])) begin
      maximum_index = pair_index[0];
      maximum_key   = pair_key[0];
    end else if (pair_key[1] >= pair_key[2]) begin
      maximum_index = pair_index[1];
      maximum_key   = pair_key[1];
    end else begin
      maximum_index = pair_index[2];
      maximum_key   = pair_key[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_event <= 1'b0;
    end else if (sync_reset) begin
      best_event <= 1'b0;
    end else begin
      best_event <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      best_channel <= pair_channel;
      best_prompt  <= pair_prompt;
      best_index   <= maximum_index;
      best_key     <= maximum_key;
      threshold    <= {1'b0, cn0[selected_beam]} + {1'b0, hysteresis};
    end
  end

  // Decision: disable, forcing, loss, then the automatic choice at a dump. A forced beam
  // that does not take part yet leaves the selection as it is.
  always_comb begin
    next_valid = beam_valid;
    next_beam  = selected_beam;

    if (!enable) begin
      next_valid = 1'b0;
    end else if (beam_force && forced_ready) begin
      next_valid = 1'b1;
      next_beam  = forced_beam;
    end else if (beam_valid && !takes_part[selected_beam]) begin
      next_valid = 1'b0;
    end else if (!beam_force && best_event && best_key[16]) begin
      if (!beam_valid) begin
        next_valid = 1'b1;
        next_beam  = best_index;
      end else if (!filling && ({1'b0, best_key[15:0]} > threshold)) begin
        next_beam = best_index;
      end
    end
  end

  // The event waits one more cycle, so that restart has cleared bit sync before it arrives
  // and restart never sits in front of the bit sync arithmetic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid      <= 1'b0;
      selected_beam   <= '0;
      restart         <= 1'b0;
      decided_valid   <= 1'b0;
      beam_dump_valid <= 1'b0;
    end else if (sync_reset) begin
      beam_valid      <= 1'b0;
      selected_beam   <= '0;
      restart         <= 1'b0;
      decided_valid   <= 1'b0;
      beam_dump_valid <= 1'b0;
    end else begin
      beam_valid      <= next_valid;
      selected_beam   <= next_beam;
      restart         <= (next_valid != beam_valid) || (next_valid && (next_beam != selected_beam));
      decided_valid   <= best_event && next_valid && (best_channel == next_beam);
      beam_dump_valid <= decided_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (best_event) begin
      decided_prompt <= best_prompt;
    end
    if (decided_valid) begin
      beam_dump_prompt <= decided_prompt;
    end
  end

endmodule
