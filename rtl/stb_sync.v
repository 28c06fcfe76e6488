// Two-flop synchronizer
module stb_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

reg [WIDTH-1:0] first_stage;
reg [WIDTH-1:0] second_stage;

// The first stage feeds the second stage alone, so that it has a full cycle to settle.
always @(posedge clk) begin
    if (reset) begin
        first_stage <= {WIDTH{1'b0}};
        second_stage <= {WIDTH{1'b0}};
    end else begin
        first_stage <= d;
        second_stage <= first_stage;
    end
end

assign q = second_stage;

endmodule
