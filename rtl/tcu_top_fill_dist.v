// ---------------------------------------------------------------------------
// tcu_top_fill_dist.v : L2 fill input and distribution registers
// ---------------------------------------------------------------------------

module tcu_top_fill_dist (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          ports_open,

    input  wire          l2_fill_valid,
    input  wire [3:0]    l2_fill_tag,
    input  wire          l2_fill_beat,
    input  wire [255:0]  l2_fill_data,

    output wire [3:0]    fill_valid,
    output wire [7:0]    fill_line,
    output wire [3:0]    fill_beat,
    output wire [1023:0] fill_data
);

    // ------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------

    // Beats that arrive while the ports are closed belong to misses sent
    // before a reset and are dropped here.
    reg         in_valid_q;
    reg [3:0]   in_tag_q;
    reg         in_beat_q;
    reg [255:0] in_data_q;
    wire        in_clk;

    always @(posedge clk) begin
        in_valid_q <= l2_fill_valid & ports_open;
    end

    tcu_clock_gate u_gate_in (
        .clk         (clk),
        .enable      (l2_fill_valid),
        .test_enable (scan_en),
        .gated_clk   (in_clk)
    );

    always @(posedge in_clk) begin
        in_tag_q  <= l2_fill_tag;
        in_beat_q <= l2_fill_beat;
        in_data_q <= l2_fill_data;
    end

    // ------------------------------------------------------------------
    // Distribution registers
    // ------------------------------------------------------------------

    // Banks 0 and 2 are served from the west copy, banks 1 and 3 from the
    // east copy. Bit 0 of the bank number picks the end.
    wire       in_bank_odd = in_tag_q[2];
    wire [3:0] in_bank_hit = {in_tag_q[3:2] == 2'd3, in_tag_q[3:2] == 2'd2, in_tag_q[3:2] == 2'd1, in_tag_q[3:2] == 2'd0};

    genvar e;
    generate
        for (e = 0; e < 2; e = e + 1) begin : g_end
            wire         end_selected = (e == 1) ? in_bank_odd : ~in_bank_odd;
            reg  [1:0]   valid_q;
            reg  [1:0]   line_q;
            reg          beat_q;
            reg  [255:0] data_q;
            wire         end_clk;

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 2'd0;
                end else begin
                    valid_q <= {in_bank_hit[e+2], in_bank_hit[e]} & {2{in_valid_q}};
                end
            end

            tcu_clock_gate u_gate (
                .clk         (clk),
                .enable      (in_valid_q & end_selected),
                .test_enable (scan_en),
                .gated_clk   (end_clk)
            );

            always @(posedge end_clk) begin
                line_q <= in_tag_q[1:0];
                beat_q <= in_beat_q;
                data_q <= in_data_q;
            end

            assign fill_valid[e]                  = valid_q[0];
            assign fill_valid[e+2]                = valid_q[1];
            assign fill_line[2*e+1:2*e]           = line_q;
            assign fill_line[2*e+5:2*e+4]         = line_q;
            assign fill_beat[e]                   = beat_q;
            assign fill_beat[e+2]                 = beat_q;
            assign fill_data[256*e+255:256*e]     = data_q;
            assign fill_data[256*e+767:256*e+512] = data_q;
        end
    endgenerate

endmodule
