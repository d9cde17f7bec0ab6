// ---------------------------------------------------------------------------
// tcu_cell_models.v : SRAM and clock-gate models for size-variant runs
// ---------------------------------------------------------------------------

// data macro: a write replaces the word, the read returns the old one
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule

// prefetch queue macro
module fakeram7_256x34 (
    output reg  [33:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [33:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [33:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule

// integrated clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// the same gate in low Vt, which the partitions' clock-tree stage puts in
// place of the regular-Vt cell of the RTL
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latch;

    always_latch begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
