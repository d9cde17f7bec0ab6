// ---------------------------------------------------------------------------
// tcu_top_round_robin.v : four-way round-robin grant
// ---------------------------------------------------------------------------

module tcu_top_round_robin (
    input  wire [3:0] request,
    input  wire [3:0] last,
    output wire [3:0] grant
);

    // The priority of each rival is decoded from the registered one-hot
    // pointer alone, so it settles in parallel with the requests.
    genvar i;
    genvar j;
    genvar l;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_grant
            wire [3:0] ahead;

            for (j = 0; j < 4; j = j + 1) begin : g_rival
                wire [3:0] when_last;

                for (l = 0; l < 4; l = l + 1) begin : g_last
                    assign when_last[l] = ((j - l + 3) % 4) < ((i - l + 3) % 4);
                end

                assign ahead[j] = request[j] & (|(last & when_last));
            end

            assign grant[i] = request[i] & ~(|ahead);
        end
    endgenerate

endmodule
