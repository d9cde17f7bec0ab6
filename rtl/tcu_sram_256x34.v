// ---------------------------------------------------------------------------
// tcu_sram_256x34.v : prefetch address queue macro
// ---------------------------------------------------------------------------

module tcu_sram_256x34 (
    input  wire             clk,
    input  wire             ce,
    input  wire             we,
    input  wire [7:0]       addr,
    input  wire [33:0]       wdata,
    output wire [33:0]       rdata
);

    fakeram7_256x34 u_ram (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
