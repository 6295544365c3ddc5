// ----------------------------------------------------------------------------
// netlist.v
// Netlist with five hold buffers on scan, data and macro paths
// ----------------------------------------------------------------------------

module delayed (clk,
    enable,
    scan_en,
    data,
    result,
    scan_out);
 input clk;
 input enable;
 input scan_en;
 input data;
 output result;
 output scan_out;

 wire gated_clock;
 wire first_q;
 wire scan_delay;
 wire scan_chain;
 wire data_delay;
 wire ram_enable;

 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_L \flop[0]  (.CLK(gated_clock),
    .D(data_delay),
    .SE(scan_en),
    .SI(scan_out),
    .QN(first_q));
 SDFHx1_ASAP7_75t_L \flop[1]  (.CLK(clk),
    .D(first_q),
    .SE(scan_en),
    .SI(scan_chain),
    .QN(result));
 HB1xp67_ASAP7_75t_L hold_scan_0 (.A(first_q),
    .Y(scan_delay));
 HB2xp67_ASAP7_75t_L hold_scan_1 (.A(scan_delay),
    .Y(scan_chain));
 HB1xp67_ASAP7_75t_L hold_data (.A(data),
    .Y(data_delay));
 HB3xp67_ASAP7_75t_L hold_return (.A(result),
    .Y(scan_out));
 HB4xp67_ASAP7_75t_L hold_ram (.A(result),
    .Y(ram_enable));
 fakeram7_64x28 ram (.clk(clk),
    .ce_in(ram_enable));
endmodule
