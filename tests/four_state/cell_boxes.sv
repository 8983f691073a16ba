// Empty shells of the macro and the clock gate cell, so that Yosys leaves them to their models
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
