module good (core_clk,
    fabric_clk,
    in_valid,
    in_ready,
    data_out,
    data_in);
 input core_clk;
 input fabric_clk;
 input in_valid;
 output in_ready;
 output data_out;
 input [1:0] data_in;

 wire net1;
 wire net2;

 DFFHQNx1_ASAP7_75t_L \ready_q$_DFF_P_  (.CLK(core_clk),
    .D(in_valid),
    .QN(net1));
 INVx1_ASAP7_75t_L u_invert (.A(net1),
    .Y(in_ready));
 DFFHQNx1_ASAP7_75t_L \bus_q$_DFF_P_  (.CLK(fabric_clk),
    .D(data_in[0]),
    .QN(net2));
 BUFx2_ASAP7_75t_L u_buffer (.A(net2),
    .Y(data_out));
endmodule
