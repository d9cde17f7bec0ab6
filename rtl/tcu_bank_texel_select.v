// ---------------------------------------------------------------------------
// tcu_bank_texel_select.v : four 16:1 word selects of a line, over two cycles
// ---------------------------------------------------------------------------

module tcu_bank_texel_select (
    input  wire         clk,
    input  wire         enable,
    input  wire [511:0] line_data,
    input  wire [15:0]  words,
    output wire [127:0] texels
);

    // Quarters 0 and 2 face one data channel and quarters 1 and 3 the
    // other. In B2 each channel chooses its candidate for every texel, and
    // the two 128-bit sets are registered inside their channels, next to
    // the data macros that drive them. In B3 the final select merges them.
    // Synthesis keeps the channel module whole (flow setting), so that
    // exactly 128 wires leave each channel.
    wire [127:0] even_texels;
    wire [127:0] odd_texels;

    tcu_bank_texel_channel u_even (
        .quarters ({line_data[383:256], line_data[127:0]}),
        .words    (words),
        .texels   (even_texels)
    );

    tcu_bank_texel_channel u_odd (
        .quarters ({line_data[511:384], line_data[255:128]}),
        .words    (words),
        .texels   (odd_texels)
    );

    reg [127:0] even_q;
    reg [127:0] odd_q;
    reg [3:0]   odd_select_q;

    always @(posedge clk) begin
        if (enable) begin
            even_q <= even_texels;
            odd_q <= odd_texels;
            odd_select_q <= {words[14], words[10], words[6], words[2]};
        end
    end

    genvar texel;
    generate
        for (texel = 0; texel < 4; texel = texel + 1) begin : g_texel
            assign texels[32*texel +: 32] = odd_select_q[texel] ? odd_q[32*texel +: 32] : even_q[32*texel +: 32];
        end
    endgenerate

endmodule
