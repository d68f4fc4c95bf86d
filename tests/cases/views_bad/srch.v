module srch (clk_core,
    smp_valid,
    rpt_valid);
 input clk_core;
 input smp_valid;
 output rpt_valid;

endmodule
