// ---------------------------------------------------------------------------
// tcu_bank_set_state.v : valid, pin and LRU flops of every set
// ---------------------------------------------------------------------------

module tcu_bank_set_state (
    input  wire        clk,
    input  wire        reset,

    input  wire [5:0]  set_index,
    output wire [3:0]  read_valid,
    output wire [3:0]  read_pinned,
    output wire [7:0]  read_slot,
    output wire [2:0]  read_lru,

    input  wire        write_enable,
    input  wire [3:0]  write_valid,
    input  wire [3:0]  write_pinned,
    input  wire [7:0]  write_slot,
    input  wire [2:0]  write_lru,

    input  wire        release_valid,
    input  wire [1:0]  release_slot,
    input  wire        invalidate
);

    wire [255:0] valid_all;
    wire [255:0] pinned_all;
    wire [511:0] slot_all;
    wire [191:0] lru_all;

    genvar set;
    generate
        for (set = 0; set < 64; set = set + 1) begin : g_set
            reg  [3:0] valid_q;
            reg  [3:0] pinned_q;
            reg  [7:0] slot_q;
            reg  [2:0] lru_q;
            wire       selected;
            wire [3:0] pinned_base;
            wire [7:0] slot_base;
            reg  [3:0] pinned_next;
            integer    way;

            assign selected = write_enable && (set_index == set);
            assign pinned_base = selected ? write_pinned : pinned_q;
            assign slot_base = selected ? write_slot : slot_q;

            // A pin set in the cycle of its own slot's release stays clear.
            always @* begin
                for (way = 0; way < 4; way = way + 1) begin
                    pinned_next[way] = pinned_base[way] && !invalidate && !(release_valid && slot_base[2*way +: 2] == release_slot);
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    valid_q <= 4'b0;
                    pinned_q <= 4'b0;
                    lru_q <= 3'b0;
                end else begin
                    pinned_q <= pinned_next;
                    if (invalidate) begin
                        valid_q <= 4'b0;
                    end else if (selected) begin
                        valid_q <= write_valid;
                    end
                    if (selected) begin
                        lru_q <= write_lru;
                    end
                end
            end

            always @(posedge clk) begin
                if (selected) begin
                    slot_q <= write_slot;
                end
            end

            assign valid_all[4*set +: 4] = valid_q;
            assign pinned_all[4*set +: 4] = pinned_q;
            assign slot_all[8*set +: 8] = slot_q;
            assign lru_all[3*set +: 3] = lru_q;
        end
    endgenerate

    // read in B1 beside the tag macros
    assign read_valid = valid_all[4*set_index +: 4];
    assign read_pinned = pinned_all[4*set_index +: 4];
    assign read_slot = slot_all[8*set_index +: 8];
    assign read_lru = lru_all[3*set_index +: 3];

endmodule
