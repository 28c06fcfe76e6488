// Ring and core handshake
module stb_handshake (
    input  wire       clk,
    input  wire       reset,
    input  wire       scan_en,
    output reg        cfg_forward_disable,
    output reg        cfg_drain_pause,
    output reg        cfg_ecc_correct_disable,
    output reg  [6:0] cfg_watermark,
    input  wire [2:0] fwd_ecc_corrected,
    input  wire [2:0] fwd_ecc_uncorrectable,
    input  wire       drain_ecc_corrected,
    input  wire       drain_ecc_uncorrectable,
    input  wire       page_parity_error,
    input  wire       store_dropped,
    input  wire [6:0] occupancy,

    input  wire       ring_clk,
    input  wire       ring_reset,
    input  wire       ring_reset_n_async,
    input  wire       ring_forward_disable,
    input  wire       ring_drain_pause,
    input  wire       ring_ecc_correct_disable,
    input  wire [6:0] ring_watermark,
    output reg        ring_update,
    output reg  [7:0] ring_forward_corrected_delta,
    output reg  [7:0] ring_forward_uncorrectable_delta,
    output reg  [7:0] ring_drain_corrected_delta,
    output reg  [7:0] ring_drain_uncorrectable_delta,
    output reg  [7:0] ring_page_parity_delta,
    output reg        ring_store_dropped,
    output reg  [6:0] ring_occupancy
);

// The ring side loads config_hold and flips request_toggle on one edge, and
// the core side loads its hold registers on the edge that returns the toggle.
// Neither changes again before the other domain has sampled it.

// Counts between exchanges saturate at 255, well above the 100 or so events
// that the three or four ring cycles of one exchange can bring.
function [7:0] add_saturated;
    input [7:0] count;
    input [1:0] increment;
    reg [8:0] sum;
    begin
        sum = {1'b0, count} + {7'd0, increment};
        add_saturated = sum[8] ? 8'hff : sum[7:0];
    end
endfunction

// Ring side registers
reg       request_toggle;
reg [1:0] discard_count;
reg [9:0] config_hold;
wire      acknowledge_synced;
wire      round_trip_done;

// Core side registers
wire       ring_reset_seen;
wire       request_synced;
reg        acknowledge;
wire       request_edge;
reg  [7:0] forward_corrected_count;
reg  [7:0] forward_uncorrectable_count;
reg  [7:0] drain_corrected_count;
reg  [7:0] drain_uncorrectable_count;
reg  [7:0] page_parity_count;
reg        store_dropped_seen;
reg  [7:0] forward_corrected_hold;
reg  [7:0] forward_uncorrectable_hold;
reg  [7:0] drain_corrected_hold;
reg  [7:0] drain_uncorrectable_hold;
reg  [7:0] page_parity_hold;
reg        store_dropped_hold;
reg  [6:0] occupancy_hold;
wire [1:0] forward_corrected_events;
wire [1:0] forward_uncorrectable_events;
wire       event_seen;
wire       count_clk;
wire       exchange_clk;

// Bring the request into the core domain. Neither synchronizer nor
// acknowledge is reset, so a reset of one domain never shows the other a
// false toggle.
stb_sync #(
    .WIDTH (1)
) u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request_toggle),
    .q     (request_synced)
);

always @(posedge clk) begin
    acknowledge <= request_synced;
end

assign request_edge = request_synced ^ acknowledge;

// Hold the defaults while the ring reset pin is low. Until its own reset
// has acted the ring side runs from an unknown state, so nothing that it
// sends before then may reach the core.
stb_reset_sync u_ring_reset_sync (
    .clk           (clk),
    .reset_n_async (ring_reset_n_async),
    .reset         (ring_reset_seen)
);

// Gate the configuration and hold registers to exchanges and resets
stb_clock_gate u_exchange_gate (
    .clk         (clk),
    .enable      (request_edge | reset | ring_reset_seen),
    .test_enable (scan_en),
    .gated_clk   (exchange_clk)
);

// Take configuration from the ring
always @(posedge exchange_clk) begin
    if (reset | ring_reset_seen) begin
        cfg_forward_disable <= 1'b0;
        cfg_drain_pause <= 1'b0;
        cfg_ecc_correct_disable <= 1'b0;
        cfg_watermark <= 7'd1;
    end else if (request_edge) begin
        cfg_forward_disable <= config_hold[0];
        cfg_drain_pause <= config_hold[1];
        cfg_ecc_correct_disable <= config_hold[2];
        cfg_watermark <= config_hold[9:3];
    end
