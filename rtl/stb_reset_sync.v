// Reset synchronizer
module stb_reset_sync (
    input  wire clk,
    input  wire reset_n_async,
    output wire reset
);

wire reset_n_synced;

// Synchronize the raw reset. Both assertion and release take two clock edges
// because the scan flops of the library have no asynchronous clear.
stb_sync #(
    .WIDTH (1)
) u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (reset_n_async),
    .q     (reset_n_synced)
);

assign reset = ~reset_n_synced;

endmodule
