// catmint_fru on one clock and one reset, for the mutant proofs.
// The ring runs on core_clk here, because the equivalence checker counts reset ticks only where
// one clock drives every register. The ring domain only carries configuration into the core.
module catmint_fru_proof import fru_pkg::*; (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic in_desc_valid,
  output logic in_desc_ready,
  input  logic [2:0] in_desc_port,
  input  logic in_desc_ipv6,
  input  logic [127:0] in_desc_src,
  input  logic [127:0] in_desc_dst,
  input  logic [31:0] in_desc_ident,
  input  logic [7:0] in_desc_proto,
  input  logic [12:0] in_desc_offset,
  input  logic in_desc_more,
  input  logic [15:0] in_desc_length,
  input  logic [31:0] in_desc_time,
  input  logic in_pay_valid,
  output logic in_pay_ready,
  input  logic [255:0] in_pay_data,
  input  logic in_pay_last,
  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic [4:0] out_empty,
  output logic out_drop,
  output logic [2:0] out_meta_reason,
  output logic [2:0] out_meta_port,
  output logic out_meta_ipv6,
  output logic [127:0] out_meta_src,
  output logic [127:0] out_meta_dst,
  output logic [31:0] out_meta_ident,
  output logic [7:0] out_meta_proto,
  output logic [15:0] out_meta_length,
  output logic [31:0] out_meta_time,
  input  logic ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  output logic [47:0] ring_out_data,
  input  logic scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  catmint_fru u_dut (.ring_clk(core_clk), .ring_rst_n(core_rst_n), .*);

endmodule
