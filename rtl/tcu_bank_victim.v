// ---------------------------------------------------------------------------
// tcu_bank_victim.v : fill victim way from valid, pin and LRU
// ---------------------------------------------------------------------------

module tcu_bank_victim (
    input  wire [3:0] valid,
    input  wire [3:0] pinned,
    input  wire [2:0] lru,
    output reg  [1:0] way,
    output wire       all_pinned
);

    wire       low_open;
    wire       high_open;
    wire       pick_high;
    wire [1:0] low_way;
    wire [1:0] high_way;

    assign all_pinned = &pinned;

    // tree walk with pinned ways excluded
    assign low_open = !(pinned[0] && pinned[1]);
    assign high_open = !(pinned[2] && pinned[3]);
    assign pick_high = high_open && (lru[0] || !low_open);
    assign low_way = (lru[1] ? !pinned[1] : pinned[0]) ? 2'd1 : 2'd0;
    assign high_way = (lru[2] ? !pinned[3] : pinned[2]) ? 2'd3 : 2'd2;

    // lowest invalid way first
    always @* begin
        if (!valid[0]) begin
            way = 2'd0;
        end else if (!valid[1]) begin
            way = 2'd1;
        end else if (!valid[2]) begin
            way = 2'd2;
        end else if (!valid[3]) begin
            way = 2'd3;
        end else if (pick_high) begin
            way = high_way;
        end else begin
            way = low_way;
        end
    end

endmodule
