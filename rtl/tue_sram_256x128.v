// ----------------------------------------------------------------------------
// tue_sram_256x128.v: single-port 256x128 SRAM wrapper
// ----------------------------------------------------------------------------

module tue_sram_256x128 (
    input  wire           clk,
    input  wire           chip_enable,
    input  wire           write_enable,
    input  wire [7:0]     address,
    input  wire [127:0]   write_data,
    output wire [127:0]   read_data
);

    fakeram_256x128 ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
