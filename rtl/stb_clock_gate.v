// Clock gate
module stb_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

// Instantiate the library's latch-based gate in the flow's own threshold flavour
ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
);

endmodule
