// ---------------------------------------------------------------------------
// tcu_bank.v : cache bank, tags, data and miss handling
// ---------------------------------------------------------------------------

`include "tcu_defs.vh"

module tcu_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out,

    input  wire         req_valid,
    input  wire [1:0]   req_op,
    input  wire [1:0]   req_port,
    input  wire [7:0]   req_id,
    input  wire [15:0]  req_words,
    input  wire [29:0]  req_line_addr,
    input  wire [3:0]   req_entry,
    input  wire [2:0]   req_tile,

    output reg          rsp_valid,
    output reg  [1:0]   rsp_port,
    output reg  [7:0]   rsp_id,
    output reg  [127:0] rsp_texels,

    output wire         replay_valid,
    output wire [1:0]   replay_port,
    output wire [3:0]   replay_entry,
    input  wire         replay_ack,

    output wire         miss_valid,
    output wire [29:0]  miss_line_addr,
    output wire [1:0]   miss_fill_line,
    input  wire         miss_ack,

    input  wire         fill_valid,
    input  wire [1:0]   fill_line,
    input  wire         fill_beat,
    input  wire [255:0] fill_data,
    output wire         fill_write_req,
    output wire         fill_free,

    output reg          credit_return,
    output reg          pf_done,
    output reg          pf_retry,
    output reg          idle,

    input  wire         release_valid,
    input  wire [1:0]   release_slot,
    input  wire [2:0]   oldest_tile,
    input  wire         invalidate
);

    localparam FILL_LINES = `TCU_FILL_LINES;
    localparam PARK_DEPTH = `TCU_PARK_DEPTH;

    // chains are stitched after synthesis
    assign scan_out = 4'b0;

    // -----------------------------------------------------------------------
    // Reset retiming
    // -----------------------------------------------------------------------

    reg  reset_n_q;
    wire reset;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
    end

    assign reset = !reset_n_q;

    // -----------------------------------------------------------------------
    // B0: bank input register, tag read
    // -----------------------------------------------------------------------

    reg         b0_valid;
    reg  [1:0]  b0_op;
    reg  [1:0]  b0_port;
    reg  [7:0]  b0_id;
    reg  [15:0] b0_words;
    reg  [29:0] b0_line_addr;
    reg  [3:0]  b0_entry;
    reg  [2:0]  b0_tile;

    always @(posedge clk) begin
        if (reset) begin
            b0_valid <= 1'b0;
        end else begin
            b0_valid <= req_valid;
        end
        b0_op <= req_op;
        b0_port <= req_port;
        b0_id <= req_id;
        b0_words <= req_words;
        b0_line_addr <= req_line_addr;
        b0_entry <= req_entry;
        b0_tile <= req_tile;
    end

    wire        entry_out;
    wire        entry_linked;
    wire [1:0]  entry_line;
    wire [1:0]  entry_port;
    wire [7:0]  entry_id;
    wire [15:0] entry_words;
    wire [29:0] entry_line_addr;
    wire [1:0]  claim_line;
    wire [29:0] claim_addr;
    reg  [1:0]  b0_lookup_port;
    reg  [7:0]  b0_lookup_id;
    reg  [15:0] b0_lookup_words;
    reg  [29:0] b0_addr;

    // A replay takes its fields from its entry, a fill write from its line.
    always @* begin
        b0_lookup_port = b0_port;
        b0_lookup_id = b0_id;
        b0_lookup_words = b0_words;
        b0_addr = b0_line_addr;
        if (b0_op == `TCU_OP_REPLAY) begin
            b0_lookup_port = entry_port;
            b0_lookup_id = entry_id;
            b0_lookup_words = entry_words;
            b0_addr = entry_line_addr;
        end else if (b0_op == `TCU_OP_FILL) begin
            b0_addr = claim_addr;
        end
    end

    // -----------------------------------------------------------------------
    // B1 register
    // -----------------------------------------------------------------------

    reg         b1_valid;
    reg  [1:0]  b1_op;
    reg  [1:0]  b1_port;
    reg  [7:0]  b1_id;
    reg  [15:0] b1_words;
    reg  [29:0] b1_line_addr;
    reg  [3:0]  b1_entry;
    reg  [2:0]  b1_tile;
    reg         b1_linked;
    reg  [1:0]  b1_link_line;
    reg  [1:0]  b1_fill_line;

    always @(posedge clk) begin
        if (reset) begin
            b1_valid <= 1'b0;
        end else begin
            b1_valid <= b0_valid;
        end
        b1_op <= b0_op;
        b1_port <= b0_lookup_port;
        b1_id <= b0_lookup_id;
        b1_words <= b0_lookup_words;
        b1_line_addr <= b0_addr;
        b1_entry <= b0_entry;
        b1_tile <= b0_tile;
        b1_linked <= b0_op == `TCU_OP_REPLAY && entry_linked;
        b1_link_line <= entry_line;
        b1_fill_line <= claim_line;
    end

    wire        b1_lookup;
    wire        b1_replay;
    wire        b1_prefetch;
    wire        b1_fill;
    wire [23:0] b1_tag;
    wire [5:0]  b1_set;

    assign b1_lookup = b1_valid && (b1_op == `TCU_OP_DEMAND || b1_op == `TCU_OP_REPLAY);
    assign b1_replay = b1_valid && b1_op == `TCU_OP_REPLAY;
    assign b1_prefetch = b1_valid && b1_op == `TCU_OP_PREFETCH;
    assign b1_fill = b1_valid && b1_op == `TCU_OP_FILL;
    assign b1_tag = b1_line_addr[29:6];
    assign b1_set = b1_line_addr[5:0];

    // -----------------------------------------------------------------------
    // Tag macros, one per way
    // -----------------------------------------------------------------------

    wire        tag_enable;
    wire [5:0]  tag_addr;
    wire [27:0] tag_wdata;
    wire [3:0]  tag_write;
    wire [27:0] tag_rdata0;
    wire [27:0] tag_rdata1;
    wire [27:0] tag_rdata2;
    wire [27:0] tag_rdata3;

    // The fill write owns the macros in its B1 cycle, when B0 is kept empty.
    // Every tag macro is enabled then and only the victim's is written, so
    // that the late compare result reaches the write enable alone.
    assign tag_enable = b0_valid || b1_fill;
    assign tag_addr = b1_fill ? b1_set : b0_addr[5:0];
    assign tag_wdata = {4'b0, b1_tag};

    tcu_sram_64x28 u_tag0 (
        .clk   (clk),
        .ce    (tag_enable),
        .we    (tag_write[0]),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata0)
    );

    tcu_sram_64x28 u_tag1 (
        .clk   (clk),
        .ce    (tag_enable),
        .we    (tag_write[1]),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata1)
    );

    tcu_sram_64x28 u_tag2 (
        .clk   (clk),
        .ce    (tag_enable),
        .we    (tag_write[2]),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata2)
    );

    tcu_sram_64x28 u_tag3 (
        .clk   (clk),
        .ce    (tag_enable),
        .we    (tag_write[3]),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata3)
    );

    // -----------------------------------------------------------------------
    // B1: set state, compares and outcome
    // -----------------------------------------------------------------------

    wire [3:0]  set_valid;
    wire [3:0]  set_pinned;
    wire [7:0]  set_slot;
    wire [2:0]  set_lru;
    wire [1:0]  victim;
    wire        all_pinned;

    tcu_bank_victim u_victim (
        .valid      (set_valid),
        .pinned     (set_pinned),
        .lru        (set_lru),
        .way        (victim),
        .all_pinned (all_pinned)
    );

    // tag compare
    wire [3:0]  way_hit;
    wire        tag_hit;
    wire [1:0]  hit_way;

    assign way_hit[0] = set_valid[0] && tag_rdata0[23:0] == b1_tag;
    assign way_hit[1] = set_valid[1] && tag_rdata1[23:0] == b1_tag;
    assign way_hit[2] = set_valid[2] && tag_rdata2[23:0] == b1_tag;
    assign way_hit[3] = set_valid[3] && tag_rdata3[23:0] == b1_tag;
    assign tag_hit = |way_hit;
    assign hit_way = {way_hit[3] || way_hit[2], way_hit[3] || way_hit[1]};

    // fill-buffer compare
    wire [FILL_LINES-1:0] line_match;
    wire [FILL_LINES-1:0] line_pending;
    wire [FILL_LINES-1:0] line_ready;
    wire [FILL_LINES-1:0] line_written;
    wire [FILL_LINES-1:0] line_referenced;
    wire        free_found;
    wire [1:0]  free_line;
    wire        match;
    wire        ready_match;
    wire        pending_match;
    wire        unwritten_match;
    reg  [1:0]  match_line;

    assign match = |line_match;
    assign ready_match = |(line_match & line_ready);
    assign pending_match = |(line_match & line_pending);
    assign unwritten_match = |(line_match & ~line_written);

    always @* begin : match_encode
        integer line;

        match_line = 2'd0;
        for (line = 0; line < FILL_LINES; line = line + 1) begin
            if (line_match[line]) begin
                match_line = line[1:0];
            end
        end
    end

    // tile age, modulo 8
    wire [2:0]  prefetch_age;
    wire [2:0]  write_pin_age;
    wire        prefetch_tile_done;
    wire        write_pin_tile_done;
    wire        write_pin_valid;
    wire [2:0]  write_pin_tile;

    assign prefetch_age = b1_tile - oldest_tile;
    assign write_pin_age = write_pin_tile - oldest_tile;
    assign prefetch_tile_done = prefetch_age >= 3'd4;
    assign write_pin_tile_done = write_pin_age >= 3'd4;

    // demand and replay
    wire        serve_buffer;
    wire        park_pending;
    wire        serve_array;
    wire        lookup_miss;
    wire        served;
    wire [1:0]  serve_line;

    // A replay parked on a ready line always matches it, because the line
    // stays ready while the entry names it, so it is served from the fill
    // buffer even when its way has been evicted since the fill write.
    assign serve_buffer = ready_match;
    assign park_pending = !serve_buffer && pending_match;
    assign serve_array = !serve_buffer && !pending_match && tag_hit;
    assign lookup_miss = !serve_buffer && !pending_match && !tag_hit;
    assign served = serve_buffer || serve_array;
    assign serve_line = match_line;

    // prefetch
    wire        prefetch_pin_line;
    wire        prefetch_miss;

    // A line whose fill write is done is pinned in the array, or dropped when
    // it is held only by the fill buffer, because a second line must not be
    // allocated while the first still matches.
    assign prefetch_pin_line = !prefetch_tile_done && unwritten_match;
    assign prefetch_miss = !prefetch_tile_done && !match && !tag_hit && !all_pinned;

    // fill write
    wire        fill_write;
    wire        fill_pin;

    assign fill_write = b1_fill && !tag_hit && !all_pinned;
    assign fill_pin = write_pin_valid && !write_pin_tile_done;

    // -----------------------------------------------------------------------
    // B1: set state update
    // -----------------------------------------------------------------------

    wire        set_write;
    wire [1:0]  touch_way;
    reg  [3:0]  new_valid;
    reg  [3:0]  new_pinned;
    reg  [7:0]  new_slot;
    reg  [2:0]  new_lru;

    // A prefetch hit of a finished tile still writes its set, with the values
    // read, so that the late oldest_tile input reaches only the written pin
    // and slot bits and not the write select of every set.
    assign set_write = (b1_lookup && serve_array) || (b1_prefetch && !unwritten_match && tag_hit) || fill_write;
    assign touch_way = b1_fill ? victim : hit_way;

    // Each way is written under its own compare, not through a part-select
    // at a variable offset, which Yosys reads as a negative shift whose
    // out-of-range bits a simulator of that view may drop.
    always @* begin : set_update
        integer way;

        new_valid = set_valid;
        new_pinned = set_pinned;
        new_slot = set_slot;
        new_lru = set_lru;
        for (way = 0; way < 4; way = way + 1) begin
            if (b1_prefetch && !prefetch_tile_done && hit_way == way[1:0]) begin
                new_pinned[way] = 1'b1;
                new_slot[2*way +: 2] = b1_tile[1:0];
            end
            if (!b1_prefetch && b1_fill && victim == way[1:0]) begin
                new_valid[way] = 1'b1;
                new_pinned[way] = fill_pin;
                new_slot[2*way +: 2] = write_pin_tile[1:0];
            end
        end
        if (!b1_prefetch) begin
            // most recently used
            new_lru[0] = !touch_way[1];
            if (touch_way[1]) begin
                new_lru[2] = !touch_way[0];
            end else begin
                new_lru[1] = !touch_way[0];
            end
        end
    end

    tcu_bank_set_state u_set_state (
        .clk           (clk),
        .reset         (reset),
        .set_index     (b1_set),
        .read_valid    (set_valid),
        .read_pinned   (set_pinned),
        .read_slot     (set_slot),
        .read_lru      (set_lru),
        .write_enable  (set_write),
        .write_valid   (new_valid),
        .write_pinned  (new_pinned),
        .write_slot    (new_slot),
        .write_lru     (new_lru),
        .release_valid (release_valid),
        .release_slot  (release_slot),
        .invalidate    (invalidate)
    );

    // -----------------------------------------------------------------------
    // Data macros, a quarter line each
    // -----------------------------------------------------------------------

    wire [7:0]   data_addr;
    wire         data_ce;
    wire [511:0] write_data;
    wire [127:0] data_rdata0;
    wire [127:0] data_rdata1;
    wire [127:0] data_rdata2;
    wire [127:0] data_rdata3;

    assign data_addr = {touch_way, b1_set};
    assign data_ce = b1_lookup || b1_fill;
    assign tag_write[0] = fill_write && victim == 2'd0;
    assign tag_write[1] = fill_write && victim == 2'd1;
    assign tag_write[2] = fill_write && victim == 2'd2;
    assign tag_write[3] = fill_write && victim == 2'd3;

    tcu_sram_256x128 u_data0 (
        .clk   (clk),
        .ce    (data_ce),
        .we    (fill_write),
        .addr  (data_addr),
        .wdata (write_data[127:0]),
        .rdata (data_rdata0)
    );

    tcu_sram_256x128 u_data1 (
        .clk   (clk),
        .ce    (data_ce),
        .we    (fill_write),
        .addr  (data_addr),
        .wdata (write_data[255:128]),
        .rdata (data_rdata1)
    );

    tcu_sram_256x128 u_data2 (
        .clk   (clk),
        .ce    (data_ce),
        .we    (fill_write),
        .addr  (data_addr),
        .wdata (write_data[383:256]),
        .rdata (data_rdata2)
    );

    tcu_sram_256x128 u_data3 (
        .clk   (clk),
        .ce    (data_ce),
        .we    (fill_write),
        .addr  (data_addr),
        .wdata (write_data[511:384]),
        .rdata (data_rdata3)
    );

    // -----------------------------------------------------------------------
    // Fill buffer and park queue
    // -----------------------------------------------------------------------

    reg          b2_valid;
    reg          b2_buffer;
    reg  [1:0]   b2_line;
    reg  [1:0]   b2_port;
    reg  [7:0]   b2_id;
    reg  [15:0]  b2_words;
    wire [511:0] serve_data;
    wire         buffer_free;
    wire         queue_empty;
    wire         retry_waiting;
    wire         demand_allocate;
    wire         prefetch_allocate;

    // While a retry waits, a FREE line is kept for the oldest retry, whose
    // replay is the only miss that may take it.
    assign demand_allocate = free_found && (!retry_waiting || b1_replay);
    assign prefetch_allocate = free_found && !retry_waiting;

    tcu_bank_fill_buffer #(
        .FILL_LINES (FILL_LINES)
    ) u_fill_buffer (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .fill_valid      (fill_valid),
        .fill_line       (fill_line),
        .fill_beat       (fill_beat),
        .fill_data       (fill_data),
        .compare_addr    (b1_line_addr),
        .line_match      (line_match),
        .line_pending    (line_pending),
        .line_ready      (line_ready),
        .line_written    (line_written),
        .free_found      (free_found),
        .free_line       (free_line),
        .allocate        ((b1_lookup && lookup_miss && demand_allocate) || (b1_prefetch && prefetch_miss && prefetch_allocate)),
        .allocate_addr   (b1_line_addr),
        .allocate_pin    (b1_prefetch),
        .allocate_tile   (b1_tile),
        .pin_request     (b1_prefetch && prefetch_pin_line),
        .pin_line        (match_line),
        .pin_tile        (b1_tile),
        .release_valid   (release_valid),
        .release_slot    (release_slot),
        .claim           (b0_valid && b0_op == `TCU_OP_FILL),
        .claim_line      (claim_line),
        .claim_addr      (claim_addr),
        .write_done      (b1_fill),
        .write_line      (b1_fill_line),
        .write_data      (write_data),
        .write_pin_valid (write_pin_valid),
        .write_pin_tile  (write_pin_tile),
        .serve_active    (b2_valid && b2_buffer),
        .serve_line      (b2_line),
        .serve_data      (serve_data),
        .line_referenced (line_referenced),
        .miss_valid      (miss_valid),
        .miss_line_addr  (miss_line_addr),
        .miss_fill_line  (miss_fill_line),
        .miss_ack        (miss_ack),
        .fill_free       (fill_free),
        .fill_write_req  (fill_write_req),
        .all_free        (buffer_free)
    );

    tcu_bank_park_queue #(
        .FILL_LINES (FILL_LINES),
        .PARK_DEPTH (PARK_DEPTH)
    ) u_park_queue (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .park            (b1_lookup && !served),
        .park_replay     (b1_replay),
        .park_entry      (b1_entry),
        .park_linked     (park_pending || demand_allocate),
        .park_line       (park_pending ? match_line : free_line),
        .park_port       (b1_port),
        .park_id         (b1_id),
        .park_words      (b1_words),
        .park_line_addr  (b1_line_addr),
        .retire          (b1_replay && served),
        .retire_entry    (b1_entry),
        .retry_done      (b1_replay && !b1_linked && (served || park_pending || demand_allocate)),
        .retry_waiting   (retry_waiting),
        .line_ready      (line_ready),
        .line_free       (free_found),
        .line_referenced (line_referenced),
        .read_entry      (b0_entry),
        .read_out        (entry_out),
        .read_linked     (entry_linked),
        .read_line       (entry_line),
        .read_port       (entry_port),
        .read_id         (entry_id),
        .read_words      (entry_words),
        .read_line_addr  (entry_line_addr),
        .replay_valid    (replay_valid),
        .replay_port     (replay_port),
        .replay_entry    (replay_entry),
        .replay_ack      (replay_ack),
        .empty           (queue_empty)
    );

    // -----------------------------------------------------------------------
    // B2: data or fill-buffer read, channel pre-selects
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            b2_valid <= 1'b0;
        end else begin
            b2_valid <= b1_lookup && served;
        end
        b2_buffer <= serve_buffer;
        b2_line <= serve_line;
        b2_port <= b1_port;
        b2_id <= b1_id;
        b2_words <= b1_words;
    end

    wire [511:0] line_data;
    wire [127:0] texels;

    assign line_data = b2_buffer ? serve_data : {data_rdata3, data_rdata2, data_rdata1, data_rdata0};

    // The channel pre-selects are registered at the end of B2, and the final
    // select is made in B3.
    tcu_bank_texel_select u_texel_select (
        .clk       (clk),
        .enable    (b2_valid),
        .line_data (line_data),
        .words     (b2_words),
        .texels    (texels)
    );

    // -----------------------------------------------------------------------
    // B3: final texel select
    // -----------------------------------------------------------------------

    reg          b3_valid;
    reg  [1:0]   b3_port;
    reg  [7:0]   b3_id;

    always @(posedge clk) begin
        if (reset) begin
            b3_valid <= 1'b0;
        end else begin
            b3_valid <= b2_valid;
        end
        b3_port <= b2_port;
        b3_id <= b2_id;
    end

    // -----------------------------------------------------------------------
    // B4 and status outputs
    // -----------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            rsp_valid <= 1'b0;
            credit_return <= 1'b0;
            pf_done <= 1'b0;
            pf_retry <= 1'b0;
            idle <= 1'b0;
        end else begin
            rsp_valid <= b3_valid;
            credit_return <= b1_lookup && served;
            pf_done <= b1_prefetch;
            pf_retry <= b1_prefetch && prefetch_miss && !prefetch_allocate;
            idle <= buffer_free && queue_empty && !b0_valid && !b1_valid && !b2_valid && !b3_valid && !rsp_valid && !replay_valid && !miss_valid;
        end
        rsp_port <= b3_port;
        rsp_id <= b3_id;
        rsp_texels <= texels;
    end

    // -----------------------------------------------------------------------
    // Invariants
    // -----------------------------------------------------------------------

    // Every register, those of the reset chain too, may power up at any
    // value, so a reset in the first cycles may be noise. The checks start
    // once the reset has been asserted for four cycles, more than the reset
    // chain holds. The count feeds assertions alone and leaves synthesis
    // with them.
    reg [2:0] reset_cycles = 3'd0;

    always @(posedge clk) begin
        if (reset && !reset_cycles[2]) begin
            reset_cycles <= reset_cycles + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!reset && reset_cycles[2]) begin
            assert (!(b1_fill && b0_valid));
            assert (!(b0_valid && b0_op == `TCU_OP_REPLAY && !entry_out));
            assert (!(b1_valid && (way_hit & (way_hit - 4'd1)) != 4'd0));
            assert (!(b1_valid && (set_pinned & ~set_valid) != 4'd0));
            assert (!(b1_replay && b1_linked && !(ready_match && match_line == b1_link_line)));
            assert (!(b1_replay && !b1_linked && !served && !park_pending && !demand_allocate));
        end
    end

endmodule
