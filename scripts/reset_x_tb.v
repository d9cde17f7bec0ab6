// ---------------------------------------------------------------------------
// reset_x_tb.v : four-state reset of the top from unknown state
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

    localparam real PERIOD     = 0.938;
    localparam      LOW_EDGES  = 6;
    localparam      AFTER      = 40;
    localparam      EDGE_E     = 1;
    localparam      EDGE_F     = EDGE_E + LOW_EDGES;
    localparam      LAST_EDGE  = EDGE_F + 3 + AFTER;

    // ------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------

    reg          gpu_clk = 1'b0;
    reg          gpu_rst_n = 1'b0;

    // Every valid is held low and every data bus unknown, so that no
    // control output can settle by way of the data.
    wire [3:0]   tex_req_ready;
    wire [3:0]   tex_rsp_valid;
    wire [135:0] tex_rsp_data [0:3];
    wire         l2_req_valid;
    wire [31:0]  l2_req_addr;
    wire [3:0]   l2_req_tag;
    wire         plist_ready;
    wire [21:0]  scan_out;

    tcu_top dut (
        .tex0_req_valid (1'b0),
        .tex0_req_ready (tex_req_ready[0]),
        .tex0_req_data  ({56{1'bx}}),
        .tex0_rsp_valid (tex_rsp_valid[0]),
        .tex0_rsp_data  (tex_rsp_data[0]),
        .tex1_req_valid (1'b0),
        .tex1_req_ready (tex_req_ready[1]),
        .tex1_req_data  ({56{1'bx}}),
        .tex1_rsp_valid (tex_rsp_valid[1]),
        .tex1_rsp_data  (tex_rsp_data[1]),
        .tex2_req_valid (1'b0),
        .tex2_req_ready (tex_req_ready[2]),
        .tex2_req_data  ({56{1'bx}}),
        .tex2_rsp_valid (tex_rsp_valid[2]),
        .tex2_rsp_data  (tex_rsp_data[2]),
        .tex3_req_valid (1'b0),
        .tex3_req_ready (tex_req_ready[3]),
        .tex3_req_data  ({56{1'bx}}),
        .tex3_rsp_valid (tex_rsp_valid[3]),
        .tex3_rsp_data  (tex_rsp_data[3]),
        .l2_req_valid   (l2_req_valid),
        .l2_req_ready   (1'b0),
        .l2_req_addr    (l2_req_addr),
        .l2_req_tag     (l2_req_tag),
        .l2_fill_valid  (1'b0),
        .l2_fill_tag    (4'bxxxx),
        .l2_fill_beat   (1'bx),
        .l2_fill_data   ({256{1'bx}}),
        .l2_idle        (1'b1),
        .plist_valid    (1'b0),
        .plist_ready    (plist_ready),
        .plist_data     ({256{1'bx}}),
        .gpu_clk        (gpu_clk),
        .gpu_rst_n      (gpu_rst_n),
        .tile_done      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (22'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------
    // Watched signals
    // ------------------------------------------------------------------

    // Control outputs of the top, then the usable park credit of each bank
    wire [9:0] control = {plist_ready, l2_req_valid, tex_rsp_valid, tex_req_ready};
    wire [4:0] closed  = {plist_ready, tex_req_ready};
    wire [3:0] credit  = {dut.g_bank[3].u_arbiter.u_port_grant.credit_ok, dut.g_bank[2].u_arbiter.u_port_grant.credit_ok,
                          dut.g_bank[1].u_arbiter.u_port_grant.credit_ok, dut.g_bank[0].u_arbiter.u_port_grant.credit_ok};

    // ------------------------------------------------------------------
    // Reset and checks
    // ------------------------------------------------------------------

    // gpu_rst_n is low from time zero, so edge 1 is edge e of the
    // specification, and it rises before edge f. Every sample is taken
    // half a period after its edge.
    integer edge_count;
    integer not_low;
    integer unknown;
    integer rise_edge;
    integer bit_index;

    initial begin
        not_low   = 0;
        unknown   = 0;
        rise_edge = -1;
        for (edge_count = 1; edge_count <= LAST_EDGE; edge_count = edge_count + 1) begin
            #(PERIOD / 2) gpu_clk = 1'b1;
            #(PERIOD / 2) gpu_clk = 1'b0;
            if (edge_count == EDGE_F - 1) begin
                gpu_rst_n = 1'b1;
            end

            if (edge_count >= EDGE_E && edge_count <= EDGE_F + 3) begin
                if (closed !== 5'd0 || credit !== 4'd0) begin
                    not_low = not_low + 1;
                    $display("RESET edge %0d (f%+0d): ready %b plist_ready %b credit %b not low",
                             edge_count, edge_count - EDGE_F, tex_req_ready, plist_ready, credit);
                end
            end

            if (edge_count >= EDGE_E + 4) begin
                for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
                    if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) begin
                        unknown = unknown + 1;
                        $display("RESET edge %0d (f%+0d): control bit %0d is %b",
                                 edge_count, edge_count - EDGE_F, bit_index, control[bit_index]);
                    end
                end
                if (^credit === 1'bx) begin
                    unknown = unknown + 1;
                    $display("RESET edge %0d (f%+0d): credit %b", edge_count, edge_count - EDGE_F, credit);
                end
            end

            if (rise_edge < 0 && edge_count > EDGE_F && closed !== 5'd0 && ^closed !== 1'bx) begin
                rise_edge = edge_count;
            end
        end

        $display("RESET samples %0d edges, e %0d, f %0d", LAST_EDGE, EDGE_E, EDGE_F);
        $display("RESET not_low %0d unknown %0d rise_offset %0d", not_low, unknown,
                 rise_edge < 0 ? -1 : rise_edge - EDGE_F);
        $finish;
    end

endmodule
