// Register ring node
module stb_ring_node #(
    parameter ENTRIES = 96,
    parameter BANKS = (ENTRIES > 96) ? 4 : 3
) (
    input  wire        ring_clk,
    input  wire        ring_reset,
    input  wire [6:0]  ring_node_id,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output reg         ring_in_ready,
    output reg         ring_out_valid,
    output reg  [47:0] ring_out_data,
    input  wire        ring_out_ready,

    output reg         ring_forward_disable,
    output reg         ring_drain_pause,
    output reg         ring_ecc_correct_disable,
    output reg  [6:0]  ring_watermark,
    input  wire        ring_update,
    input  wire [7:0]  ring_forward_corrected_delta,
    input  wire [7:0]  ring_forward_uncorrectable_delta,
    input  wire [7:0]  ring_drain_corrected_delta,
    input  wire [7:0]  ring_drain_uncorrectable_delta,
    input  wire [7:0]  ring_page_parity_delta,
    input  wire        ring_store_dropped,
    input  wire [6:0]  ring_occupancy
);

localparam [6:0] WATERMARK_MAX = ENTRIES;
localparam [7:0] ENTRY_COUNT = ENTRIES;
localparam [3:0] BANK_COUNT = BANKS;

function [15:0] add_saturated;
    input [15:0] count;
    input [7:0] increment;
    reg [16:0] sum;
    begin
        sum = {1'b0, count} + {9'd0, increment};
        add_saturated = sum[16] ? 16'hffff : sum[15:0];
    end
endfunction

reg         in_request;
reg         in_ready_delayed;
reg  [47:0] in_packet;
reg  [1:0]  skid_count;
reg  [47:0] skid_first;
reg  [47:0] skid_second;
reg  [6:0]  node_id;
reg  [15:0] forward_corrected;
reg  [15:0] forward_uncorrectable;
reg  [15:0] drain_corrected;
reg  [15:0] drain_uncorrectable;
reg  [15:0] page_parity;
reg         sticky_error;

wire [1:0]  kind;
wire [6:0]  target;
wire [3:0]  index;
wire [6:0]  write_data;
wire        addressed;
wire        write_request;
wire [6:0]  watermark_written;

wire        forward_disable_next;
wire        drain_pause_next;
wire        ecc_correct_disable_next;
wire [6:0]  watermark_next;
wire [15:0] forward_corrected_base;
wire [15:0] forward_uncorrectable_base;
wire [15:0] drain_corrected_base;
wire [15:0] drain_uncorrectable_base;
wire [15:0] page_parity_base;
wire [15:0] forward_corrected_next;
wire [15:0] forward_uncorrectable_next;
wire [15:0] drain_corrected_next;
wire [15:0] drain_uncorrectable_next;
wire [15:0] page_parity_next;
wire        sticky_error_next;
reg  [31:0] register_value;

// Register the packet and the node id
always @(posedge ring_clk) begin
    if (ring_reset) begin
        in_request <= 1'b0;
        in_ready_delayed <= 1'b0;
    end else begin
        in_request <= ring_in_valid;
        in_ready_delayed <= ring_in_ready;
    end
    in_packet <= ring_in_data;
    node_id <= ring_node_id;
end

// Take the packet only if ring_in_ready was high at the ports
wire        in_valid = in_request & in_ready_delayed;