end

// Count events between exchanges
assign forward_corrected_events = {1'b0, fwd_ecc_corrected[0]} + {1'b0, fwd_ecc_corrected[1]} + {1'b0, fwd_ecc_corrected[2]};
assign forward_uncorrectable_events = {1'b0, fwd_ecc_uncorrectable[0]} + {1'b0, fwd_ecc_uncorrectable[1]} + {1'b0, fwd_ecc_uncorrectable[2]};

// Gate the counts to exchanges and events
assign event_seen = (|fwd_ecc_corrected) | (|fwd_ecc_uncorrectable) | drain_ecc_corrected | drain_ecc_uncorrectable |
                    page_parity_error | store_dropped;

stb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (request_edge | event_seen),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
);

// A core reset leaves the counts alone, so no event before it is lost.
always @(posedge count_clk) begin
    if (request_edge) begin
        forward_corrected_count <= {6'd0, forward_corrected_events};
        forward_uncorrectable_count <= {6'd0, forward_uncorrectable_events};
        drain_corrected_count <= {7'd0, drain_ecc_corrected};
        drain_uncorrectable_count <= {7'd0, drain_ecc_uncorrectable};
        page_parity_count <= {7'd0, page_parity_error};
        store_dropped_seen <= store_dropped;
    end else begin
        forward_corrected_count <= add_saturated(forward_corrected_count, forward_corrected_events);
        forward_uncorrectable_count <= add_saturated(forward_uncorrectable_count, forward_uncorrectable_events);
        drain_corrected_count <= add_saturated(drain_corrected_count, {1'b0, drain_ecc_corrected});
        drain_uncorrectable_count <= add_saturated(drain_uncorrectable_count, {1'b0, drain_ecc_uncorrectable});
        page_parity_count <= add_saturated(page_parity_count, {1'b0, page_parity_error});
        store_dropped_seen <= store_dropped_seen | store_dropped;
    end
end

// Hold the counts for the ring
always @(posedge exchange_clk) begin
    if (request_edge) begin
        forward_corrected_hold <= forward_corrected_count;
        forward_uncorrectable_hold <= forward_uncorrectable_count;
        drain_corrected_hold <= drain_corrected_count;
        drain_uncorrectable_hold <= drain_uncorrectable_count;
        page_parity_hold <= page_parity_count;
        store_dropped_hold <= store_dropped_seen;
        occupancy_hold <= occupancy;
    end
end

// Bring the acknowledge into the ring domain
stb_sync #(
    .WIDTH (1)
) u_acknowledge_sync (
    .clk   (ring_clk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_synced)
);

assign round_trip_done = (acknowledge_synced == request_toggle);

// Start the next exchange as soon as one returns. The first two exchanges
// after a ring reset are discarded, because they return counts already
// added or counts taken before the reset (unknown at power-up).
always @(posedge ring_clk) begin
    if (ring_reset) begin
        request_toggle <= 1'b0;
        discard_count <= 2'd2;
        ring_update <= 1'b0;
        ring_occupancy <= 7'd0;
    end else begin
        ring_update <= round_trip_done & (discard_count == 2'd0);
        if (round_trip_done) begin
            request_toggle <= ~request_toggle;
        end
        if (round_trip_done & (discard_count != 2'd0)) begin
            discard_count <= discard_count - 2'd1;
        end
        if (round_trip_done & (discard_count == 2'd0)) begin
            ring_occupancy <= occupancy_hold;
        end
    end
end

// Load configuration. A ring reset loads the defaults without a toggle,
// which is safe because the core samples config_hold only in the three core
// cycles after a toggle, well inside one ring cycle.
always @(posedge ring_clk) begin
    if (ring_reset) begin
        config_hold <= {7'd1, 3'b000};
    end else if (round_trip_done) begin
        config_hold <= {ring_watermark, ring_ecc_correct_disable, ring_drain_pause, ring_forward_disable};
    end
end

// Take the counts
always @(posedge ring_clk) begin
    if (~ring_reset & round_trip_done & (discard_count == 2'd0)) begin
        ring_forward_corrected_delta <= forward_corrected_hold;
        ring_forward_uncorrectable_delta <= forward_uncorrectable_hold;
        ring_drain_corrected_delta <= drain_corrected_hold;
        ring_drain_uncorrectable_delta <= drain_uncorrectable_hold;
        ring_page_parity_delta <= page_parity_hold;
        ring_store_dropped <= store_dropped_hold;
    end
end

endmodule
