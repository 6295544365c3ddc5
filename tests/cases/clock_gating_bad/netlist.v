// ----------------------------------------------------------------------------
// netlist.v
// Netlist with half its flops on the ungated clock
// ----------------------------------------------------------------------------

module ungated (clk,
    enable,
    scan_en,
    data,
    result);
 input clk;
 input enable;
 input scan_en;
 input [3:0] data;
 output [3:0] result;

 wire gated_clock;
 wire buffered_clock;
 wire root_clock;

 BUFx4_ASAP7_75t_L root_buffer (.A(clk),
    .Y(root_clock));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(root_clock),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 BUFx4_ASAP7_75t_L leaf_buffer (.A(gated_clock),
    .Y(buffered_clock));
 SDFHx1_ASAP7_75t_L \flop[0]  (.CLK(buffered_clock),
    .D(data[0]),
    .SE(scan_en),
    .SI(data[3]),
    .QN(result[0]));
 SDFHx1_ASAP7_75t_L \flop[1]  (.CLK(gated_clock),
    .D(data[1]),
    .SE(scan_en),
    .SI(result[0]),
    .QN(result[1]));
 SDFHx1_ASAP7_75t_L \flop[2]  (.CLK(root_clock),
    .D(data[2]),
    .SE(scan_en),
    .SI(result[1]),
    .QN(result[2]));
 SDFHx1_ASAP7_75t_L \flop[3]  (.CLK(clk),
    .D(data[3]),
    .SE(scan_en),
    .SI(result[2]),
    .QN(result[3]));
endmodule
