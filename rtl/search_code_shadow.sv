// Shadow code generator: positions the code for the next pass while the current one runs.
// It restarts from a saved generator state (search start, block start or current pass),
// steps to the next pass's first sample and shifts that pass's first CORRELATORS code
// values into the shadow taps, which the delay line loads in parallel at the pass boundary.
module search_code_shadow
  import linden_pkg::*;
#(
  parameter int CORRELATORS = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sync_reset,
  input  code_config_t           code_config,
  input  logic [10:0]            g2_init,
  input  logic [10:0]            start_chip,
  input  logic                   begin_search,
  input  logic                   stop,
  input  logic                   prepare,
  input  logic                   last_group,
  input  logic                   last_block,
  input  logic                   last_doppler,
  output logic                   ready,
  output logic [CORRELATORS-1:0] shadow_taps,
  output logic [10:0]            g1,
  output logic [10:0]            g2,
  output logic [10:0]            chip,
  output logic [1:0]             phase
);

  // Kinds of change from one pass to the next
  localparam logic [1:0] CHANGE_NONE    = 2'd0;
  localparam logic [1:0] CHANGE_GROUP   = 2'd1;
  localparam logic [1:0] CHANGE_BLOCK   = 2'd2;
  localparam logic [1:0] CHANGE_DOPPLER = 2'd3;

  localparam logic [10:0] LANES = 11'(CORRELATORS);
  localparam logic [10:0] CHIPS_PER_BLOCK = 11'd128;

  typedef enum logic [2:0] {
    IDLE,
    POSITION,
    SEEK_LOAD,
    SEEK,
    FILL,
    READY
  } state_t;

  state_t      state;
  logic [1:0]  change;
  logic [1:0]  next_change;
  logic [10:0] remaining;

  // The reader is still in the pass that has just loaded, so its position gives the next change.
  always_comb begin
    if (!last_group) begin
      next_change = CHANGE_GROUP;
    end else if (!last_block) begin
      next_change = CHANGE_BLOCK;
    end else if (!last_doppler) begin
      next_change = CHANGE_DOPPLER;
    end else begin
      next_change = CHANGE_NONE;
    end
  end

  // Saved states at the search's first sample, the block's first group and the current pass
  logic [10:0] search_g1;
  logic [10:0] search_g2;
  logic [10:0] search_chip;
  logic [10:0] block_g1;
  logic [10:0] block_g2;
  logic [10:0] block_chip;
  logic [10:0] pass_g1;
  logic [10:0] pass_g2;
  logic [10:0] pass_chip;
  logic [1:0]  pass_phase;

  // Generator step
  logic        by_sample;
  logic [10:0] next_g1;
  logic [10:0] next_g2;
  logic [10:0] next_chip;
  logic [1:0]  next_phase;

  assign by_sample = (state == FILL) | ((state == SEEK) & (change == CHANGE_GROUP));

  search_code_step u_step (
    .code_config (code_config),
    .g2_init     (g2_init),
    .by_sample   (by_sample),
    .g1          (g1),
    .g2          (g2),
    .chip        (chip),
    .phase       (phase),
    .next_g1     (next_g1),
    .next_g2     (next_g2),
    .next_chip   (next_chip),
    .next_phase  (next_phase)
  );

  assign ready = (state == READY);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      change    <= CHANGE_NONE;
      remaining <= '0;
    end else if (sync_reset) begin
      state     <= IDLE;
      change    <= CHANGE_NONE;
      remaining <= '0;
    end else if (stop) begin
      state <= IDLE;
    end else begin
      unique case (state)
        IDLE: begin
          if (begin_search) begin
            state     <= POSITION;
            remaining <= start_chip;
          end
        end
        POSITION: begin
          remaining <= remaining - 11'd1;
          if (remaining == '0) begin
            state  <= SEEK_LOAD;
            change <= CHANGE_DOPPLER;
          end
        end
        SEEK_LOAD: begin
          state <= SEEK;
          unique case (change)
            CHANGE_GROUP: remaining <= LANES;
            CHANGE_BLOCK: remaining <= CHIPS_PER_BLOCK;
            default:      remaining <= '0;
          endcase
        end
        SEEK: begin
          remaining <= remaining - 11'd1;
          if (remaining == '0) begin
            state     <= FILL;
            remaining <= LANES - 11'd1;
          end
        end
        FILL: begin
          remaining <= remaining - 11'd1;
          if (remaining == '0) begin
            state <= READY;
          end
        end
        READY: begin
          if (prepare) begin
            change <= next_change;
            if (next_change == CHANGE_NONE) begin
              state <= IDLE;
            end else begin
              state <= SEEK_LOAD;
            end
          end
        end
      endcase
    end
  end

  // Generator and saved states
  always_ff @(posedge clk) begin
    unique case (state)
      IDLE: begin
        g1    <= code_config.g1_init;
        g2    <= g2_init;
        chip  <= '0;
        phase <= '0;
      end
      POSITION: begin
        if (remaining == '0) begin
          search_g1   <= g1;
          search_g2   <= g2;
          search_chip <= chip;
        end else begin
          g1   <= next_g1;
          g2   <= next_g2;
          chip <= next_chip;
        end
      end
      SEEK_LOAD: begin
        unique case (change)
          CHANGE_GROUP: begin
            g1    <= pass_g1;
            g2    <= pass_g2;
            chip  <= pass_chip;
            phase <= pass_phase;
          end
          CHANGE_BLOCK: begin
            g1    <= block_g1;
            g2    <= block_g2;
            chip  <= block_chip;
            phase <= '0;
          end
          default: begin
            g1    <= search_g1;
            g2    <= search_g2;
            chip  <= search_chip;
            phase <= '0;
          end
        endcase
      end
      SEEK: begin
        if (remaining == '0) begin
          pass_g1    <= g1;
          pass_g2    <= g2;
          pass_chip  <= chip;
          pass_phase <= phase;
          if (change != CHANGE_GROUP) begin
            block_g1   <= g1;
            block_g2   <= g2;
            block_chip <= chip;
          end
        end else begin
          g1    <= next_g1;
          g2    <= next_g2;
          chip  <= next_chip;
          phase <= next_phase;
        end
      end
      FILL: begin
        shadow_taps <= {g1[10] ^ g2[10], shadow_taps[CORRELATORS-1:1]};
        g1          <= next_g1;
        g2          <= next_g2;
        chip        <= next_chip;
        phase       <= next_phase;
      end
      default: begin
      end
    endcase
  end

endmodule
