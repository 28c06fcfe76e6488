// Two-port 32x46 register file model
module fakeregfile_32x46 (
    output logic [45:0] rdata_out,
    input  logic [4:0]  raddr_in,
    input  logic        ren_in,
    input  logic [45:0] wdata_in,
    input  logic [4:0]  waddr_in,
    input  logic        wen_in,
    input  logic [45:0] wmask_in,
    input  logic        rclk,
    input  logic        wclk
);

  logic [45:0] mem [0:31];

  // Merge the masked write, then apply any armed injection for this row
  always @(posedge wclk) begin
    if (wen_in) begin
      logic [45:0] merged;
      merged = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (stb_ram_inject_pkg::armed_count() != 0)
        merged ^= stb_ram_inject_pkg::take($sformatf("%m"), int'(waddr_in));
      mem[waddr_in] <= merged;
    end
  end

  // Read, or hold the last word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
