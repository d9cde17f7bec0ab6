// ---------------------------------------------------------------------------
// tcu_top_tiles.v : tile progress and release broadcast
// ---------------------------------------------------------------------------

module tcu_top_tiles (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       ports_open,
    input  wire       tile_done,
    output wire [2:0] oldest_tile,
    output wire       release_valid,
    output wire [1:0] release_slot
);

    reg       done_q;
    reg [2:0] oldest_q;
    reg       release_valid_q;
    reg [1:0] release_slot_q;

    // A pulse is dropped while any level is in reset, because the prefetch
    // partition counts the changes of the oldest tile.
    always @(posedge clk) begin
        done_q <= tile_done & ports_open;
    end

    // ------------------------------------------------------------------
    // Broadcast register
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            oldest_q        <= 3'd0;
            release_valid_q <= 1'b0;
            release_slot_q  <= 2'd0;
        end else begin
            release_valid_q <= done_q;
            release_slot_q  <= oldest_q[1:0];
            if (done_q) begin
                oldest_q <= oldest_q + 3'd1;
            end
        end
    end

    assign oldest_tile   = oldest_q;
    assign release_valid = release_valid_q;
    assign release_slot  = release_slot_q;

endmodule
