// ---------------------------------------------------------------------------
// tcu_top_candidate.v : bank request of one port
// ---------------------------------------------------------------------------

module tcu_top_candidate (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       replay_full_next,
    input  wire [3:0] replay_bank_next,
    input  wire [3:0] station_bank_next,
    output wire [3:0] bank
);

    // The port's one candidate is its replay slot when full, else its
    // station. It is registered from both next states so that the bank
    // arbiters start from a flop, which shortens the grant round trip.
    reg [3:0] bank_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_q <= 4'd0;
        end else begin
            bank_q <= replay_full_next ? replay_bank_next : station_bank_next;
        end
    end

    assign bank = bank_q;

endmodule
