// Interrupt and frame pulse outputs, registered in the sample domain
module event_output (
  input  logic clk,
  input  logic rst_n,
  input  logic irq_level,
  input  logic frame_toggle,
  output logic irq,
  output logic frame_pulse
);

  logic irq_synced;
  logic frame_synced;
  logic frame_seen;

  sync_bit u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_level),
    .q     (irq_synced)
  );

  sync_bit u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_toggle),
    .q     (frame_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq         <= 1'b0;
      frame_seen  <= 1'b0;
      frame_pulse <= 1'b0;
    end else begin
      irq         <= irq_synced;
      frame_seen  <= frame_synced;
      frame_pulse <= frame_synced ^ frame_seen;
    end
  end

endmodule
