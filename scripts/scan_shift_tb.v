// ---------------------------------------------------------------------------
// scan_shift_tb.v : shift test of every scan chain of a netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS  = `SCAN_CHAINS;
    localparam SEARCH  = 2048;
    localparam PATTERN = 256;
    localparam MARK    = SEARCH;
    localparam CYCLES  = MARK + SEARCH + PATTERN;

    reg               clock = 1'b0;
    reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    reg  [CHAINS-1:0] stimulus [0:CYCLES-1];
    reg  [CHAINS-1:0] response [0:CYCLES-1];

    // Functional inputs are left open. With scan_en high every flop takes
    // SI, so they reach no chain.
    `SCAN_DUT dut (
        .`SCAN_CLOCK (clock),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------

    // Zeros flush every chain of up to SEARCH flops, a single one marks the
    // length, and alternating and pseudo-random bits follow. Each chain has
    // its own seed, so that a scan_out fed by the wrong chain is seen.
    integer     index;
    integer     lane;
    reg  [15:0] lfsr;

    initial begin
        for (lane = 0; lane < CHAINS; lane = lane + 1) begin
            lfsr = 16'hace1 ^ (lane * 16'h0107);
            for (index = 0; index < CYCLES; index = index + 1) begin
                if (index == MARK) begin
                    stimulus[index][lane] = 1'b1;
                end else if (index > MARK + 15 && index < MARK + 80) begin
                    stimulus[index][lane] = index[0];
                end else if (index >= MARK + 80 && index < MARK + PATTERN) begin
                    stimulus[index][lane] = lfsr[0];
                    lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
                end else begin
                    stimulus[index][lane] = 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    // Shift clock of 100 MHz. Each response is taken after the edge, so a
    // chain of L flops returns bit i of the pattern at cycle i + L - 1.
    // Its polarity is the level that the flushing zeros leave at scan_out:
    // every SDFHx1 drives SI of the next flop from QN, and the top's scan
    // input stage adds an inverter behind its QN, so the length alone does
    // not give it.
    integer chain;
    integer cycle;
    integer length;
    integer errors;
    integer unknown;
    integer first_error;
    reg     expected;
    reg     baseline;

    initial begin
        #1;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #4 clock = 1'b1;
            #5 clock = 1'b0;
            response[cycle] = scan_out;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            baseline = response[MARK - 1][chain];
            length = 0;
            for (cycle = MARK; cycle < CYCLES && length == 0; cycle = cycle + 1) begin
                if (response[cycle][chain] !== baseline) begin
                    length = cycle - MARK + 1;
                end
            end

            errors = 0;
            unknown = 0;
            first_error = -1;
            if (length > 0) begin
                for (cycle = length - 1; cycle < CYCLES; cycle = cycle + 1) begin
                    expected = stimulus[cycle - length + 1][chain] ^ baseline;
                    if (response[cycle][chain] !== 1'b0 && response[cycle][chain] !== 1'b1) begin
                        unknown = unknown + 1;
                    end
                    if (response[cycle][chain] !== expected) begin
                        errors = errors + 1;
                        if (first_error < 0) begin
                            first_error = cycle;
                        end
                    end
                end
            end else begin
                for (cycle = MARK; cycle < CYCLES; cycle = cycle + 1) begin
                    if (response[cycle][chain] !== 1'b0 && response[cycle][chain] !== 1'b1) begin
                        unknown = unknown + 1;
                    end
                end
            end
            $display("SCAN chain %0d length %0d errors %0d unknown %0d first_error %0d baseline %b",
                     chain, length, errors, unknown, first_error, baseline);
        end
        $display("SCAN done %0d chains %0d cycles", CHAINS, CYCLES);
        $finish;
    end

endmodule
