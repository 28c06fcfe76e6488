// Store data bank

module stb_bank (
    input  wire         clk,
    input  wire         scan_en,

    input  wire         fwd_read_enable,
    input  wire [4:0]   fwd_read_row,
    output wire [91:0]  fwd_read_data,

    input  wire         drain_read_enable,
    input  wire [4:0]   drain_read_row,
    output wire [91:0]  drain_read_data,

    input  wire         page_read_enable,
    input  wire [4:0]   page_read_row,
    output wire [45:0]  page_read_data,

    input  wire         data_write_enable,
    input  wire [4:0]   data_write_row,
    input  wire [91:0]  data_write_word,

    input  wire         page_write_enable,
    input  wire [4:0]   page_write_row,
    input  wire [45:0]  page_write_word
);

    // Forward copy
    stb_ram_32x46 u_forward_lo (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (fwd_read_enable),
        .read_row     (fwd_read_row),
        .read_data    (fwd_read_data[45:0]),
        .write_enable (data_write_enable),
        .write_row    (data_write_row),
        .write_data   (data_write_word[45:0])
    );

    stb_ram_32x46 u_forward_hi (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (fwd_read_enable),
        .read_row     (fwd_read_row),
        .read_data    (fwd_read_data[91:46]),
        .write_enable (data_write_enable),
        .write_row    (data_write_row),
        .write_data   (data_write_word[91:46])
    );

    // Drain copy
    stb_ram_32x46 u_drain_lo (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (drain_read_enable),
        .read_row     (drain_read_row),
        .read_data    (drain_read_data[45:0]),
        .write_enable (data_write_enable),
        .write_row    (data_write_row),
        .write_data   (data_write_word[45:0])
    );

    stb_ram_32x46 u_drain_hi (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (drain_read_enable),
        .read_row     (drain_read_row),
        .read_data    (drain_read_data[91:46]),
        .write_enable (data_write_enable),
        .write_row    (data_write_row),
        .write_data   (data_write_word[91:46])
    );

    // Physical page
    stb_ram_32x46 u_page (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (page_read_enable),
        .read_row     (page_read_row),
        .read_data    (page_read_data),
        .write_enable (page_write_enable),
        .write_row    (page_write_row),
        .write_data   (page_write_word)
    );

endmodule
