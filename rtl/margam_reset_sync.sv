// Two-flop reset synchronizer with a test-mode bypass.
module margam_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // These two flops have no reset and stay out of the scan chains, so their
  // names carry "sync_stage" for the scan insertion to skip them.
  logic sync_stage_first;
  logic sync_stage_second;

  always_ff @(posedge clk) begin
    sync_stage_first <= reset_n_in;
    sync_stage_second <= sync_stage_first;
  end

  // The bypass is a kit AND gate, because synthesis builds a plain mux with a
  // consensus term that lets the raw pin reach the reset stage in functional
  // mode, which the crossings check rejects.
  logic bypass;

  AND2x2_ASAP7_75t_R u_bypass (
    .A(test_mode),
    .B(reset_n_in),
    .Y(bypass)
  );

  assign reset_n_out = bypass | (~test_mode & sync_stage_second);

endmodule
