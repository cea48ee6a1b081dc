module xeng_top (clk,
    rst_n,
    in_valid,
    in_data,
    in_ready,
    out_valid,
    out_ready,
    s_axi_aclk,
    s_axi_awvalid,
    scan_en,
    test_mode);
 input clk;
 input rst_n;
 input in_valid;
 input [1:0] in_data;
 output in_ready;
 output out_valid;
 input out_ready;
 input s_axi_aclk;
 input s_axi_awvalid;
 input scan_en;
 input test_mode;

 sg13g2_buf_4 input1 (.A(in_valid),
    .X(net1));
endmodule
