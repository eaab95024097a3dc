// Reset synchronizer. rst follows rst_n_async, inverted, two clock edges later.
module fru_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges go through the flops, so assertion is synchronous as well as release.
  always_ff @(posedge clk) begin
    stage1 <= !rst_n_async;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
