// ---------------------------------------------------------------------------
// tcu_top_invalidate.v : invalidate sequencer
// ---------------------------------------------------------------------------

module tcu_top_invalidate (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       accept,
    input  wire       top_empty,
    input  wire [3:0] bank_idle,
    output wire       waiting,
    output wire       invalidate
);

    reg       waiting_q;
    reg [1:0] quiet_q;
    reg       invalidate_q;

    // The bank's idle flag is a register that lags its pipeline, so the
    // pulse waits for four quiet cycles in a row.
    wire quiet = top_empty & (&bank_idle);
    wire fire  = waiting_q & quiet & (quiet_q == 2'd3);

    always @(posedge clk) begin
        if (!rst_n) begin
            waiting_q    <= 1'b0;
            quiet_q      <= 2'd0;
            invalidate_q <= 1'b0;
        end else begin
            invalidate_q <= fire;
            if (accept) begin
                waiting_q <= 1'b1;
            end else if (fire) begin
                waiting_q <= 1'b0;
            end
            if (waiting_q & quiet) begin
                quiet_q <= quiet_q + 2'd1;
            end else begin
                quiet_q <= 2'd0;
            end
        end
    end

    assign waiting    = waiting_q;
    assign invalidate = invalidate_q;

endmodule
