module owr (clk,
    lf_valid,
    axi_awvalid);
 input clk;
 input lf_valid;
 output axi_awvalid;

endmodule
