// Acquisition search: correlates one beam's code with the frozen ring over 1,024 code
// bins and a range of Doppler bins. The reader feeds one sample per cycle through the
// wipeoff and a two-stage broadcast to CORRELATORS lanes, each fed by a tap of the code
// delay line. Passes follow each other without a gap, because the shadow generator has
// the next pass's code ready when a pass ends. After every pass the lanes dump at once
// and the accumulate unit walks the dumps into the bin SRAMs and the peak detector.
module search_unit
  import linden_pkg::*;
#(
  parameter int CORRELATORS = 32
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           sync_reset,
  input  logic           scan_en,
  input  code_config_t   code_config,
  input  search_config_t search_config,
  input  logic           start,
  // The port name is fixed by the core; Verilator only notes that it is also a C++ word.
  /* verilator lint_off SYMRSVDWORD */
  input  logic           abort,
  /* verilator lint_on SYMRSVDWORD */
  output logic           hold_freeze,
  input  logic           frozen,
  input  logic [10:0]    frozen_oldest_word,
  output logic           read_enable,
  output logic [10:0]    read_word,
  input  logic [31:0]    read_data,
  output search_status_t status,
  output logic           done,
  input  mbist_command_t mbist_command,
  output logic           mbist_error
);

  // Start, stop and end
  logic busy;
  logic start_request;
  logic stop_request;
  logic begin_search;
  logic stop;
  logic frozen_seen;
  logic finished;
  logic completed;

  assign start_request = start & ~abort & ~busy;
  assign stop_request  = busy & ~stop & (abort | (frozen_seen & ~frozen));
  assign completed     = finished & ~stop_request & ~stop;
  assign hold_freeze   = busy;

  // The start and stop pulses reach most of the unit, so they leave from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      begin_search <= 1'b0;
      stop         <= 1'b0;
      frozen_seen  <= 1'b0;
      done         <= 1'b0;
    end else if (sync_reset) begin
      busy         <= 1'b0;
      begin_search <= 1'b0;
      stop         <= 1'b0;
      frozen_seen  <= 1'b0;
      done         <= 1'b0;
    end else begin
      begin_search <= start_request;
      stop         <= stop_request;
      done         <= completed;
      if (start_request) begin
        busy <= 1'b1;
      end else if (stop | finished) begin
        busy <= 1'b0;
      end
      if (start_request) begin
        frozen_seen <= 1'b0;
      end else if (busy & frozen) begin
        frozen_seen <= 1'b1;
      end
    end
  end

  // Reader
  logic       sample_valid;
  logic [1:0] sample_byte;
  logic       sample_last;
  logic       sample_load;
  logic       sample_doppler_end;
  logic       pass_start;
  logic       code_ready;
  logic [9:0] reader_bin_base;
  logic       reader_first_block;
  logic       reader_last_block;
  logic       reader_last_group;
  logic [7:0] reader_doppler;
  logic       reader_last_doppler;

  search_reader #(
    .CORRELATORS (CORRELATORS)
  ) u_reader (
    .clk                (clk),
    .rst_n              (rst_n),
    .sync_reset         (sync_reset),
    .blocks_minus_one   (search_config.blocks_minus_one),
    .doppler_minus_one  (search_config.doppler_minus_one),
    .begin_search       (begin_search),
    .stop               (stop),
    .frozen             (frozen),
    .frozen_oldest_word (frozen_oldest_word),
    .code_ready         (code_ready),
    .read_enable        (read_enable),
    .read_word          (read_word),
    .sample_valid       (sample_valid),
    .sample_byte        (sample_byte),
    .sample_last        (sample_last),
    .sample_load        (sample_load),
    .sample_doppler_end (sample_doppler_end),
    .pass_start         (pass_start),
    .bin_base           (reader_bin_base),
    .first_block        (reader_first_block),
    .last_block         (reader_last_block),
    .last_group         (reader_last_group),
    .doppler            (reader_doppler),
    .last_doppler       (reader_last_doppler)
  );

  // Wipeoff
  logic [5:0] wiped_i;
  logic [5:0] wiped_q;
  logic       wiped_valid;
  logic       wiped_last;
  logic       wiped_load;

  search_wipeoff u_wipeoff (
    .clk                (clk),
    .rst_n              (rst_n),
    .sync_reset         (sync_reset),
    .flush              (stop),
    .begin_search       (begin_search),
    .doppler_start      (search_config.doppler_start),
    .doppler_step       (search_config.doppler_step),
    .sample_valid       (sample_valid),
    .sample_byte        (sample_byte),
    .sample_last        (sample_last),
    .sample_load        (sample_load),
    .sample_doppler_end (sample_doppler_end),
    .read_data          (read_data),
    .wiped_i            (wiped_i),
    .wiped_q            (wiped_q),
    .wiped_valid        (wiped_valid),
    .wiped_last         (wiped_last),
    .wiped_load         (wiped_load)
  );

  // Broadcast to the lanes
  logic [CORRELATORS-1:0][5:0] lane_i;
  logic [CORRELATORS-1:0][5:0] lane_q;
  logic [CORRELATORS-1:0]      lane_last;
  logic                        stage_valid;
  logic                        stage_last;
  logic                        stage_load;

  search_broadcast #(
    .CORRELATORS (CORRELATORS)
  ) u_broadcast (
    .clk         (clk),
    .rst_n       (rst_n),
    .sync_reset  (sync_reset),
    .flush       (stop),
    .wiped_i     (wiped_i),
    .wiped_q     (wiped_q),
    .wiped_valid (wiped_valid),
    .wiped_last  (wiped_last),
    .wiped_load  (wiped_load),
    .lane_i      (lane_i),
    .lane_q      (lane_q),
    .lane_last   (lane_last),
    .stage_valid (stage_valid),
    .stage_last  (stage_last),
    .stage_load  (stage_load)
  );

  // Code positioning for the next pass
  logic [CORRELATORS-1:0] shadow_taps;
  logic [10:0]            shadow_g1;
  logic [10:0]            shadow_g2;
  logic [10:0]            shadow_chip;
  logic [1:0]             shadow_phase;

  search_code_shadow #(
    .CORRELATORS (CORRELATORS)
  ) u_shadow (
    .clk          (clk),
    .rst_n        (rst_n),
    .sync_reset   (sync_reset),
    .code_config  (code_config),
    .g2_init      (search_config.g2_init),
    .start_chip   (search_config.start_chip),
    .begin_search (begin_search),
    .stop         (stop),
    .prepare      (stage_load),
    .last_group   (reader_last_group),
    .last_block   (reader_last_block),
    .last_doppler (reader_last_doppler),
    .ready        (code_ready),
    .shadow_taps  (shadow_taps),
    .g1           (shadow_g1),
    .g2           (shadow_g2),
    .chip         (shadow_chip),
    .phase        (shadow_phase)
  );

  logic [CORRELATORS-1:0] taps;

  search_delay_line #(
    .CORRELATORS (CORRELATORS)
  ) u_delay_line (
    .clk          (clk),
    .code_config  (code_config),
    .g2_init      (search_config.g2_init),
    .load         (stage_load),
    .shift        (stage_valid),
    .shadow_taps  (shadow_taps),
    .shadow_g1    (shadow_g1),
    .shadow_g2    (shadow_g2),
    .shadow_chip  (shadow_chip),
    .shadow_phase (shadow_phase),
    .taps         (taps)
  );

  // Lanes and the dump chain
  logic                          walk_shift;
  logic [CORRELATORS:0][15:0]    chain_i;
  logic [CORRELATORS:0][15:0]    chain_q;

  assign chain_i[CORRELATORS] = '0;
  assign chain_q[CORRELATORS] = '0;

  for (genvar lane = 0; lane < CORRELATORS; lane++) begin : g_lane
    search_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .wiped_i    (lane_i[lane]),
      .wiped_q    (lane_q[lane]),
      .last       (lane_last[lane]),
      .code       (taps[lane]),
      .walk_shift (walk_shift),
      .next_i     (chain_i[lane+1]),
      .next_q     (chain_q[lane+1]),
      .dump_i     (chain_i[lane]),
      .dump_q     (chain_q[lane])
    );
  end

  // Pass details follow the samples: taken from the reader when the pass loads into the
  // lanes, and handed to the walk when the pass dumps. The walk starts a cycle after the
  // dump, once its details are in place.
  logic [9:0] lane_bin_base;
  logic       lane_first_block;
  logic       lane_last_block;
  logic       lane_doppler_end;
  logic       lane_search_end;
  logic [7:0] lane_doppler;
  logic [9:0] walk_bin_base;
  logic       walk_first_block;
  logic       walk_last_block;
  logic       walk_doppler_end;
  logic       walk_search_end;
  logic [7:0] walk_doppler;
  logic       pass_dump;
  logic       walk_start;

  assign pass_dump = stage_valid & stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_bin_base    <= '0;
      lane_first_block <= 1'b0;
      lane_last_block  <= 1'b0;
      lane_doppler_end <= 1'b0;
      lane_search_end  <= 1'b0;
      lane_doppler     <= '0;
      walk_bin_base    <= '0;
      walk_first_block <= 1'b0;
      walk_last_block  <= 1'b0;
      walk_doppler_end <= 1'b0;
      walk_search_end  <= 1'b0;
      walk_doppler     <= '0;
      walk_start       <= 1'b0;
    end else if (sync_reset) begin
      lane_bin_base    <= '0;
      lane_first_block <= 1'b0;
      lane_last_block  <= 1'b0;
      lane_doppler_end <= 1'b0;
      lane_search_end  <= 1'b0;
      lane_doppler     <= '0;
      walk_bin_base    <= '0;
      walk_first_block <= 1'b0;
      walk_last_block  <= 1'b0;
      walk_doppler_end <= 1'b0;
      walk_search_end  <= 1'b0;
      walk_doppler     <= '0;
      walk_start       <= 1'b0;
    end else begin
      walk_start <= pass_dump & busy & ~stop;
      if (stage_load) begin
        lane_bin_base    <= reader_bin_base;
        lane_first_block <= reader_first_block;
        lane_last_block  <= reader_last_block;
        lane_doppler_end <= reader_last_group & reader_last_block;
        lane_search_end  <= reader_last_group & reader_last_block & reader_last_doppler;
        lane_doppler     <= reader_doppler;
      end
      if (pass_dump) begin
        walk_bin_base    <= lane_bin_base;
        walk_first_block <= lane_first_block;
        walk_last_block  <= lane_last_block;
        walk_doppler_end <= lane_doppler_end;
        walk_search_end  <= lane_search_end;
        walk_doppler     <= lane_doppler;
      end
    end
  end

  // Accumulate and peak
  logic [31:0] best_peak;
  logic [9:0]  best_bin;
  logic [7:0]  best_doppler;
  logic [31:0] best_second;
  logic [31:0] best_sum;

  accumulate_unit #(
    .CORRELATORS (CORRELATORS)
  ) u_accumulate (
    .clk           (clk),
    .rst_n         (rst_n),
    .sync_reset    (sync_reset),
    .clear         (begin_search | stop),
    .walk_start    (walk_start),
    .bin_base      (walk_bin_base),
    .first_block   (walk_first_block),
    .last_block    (walk_last_block),
    .doppler_end   (walk_doppler_end),
    .search_end    (walk_search_end),
    .doppler       (walk_doppler),
    .head_i        (chain_i[0]),
    .head_q        (chain_q[0]),
    .walk_shift    (walk_shift),
    .finished      (finished),
    .best_peak     (best_peak),
    .best_bin      (best_bin),
    .best_doppler  (best_doppler),
    .best_second   (best_second),
    .best_sum      (best_sum),
    .mbist_command (mbist_command),
    .mbist_error   (mbist_error)
  );

  // Results change only when a search completes.
  logic [31:0] result_peak;
  logic [9:0]  result_bin;
  logic [7:0]  result_doppler;
  logic [31:0] result_second;
  logic [31:0] result_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_peak    <= '0;
      result_bin     <= '0;
      result_doppler <= '0;
      result_second  <= '0;
      result_sum     <= '0;
    end else if (sync_reset) begin
      result_peak    <= '0;
      result_bin     <= '0;
      result_doppler <= '0;
      result_second  <= '0;
      result_sum     <= '0;
    end else if (completed) begin
      result_peak    <= best_peak;
      result_bin     <= best_bin;
      result_doppler <= best_doppler;
      result_second  <= best_second;
      result_sum     <= best_sum;
    end
  end

  // Pass interval and search length
  logic [15:0] pass_interval;
  logic        pass_seen;
  logic [15:0] pass_cycles;
  logic [31:0] search_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycles   <= '0;
      search_cycles <= '0;
      pass_interval <= '0;
      pass_seen     <= 1'b0;
    end else if (sync_reset) begin
      pass_cycles   <= '0;
      search_cycles <= '0;
      pass_interval <= '0;
      pass_seen     <= 1'b0;
    end else if (start_request) begin
      pass_cycles   <= '0;
      search_cycles <= '0;
      pass_interval <= '0;
      pass_seen     <= 1'b0;
    end else if (busy) begin
      search_cycles <= search_cycles + 32'd1;
      if (pass_start) begin
        if (pass_seen & (pass_interval > pass_cycles)) begin
          pass_cycles <= pass_interval;
        end
        pass_interval <= 16'd1;
        pass_seen     <= 1'b1;
      end else begin
        pass_interval <= pass_interval + 16'd1;
      end
    end
  end

  assign status.busy          = busy;
  assign status.peak          = result_peak;
  assign status.peak_bin      = result_bin;
  assign status.peak_doppler  = result_doppler;
  assign status.second        = result_second;
  assign status.sum           = result_sum;
  assign status.pass_cycles   = pass_cycles;
  assign status.search_cycles = search_cycles;

endmodule
