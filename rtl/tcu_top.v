// ---------------------------------------------------------------------------
// tcu_top.v : texture cache top level
// ---------------------------------------------------------------------------

module tcu_top (
    input  wire         tex0_req_valid,
    output wire         tex0_req_ready,
    input  wire [55:0]  tex0_req_data,
    output wire         tex0_rsp_valid,
    output wire [135:0] tex0_rsp_data,

    input  wire         tex1_req_valid,
    output wire         tex1_req_ready,
    input  wire [55:0]  tex1_req_data,
    output wire         tex1_rsp_valid,
    output wire [135:0] tex1_rsp_data,

    input  wire         tex2_req_valid,
    output wire         tex2_req_ready,
    input  wire [55:0]  tex2_req_data,
    output wire         tex2_rsp_valid,
    output wire [135:0] tex2_rsp_data,

    input  wire         tex3_req_valid,
    output wire         tex3_req_ready,
    input  wire [55:0]  tex3_req_data,
    output wire         tex3_rsp_valid,
    output wire [135:0] tex3_rsp_data,

    output wire         l2_req_valid,
    input  wire         l2_req_ready,
    output wire [31:0]  l2_req_addr,
    output wire [3:0]   l2_req_tag,
    input  wire         l2_fill_valid,
    input  wire [3:0]   l2_fill_tag,
    input  wire         l2_fill_beat,
    input  wire [255:0] l2_fill_data,
    input  wire         l2_idle,

    input  wire         plist_valid,
    output wire         plist_ready,
    input  wire [255:0] plist_data,

    input  wire         gpu_clk,
    input  wire         gpu_rst_n,
    input  wire         tile_done,
    input  wire         scan_en,
    input  wire [21:0]  scan_in,
    output wire [21:0]  scan_out
);

    // ------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------

    wire       top_rst_n;
    wire [3:0] bank_rst_n;
    wire       prefetch_rst_n;
    wire       ports_open;

    tcu_top_reset u_reset (
        .clk            (gpu_clk),
        .gpu_rst_n      (gpu_rst_n),
        .top_rst_n      (top_rst_n),
        .bank_rst_n     (bank_rst_n),
        .prefetch_rst_n (prefetch_rst_n),
        .ports_open     (ports_open)
    );

    // ------------------------------------------------------------------
    // Bank and prefetch partition nets
    // ------------------------------------------------------------------

    wire [3:0]    bank_req_valid;
    wire [7:0]    bank_req_op;
    wire [7:0]    bank_req_port;
    wire [31:0]   bank_req_id;
    wire [63:0]   bank_req_words;
    wire [119:0]  bank_req_line_addr;
    wire [15:0]   bank_req_entry;
    wire [11:0]   bank_req_tile;

    wire [3:0]    bank_rsp_valid;
    wire [7:0]    bank_rsp_port;
    wire [31:0]   bank_rsp_id;
    wire [511:0]  bank_rsp_texels;

    wire [3:0]    bank_replay_valid;
    wire [7:0]    bank_replay_port;
    wire [15:0]   bank_replay_entry;
    wire [3:0]    bank_replay_ack;

    wire [3:0]    bank_miss_valid;
    wire [119:0]  bank_miss_line_addr;
    wire [7:0]    bank_miss_fill_line;
    wire [3:0]    bank_miss_ack;

    wire [3:0]    bank_fill_valid;
    wire [7:0]    bank_fill_line;
    wire [3:0]    bank_fill_beat;
    wire [1023:0] bank_fill_data;
    wire [3:0]    bank_fill_write_req;
    wire [3:0]    bank_fill_free;

    wire [3:0]    bank_credit_return;
    wire [3:0]    bank_pf_done;
    wire [3:0]    bank_pf_retry;
    wire [3:0]    bank_idle;

    wire [3:0]    pf_issue;
    wire [119:0]  pf_line_addr;
    wire [11:0]   pf_tile;
    wire [3:0]    pf_done;
    wire [3:0]    pf_retry;

    wire          pl_valid;
    wire          pl_ready;
    wire [255:0]  pl_data;
    wire [1:0]    tiles_ahead;

    wire [2:0]    oldest_tile;
    wire          release_valid;
    wire [1:0]    release_slot;
    wire          invalidate;
    wire          invalidate_accept;
    wire          invalidate_waiting;

    // ------------------------------------------------------------------
    // Shader ports
    // ------------------------------------------------------------------

    wire [3:0]   port_req_valid = {tex3_req_valid, tex2_req_valid, tex1_req_valid, tex0_req_valid};
    wire [223:0] port_req_data  = {tex3_req_data, tex2_req_data, tex1_req_data, tex0_req_data};
    wire [3:0]   port_req_ready;
    wire [3:0]   port_rsp_valid;
    wire [543:0] port_rsp_data;

    assign tex0_req_ready = port_req_ready[0];
    assign tex1_req_ready = port_req_ready[1];
    assign tex2_req_ready = port_req_ready[2];
    assign tex3_req_ready = port_req_ready[3];

    assign tex0_rsp_valid = port_rsp_valid[0];
    assign tex1_rsp_valid = port_rsp_valid[1];
    assign tex2_rsp_valid = port_rsp_valid[2];
    assign tex3_rsp_valid = port_rsp_valid[3];

    assign tex0_rsp_data = port_rsp_data[135:0];
    assign tex1_rsp_data = port_rsp_data[271:136];
    assign tex2_rsp_data = port_rsp_data[407:272];
    assign tex3_rsp_data = port_rsp_data[543:408];

    // ------------------------------------------------------------------
    // Skid buffers, stations and replay slots
    // ------------------------------------------------------------------

    // Candidate fields are packed per port, bank one-hots at [4p+3:4p].
    wire         port_hold = invalidate_accept | invalidate_waiting;
    wire [3:0]   skid_empty;
    wire [3:0]   station_valid;
    wire [119:0] station_line_addr;
    wire [63:0]  station_words;
    wire [31:0]  station_id;
    wire [3:0]   replay_full;
    wire [15:0]  replay_entry;
    wire [15:0]  replay_take;
    wire [15:0]  candidate_bank;
    wire [15:0]  bank_port_grant;
    wire [15:0]  copy_port_grant;
    wire [3:0]   port_granted;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            wire        head_valid;
            wire [55:0] head_data;
            wire        head_take;
            wire [3:0]  station_bank_next;
            wire        replay_full_next;
            wire [3:0]  replay_bank_next;

            tcu_top_port_skid u_skid (
                .clk        (gpu_clk),
                .rst_n      (top_rst_n),
                .gpu_rst_n  (gpu_rst_n),
                .scan_en    (scan_en),
                .ports_open (ports_open),
                .hold       (port_hold),
                .req_valid  (port_req_valid[p]),
                .req_ready  (port_req_ready[p]),
                .req_data   (port_req_data[56*p+55:56*p]),
                .head_valid (head_valid),
                .head_data  (head_data),
                .head_take  (head_take)
            );

            assign skid_empty[p] = ~head_valid;

            tcu_top_station u_station (
                .clk        (gpu_clk),
                .rst_n      (top_rst_n),
                .head_valid (head_valid),
                .head_data  (head_data),
                .head_take  (head_take),
                .granted    (port_granted[p] & ~replay_full[p]),
                .valid      (station_valid[p]),
                .bank_next  (station_bank_next),
                .line_addr  (station_line_addr[30*p+29:30*p]),
                .words      (station_words[16*p+15:16*p]),
                .id         (station_id[8*p+7:8*p])
            );

            tcu_top_replay_slot #(
                .PORT (p)
            ) u_replay (
                .clk          (gpu_clk),
                .rst_n        (top_rst_n),
                .replay_valid (bank_replay_valid),
                .replay_port  (bank_replay_port),
                .replay_entry (bank_replay_entry),
                .take         (replay_take[4*p+3:4*p]),
                .granted      (port_granted[p] & replay_full[p]),
                .full         (replay_full[p]),
                .full_next    (replay_full_next),
                .bank_next    (replay_bank_next),
                .entry        (replay_entry[4*p+3:4*p])
            );

            // A port presents exactly one candidate, so it is granted at
            // most once per cycle.
            tcu_top_candidate u_candidate (
                .clk               (gpu_clk),
                .rst_n             (top_rst_n),
                .replay_full_next  (replay_full_next),
                .replay_bank_next  (replay_bank_next),
                .station_bank_next (station_bank_next),
                .bank              (candidate_bank[4*p+3:4*p])
            );

            // A bank at the port's own end grants from its arbiter, a bank
            // at the other end from the arbiter's copy at the port's end.
            // Ports 0 and 1 and banks 0 and 2 are at the west end.
            wire [15:0] grant_source = (p < 2) ? {copy_port_grant[15:12], bank_port_grant[11:8], copy_port_grant[7:4], bank_port_grant[3:0]}
                                               : {bank_port_grant[15:12], copy_port_grant[11:8], bank_port_grant[7:4], copy_port_grant[3:0]};

            assign port_granted[p] = grant_source[p] | grant_source[4+p] | grant_source[8+p] | grant_source[12+p];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Replay acknowledge
    // ------------------------------------------------------------------

    // An offer names one port, so at most one slot takes it. Each end
    // registers the takes of its own ports, because an offer of a bank at
    // the other end and its acknowledge would otherwise cross the strip
    // twice in one cycle (run 024).
    reg [3:0] replay_ack_west_q;
    reg [3:0] replay_ack_east_q;

    always @(posedge gpu_clk) begin
        if (!top_rst_n) begin
            replay_ack_west_q <= 4'd0;
            replay_ack_east_q <= 4'd0;
        end else begin
            replay_ack_west_q <= replay_take[3:0] | replay_take[7:4];
            replay_ack_east_q <= replay_take[11:8] | replay_take[15:12];
        end
    end

    assign bank_replay_ack = replay_ack_west_q | replay_ack_east_q;

    // ------------------------------------------------------------------
    // Bank arbiters and prefetch slots
    // ------------------------------------------------------------------

    wire [3:0] grant_empty;

    // Each arbiter and its copy agree from the first edge at which both
    // resets are seen low, once the reset pin has been low for four cycles
    // (any register may power up at any value). The flag feeds assertions
    // alone and leaves synthesis with them.
    reg [2:0] copy_reset_cycles = 3'd0;
    reg       copy_check_q      = 1'b0;

    always @(posedge gpu_clk) begin
        if (!gpu_rst_n && !copy_reset_cycles[2]) begin
            copy_reset_cycles <= copy_reset_cycles + 3'd1;
        end
        if (copy_reset_cycles[2] && !gpu_rst_n && !top_rst_n) begin
            copy_check_q <= 1'b1;
        end
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire        slot_valid;
            wire [29:0] slot_line_addr;
            wire [2:0]  slot_tile;
            wire        slot_granted;

            tcu_top_prefetch_slot u_prefetch_slot (
                .clk             (gpu_clk),
                .rst_n           (top_rst_n),
                .scan_en         (scan_en),
                .check_enable    (ports_open),
                .issue           (pf_issue[b]),
                .issue_line_addr (pf_line_addr[30*b+29:30*b]),
                .issue_tile      (pf_tile[3*b+2:3*b]),
                .granted         (slot_granted),
                .oldest_tile     (oldest_tile),
                .valid           (slot_valid),
                .line_addr       (slot_line_addr),
                .tile            (slot_tile),
                .bank_done       (bank_pf_done[b]),
                .bank_retry      (bank_pf_retry[b]),
                .pf_done         (pf_done[b]),
                .pf_retry        (pf_retry[b])
            );

            tcu_top_bank_arbiter u_arbiter (
                .clk                 (gpu_clk),
                .rst_n               (top_rst_n),
                .gpu_rst_n           (gpu_rst_n),
                .ports_open          (ports_open),
                .prefetch_enable     (~invalidate_waiting),
                .candidate_valid     ({candidate_bank[12+b], candidate_bank[8+b], candidate_bank[4+b], candidate_bank[b]}),
                .candidate_replay    (replay_full),
                .candidate_line_addr (station_line_addr),
                .candidate_words     (station_words),
                .candidate_id        (station_id),
                .candidate_entry     (replay_entry),
                .port_grant          (bank_port_grant[4*b+3:4*b]),
                .pf_valid            (slot_valid),
                .pf_line_addr        (slot_line_addr),
                .pf_tile             (slot_tile),
                .pf_grant            (slot_granted),
                .fill_write_req      (bank_fill_write_req[b]),
                .fill_free           (bank_fill_free[b]),
                .credit_return       (bank_credit_return[b]),
                .req_valid           (bank_req_valid[b]),
                .req_op              (bank_req_op[2*b+1:2*b]),
                .req_port            (bank_req_port[2*b+1:2*b]),
                .req_id              (bank_req_id[8*b+7:8*b]),
                .req_words           (bank_req_words[16*b+15:16*b]),
                .req_line_addr       (bank_req_line_addr[30*b+29:30*b]),
                .req_entry           (bank_req_entry[4*b+3:4*b]),
                .req_tile            (bank_req_tile[3*b+2:3*b])
            );

            // The grant round trip of a port at the other end crossed the
            // strip twice in one cycle and missed setup by about 260 ps
            // (runs 019 and 022). A copy of the grant decision at that end
            // sees the same inputs and holds the same state, so those
            // ports' stations take their grants without a second crossing.
            tcu_top_port_grant u_grant_copy (
                .clk              (gpu_clk),
                .rst_n            (top_rst_n),
                .gpu_rst_n        (gpu_rst_n),
                .ports_open       (ports_open),
                .candidate_valid  ({candidate_bank[12+b], candidate_bank[8+b], candidate_bank[4+b], candidate_bank[b]}),
                .candidate_replay (replay_full),
                .fill_write_req   (bank_fill_write_req[b]),
                .credit_return    (bank_credit_return[b]),
                .port_grant       (copy_port_grant[4*b+3:4*b]),
                .fill_grant       (),
                .ports_allowed    (),
                .qualify_any      ()
            );

            always @(posedge gpu_clk) begin
                if (copy_check_q) begin
                    assert (copy_port_grant[4*b+3:4*b] == bank_port_grant[4*b+3:4*b]);
                end
            end

            assign grant_empty[b] = ~bank_req_valid[b];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Return path
    // ------------------------------------------------------------------

    tcu_top_return_xbar u_return (
        .clk             (gpu_clk),
        .rst_n           (top_rst_n),
        .scan_en         (scan_en),
        .bank_rsp_valid  (bank_rsp_valid),
        .bank_rsp_port   (bank_rsp_port),
        .bank_rsp_id     (bank_rsp_id),
        .bank_rsp_texels (bank_rsp_texels),
        .port_rsp_valid  (port_rsp_valid),
        .port_rsp_data   (port_rsp_data)
    );

    // ------------------------------------------------------------------
    // Misses and fills
    // ------------------------------------------------------------------

    tcu_top_miss_arbiter u_miss (
        .clk            (gpu_clk),
        .rst_n          (top_rst_n),
        .scan_en        (scan_en),
        .ports_open     (ports_open),
        .miss_valid     (bank_miss_valid),
        .miss_line_addr (bank_miss_line_addr),
        .miss_fill_line (bank_miss_fill_line),
        .miss_ack       (bank_miss_ack),
        .l2_idle        (l2_idle),
        .l2_req_valid   (l2_req_valid),
        .l2_req_ready   (l2_req_ready),
        .l2_req_addr    (l2_req_addr),
        .l2_req_tag     (l2_req_tag)
    );

    tcu_top_fill_dist u_fill (
        .clk           (gpu_clk),
        .rst_n         (top_rst_n),
        .scan_en       (scan_en),
        .ports_open    (ports_open),
        .l2_fill_valid (l2_fill_valid),
        .l2_fill_tag   (l2_fill_tag),
        .l2_fill_beat  (l2_fill_beat),
        .l2_fill_data  (l2_fill_data),
        .fill_valid    (bank_fill_valid),
        .fill_line     (bank_fill_line),
        .fill_beat     (bank_fill_beat),
        .fill_data     (bank_fill_data)
    );

    // ------------------------------------------------------------------
    // Parameter list, configuration and invalidate
    // ------------------------------------------------------------------

    tcu_top_plist_decoder u_plist (
        .clk               (gpu_clk),
        .rst_n             (top_rst_n),
        .gpu_rst_n         (gpu_rst_n),
        .scan_en           (scan_en),
        .ports_open        (ports_open),
        .hold              (invalidate_waiting),
        .plist_valid       (plist_valid),
        .plist_ready       (plist_ready),
        .plist_data        (plist_data),
        .pl_valid          (pl_valid),
        .pl_ready          (pl_ready),
        .pl_data           (pl_data),
        .tiles_ahead       (tiles_ahead),
        .invalidate_accept (invalidate_accept)
    );

    wire top_empty = (&skid_empty) & ~(|station_valid) & ~(|replay_full) & (&grant_empty);

    tcu_top_invalidate u_invalidate (
        .clk        (gpu_clk),
        .rst_n      (top_rst_n),
        .accept     (invalidate_accept),
        .top_empty  (top_empty),
        .bank_idle  (bank_idle),
        .waiting    (invalidate_waiting),
        .invalidate (invalidate)
    );

    // ------------------------------------------------------------------
    // Tile progress
    // ------------------------------------------------------------------

    tcu_top_tiles u_tiles (
        .clk           (gpu_clk),
        .rst_n         (top_rst_n),
        .ports_open    (ports_open),
        .tile_done     (tile_done),
        .oldest_tile   (oldest_tile),
        .release_valid (release_valid),
        .release_slot  (release_slot)
    );

    // ------------------------------------------------------------------
    // Scan input stage
    // ------------------------------------------------------------------

    // Each partition chain's scan input is registered once beside its west
    // pin, so that the crossing to the partition has a cycle of its own in
    // either mode. It lengthens each partition chain by one flop.
    reg [17:0] scan_in_stage_q;

    always @(posedge gpu_clk) begin
        scan_in_stage_q <= scan_in[17:0];
    end

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    tcu_bank u_bank0 (
        .clk            (gpu_clk),
        .rst_n          (bank_rst_n[0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in_stage_q[3:0]),
        .scan_out       (scan_out[3:0]),
        .req_valid      (bank_req_valid[0]),
        .req_op         (bank_req_op[1:0]),
        .req_port       (bank_req_port[1:0]),
        .req_id         (bank_req_id[7:0]),
        .req_words      (bank_req_words[15:0]),
        .req_line_addr  (bank_req_line_addr[29:0]),
        .req_entry      (bank_req_entry[3:0]),
        .req_tile       (bank_req_tile[2:0]),
        .rsp_valid      (bank_rsp_valid[0]),
        .rsp_port       (bank_rsp_port[1:0]),
        .rsp_id         (bank_rsp_id[7:0]),
        .rsp_texels     (bank_rsp_texels[127:0]),
        .replay_valid   (bank_replay_valid[0]),
        .replay_port    (bank_replay_port[1:0]),
        .replay_entry   (bank_replay_entry[3:0]),
        .replay_ack     (bank_replay_ack[0]),
        .miss_valid     (bank_miss_valid[0]),
        .miss_line_addr (bank_miss_line_addr[29:0]),
        .miss_fill_line (bank_miss_fill_line[1:0]),
        .miss_ack       (bank_miss_ack[0]),
        .fill_valid     (bank_fill_valid[0]),
        .fill_line      (bank_fill_line[1:0]),
        .fill_beat      (bank_fill_beat[0]),
        .fill_data      (bank_fill_data[255:0]),
        .fill_write_req (bank_fill_write_req[0]),
        .fill_free      (bank_fill_free[0]),
        .credit_return  (bank_credit_return[0]),
        .pf_done        (bank_pf_done[0]),
        .pf_retry       (bank_pf_retry[0]),
        .idle           (bank_idle[0]),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .oldest_tile    (oldest_tile),
        .invalidate     (invalidate)
    );

    tcu_bank u_bank1 (
        .clk            (gpu_clk),
        .rst_n          (bank_rst_n[1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in_stage_q[7:4]),
        .scan_out       (scan_out[7:4]),
        .req_valid      (bank_req_valid[1]),
        .req_op         (bank_req_op[3:2]),
        .req_port       (bank_req_port[3:2]),
        .req_id         (bank_req_id[15:8]),
        .req_words      (bank_req_words[31:16]),
        .req_line_addr  (bank_req_line_addr[59:30]),
        .req_entry      (bank_req_entry[7:4]),
        .req_tile       (bank_req_tile[5:3]),
        .rsp_valid      (bank_rsp_valid[1]),
        .rsp_port       (bank_rsp_port[3:2]),
        .rsp_id         (bank_rsp_id[15:8]),
        .rsp_texels     (bank_rsp_texels[255:128]),
        .replay_valid   (bank_replay_valid[1]),
        .replay_port    (bank_replay_port[3:2]),
        .replay_entry   (bank_replay_entry[7:4]),
        .replay_ack     (bank_replay_ack[1]),
        .miss_valid     (bank_miss_valid[1]),
        .miss_line_addr (bank_miss_line_addr[59:30]),
        .miss_fill_line (bank_miss_fill_line[3:2]),
        .miss_ack       (bank_miss_ack[1]),
        .fill_valid     (bank_fill_valid[1]),
        .fill_line      (bank_fill_line[3:2]),
        .fill_beat      (bank_fill_beat[1]),
        .fill_data      (bank_fill_data[511:256]),
        .fill_write_req (bank_fill_write_req[1]),
        .fill_free      (bank_fill_free[1]),
        .credit_return  (bank_credit_return[1]),
        .pf_done        (bank_pf_done[1]),
        .pf_retry       (bank_pf_retry[1]),
        .idle           (bank_idle[1]),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .oldest_tile    (oldest_tile),
        .invalidate     (invalidate)
    );

    tcu_bank u_bank2 (
        .clk            (gpu_clk),
        .rst_n          (bank_rst_n[2]),
        .scan_en        (scan_en),
        .scan_in        (scan_in_stage_q[11:8]),
        .scan_out       (scan_out[11:8]),
        .req_valid      (bank_req_valid[2]),
        .req_op         (bank_req_op[5:4]),
        .req_port       (bank_req_port[5:4]),
        .req_id         (bank_req_id[23:16]),
        .req_words      (bank_req_words[47:32]),
        .req_line_addr  (bank_req_line_addr[89:60]),
        .req_entry      (bank_req_entry[11:8]),
        .req_tile       (bank_req_tile[8:6]),
        .rsp_valid      (bank_rsp_valid[2]),
        .rsp_port       (bank_rsp_port[5:4]),
        .rsp_id         (bank_rsp_id[23:16]),
        .rsp_texels     (bank_rsp_texels[383:256]),
        .replay_valid   (bank_replay_valid[2]),
        .replay_port    (bank_replay_port[5:4]),
        .replay_entry   (bank_replay_entry[11:8]),
        .replay_ack     (bank_replay_ack[2]),
        .miss_valid     (bank_miss_valid[2]),
        .miss_line_addr (bank_miss_line_addr[89:60]),
        .miss_fill_line (bank_miss_fill_line[5:4]),
        .miss_ack       (bank_miss_ack[2]),
        .fill_valid     (bank_fill_valid[2]),
        .fill_line      (bank_fill_line[5:4]),
        .fill_beat      (bank_fill_beat[2]),
        .fill_data      (bank_fill_data[767:512]),
        .fill_write_req (bank_fill_write_req[2]),
        .fill_free      (bank_fill_free[2]),
        .credit_return  (bank_credit_return[2]),
        .pf_done        (bank_pf_done[2]),
        .pf_retry       (bank_pf_retry[2]),
        .idle           (bank_idle[2]),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .oldest_tile    (oldest_tile),
        .invalidate     (invalidate)
    );

    tcu_bank u_bank3 (
        .clk            (gpu_clk),
        .rst_n          (bank_rst_n[3]),
        .scan_en        (scan_en),
        .scan_in        (scan_in_stage_q[15:12]),
        .scan_out       (scan_out[15:12]),
        .req_valid      (bank_req_valid[3]),
        .req_op         (bank_req_op[7:6]),
        .req_port       (bank_req_port[7:6]),
        .req_id         (bank_req_id[31:24]),
        .req_words      (bank_req_words[63:48]),
        .req_line_addr  (bank_req_line_addr[119:90]),
        .req_entry      (bank_req_entry[15:12]),
        .req_tile       (bank_req_tile[11:9]),
        .rsp_valid      (bank_rsp_valid[3]),
        .rsp_port       (bank_rsp_port[7:6]),
        .rsp_id         (bank_rsp_id[31:24]),
        .rsp_texels     (bank_rsp_texels[511:384]),
        .replay_valid   (bank_replay_valid[3]),
        .replay_port    (bank_replay_port[7:6]),
        .replay_entry   (bank_replay_entry[15:12]),
        .replay_ack     (bank_replay_ack[3]),
        .miss_valid     (bank_miss_valid[3]),
        .miss_line_addr (bank_miss_line_addr[119:90]),
        .miss_fill_line (bank_miss_fill_line[7:6]),
        .miss_ack       (bank_miss_ack[3]),
        .fill_valid     (bank_fill_valid[3]),
        .fill_line      (bank_fill_line[7:6]),
        .fill_beat      (bank_fill_beat[3]),
        .fill_data      (bank_fill_data[1023:768]),
        .fill_write_req (bank_fill_write_req[3]),
        .fill_free      (bank_fill_free[3]),
        .credit_return  (bank_credit_return[3]),
        .pf_done        (bank_pf_done[3]),
        .pf_retry       (bank_pf_retry[3]),
        .idle           (bank_idle[3]),
        .release_valid  (release_valid),
        .release_slot   (release_slot),
        .oldest_tile    (oldest_tile),
        .invalidate     (invalidate)
    );

    // ------------------------------------------------------------------
    // Prefetch partition
    // ------------------------------------------------------------------

    tcu_prefetch u_prefetch (
        .clk          (gpu_clk),
        .rst_n        (prefetch_rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in_stage_q[17:16]),
        .scan_out     (scan_out[17:16]),
        .pl_valid     (pl_valid),
        .pl_data      (pl_data),
        .pl_ready     (pl_ready),
        .tiles_ahead  (tiles_ahead),
        .oldest_tile  (oldest_tile),
        .hold         (invalidate_waiting),
        .pf_issue     (pf_issue),
        .pf_line_addr (pf_line_addr),
        .pf_tile      (pf_tile),
        .pf_done      (pf_done),
        .pf_retry     (pf_retry)
    );

    // The top's own chains are stitched after synthesis.
    assign scan_out[21:18] = 4'd0;

endmodule
