module perlite (clk,
    key_ready,
    key_valid);
 input clk;
 output key_ready;
 input key_valid;

 wire net1;

 BUFx2_ASAP7_75t_R input1 (.A(key_valid),
    .Y(net1));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk),
    .D(net1),
    .QN(key_ready));
endmodule
