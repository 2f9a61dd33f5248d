// ----------------------------------------------------------------------------
// tue_sram_64x21.v: single-port 64x21 SRAM wrapper
// ----------------------------------------------------------------------------

module tue_sram_64x21 (
    input  wire           clk,
    input  wire           chip_enable,
    input  wire           write_enable,
    input  wire [5:0]     address,
    input  wire [20:0]    write_data,
    output wire [20:0]    read_data
);

    fakeram7_64x21 ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
