module sundowner_amo (core_clk,
    enable,
    data,
    result);
 input core_clk;
 input enable;
 input data;
 output [2:0] result;

 wire gated;
 wire buffered;

 ICGx4_ASAP7_75t_L \u_clock_ctrl.u_gate_tracker.u_cell  (.ENA(enable),
    .GCLK(gated),
    .SE(1'b0),
    .CLK(core_clk));
 SDFHx1_ASAP7_75t_L \u_tracker.state$_DFF_P_  (.CLK(gated),
    .QN(result[0]),
    .D(data),
    .SE(1'b0),
    .SI(1'b0));
 BUFx4_ASAP7_75t_L clkbuf_0 (.A(core_clk),
    .Y(buffered));
 SDFHx1_ASAP7_75t_L \u_ring.shadow[0]$_DFF_P_  (.CLK(buffered),
    .QN(result[1]),
    .D(data),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_ring.shadow[1]$_DFF_P_  (.CLK(core_clk),
    .QN(result[2]),
    .D(data),
    .SE(1'b0),
    .SI(1'b0));
endmodule