// Move the oldest held packet on whenever ring_out is free. ring_out_ready
// is used without a register of its own, because a registered ready would
// send a packet twice or halve the rate.
wire        out_free = ~ring_out_valid | ring_out_ready;
wire        head_valid = (skid_count != 2'd0) | in_valid;
wire [47:0] packet = (skid_count != 2'd0) ? skid_first : in_packet;
wire        move = head_valid & out_free;

// Decode request
assign kind = packet[47:46];
assign target = packet[45:39];
assign index = packet[35:32];
assign write_data = packet[6:0];
assign addressed = ~kind[1] & (target == node_id);
assign write_request = move & addressed & kind[0];

// Clamp watermark to 1..ENTRIES
assign watermark_written = (write_data[6:0] == 7'd0) ? 7'd1 :
                           (write_data[6:0] > WATERMARK_MAX) ? WATERMARK_MAX : write_data[6:0];

// Compute register values after this cycle
assign forward_disable_next = (write_request & (index == 4'd0)) ? write_data[0] : ring_forward_disable;
assign drain_pause_next = (write_request & (index == 4'd0)) ? write_data[1] : ring_drain_pause;
assign ecc_correct_disable_next = (write_request & (index == 4'd0)) ? write_data[2] : ring_ecc_correct_disable;
assign watermark_next = (write_request & (index == 4'd1)) ? watermark_written : ring_watermark;

// A write clears a counter before the same cycle's counts are added, so no event is lost.
assign forward_corrected_base = (write_request & (index == 4'd2)) ? 16'd0 : forward_corrected;
assign forward_uncorrectable_base = (write_request & (index == 4'd2)) ? 16'd0 : forward_uncorrectable;
assign drain_corrected_base = (write_request & (index == 4'd3)) ? 16'd0 : drain_corrected;
assign drain_uncorrectable_base = (write_request & (index == 4'd3)) ? 16'd0 : drain_uncorrectable;
assign page_parity_base = (write_request & (index == 4'd4)) ? 16'd0 : page_parity;

assign forward_corrected_next = ring_update ? add_saturated(forward_corrected_base, ring_forward_corrected_delta) : forward_corrected_base;
assign forward_uncorrectable_next = ring_update ? add_saturated(forward_uncorrectable_base, ring_forward_uncorrectable_delta) : forward_uncorrectable_base;
assign drain_corrected_next = ring_update ? add_saturated(drain_corrected_base, ring_drain_corrected_delta) : drain_corrected_base;
assign drain_uncorrectable_next = ring_update ? add_saturated(drain_uncorrectable_base, ring_drain_uncorrectable_delta) : drain_uncorrectable_base;
assign page_parity_next = ring_update ? add_saturated(page_parity_base, ring_page_parity_delta) : page_parity_base;

assign sticky_error_next = (sticky_error & ~(write_request & (index == 4'd5) & write_data[0])) | (ring_update & ring_store_dropped);

// Select the value returned, as it stands after this cycle
always @(*) begin
    case (index)
        4'd0: register_value = {29'd0, ecc_correct_disable_next, drain_pause_next, forward_disable_next};
        4'd1: register_value = {25'd0, watermark_next};
        4'd2: register_value = {forward_uncorrectable_next, forward_corrected_next};
        4'd3: register_value = {drain_uncorrectable_next, drain_corrected_next};
        4'd4: register_value = {16'd0, page_parity_next};
        4'd5: register_value = {17'd0, ring_occupancy, 7'd0, sticky_error_next};
        4'd6: register_value = {20'd0, BANK_COUNT, ENTRY_COUNT};
        default: register_value = 32'd0;
    endcase
end

// Update registers
always @(posedge ring_clk) begin
    if (ring_reset) begin
        ring_forward_disable <= 1'b0;
        ring_drain_pause <= 1'b0;
        ring_ecc_correct_disable <= 1'b0;
        ring_watermark <= 7'd1;
        forward_corrected <= 16'd0;
        forward_uncorrectable <= 16'd0;
        drain_corrected <= 16'd0;
        drain_uncorrectable <= 16'd0;
        page_parity <= 16'd0;
        sticky_error <= 1'b0;
    end else begin
        ring_forward_disable <= forward_disable_next;
        ring_drain_pause <= drain_pause_next;
        ring_ecc_correct_disable <= ecc_correct_disable_next;
        ring_watermark <= watermark_next;
        forward_corrected <= forward_corrected_next;
        forward_uncorrectable <= forward_uncorrectable_next;
        drain_corrected <= drain_corrected_next;
        drain_uncorrectable <= drain_uncorrectable_next;
        page_parity <= page_parity_next;
        sticky_error <= sticky_error_next;
    end
end

// Hold the packets that cannot move on. The ready is registered, so a
// packet can still arrive in each of the two cycles after ring_out stalls,
// and the skid has a place for each.
wire [1:0]  held_count = skid_count + {1'b0, in_valid} - {1'b0, move};

always @(posedge ring_clk) begin
    if (ring_reset)
        skid_count <= 2'd0;
    else
        skid_count <= held_count;
end

always @(posedge ring_clk) begin
    if (move & (skid_count == 2'd2))
        skid_first <= skid_second;
    else if (move & (skid_count == 2'd1))
        skid_first <= in_packet;
    else if (~move & (skid_count == 2'd0))
        skid_first <= in_packet;

    if ((move & (skid_count == 2'd2)) | (~move & (skid_count == 2'd1)))
        skid_second <= in_packet;
end

// Open ring_in only while the skid is empty
always @(posedge ring_clk) begin
    if (ring_reset)
        ring_in_ready <= 1'b0;
    else
        ring_in_ready <= held_count == 2'd0;
end

// Answer or pass the packet
always @(posedge ring_clk) begin
    if (ring_reset | (out_free & ~head_valid)) begin
        ring_out_valid <= 1'b0;
        ring_out_data <= 48'd0;
    end else if (move & addressed) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= {1'b1, kind[0], target, 3'b000, index, register_value};
    end else if (move) begin
        ring_out_valid <= 1'b1;
        ring_out_data <= packet;
    end
end

endmodule
