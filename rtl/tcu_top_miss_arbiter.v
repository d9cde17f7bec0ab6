// ---------------------------------------------------------------------------
// tcu_top_miss_arbiter.v : miss arbiter and L2 request register
// ---------------------------------------------------------------------------

module tcu_top_miss_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         ports_open,

    input  wire [3:0]   miss_valid,
    input  wire [119:0] miss_line_addr,
    input  wire [7:0]   miss_fill_line,
    output wire [3:0]   miss_ack,

    input  wire         l2_idle,
    output wire         l2_req_valid,
    input  wire         l2_req_ready,
    output wire [31:0]  l2_req_addr,
    output wire [3:0]   l2_req_tag
);

    // ------------------------------------------------------------------
    // L2 idle after reset
    // ------------------------------------------------------------------

    // L2 is not reset with the cache, so it may still owe fills for misses
    // sent before the reset. No miss is taken until it reports idle.
    reg idle_q;
    reg idle_seen_q;

    always @(posedge clk) begin
        idle_q <= l2_idle;
        if (!ports_open) begin
            idle_seen_q <= 1'b0;
        end else if (idle_q) begin
            idle_seen_q <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Bank selection
    // ------------------------------------------------------------------

    reg        valid_q;
    reg [3:0]  ack_q;
    reg [3:0]  last_q;
    reg [31:0] addr_q;
    reg [3:0]  tag_q;

    // An offer is still visible in the cycle after it was taken.
    wire [3:0] eligible = miss_valid & ~ack_q & {4{idle_seen_q}};
    wire [3:0] pick;

    tcu_top_round_robin u_pick (
        .request (eligible),
        .last    (last_q),
        .grant   (pick)
    );

    wire       load = ~valid_q | l2_req_ready;
    wire [3:0] take = pick & {4{load}};

    wire [29:0] take_line_addr = (miss_line_addr[29:0]   & {30{pick[0]}})
                               | (miss_line_addr[59:30]  & {30{pick[1]}})
                               | (miss_line_addr[89:60]  & {30{pick[2]}})
                               | (miss_line_addr[119:90] & {30{pick[3]}});

    wire [1:0]  take_fill_line = (miss_fill_line[1:0] & {2{pick[0]}})
                               | (miss_fill_line[3:2] & {2{pick[1]}})
                               | (miss_fill_line[5:4] & {2{pick[2]}})
                               | (miss_fill_line[7:6] & {2{pick[3]}});

    wire [1:0]  take_bank = {pick[2] | pick[3], pick[1] | pick[3]};

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            ack_q   <= 4'd0;
            last_q  <= 4'b1000;
        end else begin
            if (load) begin
                valid_q <= |eligible;
            end
            ack_q <= take;
            if (|take) begin
                last_q <= take;
            end
        end
    end

    // ------------------------------------------------------------------
    // L2 request register
    // ------------------------------------------------------------------

    wire request_clk;

    tcu_clock_gate u_gate (
        .clk         (clk),
        .enable      (|take),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        addr_q <= {take_line_addr, take_bank};
        tag_q  <= {take_bank, take_fill_line};
    end

    assign miss_ack     = ack_q;
    assign l2_req_valid = valid_q;
    assign l2_req_addr  = addr_q;
    assign l2_req_tag   = tag_q;

endmodule
