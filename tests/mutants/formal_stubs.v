// Stand-ins for the kit's clock gate and SRAM cells in the formal checks. SRAM outputs take any value.
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK;
endmodule

module fakeram7_64x256 (output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in,
                        input clk, input ce_in);
  (* anyseq *) wire [255:0] data;
  assign rd_out = data;
endmodule

module fakeram7_256x256 (output [255:0] rd_out, input [7:0] addr_in, input we_in, input [255:0] wd_in,
                         input clk, input ce_in);
  (* anyseq *) wire [255:0] data;
  assign rd_out = data;
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in,
                        input clk, input ce_in);
  (* anyseq *) wire [127:0] data;
  assign rd_out = data;
endmodule
