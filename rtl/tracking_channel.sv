// State of one tracking channel, with a clock gate for each group of registers
module tracking_channel (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sync_reset,
  input  logic             scan_en,
  input  logic             enable,

  // Rotation slot
  input  logic             slot_write,
  input  logic             slot_start,
  input  logic             code_write,
  input  logic [31:0]      carrier_phase_next,
  input  logic [31:0]      carrier_rate_next,
  input  logic [31:0]      code_phase_next,
  input  logic [31:0]      code_rate_next,
  input  logic [10:0]      g1_next,
  input  logic [10:0]      g2_next,
  input  logic [10:0]      chip_index_next,
  input  logic [2:0]       chips_next,
  input  logic [5:0][23:0] sums_next,
  input  logic [15:0]      dump_count_next,

  // Dump
  input  logic             dump_write,
  input  logic [23:0]      dump_prompt_i,
  input  logic [23:0]      dump_prompt_q,
  input  logic [24:0]      dump_early,
  input  logic [24:0]      dump_late,

  // Loop unit
  input  logic             write_signal,
  input  logic             write_noise,
  input  logic             write_carrier_integrator,
  input  logic             write_carrier_pending,
  input  logic             write_code_integrator,
  input  logic             write_code_pending,
  input  logic             write_estimate,
  input  logic [31:0]      write_data,

  output logic             running,
  output logic [31:0]      carrier_phase,
  output logic [31:0]      carrier_rate,
  output logic [31:0]      code_phase,
  output logic [31:0]      code_rate,
  output logic [10:0]      g1_state,
  output logic [10:0]      g2_state,
  output logic [10:0]      chip_index,
  output logic [2:0]       chips,
  output logic [5:0][23:0] sums,
  output logic [15:0]      dump_count,
  output logic [23:0]      prompt_i,
  output logic [23:0]      prompt_q,
  output logic [24:0]      early_magnitude,
  output logic [24:0]      late_magnitude,
  output logic [23:0]      signal_average,
  output logic [23:0]      noise_average,
  output logic [31:0]      carrier_integrator,
  output logic [31:0]      carrier_pending,
  output logic [31:0]      code_integrator,
  output logic [31:0]      code_pending,
  output logic [15:0]      cn0,
  output logic             estimate_valid
);

  // Clock gates
  // A synchronous reset needs the clock, so each gate whose registers are
  // reset also opens during sync_reset.
  logic rotation_clk;
  logic code_clk;
  logic dump_clk;
  logic signal_clk;
  logic noise_clk;
  logic carrier_integrator_clk;
  logic carrier_pending_clk;
  logic code_integrator_clk;
  logic code_pending_clk;
  logic estimate_clk;

  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (slot_write | sync_reset),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  // The code generator is written only when the code moves or the channel starts.
  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (code_write),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_write | sync_reset),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  clock_gate u_signal_gate (
    .clk         (clk),
    .enable      (write_signal | sync_reset),
    .test_enable (scan_en),
    .gated_clk   (signal_clk)
  );

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (write_noise | sync_reset),
    .test_enable (scan_en),
    .gated_clk   (noise_clk)
  );

  clock_gate u_carrier_integrator_gate (
    .clk         (clk),
    .enable      (write_carrier_integrator),
    .test_enable (scan_en),
    .gated_clk   (carrier_integrator_clk)
  );

  clock_gate u_carrier_pending_gate (
    .clk         (clk),
    .enable      (write_carrier_pending),
    .test_enable (scan_en),
    .gated_clk   (carrier_pending_clk)
  );

  clock_gate u_code_integrator_gate (
    .clk         (clk),
    .enable      (write_code_integrator),
    .test_enable (scan_en),
    .gated_clk   (code_integrator_clk)
  );

  clock_gate u_code_pending_gate (
    .clk         (clk),
    .enable      (write_code_pending),
    .test_enable (scan_en),
    .gated_clk   (code_pending_clk)
  );

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (write_estimate | sync_reset),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  // Run state and the flag that a loop result exists since the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running        <= 1'b0;
      estimate_valid <= 1'b0;
    end else if (sync_reset) begin
      running        <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      running <= enable & (running | slot_start);
      if (slot_start) begin
        estimate_valid <= 1'b0;
      end else if (write_estimate) begin
        estimate_valid <= 1'b1;
      end
    end
  end

  // Rotation state, whose rates are also status
  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate <= 32'd0;
      code_rate    <= 32'd0;
    end else if (sync_reset) begin
      carrier_rate <= 32'd0;
      code_rate    <= 32'd0;
    end else begin
      carrier_rate <= carrier_rate_next;
      code_rate    <= code_rate_next;
    end
  end

  always_ff @(posedge rotation_clk) begin
    carrier_phase <= carrier_phase_next;
    code_phase    <= code_phase_next;
    sums          <= sums_next;
    dump_count    <= dump_count_next;
  end

  always_ff @(posedge code_clk) begin
    g1_state   <= g1_next;
    g2_state   <= g2_next;
    chip_index <= chip_index_next;
    chips      <= chips_next;
  end

  // Last dump, whose prompt pair is also status
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      prompt_i <= 24'd0;
      prompt_q <= 24'd0;
    end else if (sync_reset) begin
      prompt_i <= 24'd0;
      prompt_q <= 24'd0;
    end else begin
      prompt_i <= dump_prompt_i;
      prompt_q <= dump_prompt_q;
    end
  end

  always_ff @(posedge dump_clk) begin
    early_magnitude <= dump_early;
    late_magnitude  <= dump_late;
  end

  // Loop results. The averages start from zero so that the first update is exact.
  always_ff @(posedge signal_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_average <= 24'd0;
    end else if (sync_reset) begin
      signal_average <= 24'd0;
    end else begin
      signal_average <= write_data[23:0];
    end
  end

  always_ff @(posedge noise_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_average <= 24'd0;
    end else if (sync_reset) begin
      noise_average <= 24'd0;
    end else begin
      noise_average <= write_data[23:0];
    end
  end

  always_ff @(posedge carrier_integrator_clk) begin
    carrier_integrator <= write_data;
  end

  always_ff @(posedge carrier_pending_clk) begin
    carrier_pending <= write_data;
  end

  always_ff @(posedge code_integrator_clk) begin
    code_integrator <= write_data;
  end

  always_ff @(posedge code_pending_clk) begin
    code_pending <= write_data;
  end

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      cn0 <= 16'd0;
    end else if (sync_reset) begin
      cn0 <= 16'd0;
    end else begin
      cn0 <= write_data[15:0];
    end
  end

endmodule
