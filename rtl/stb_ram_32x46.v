// Two-port 32x46 memory wrapper
module stb_ram_32x46 (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        read_enable,
    input  wire [4:0]  read_row,
    output wire [45:0] read_data,
    input  wire        write_enable,
    input  wire [4:0]  write_row,
    input  wire [45:0] write_data
);

wire read_clk;
wire write_clk;

// Gate each port clock with its own enable
stb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
);

stb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
);

// Write whole words. The enables stay on the macro pins because the gates
// pass every edge while test_enable is high.
fakeregfile_32x46 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
);

endmodule
