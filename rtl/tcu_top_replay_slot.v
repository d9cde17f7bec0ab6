// ---------------------------------------------------------------------------
// tcu_top_replay_slot.v : replay slot of one port
// ---------------------------------------------------------------------------

module tcu_top_replay_slot #(
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  replay_valid,
    input  wire [7:0]  replay_port,
    input  wire [15:0] replay_entry,
    output wire [3:0]  take,
    input  wire        granted,
    output wire        full,
    output wire        full_next,
    output wire [3:0]  bank_next,
    output wire [3:0]  entry
);

    reg       full_q;
    reg [3:0] bank_q;
    reg [3:0] entry_q;
    reg [3:0] last_q;

    // ------------------------------------------------------------------
    // Offer selection
    // ------------------------------------------------------------------

    // A bank's offer is still visible in the cycle after it was taken. The
    // slot is full in that cycle and takes nothing, so the stale offer
    // needs no mask of its own.
    wire [3:0] offer;
    wire [3:0] pick;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_offer
            assign offer[b] = replay_valid[b] & (replay_port[2*b+1:2*b] == PORT);
        end
    endgenerate

    tcu_top_round_robin u_pick (
        .request (offer),
        .last    (last_q),
        .grant   (pick)
    );

    assign take = pick & {4{~full_q}};

    wire [3:0] take_entry = (replay_entry[3:0]   & {4{take[0]}})
                          | (replay_entry[7:4]   & {4{take[1]}})
                          | (replay_entry[11:8]  & {4{take[2]}})
                          | (replay_entry[15:12] & {4{take[3]}});

    // ------------------------------------------------------------------
    // Slot
    // ------------------------------------------------------------------

    assign full_next = full_q ? ~granted : (|take);
    assign bank_next = full_q ? bank_q : take;

    always @(posedge clk) begin
        if (!rst_n) begin
            full_q <= 1'b0;
            last_q <= 4'b1000;
        end else begin
            full_q <= full_next;
            if (|take) begin
                last_q <= take;
            end
        end
    end

    always @(posedge clk) begin
        if (!full_q) begin
            bank_q  <= take;
            entry_q <= take_entry;
        end
    end

    assign full  = full_q;
    assign entry = entry_q;

endmodule
