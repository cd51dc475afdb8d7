// Fan-out of the wiped sample to the correlator lanes through two register stages
module search_broadcast #(
  parameter int CORRELATORS = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sync_reset,
  input  logic                        flush,
  input  logic [5:0]                  wiped_i,
  input  logic [5:0]                  wiped_q,
  input  logic                        wiped_valid,
  input  logic                        wiped_last,
  input  logic                        wiped_load,
  output logic [CORRELATORS-1:0][5:0] lane_i,
  output logic [CORRELATORS-1:0][5:0] lane_q,
  output logic [CORRELATORS-1:0]      lane_last,
  output logic                        stage_valid,
  output logic                        stage_last,
  output logic                        stage_load
);

  // Four lanes per second-stage copy, four second-stage copies per first-stage copy
  localparam int SECOND_COPIES = (CORRELATORS + 3) / 4;
  localparam int FIRST_COPIES  = (SECOND_COPIES + 3) / 4;

  logic [FIRST_COPIES-1:0][5:0]  first_i;
  logic [FIRST_COPIES-1:0][5:0]  first_q;
  logic [FIRST_COPIES-1:0]       first_last;
  logic [SECOND_COPIES-1:0][5:0] second_i;
  logic [SECOND_COPIES-1:0][5:0] second_q;
  logic [SECOND_COPIES-1:0]      second_last;

  // The copies hold identical values, so keep stops synthesis from merging them back
  // into one register with the full fan-out.
  for (genvar copy = 0; copy < FIRST_COPIES; copy++) begin : g_first
    (* keep *)
    always_ff @(posedge clk) begin
      first_i[copy] <= wiped_i;
      first_q[copy] <= wiped_q;
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_last[copy] <= 1'b0;
      end else if (sync_reset) begin
        first_last[copy] <= 1'b0;
      end else begin
        first_last[copy] <= wiped_last & ~flush;
      end
    end
  end

  for (genvar copy = 0; copy < SECOND_COPIES; copy++) begin : g_second
    (* keep *)
    always_ff @(posedge clk) begin
      second_i[copy] <= first_i[copy / 4];
      second_q[copy] <= first_q[copy / 4];
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_last[copy] <= 1'b0;
      end else if (sync_reset) begin
        second_last[copy] <= 1'b0;
      end else begin
        second_last[copy] <= first_last[copy / 4] & ~flush;
      end
    end
  end

  for (genvar lane = 0; lane < CORRELATORS; lane++) begin : g_lane
    assign lane_i[lane]    = second_i[lane / 4];
    assign lane_q[lane]    = second_q[lane / 4];
    assign lane_last[lane] = second_last[lane / 4];
  end

  // Control copy for the delay line and the sequencer
  logic first_valid;
  logic first_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_load  <= 1'b0;
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
      stage_load  <= 1'b0;
    end else if (sync_reset) begin
      first_valid <= 1'b0;
      first_load  <= 1'b0;
      stage_valid <= 1'b0;
      stage_last  <= 1'b0;
      stage_load  <= 1'b0;
    end else begin
      first_valid <= wiped_valid & ~flush;
      first_load  <= wiped_load & ~flush;
      stage_valid <= first_valid & ~flush;
      stage_last  <= first_last[0] & ~flush;
      stage_load  <= first_load & ~flush;
    end
  end

endmodule
