// Bucket index and signature of a fragment key, registered as the D1 stage.
module fru_hash import fru_pkg::*; (
  input  logic clk,
  input  logic test_en,
  input  logic load,
  input  logic [2:0] port,
  input  logic ipv6,
  input  logic [127:0] src,
  input  logic [127:0] dst,
  input  logic [31:0] ident,
  input  logic [7:0] proto,
  output logic [BUCKET_BITS-1:0] bucket,
  output logic [SIG_BITS-1:0] signature
);

  // Key vector
  // IPv6 leaves the protocol out of the key, because its fragments may carry
  // different Next Header values.
  logic [299:0] key;
  logic [319:0] key_padded;

  assign key = {port, ipv6, src, dst, ident, ipv6 ? 8'd0 : proto};
  assign key_padded = {20'd0, key};

  // Bucket fold
  logic [BUCKET_BITS-1:0] bucket_next;

  always_comb begin
    bucket_next = '0;
    for (int i = 0; i < 50; i++) begin
      bucket_next = bucket_next ^ key[6*i +: 6];
    end
  end

  // Signature fold
  logic [SIG_BITS-1:0] chunk [5];
  logic [SIG_BITS-1:0] signature_next;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      chunk[i] = key_padded[64*i +: 64];
    end
  end

  assign signature_next = chunk[0]
                        ^ {chunk[1][50:0], chunk[1][63:51]}
                        ^ {chunk[2][37:0], chunk[2][63:38]}
                        ^ {chunk[3][24:0], chunk[3][63:25]}
                        ^ {chunk[4][11:0], chunk[4][63:12]};

  // D1 register
  logic gclk;

  fru_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_en(test_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    bucket <= bucket_next;
    signature <= signature_next;
  end

endmodule
