// ---------------------------------------------------------------------------
// tcu_top_bank_arbiter.v : bank arbiter and grant register
// ---------------------------------------------------------------------------

`include "tcu_defs.vh"

module tcu_top_bank_arbiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         gpu_rst_n,
    input  wire         ports_open,
    input  wire         prefetch_enable,

    input  wire [3:0]   candidate_valid,
    input  wire [3:0]   candidate_replay,
    input  wire [119:0] candidate_line_addr,
    input  wire [63:0]  candidate_words,
    input  wire [31:0]  candidate_id,
    input  wire [15:0]  candidate_entry,
    output wire [3:0]   port_grant,

    input  wire         pf_valid,
    input  wire [29:0]  pf_line_addr,
    input  wire [2:0]   pf_tile,
    output wire         pf_grant,

    input  wire         fill_write_req,
    input  wire         fill_free,
    input  wire         credit_return,

    output wire         req_valid,
    output wire [1:0]   req_op,
    output wire [1:0]   req_port,
    output wire [7:0]   req_id,
    output wire [15:0]  req_words,
    output wire [29:0]  req_line_addr,
    output wire [3:0]   req_entry,
    output wire [2:0]   req_tile
);

    // ------------------------------------------------------------------
    // Priority
    // ------------------------------------------------------------------

    // The ports at the other end of the strip take their grants from a
    // copy of this decision placed at that end.
    wire fill_grant;
    wire ports_allowed;
    wire qualify_any;

    tcu_top_port_grant u_port_grant (
        .clk              (clk),
        .rst_n            (rst_n),
        .gpu_rst_n        (gpu_rst_n),
        .ports_open       (ports_open),
        .candidate_valid  (candidate_valid),
        .candidate_replay (candidate_replay),
        .fill_write_req   (fill_write_req),
        .credit_return    (credit_return),
        .port_grant       (port_grant),
        .fill_grant       (fill_grant),
        .ports_allowed    (ports_allowed),
        .qualify_any      (qualify_any)
    );

    assign pf_grant = pf_valid & fill_free & prefetch_enable & ports_allowed & ~qualify_any;

    wire [3:0] demand_grant = port_grant & ~candidate_replay;
    wire [3:0] replay_grant = port_grant & candidate_replay;

    // ------------------------------------------------------------------
    // Grant register
    // ------------------------------------------------------------------

    reg        req_valid_q;
    reg [1:0]  req_op_q;
    reg [1:0]  req_port_q;
    reg [7:0]  req_id_q;
    reg [15:0] req_words_q;
    reg [29:0] req_line_addr_q;
    reg [3:0]  req_entry_q;
    reg [2:0]  req_tile_q;

    wire [7:0]  grant_id = (candidate_id[7:0]   & {8{demand_grant[0]}})
                         | (candidate_id[15:8]  & {8{demand_grant[1]}})
                         | (candidate_id[23:16] & {8{demand_grant[2]}})
                         | (candidate_id[31:24] & {8{demand_grant[3]}});

    wire [15:0] grant_words = (candidate_words[15:0]  & {16{demand_grant[0]}})
                            | (candidate_words[31:16] & {16{demand_grant[1]}})
                            | (candidate_words[47:32] & {16{demand_grant[2]}})
                            | (candidate_words[63:48] & {16{demand_grant[3]}});

    wire [29:0] grant_line_addr = (candidate_line_addr[29:0]   & {30{demand_grant[0]}})
                                | (candidate_line_addr[59:30]  & {30{demand_grant[1]}})
                                | (candidate_line_addr[89:60]  & {30{demand_grant[2]}})
                                | (candidate_line_addr[119:90] & {30{demand_grant[3]}})
                                | (pf_line_addr                & {30{pf_grant}});

    wire [3:0]  grant_entry = (candidate_entry[3:0]   & {4{replay_grant[0]}})
                            | (candidate_entry[7:4]   & {4{replay_grant[1]}})
                            | (candidate_entry[11:8]  & {4{replay_grant[2]}})
                            | (candidate_entry[15:12] & {4{replay_grant[3]}});

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q <= 1'b0;
        end else begin
            req_valid_q <= fill_grant | pf_grant | (|port_grant);
        end
    end

    always @(posedge clk) begin
        req_op_q        <= ({2{fill_grant}} & `TCU_OP_FILL)
                         | ({2{pf_grant}} & `TCU_OP_PREFETCH)
                         | ({2{|replay_grant}} & `TCU_OP_REPLAY);
        req_port_q[0]   <= port_grant[1] | port_grant[3];
        req_port_q[1]   <= port_grant[2] | port_grant[3];
        req_id_q        <= grant_id;
        req_words_q     <= grant_words;
        req_line_addr_q <= grant_line_addr;
        req_entry_q     <= grant_entry;
        req_tile_q      <= pf_tile & {3{pf_grant}};
    end

    assign req_valid     = req_valid_q;
    assign req_op        = req_op_q;
    assign req_port      = req_port_q;
    assign req_id        = req_id_q;
    assign req_words     = req_words_q;
    assign req_line_addr = req_line_addr_q;
    assign req_entry     = req_entry_q;
    assign req_tile      = req_tile_q;

endmodule
