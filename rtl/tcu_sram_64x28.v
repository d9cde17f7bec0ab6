// ---------------------------------------------------------------------------
// tcu_sram_64x28.v : bank tag macro, one way
// ---------------------------------------------------------------------------

module tcu_sram_64x28 (
    input  wire             clk,
    input  wire             ce,
    input  wire             we,
    input  wire [5:0]       addr,
    input  wire [27:0]       wdata,
    output wire [27:0]       rdata
);

    fakeram7_64x28 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
