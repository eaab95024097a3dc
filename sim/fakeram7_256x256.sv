// Simulation model of fakeram7_256x256. A write replaces the word and the read port returns the old word.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [255:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [255:0] memory [256];

  // Drive rd_out unknown after a cycle without ce_in, so a four-state run shows a read that was never made.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
