module ra_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic sync_reset_n
);

  // Assertion is synchronized as well as release, so no flop downstream sees
  // the reset input change near its edge. The flow finds these two flops by
  // name and leaves them out of the scan chains.
  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    stage_q <= reset_n;
    sync_q <= stage_q;
  end

  assign sync_reset_n = sync_q;

endmodule
