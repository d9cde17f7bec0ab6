// ---------------------------------------------------------------------------
// tcu_bank_texel_select.v : four 16:1 word selects of a line
// ---------------------------------------------------------------------------

module tcu_bank_texel_select (
    input  wire [511:0] line_data,
    input  wire [15:0]  words,
    output wire [127:0] texels
);

    genvar texel;
    generate
        for (texel = 0; texel < 4; texel = texel + 1) begin : g_texel
            wire [3:0]   word;
            wire [127:0] quarter;

            // macro quarter first, then the word inside it
            assign word = words[4*texel +: 4];
            assign quarter = line_data[128*word[3:2] +: 128];
            assign texels[32*texel +: 32] = quarter[32*word[1:0] +: 32];
        end
    endgenerate

endmodule
