// ---------------------------------------------------------------------------
// tcu_tb.sv : self-checking top-level testbench of the texture cache
// ---------------------------------------------------------------------------

`include "tcu_defs.vh"

module tcu_tb;

    localparam int FILL_LINES = `TCU_FILL_LINES;
    localparam int PARK_DEPTH = `TCU_PARK_DEPTH;
    localparam int HIT_LATENCY = 10;
    localparam int REQUEST_AGE_LIMIT = 20000;
    localparam int RACE_RETURN_LIMIT = 60;
    localparam int RETRY_HOLD_LATENCY = 200;
    localparam int RETRY_RETURN_LIMIT = 90;
    localparam int INVALIDATE_LOW_MIN = 5;
    localparam logic [31:0] EXPECT_UNSET = 32'hA5A5_A5A5;

    // tiles finished while a prefetch of tile 1 waits
    localparam int OUTLIVED_TILES [7] = '{6, 7, 8, 9, 14, 16, 17};

    // More than 64 words of tile 1 wait in queue 0, and tile 1 reads as
    // live again in its 3-bit number after six finished tiles.
    localparam int OUTLIVED_DEEP_TILES = 6;

    // Retries are served oldest first and a freed fill line goes to the
    // oldest waiting retry. A miss therefore waits at most for the skid
    // entries and stations of all four ports and the bank's park queue,
    // served FILL_LINES at a time, and a line turns round within the longest
    // L2 latency and 30 cycles of bank and top pipeline.
    localparam int MISS_STREAM_CYCLES = 4000;
    localparam int MISS_STREAM_L2_MIN = 40;
    localparam int MISS_STREAM_L2_MAX = 80;
    localparam int MISS_LINE_TURNAROUND = MISS_STREAM_L2_MAX + 30;
    localparam int MISS_AHEAD = 4 * 3 + PARK_DEPTH;
    localparam int MISS_RETURN_LIMIT = (MISS_AHEAD + FILL_LINES - 1) / FILL_LINES * MISS_LINE_TURNAROUND;

    // script operations written by the reference model
    localparam logic [7:0] OP_WORD = 8'h01;
    localparam logic [7:0] OP_TILE_DONE = 8'h02;
    localparam logic [7:0] OP_CHECK = 8'h03;
    localparam logic [7:0] OP_LOOKUP = 8'h04;
    localparam logic [7:0] OP_GENERATION = 8'h05;
    localparam logic [7:0] OP_WAIT_PLIST = 8'h06;
    localparam logic [7:0] OP_END = 8'hFF;
    localparam logic [7:0] OP_UNSET = 8'hEE;

    // -----------------------------------------------------------------------
    // Clock
    // -----------------------------------------------------------------------

    real  period_ns;
    real  quarter_ns;
    logic gpu_clk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.938;
        end
        quarter_ns = period_ns / 4.0;
        gpu_clk = 1'b0;
        forever #(period_ns / 2.0) gpu_clk = ~gpu_clk;
    end

    // -----------------------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------------------

    logic         gpu_rst_n;
    logic [3:0]   req_valid;
    logic [55:0]  req_data [4];
    wire  [3:0]   req_ready;
    wire  [3:0]   rsp_valid;
    wire  [135:0] rsp_data [4];
    wire          l2_req_valid;
    logic         l2_req_ready;
    wire  [31:0]  l2_req_addr;
    wire  [3:0]   l2_req_tag;
    logic         l2_fill_valid;
    logic [3:0]   l2_fill_tag;
    logic         l2_fill_beat;
    logic [255:0] l2_fill_data;
    logic         l2_idle;
    logic         plist_valid;
    wire          plist_ready;
    logic [255:0] plist_data;
    logic         tile_done;
    logic         scan_en;
    logic [21:0]  scan_in;
    wire  [21:0]  scan_out;

    tcu_top dut (
        .gpu_clk        (gpu_clk),
        .gpu_rst_n      (gpu_rst_n),
        .tex0_req_valid (req_valid[0]),
        .tex0_req_ready (req_ready[0]),
        .tex0_req_data  (req_data[0]),
        .tex0_rsp_valid (rsp_valid[0]),
        .tex0_rsp_data  (rsp_data[0]),
        .tex1_req_valid (req_valid[1]),
        .tex1_req_ready (req_ready[1]),
        .tex1_req_data  (req_data[1]),
        .tex1_rsp_valid (rsp_valid[1]),
        .tex1_rsp_data  (rsp_data[1]),
        .tex2_req_valid (req_valid[2]),
        .tex2_req_ready (req_ready[2]),
        .tex2_req_data  (req_data[2]),
        .tex2_rsp_valid (rsp_valid[2]),
        .tex2_rsp_data  (rsp_data[2]),
        .tex3_req_valid (req_valid[3]),
        .tex3_req_ready (req_ready[3]),
        .tex3_req_data  (req_data[3]),
        .tex3_rsp_valid (rsp_valid[3]),
        .tex3_rsp_data  (rsp_data[3]),
        .l2_req_valid   (l2_req_valid),
        .l2_req_ready   (l2_req_ready),
        .l2_req_addr    (l2_req_addr),
        .l2_req_tag     (l2_req_tag),
        .l2_fill_valid  (l2_fill_valid),
        .l2_fill_tag    (l2_fill_tag),
        .l2_fill_beat   (l2_fill_beat),
        .l2_fill_data   (l2_fill_data),
        .l2_idle        (l2_idle),
        .plist_valid    (plist_valid),
        .plist_ready    (plist_ready),
        .plist_data     (plist_data),
        .tile_done      (tile_done),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // -----------------------------------------------------------------------
    // Bench state
    // -----------------------------------------------------------------------

    typedef struct {
        logic [31:0] line;
        logic [15:0] words;
        logic [7:0]  id;
        int          not_before;
        int          latency;
    } request_t;

    event  tick;
    string test_name;
    int    cycle;
    int    error_count;
    bit    stopping;
    int    max_cycles;
    logic [31:0] random_state;

    // requests waiting at the ports
    request_t port_queue [4][$];
    int       next_id [4];
    bit       id_busy [4][256];

    // scoreboard of accepted requests
    bit          pending_valid      [4][256];
    logic [31:0] pending_line       [4][256];
    logic [15:0] pending_words      [4][256];
    int          pending_cycle      [4][256];
    int          pending_generation [4][256];
    int          pending_latency    [4][256];
    int          returned_latency   [4][256];
    bit          pending_aged       [4][256];
    int          max_latency;
    int          outstanding;
    int          returns_total;
    int          max_hit_latency;
    int          window_start;
    int          window_end;
    int          window_returns;

    // memory contents
    int generation;
    int generation_floor;

    // L2 model
    bit          l2_busy     [16];
    logic [31:0] l2_line     [16];
    int          l2_gen      [16];
    bit          l2_owed     [16][2];
    int          l2_due      [16][2];
    int          l2_tags_busy;
    int          l2_bank_busy [4];
    int          l2_bank_peak [4];
    int          l2_latency_min;
    int          l2_latency_span;
    int          l2_gap_max;
    bit          l2_shuffle;
    int          l2_ready_percent;
    bit          l2_ready_hold;
    int          l2_idle_hold_until;
    bit          l2_idle_needed;
    logic [31:0] l2_log [$];
    int          l2_count [logic [31:0]];
    int          l2_cycle [logic [31:0]];
    int          l2_requests_total;
    int          last_l2_cycle;

    // parameter list and tiles
    logic [255:0] plist_queue [$];
    int           last_plist_cycle;
    int           invalidate_state;
    int           invalidate_cycle;
    int           invalidate_low_cycle;
    int           tile_done_owed;

    // reset
    int reset_owed;
    bit reset_active;
    int reset_e;
    int reset_f;
    int first_reset_e;
    int first_ready_cycle;
    int accepted_first_ready;

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic [15:0] random_words();
        logic [31:0] value;
        value = random32();
        return value[15:0];
    endfunction

    function automatic int random_below(int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'(random32() % limit);
    endfunction

    function automatic logic [31:0] texel(logic [31:0] line, logic [3:0] word, int data_generation);
        logic [31:0] value;
        value = line * 32'h9E3779B1 + {28'd0, word} * 32'h85EBCA6B
              + data_generation * 32'hC2B2AE35 + 32'h27D4EB2F;
        return value ^ (value >> 15);
    endfunction

    function automatic logic [31:0] line_of(int bank, int set_index, int tag);
        return {tag[23:0], set_index[5:0], bank[1:0]};
    endfunction

    function automatic logic [255:0] record_word(int level, logic [31:0] base, int x0, int y0, int x1, int y1);
        logic [255:0] word;
        word = '0;
        word[5:2] = level[3:0];
        word[37:6] = base;
        word[53:38] = x0[15:0];
        word[69:54] = y0[15:0];
        word[85:70] = x1[15:0];
        word[101:86] = y1[15:0];
        return word;
    endfunction

    function automatic logic [255:0] config_word(int register, int value);
        logic [255:0] word;
        word = '0;
        word[1:0] = 2'd2;
        word[5:2] = register[3:0];
        word[7:6] = value[1:0];
        return word;
    endfunction

    function automatic logic [255:0] marker_word();
        return 256'd1;
    endfunction

    function automatic void fail(string message);
        if (stopping) begin
            return;
        end
        $display("ERROR cycle %0d: %s", cycle, message);
        error_count++;
        if (error_count >= 5) begin
            stopping = 1'b1;
            $display("test %s stopped after %0d errors", test_name, error_count);
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Per-cycle checks and stimulus
    // -----------------------------------------------------------------------

    function automatic bit in_reset_window(int offset);
        return cycle >= reset_e + offset && cycle <= reset_f + 3;
    endfunction

    function automatic void clear_scoreboard();
        for (int port = 0; port < 4; port++) begin
            for (int id = 0; id < 256; id++) begin
                if (pending_valid[port][id]) begin
                    pending_valid[port][id] = 1'b0;
                    id_busy[port][id] = 1'b0;
                end
            end
        end
        outstanding = 0;
    endfunction

    function automatic void check_return(int port);
        logic [7:0] id;
        int         latency;
        bit         matched;
        id = rsp_data[port][135:128];
        if (!pending_valid[port][id]) begin
            fail($sformatf("port %0d returned ID %0d, which is not outstanding", port, id));
            return;
        end
        matched = 1'b0;
        for (int data_generation = pending_generation[port][id]; data_generation <= generation; data_generation++) begin
            bit same;
            same = 1'b1;
            for (int k = 0; k < 4; k++) begin
                if (rsp_data[port][32 * k +: 32] !== texel(pending_line[port][id], pending_words[port][id][4 * k +: 4], data_generation)) begin
                    same = 1'b0;
                end
            end
            matched |= same;
        end
        if (!matched) begin
            fail($sformatf("port %0d ID %0d line %08h words %04h: texels %032h, expected %08h %08h %08h %08h (generation %0d)",
                           port, id, pending_line[port][id], pending_words[port][id], rsp_data[port][127:0],
                           texel(pending_line[port][id], pending_words[port][id][15:12], generation),
                           texel(pending_line[port][id], pending_words[port][id][11:8], generation),
                           texel(pending_line[port][id], pending_words[port][id][7:4], generation),
                           texel(pending_line[port][id], pending_words[port][id][3:0], generation), generation));
        end
        latency = cycle - pending_cycle[port][id];
        if (latency < HIT_LATENCY) begin
            fail($sformatf("port %0d ID %0d returned after %0d cycles, below the hit latency", port, id, latency));
        end
        if (pending_latency[port][id] != 0 && latency != pending_latency[port][id]) begin
            fail($sformatf("port %0d ID %0d line %08h returned after %0d cycles, expected %0d",
                           port, id, pending_line[port][id], latency, pending_latency[port][id]));
        end
        if (latency > max_latency) begin
            max_latency = latency;
        end
        if (pending_latency[port][id] == HIT_LATENCY && latency > max_hit_latency) begin
            max_hit_latency = latency;
        end
        if (cycle >= window_start && cycle < window_end) begin
            window_returns++;
        end
        returned_latency[port][id] = latency;
        pending_valid[port][id] = 1'b0;
        id_busy[port][id] = 1'b0;
        outstanding--;
        returns_total++;
    endfunction

    function automatic void sample_returns();
        if (cycle == reset_e) begin
            clear_scoreboard();
        end
        for (int port = 0; port < 4; port++) begin
            if (rsp_valid[port] !== 1'b1) begin
                continue;
            end
            if (cycle >= reset_e && cycle <= reset_e + 1) begin
                continue;
            end
            if (in_reset_window(2)) begin
                fail($sformatf("port %0d return valid during reset", port));
                continue;
            end
            check_return(port);
        end
    endfunction

    function automatic void check_unknown();
        if (cycle < first_reset_e + 5) begin
            return;
        end
        if ($isunknown(req_ready) || $isunknown(rsp_valid) || $isunknown(l2_req_valid) || $isunknown(plist_ready)) begin
            fail($sformatf("unknown control output: ready %b return valid %b l2_req_valid %b plist_ready %b",
                           req_ready, rsp_valid, l2_req_valid, plist_ready));
        end
    endfunction

    function automatic void drive_reset();
        if (reset_owed > 0) begin
            if (!reset_active) begin
                reset_active = 1'b1;
                reset_e = cycle + 1;
                reset_f = 1 << 30;
            end
            gpu_rst_n = 1'b0;
            reset_owed--;
        end else if (reset_active) begin
            gpu_rst_n = 1'b1;
            reset_active = 1'b0;
            reset_f = cycle + 1;
            first_ready_cycle = 0;
            accepted_first_ready = 0;
        end
    endfunction

    function automatic void check_ready_rules();
        if (in_reset_window(1)) begin
            if (req_ready !== 4'b0 || plist_ready !== 1'b0) begin
                fail($sformatf("ready high in reset window (ready %b plist_ready %b, reset edges %0d and %0d)",
                               req_ready, plist_ready, reset_e, reset_f));
            end
        end else if (first_ready_cycle == 0 && cycle > reset_f && req_ready != 4'b0) begin
            first_ready_cycle = cycle;
        end
    endfunction

    function automatic void drive_ports();
        for (int port = 0; port < 4; port++) begin
            if (port_queue[port].size() > 0 && port_queue[port][0].not_before <= cycle) begin
                request_t request;
                request = port_queue[port][0];
                req_valid[port] = 1'b1;
                req_data[port] = {request.id, request.words, request.line};
                if (req_ready[port] === 1'b1) begin
                    void'(port_queue[port].pop_front());
                    if (cycle == first_ready_cycle) begin
                        accepted_first_ready++;
                    end
                    if (in_reset_window(0)) begin
                        id_busy[port][request.id] = 1'b0;
                        continue;
                    end
                    if (pending_valid[port][request.id]) begin
                        fail($sformatf("bench issued ID %0d twice on port %0d", request.id, port));
                    end
                    pending_valid[port][request.id] = 1'b1;
                    pending_line[port][request.id] = request.line;
                    pending_words[port][request.id] = request.words;
                    pending_cycle[port][request.id] = cycle;
                    pending_generation[port][request.id] = generation_floor;
                    pending_latency[port][request.id] = request.latency;
                    pending_aged[port][request.id] = 1'b0;
                    outstanding++;
                end
            end else begin
                req_valid[port] = 1'b0;
                req_data[port] = {random_words(), random_words(), random32()};
                req_data[port][55:48] = 8'(random_below(256));
            end
        end
    endfunction

    function automatic void drive_plist();
        if (plist_queue.size() > 0) begin
            plist_valid = 1'b1;
            plist_data = plist_queue[0];
            if (plist_ready === 1'b1) begin
                logic [255:0] word;
                word = plist_queue.pop_front();
                last_plist_cycle = cycle;
                if (!in_reset_window(0) && word[1:0] == 2'd2 && word[5:2] == 4'd1) begin
                    invalidate_state = 1;
                    invalidate_cycle = cycle;
                end
            end
        end else begin
            plist_valid = 1'b0;
            plist_data = {8{random32()}};
        end
    endfunction

    function automatic void track_invalidate();
        // requests accepted before the ready outputs fall may still see old data
        if (invalidate_state == 1 && req_ready == 4'b0 && plist_ready == 1'b0) begin
            generation_floor = generation;
            invalidate_state = 2;
            invalidate_low_cycle = cycle;
        end else if (invalidate_state == 1 && cycle > invalidate_cycle + 400) begin
            fail("ready outputs did not fall after an invalidate");
            invalidate_state = 0;
        end else if (invalidate_state == 2 && (req_ready != 4'b0 || plist_ready == 1'b1)) begin
            if (outstanding != 0) begin
                fail($sformatf("ready rose after an invalidate with %0d requests still outstanding", outstanding));
            end
            if (l2_tags_busy != 0) begin
                fail($sformatf("ready rose after an invalidate with %0d fills still owed", l2_tags_busy));
            end
            // four idle cycles and the pulse pass with the ready outputs low
            if (cycle - invalidate_low_cycle < INVALIDATE_LOW_MIN) begin
                fail($sformatf("ready outputs low for %0d cycles around an invalidate, expected at least %0d",
                               cycle - invalidate_low_cycle, INVALIDATE_LOW_MIN));
            end
            invalidate_state = 0;
        end
    endfunction

    function automatic void drive_tile_done();
        if (tile_done_owed > 0 && tile_done !== 1'b1) begin
            tile_done = 1'b1;
            tile_done_owed--;
        end else begin
            tile_done = 1'b0;
        end
    endfunction

    // -----------------------------------------------------------------------
    // L2 model
    // -----------------------------------------------------------------------

    // L2 is not reset, so it may take a miss at edge e, the last edge before
    // the reset takes effect.
    function automatic void drive_l2_ready();
        if ((reset_active && cycle >= reset_e) || l2_ready_hold) begin
            l2_req_ready = 1'b0;
        end else begin
            l2_req_ready = random_below(100) < l2_ready_percent;
        end
    endfunction

    function automatic void sample_l2_request();
        logic [3:0]  tag;
        logic [31:0] line;
        int          bank;
        int          latency;
        int          first;

        // A transfer at edge e is seen in cycle e - 1 and comes before the
        // reset, so the wait for l2_idle starts in cycle e.
        if (cycle == reset_e) begin
            l2_idle_needed = 1'b1;
        end
        if (l2_req_valid !== 1'b1 || (cycle >= reset_e && cycle <= reset_e + 1)) begin
            return;
        end
        if (in_reset_window(2)) begin
            fail("l2_req_valid during reset");
            return;
        end
        if (l2_idle_needed) begin
            fail($sformatf("L2 request for line %08h before l2_idle was seen high", l2_req_addr));
            return;
        end
        if (l2_req_ready !== 1'b1) begin
            return;
        end
        tag = l2_req_tag;
        line = l2_req_addr;
        bank = tag[3:2];
        if (line[1:0] != tag[3:2]) begin
            fail($sformatf("L2 request for line %08h carries tag %h of another bank", line, tag));
        end
        if (tag[1:0] >= FILL_LINES) begin
            fail($sformatf("L2 request tag %h names a fill line beyond %0d", tag, FILL_LINES));
        end
        if (l2_busy[tag]) begin
            fail($sformatf("L2 tag %h reused for line %08h before both beats of line %08h arrived", tag, line, l2_line[tag]));
            return;
        end
        latency = l2_latency_min + random_below(l2_latency_span + 1);
        first = l2_shuffle ? random_below(2) : 0;
        l2_busy[tag] = 1'b1;
        l2_line[tag] = line;
        l2_gen[tag] = generation;
        l2_owed[tag][0] = 1'b1;
        l2_owed[tag][1] = 1'b1;
        l2_due[tag][first] = cycle + latency;
        l2_due[tag][1 - first] = cycle + latency + 1 + random_below(l2_gap_max + 1);
        l2_tags_busy++;
        l2_bank_busy[bank]++;
        if (l2_bank_busy[bank] > l2_bank_peak[bank]) begin
            l2_bank_peak[bank] = l2_bank_busy[bank];
        end
        l2_log.push_back(line);
        if (l2_count.exists(line)) begin
            l2_count[line]++;
        end else begin
            l2_count[line] = 1;
        end
        l2_cycle[line] = cycle;
        l2_requests_total++;
        last_l2_cycle = cycle;
    endfunction

    function automatic void drive_fill();
        int chosen_tag;
        int chosen_beat;
        int eligible;
        chosen_tag = -1;
        chosen_beat = 0;
        eligible = 0;
        for (int tag = 0; tag < 16; tag++) begin
            for (int beat = 0; beat < 2; beat++) begin
                if (l2_owed[tag][beat] && l2_due[tag][beat] <= cycle) begin
                    eligible++;
                    if (chosen_tag < 0 || (l2_shuffle && random_below(eligible) == 0)
                        || (!l2_shuffle && l2_due[tag][beat] < l2_due[chosen_tag][chosen_beat])) begin
                        chosen_tag = tag;
                        chosen_beat = beat;
                    end
                end
            end
        end
        if (chosen_tag < 0) begin
            l2_fill_valid = 1'b0;
            l2_fill_tag = 4'(random_below(16));
            l2_fill_beat = random_below(2) == 1;
            l2_fill_data = {8{random32()}};
            return;
        end
        l2_fill_valid = 1'b1;
        l2_fill_tag = chosen_tag[3:0];
        l2_fill_beat = chosen_beat[0];
        for (int word = 0; word < 8; word++) begin
            l2_fill_data[32 * word +: 32] = texel(l2_line[chosen_tag], 4'(chosen_beat * 8 + word), l2_gen[chosen_tag]);
        end
        l2_owed[chosen_tag][chosen_beat] = 1'b0;
        if (!l2_owed[chosen_tag][0] && !l2_owed[chosen_tag][1]) begin
            l2_busy[chosen_tag] = 1'b0;
            l2_tags_busy--;
            l2_bank_busy[chosen_tag / 4]--;
        end
    endfunction

    function automatic void drive_l2_idle();
        l2_idle = l2_tags_busy == 0 && cycle >= l2_idle_hold_until;
        if (l2_idle && !reset_active && cycle >= reset_f) begin
            l2_idle_needed = 1'b0;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Watchdog
    // -----------------------------------------------------------------------

    function automatic void watchdog();
        if (cycle > max_cycles && !stopping) begin
            stopping = 1'b1;
            $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
            $display("BENCH FAIL");
            $finish;
        end
        if (cycle % 128 == 0) begin
            for (int port = 0; port < 4; port++) begin
                for (int id = 0; id < 256; id++) begin
                    if (pending_valid[port][id] && !pending_aged[port][id] && cycle - pending_cycle[port][id] > REQUEST_AGE_LIMIT) begin
                        fail($sformatf("port %0d ID %0d line %08h accepted in cycle %0d has not returned",
                                       port, id, pending_line[port][id], pending_cycle[port][id]));
                        pending_aged[port][id] = 1'b1;
                    end
                end
            end
        end
    endfunction

    function automatic void step();
        cycle++;
        sample_returns();
        check_unknown();
        check_ready_rules();
        track_invalidate();
        drive_reset();
        drive_l2_ready();
        sample_l2_request();
        drive_ports();
        drive_plist();
        drive_tile_done();
        drive_fill();
        drive_l2_idle();
        watchdog();
    endfunction

    initial begin
        @(posedge gpu_clk);
        forever begin
            #(quarter_ns);
            step();
            ->tick;
            @(posedge gpu_clk);
        end
    end

    // -----------------------------------------------------------------------
    // Test steps
    // -----------------------------------------------------------------------

    task automatic wait_cycles(int count);
        repeat (count) @(tick);
    endtask

    task automatic apply_reset(int length);
        reset_owed = length;
        wait_cycles(length + 1);
    endtask

    task automatic wait_ready(int limit);
        int start;
        start = cycle;
        while (req_ready != 4'b1111) begin
            if (cycle - start > limit) begin
                fail("ready outputs did not rise");
                return;
            end
            wait_cycles(1);
        end
    endtask

    task automatic set_l2(int latency_min, int latency_span, int gap_max, bit shuffle, int ready_percent);
        l2_latency_min = latency_min;
        l2_latency_span = latency_span;
        l2_gap_max = gap_max;
        l2_shuffle = shuffle;
        l2_ready_percent = ready_percent;
    endtask

    task automatic push_lookup(input int port, input logic [31:0] line, input logic [15:0] words,
                               input int latency, input int not_before, output int id);
        request_t request;
        id = -1;
        while (id < 0) begin
            for (int step_count = 0; step_count < 256 && id < 0; step_count++) begin
                int candidate;
                candidate = (next_id[port] + step_count) % 256;
                if (!id_busy[port][candidate]) begin
                    id = candidate;
                end
            end
            if (id < 0) begin
                wait_cycles(1);
            end
        end
        next_id[port] = (id + 1) % 256;
        id_busy[port][id] = 1'b1;
        request.line = line;
        request.words = words;
        request.id = id[7:0];
        request.not_before = not_before;
        request.latency = latency;
        port_queue[port].push_back(request);
    endtask

    task automatic lookup(int port, logic [31:0] line, int latency = 0, int not_before = 0);
        int id;
        push_lookup(port, line, random_words(), latency, not_before, id);
    endtask

    task automatic wait_returned(int port, int id, int limit);
        int start;
        start = cycle;
        while (id_busy[port][id]) begin
            if (cycle - start > limit) begin
                fail($sformatf("port %0d ID %0d did not return within %0d cycles", port, id, limit));
                return;
            end
            wait_cycles(1);
        end
    endtask

    task automatic lookup_wait(int port, logic [31:0] line, int latency = 0);
        int id;
        push_lookup(port, line, random_words(), latency, 0, id);
        wait_returned(port, id, 3000);
    endtask

    function automatic bit ports_empty();
        return port_queue[0].size() == 0 && port_queue[1].size() == 0
            && port_queue[2].size() == 0 && port_queue[3].size() == 0;
    endfunction

    task automatic wait_drain(int limit);
        int start;
        start = cycle;
        while (!ports_empty() || outstanding != 0) begin
            if (cycle - start > limit) begin
                for (int port = 0; port < 4; port++) begin
                    for (int id = 0; id < 256; id++) begin
                        if (pending_valid[port][id]) begin
                            $display("  outstanding: port %0d ID %0d line %08h since cycle %0d",
                                     port, id, pending_line[port][id], pending_cycle[port][id]);
                        end
                    end
                end
                fail($sformatf("%0d requests still outstanding and %0d queued after %0d cycles", outstanding,
                               port_queue[0].size() + port_queue[1].size() + port_queue[2].size() + port_queue[3].size(), limit));
                return;
            end
            wait_cycles(1);
        end
    endtask

    task automatic wait_quiet(int quiet, int limit);
        int start;
        start = cycle;
        while (!ports_empty() || outstanding != 0 || l2_tags_busy != 0 || cycle - start < quiet
               || cycle < l2_idle_hold_until + quiet
               || cycle - last_l2_cycle < quiet || cycle - last_plist_cycle < quiet) begin
            if (cycle - start > limit) begin
                fail($sformatf("no quiet period within %0d cycles (%0d outstanding, %0d fills owed)",
                               limit, outstanding, l2_tags_busy));
                return;
            end
            wait_cycles(1);
        end
    endtask

    task automatic wait_plist(int limit);
        int start;
        start = cycle;
        while (plist_queue.size() != 0) begin
            if (cycle - start > limit) begin
                fail("parameter-list words not accepted");
                return;
            end
            wait_cycles(1);
        end
    endtask

    task automatic pulse_tile_done(int count);
        tile_done_owed += count;
        while (tile_done_owed != 0) begin
            wait_cycles(1);
        end
        wait_cycles(2);
    endtask

    task automatic warm(logic [31:0] lines [$]);
        foreach (lines[index]) begin
            lookup(index % 4, lines[index]);
        end
        wait_drain(20000);
        wait_quiet(16, 2000);
    endtask

    task automatic expect_l2_count(logic [31:0] line, int count, string label);
        int seen;
        seen = l2_count.exists(line) ? l2_count[line] : 0;
        if (seen != count) begin
            fail($sformatf("%s: line %08h requested from L2 %0d times, expected %0d", label, line, seen, count));
        end
    endtask

    task automatic prefetch_line(logic [31:0] line);
        plist_queue.push_back(record_word(0, line, 0, 0, 0, 0));
    endtask

    task automatic wait_l2_request(logic [31:0] line, int limit);
        int start;
        start = cycle;
        while (!l2_count.exists(line)) begin
            if (cycle - start > limit) begin
                fail($sformatf("no L2 request for line %08h within %0d cycles", line, limit));
                return;
            end
            wait_cycles(1);
        end
    endtask

    // cycle in which the L2 model drives the later beat of an owed line
    function automatic int last_beat_cycle(logic [31:0] line);
        for (int tag = 0; tag < 16; tag++) begin
            if (l2_busy[tag] && l2_line[tag] == line) begin
                return l2_due[tag][0] > l2_due[tag][1] ? l2_due[tag][0] : l2_due[tag][1];
            end
        end
        fail($sformatf("L2 owes no fill for line %08h", line));
        return cycle;
    endfunction

    // -----------------------------------------------------------------------
    // Scripts from the reference model
    // -----------------------------------------------------------------------

    logic [263:0] script_memory [0:2047];
    logic [31:0]  expect_memory [0:4095];

    task automatic compare_checkpoint(int checkpoint, int first, int count, bit ordered);
        logic [31:0] seen [$];
        logic [31:0] wanted [$];
        seen = l2_log;
        for (int index = 0; index < count; index++) begin
            wanted.push_back(expect_memory[first + index]);
            if (expect_memory[first + index] === EXPECT_UNSET) begin
                fail($sformatf("checkpoint %0d: expected-address file is short", checkpoint));
                return;
            end
        end
        if (seen.size() != count) begin
            fail($sformatf("checkpoint %0d: %0d L2 requests, expected %0d", checkpoint, seen.size(), count));
        end
        foreach (wanted[index]) begin
            int found [$];
            found = seen.find_first_index(item) with (item == wanted[index]);
            if (found.size() == 0) begin
                fail($sformatf("checkpoint %0d: no L2 request for line %08h", checkpoint, wanted[index]));
            end else begin
                seen.delete(found[0]);
            end
        end
        foreach (seen[index]) begin
            fail($sformatf("checkpoint %0d: unexpected L2 request for line %08h", checkpoint, seen[index]));
        end
        if (ordered) begin
            for (int bank = 0; bank < 4; bank++) begin
                logic [31:0] got [$];
                logic [31:0] want [$];
                got = l2_log.find(item) with (item[1:0] == bank[1:0]);
                want = wanted.find(item) with (item[1:0] == bank[1:0]);
                for (int index = 0; index < got.size() && index < want.size(); index++) begin
                    if (got[index] != want[index]) begin
                        fail($sformatf("checkpoint %0d: bank %0d L2 request %0d is line %08h, expected %08h in stream order",
                                       checkpoint, bank, index, got[index], want[index]));
                        break;
                    end
                end
            end
        end
        l2_log.delete();
    endtask

    task automatic run_script(string script_file, string expect_file);
        int pc;
        int expected;
        int checkpoint;
        for (int index = 0; index < 2048; index++) begin
            script_memory[index] = {OP_UNSET, 256'd0};
        end
        for (int index = 0; index < 4096; index++) begin
            expect_memory[index] = EXPECT_UNSET;
        end
        $readmemh(script_file, script_memory);
        $readmemh(expect_file, expect_memory);
        if (script_memory[0][263:256] == OP_UNSET) begin
            fail($sformatf("script %s is missing or empty", script_file));
            return;
        end
        l2_log.delete();
        pc = 0;
        expected = 0;
        checkpoint = 0;
        forever begin
            logic [7:0]   op;
            logic [255:0] data;
            op = script_memory[pc][263:256];
            data = script_memory[pc][255:0];
            pc++;
            case (op)
                OP_WORD: begin
                    while (!ports_empty()) begin
                        wait_cycles(1);
                    end
                    plist_queue.push_back(data);
                end
                OP_TILE_DONE: begin
                    pulse_tile_done(1);
                end
                OP_CHECK: begin
                    wait_quiet(200, 20000);
                    compare_checkpoint(checkpoint, expected, int'(data[15:0]), data[16]);
                    expected += int'(data[15:0]);
                    checkpoint++;
                end
                OP_LOOKUP: begin
                    int id;
                    int port;
                    port = data[51:50];
                    if (data[49]) begin
                        wait_drain(5000);
                        push_lookup(port, data[31:0], data[47:32], data[48] ? HIT_LATENCY : 0, 0, id);
                        wait_returned(port, id, 5000);
                    end else begin
                        push_lookup(port, data[31:0], data[47:32], 0, 0, id);
                    end
                end
                OP_GENERATION: begin
                    generation++;
                end
                OP_WAIT_PLIST: begin
                    wait_plist(5000);
                end
                OP_END: begin
                    if (expect_memory[expected] !== EXPECT_UNSET) begin
                        fail($sformatf("expected-address file has entries beyond the %0d that the script checks", expected));
                    end
                    $display("script %s: %0d checkpoints, %0d L2 requests compared", script_file, checkpoint, expected);
                    return;
                end
                default: begin
                    fail($sformatf("script %s: unknown operation %h at entry %0d", script_file, op, pc - 1));
                    return;
                end
            endcase
        end
    endtask

    // -----------------------------------------------------------------------
    // workload: four conflict-free hit streams
    // -----------------------------------------------------------------------

    task automatic test_workload();
        logic [31:0] lines [$];
        int per_port;
        int issued [4];
        int start;
        real rate;
        set_l2(4, 8, 2, 1'b1, 100);
        for (int bank = 0; bank < 4; bank++) begin
            for (int set_index = 0; set_index < 64; set_index++) begin
                lines.push_back(line_of(bank, set_index, 24'h101));
                lines.push_back(line_of(bank, set_index, 24'h102));
            end
        end
        warm(lines);

        // port P sends its k-th lookup to bank (P + k) mod 4
        per_port = 1500;
        start = cycle;
        window_start = start + 40;
        window_end = start + per_port - 40;
        window_returns = 0;
        issued = '{default: 0};
        while (issued[0] < per_port || issued[1] < per_port || issued[2] < per_port || issued[3] < per_port) begin
            for (int port = 0; port < 4; port++) begin
                while (issued[port] < per_port && port_queue[port].size() < 4) begin
                    lookup(port, line_of((port + issued[port]) % 4, random_below(64), 24'h101 + random_below(2)), HIT_LATENCY);
                    issued[port]++;
                end
            end
            wait_cycles(1);
        end
        wait_drain(2000);
        rate = real'(window_returns) / real'(window_end - window_start);
        $display("FIGURE lookups_per_cycle %0.3f", rate);
        $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
        $display("FIGURE workload_start_ns %0.1f", window_start * period_ns);
        $display("FIGURE workload_end_ns %0.1f", window_end * period_ns);
        if (rate < 4.0) begin
            fail($sformatf("sustained rate %0.3f lookups per cycle, below 4", rate));
        end
    endtask

    // -----------------------------------------------------------------------
    // conflicts: ports meeting in one bank
    // -----------------------------------------------------------------------

    task automatic test_conflicts();
        logic [31:0] lines [$];
        int last_granted [4];
        int issued [4];
        set_l2(4, 8, 2, 1'b1, 100);
        for (int bank = 0; bank < 4; bank++) begin
            for (int set_index = 0; set_index < 16; set_index++) begin
                lines.push_back(line_of(bank, set_index, 24'h201));
            end
        end
        warm(lines);
        last_granted = '{default: -1};

        // isolated bursts: grants in round-robin order after the last port granted
        for (int burst = 0; burst < 48; burst++) begin
            int bank;
            logic [3:0] mask;
            int ids [4];
            int members;
            int start;
            int order [4];
            bank = random_below(4);
            mask = 4'(1 + random_below(15));
            start = cycle + 2;
            members = 0;
            for (int port = 0; port < 4; port++) begin
                if (mask[port]) begin
                    push_lookup(port, line_of(bank, random_below(16), 24'h201), random_words(), 0, start, ids[port]);
                    members++;
                end
            end
            wait_drain(200);
            wait_cycles(4);
            order = '{default: -1};
            for (int port = 0; port < 4; port++) begin
                if (mask[port]) begin
                    int rank;
                    rank = returned_latency[port][ids[port]] - HIT_LATENCY;
                    if (rank < 0 || rank >= members || order[rank] >= 0) begin
                        fail($sformatf("burst %0d to bank %0d: port %0d latency %0d, expected %0d to %0d, each once",
                                       burst, bank, port, returned_latency[port][ids[port]], HIT_LATENCY, HIT_LATENCY + members - 1));
                    end else begin
                        order[rank] = port;
                    end
                end
            end
            if (last_granted[bank] >= 0) begin
                int expected_rank;
                expected_rank = 0;
                for (int offset = 1; offset <= 4; offset++) begin
                    int port;
                    port = (last_granted[bank] + offset) % 4;
                    if (mask[port]) begin
                        if (order[expected_rank] != port) begin
                            fail($sformatf("burst %0d to bank %0d (ports %b, last granted %0d): grant %0d went to port %0d, expected port %0d",
                                           burst, bank, mask, last_granted[bank], expected_rank, order[expected_rank], port));
                        end
                        expected_rank++;
                    end
                end
            end
            if (order[members - 1] >= 0) begin
                last_granted[bank] = order[members - 1];
            end
        end

        // random traffic, mostly into bank 0
        issued = '{default: 0};
        while (issued[0] < 400 || issued[1] < 400 || issued[2] < 400 || issued[3] < 400) begin
            for (int port = 0; port < 4; port++) begin
                if (issued[port] < 400 && port_queue[port].size() < 3 && random_below(100) < 70) begin
                    int bank;
                    bank = random_below(2) == 0 ? 0 : random_below(4);
                    lookup(port, line_of(bank, random_below(16), 24'h201), 0, cycle + random_below(3));
                    issued[port]++;
                end
            end
            wait_cycles(1);
        end
        wait_drain(3000);
    endtask

    // -----------------------------------------------------------------------
    // misses: fills with latency, reordered beats, gaps and back-pressure
    // -----------------------------------------------------------------------

    task automatic test_misses();
        int issued [4];
        set_l2(1, 60, 6, 1'b1, 60);

        // random lines, six tags per set in sixteen sets of each bank
        issued = '{default: 0};
        while (issued[0] < 300 || issued[1] < 300 || issued[2] < 300 || issued[3] < 300) begin
            for (int port = 0; port < 4; port++) begin
                if (issued[port] < 300 && port_queue[port].size() < 3 && random_below(100) < 60) begin
                    lookup(port, line_of(random_below(4), random_below(16), 24'h300 + random_below(6)), 0, cycle + random_below(2));
                    issued[port]++;
                end
            end
            wait_cycles(1);
        end
        wait_drain(6000);
        for (int bank = 0; bank < 4; bank++) begin
            if (l2_bank_peak[bank] != FILL_LINES) begin
                fail($sformatf("bank %0d had at most %0d fills outstanding, expected %0d", bank, l2_bank_peak[bank], FILL_LINES));
            end
        end

        // L2 holds off requests while misses pile up
        l2_ready_hold = 1'b1;
        for (int index = 0; index < 64; index++) begin
            lookup(index % 4, line_of(random_below(4), random_below(64), 24'h310 + index));
        end
        wait_cycles(150);
        l2_ready_hold = 1'b0;
        wait_drain(6000);

        // shortest latency, beats in order and back to back
        set_l2(1, 0, 0, 1'b0, 100);
        for (int index = 0; index < 256; index++) begin
            lookup(index % 4, line_of(index % 4, (index / 4) % 64, 24'h320 + index / 64));
        end
        wait_drain(6000);

        // four ports on one missing line, with beats reversed and far apart
        set_l2(2, 20, 12, 1'b1, 100);
        for (int round = 0; round < 24; round++) begin
            logic [31:0] line;
            line = line_of(round % 4, 32 + round, 24'h330);
            for (int port = 0; port < 4; port++) begin
                lookup(port, line, 0, cycle + 1 + random_below(4));
            end
            wait_drain(1000);
            expect_l2_count(line, 1, "one line, four ports");
        end
    endtask

    // -----------------------------------------------------------------------
    // reset in mid-traffic, with fills still owed by L2
    // -----------------------------------------------------------------------

    task automatic reset_with_fills_owed(int tag_base);
        int start;
        int ready_rise;
        logic [31:0] prefetched;

        // misses in flight on three quarters of the fill lines, with L2 slow
        set_l2(40, 40, 4, 1'b1, 100);
        for (int index = 0; index < 24; index++) begin
            lookup(index % 4, line_of(index % 4, index, tag_base + index));
        end
        start = cycle;
        while (l2_tags_busy < 3 * FILL_LINES) begin
            if (cycle - start > 200) begin
                fail($sformatf("%0d fills owed before the reset, expected %0d", l2_tags_busy, 3 * FILL_LINES));
                break;
            end
            wait_cycles(1);
        end
        for (int port = 0; port < 4; port++) begin
            for (int index = 0; index < 3; index++) begin
                lookup(port, line_of(port, 40 + index, tag_base + 'h40 + index));
            end
        end
        plist_queue.push_back(config_word(0, 0));
        wait_cycles(3);

        // tile_done during reset is ignored and L2 stays busy afterwards
        l2_idle_hold_until = cycle + 160;
        tile_done_owed = 2;
        reset_owed = 8;
        wait_cycles(3);
        for (int port = 0; port < 4; port++) begin
            lookup(port, line_of(port, 44, tag_base + 'h40));
        end
        wait_cycles(6);
        if (tile_done_owed != 0) begin
            fail("tile_done pulses were not driven during reset");
        end
        prefetched = line_of(2, 50, tag_base + 'h80);
        prefetch_line(prefetched);
        wait_ready(40);
        ready_rise = first_ready_cycle;
        if (ready_rise < reset_f + 4) begin
            fail($sformatf("ready rose in cycle %0d, before edge f + 4 (%0d)", ready_rise, reset_f + 4));
        end

        // the lookups of the first ready cycle refill their lines after l2_idle
        wait_drain(3000);
        wait_quiet(40, 3000);
        expect_l2_count(prefetched, 1, "tile 0 prefetch after reset");
        if (accepted_first_ready == 0) begin
            fail("no request accepted in the first ready cycle after reset");
        end
        for (int port = 0; port < 4; port++) begin
            lookup_wait(port, line_of(port, 40, tag_base + 'h40));
            lookup_wait(port, line_of(port, 40, tag_base + 'h40), HIT_LATENCY);
        end
        lookup_wait(2, prefetched, HIT_LATENCY);
    endtask

    // L2 takes a miss at edge e. Its fill arrives after the reset, while the
    // same line of the same bank waits again under the same tag, and must be
    // discarded. The new data generation shows a stale beat that was used.
    task automatic reset_at_l2_transfer(int tag);
        logic [31:0] line;
        int start;
        wait_quiet(20, 2000);
        set_l2(30, 0, 0, 1'b0, 100);
        l2_ready_hold = 1'b1;
        line = line_of(1, 12, tag);
        lookup(1, line);
        start = cycle;
        while (l2_req_valid !== 1'b1) begin
            if (cycle - start > 40) begin
                fail($sformatf("no L2 request for line %08h", line));
                break;
            end
            wait_cycles(1);
        end

        // L2 ready in cycle e - 1 alone
        l2_ready_hold = 1'b0;
        reset_owed = 2;
        wait_cycles(1);
        if (!l2_cycle.exists(line) || l2_cycle[line] != reset_e - 1) begin
            fail($sformatf("L2 did not take line %08h at reset edge %0d", line, reset_e));
        end

        // the same line with new data, in the first ready cycle
        generation++;
        generation_floor = generation;
        wait_cycles(2);
        lookup(1, line);
        wait_ready(40);
        wait_drain(1000);
        if (accepted_first_ready == 0) begin
            fail("no request accepted in the first ready cycle after a reset at an L2 transfer");
        end
        expect_l2_count(line, 2, "miss taken at the reset edge and again after it");
        if (l2_cycle[line] <= reset_e + 30) begin
            fail($sformatf("line %08h requested again in cycle %0d, before the fill owed from edge %0d",
                           line, l2_cycle[line], reset_e));
        end
    endtask

    task automatic test_reset();
        logic [31:0] lines [$];
        set_l2(4, 8, 2, 1'b1, 100);
        for (int index = 0; index < 32; index++) begin
            lines.push_back(line_of(index % 4, index / 4, 24'h401));
        end
        warm(lines);
        reset_with_fills_owed(24'h500);
        reset_with_fills_owed(24'h600);
        reset_at_l2_transfer(24'h700);

        // a short reset with hits in flight and no fill owed
        set_l2(4, 8, 2, 1'b1, 100);
        for (int index = 0; index < 32; index++) begin
            lookup(index % 4, line_of(index % 4, index / 4, 24'h401));
        end
        wait_cycles(6);
        apply_reset(1);
        wait_ready(40);
        if (first_ready_cycle < reset_f + 4) begin
            fail($sformatf("ready rose in cycle %0d, before edge f + 4 (%0d)", first_ready_cycle, reset_f + 4));
        end
        wait_drain(3000);

        // reset while every park-queue entry of every bank is in use
        set_l2(60, 20, 2, 1'b1, 100);
        for (int index = 0; index < PARK_DEPTH + 4; index++) begin
            for (int bank = 0; bank < 4; bank++) begin
                lookup((bank + index) % 4, line_of(bank, 20 + index, 24'h1400));
            end
        end
        wait_cycles(40);
        apply_reset(2);
        wait_ready(40);
        set_l2(4, 8, 2, 1'b1, 100);
        for (int index = 0; index < PARK_DEPTH; index++) begin
            for (int bank = 0; bank < 4; bank++) begin
                lookup((bank + index) % 4, line_of(bank, 20 + index, 24'h1410));
            end
        end
        wait_drain(3000);

        // the queues must be empty for the invalidate to complete
        invalidate_all();
        wait_ready(100);
        for (int bank = 0; bank < 4; bank++) begin
            lookup_wait(bank, line_of(bank, 20, 24'h1410));
            lookup_wait(bank, line_of(bank, 20, 24'h1410), HIT_LATENCY);
        end
    endtask

    // -----------------------------------------------------------------------
    // dr1: back-to-back misses to one line
    // -----------------------------------------------------------------------

    task automatic test_dr1();
        int parked_offsets;
        int served_offsets;
        for (int round = 0; round < 36; round++) begin
            int ports;
            int stagger;
            int bank;
            int start;
            logic [31:0] line;
            ports = 2 + round % 3;
            stagger = (round / 3) % 4;
            bank = round % 4;
            if (round % 2 == 0) begin
                set_l2(1, 2, 0, 1'b0, 100);
            end else begin
                set_l2(8, 6, 3, 1'b1, 100);
            end
            line = line_of(bank, round, 24'h700 + round);
            start = cycle + 2;
            for (int member = 0; member < ports; member++) begin
                lookup((member + round) % 4, line, 0, start + member * stagger);
            end
            wait_drain(1000);
            wait_quiet(8, 1000);
            expect_l2_count(line, 1, $sformatf("DR-1 round %0d, %0d ports %0d cycles apart", round, ports, stagger));
            lookup_wait(round % 4, line, HIT_LATENCY);

            // the line holds one way: three more lines fit beside it
            if (round % 4 == 3) begin
                for (int way = 1; way < 4; way++) begin
                    lookup_wait(way, line_of(bank, round, 24'h780 + way));
                end
                wait_quiet(8, 1000);
                lookup_wait(0, line, HIT_LATENCY);
                for (int way = 1; way < 4; way++) begin
                    lookup_wait(way, line_of(bank, round, 24'h780 + way), HIT_LATENCY);
                    expect_l2_count(line_of(bank, round, 24'h780 + way), 1, "DR-1 set neighbour");
                end
                expect_l2_count(line, 1, "DR-1 line after its set filled");
            end
        end

        // a second request reaching B1 as the last beat of the line is written
        set_l2(16, 0, 0, 1'b0, 100);
        parked_offsets = 0;
        served_offsets = 0;
        for (int offset = -3; offset <= 12; offset++) begin
            logic [31:0] line;
            int first_id;
            int second_id;
            int beat_cycle;
            line = line_of(offset & 3, 40 + offset, 24'h740 + offset);
            push_lookup(0, line, random_words(), 0, 0, first_id);
            wait_l2_request(line, 100);
            beat_cycle = last_beat_cycle(line);
            push_lookup(1, line, random_words(), 0, beat_cycle - offset, second_id);
            wait_returned(0, first_id, beat_cycle - cycle + RACE_RETURN_LIMIT);
            wait_returned(1, second_id, beat_cycle - cycle + RACE_RETURN_LIMIT);
            // A return more than three cycles past the hit latency had parked,
            // so the sweep must show both outcomes to have crossed the race.
            if (returned_latency[1][second_id] > HIT_LATENCY + 3) begin
                parked_offsets++;
            end else begin
                served_offsets++;
            end
            wait_quiet(8, 1000);
            expect_l2_count(line, 1, $sformatf("request %0d cycles ahead of the last beat", offset));
            lookup_wait(2, line, HIT_LATENCY);
        end
        if (parked_offsets == 0 || served_offsets == 0) begin
            fail($sformatf("last-beat sweep: %0d requests parked and %0d served, so it missed the line turning ready",
                           parked_offsets, served_offsets));
        end
    endtask

    // -----------------------------------------------------------------------
    // dr2: a stream of misses into one bank
    // -----------------------------------------------------------------------

    task automatic test_dr2();
        int issued [4];
        logic [31:0] recent [$];
        set_l2(20, 30, 4, 1'b1, 80);
        issued = '{default: 0};
        while (issued[0] < 48 || issued[1] < 48 || issued[2] < 48 || issued[3] < 48) begin
            for (int port = 0; port < 4; port++) begin
                if (issued[port] < 48 && port_queue[port].size() < 2) begin
                    logic [31:0] line;
                    if (recent.size() > 4 && random_below(8) == 0) begin
                        line = recent[random_below(recent.size())];
                    end else begin
                        line = line_of(0, random_below(64), 24'h800 + issued[port] * 4 + port);
                        recent.push_back(line);
                    end
                    lookup(port, line);
                    issued[port]++;
                end
            end
            wait_cycles(1);
        end
        wait_drain(25000);
        if (l2_bank_peak[0] != FILL_LINES) begin
            fail($sformatf("bank 0 had at most %0d fills outstanding, expected %0d", l2_bank_peak[0], FILL_LINES));
        end

        // the same stream into a single set of bank 3
        set_l2(4, 12, 2, 1'b1, 100);
        for (int index = 0; index < 96; index++) begin
            lookup(index % 4, line_of(3, 9, 24'h900 + random_below(6)));
        end
        wait_drain(12000);
    endtask

    // -----------------------------------------------------------------------
    // dr3_dr5: replays of lines that the array cannot hold
    // -----------------------------------------------------------------------

    task automatic test_dr3_dr5();
        test_reset_sweep();

        // three pinned ways leave one way for two misses
        set_l2(6, 4, 1, 1'b0, 100);
        for (int way = 0; way < 3; way++) begin
            prefetch_line(line_of(0, 5, 24'hA00 + way));
        end
        wait_quiet(60, 2000);
        for (int way = 0; way < 3; way++) begin
            expect_l2_count(line_of(0, 5, 24'hA00 + way), 1, "DR-3 pinned way");
        end
        for (int round = 0; round < 8; round++) begin
            logic [31:0] first_line;
            logic [31:0] second_line;
            int start;
            first_line = line_of(0, 5, 24'hA10 + 2 * round);
            second_line = line_of(0, 5, 24'hA11 + 2 * round);
            set_l2(24, 0, round % 3, 1'b0, 100);
            start = cycle + 2;
            lookup(0, first_line, 0, start);
            lookup(1, second_line, 0, start + 1 + round % 2);
            lookup(2, first_line, 0, start + 2);
            lookup(3, first_line, 0, start + 3 + round);
            lookup(1, second_line, 0, start + 20 + round);
            lookup(2, first_line, 0, start + 26 + round);
            lookup(0, first_line, 0, start + 30 + round);
            lookup(3, second_line, 0, start + 32);
            wait_drain(2000);
        end
        for (int way = 0; way < 3; way++) begin
            lookup_wait(way, line_of(0, 5, 24'hA00 + way), HIT_LATENCY);
        end

        // every fill line is free again: all of them go out at once
        set_l2(80, 0, 0, 1'b0, 100);
        for (int line_index = 0; line_index < FILL_LINES; line_index++) begin
            lookup(line_index, line_of(0, 20 + line_index, 24'hA40));
        end
        wait_cycles(40);
        if (l2_bank_busy[0] != FILL_LINES) begin
            fail($sformatf("DR-3: %0d of %0d fill lines of bank 0 in use after the replays", l2_bank_busy[0], FILL_LINES));
        end
        wait_drain(2000);

        // four pinned ways: demand misses are served from the fill buffer
        set_l2(6, 4, 1, 1'b0, 100);
        for (int way = 0; way < 4; way++) begin
            prefetch_line(line_of(0, 9, 24'hB00 + way));
        end
        wait_quiet(60, 2000);
        for (int offset = 0; offset < 24; offset++) begin
            logic [31:0] line;
            int start;
            line = line_of(0, 9, 24'hB10 + offset);
            set_l2(16, 0, offset % 2, 1'b0, 100);
            start = cycle + 2;
            lookup(0, line, 0, start);
            if (offset % 3 == 0) begin
                lookup(2, line, 0, start + 1);
            end
            lookup(1, line, 0, start + 14 + offset);
            wait_drain(2000);
        end
        for (int way = 0; way < 4; way++) begin
            lookup_wait(way, line_of(0, 9, 24'hB00 + way), HIT_LATENCY);
        end

        test_lru_sweep();
        test_pin_sweep();
        test_pin_requests();
    endtask

    // -----------------------------------------------------------------------
    // dr3_dr5: pins and releases in every set of every bank
    // -----------------------------------------------------------------------

    localparam int SWEEP_MISS = 0;
    localparam int SWEEP_HIT = 1;
    localparam int SWEEP_PREFETCH = 2;
    localparam int SWEEP_COUNT = 3;

    // Port P serves bank P alone, so a round of hits meets no conflict. One
    // call site per step keeps the bench's build short.
    task automatic sweep_sets(int kind, int tag, int count = 1);
        for (int set_index = 0; set_index < 64; set_index++) begin
            for (int bank = 0; bank < 4; bank++) begin
                logic [31:0] line;
                line = line_of(bank, set_index, tag);
                case (kind)
                    SWEEP_MISS:     lookup(bank, line);
                    SWEEP_HIT:      lookup(bank, line, HIT_LATENCY);
                    SWEEP_PREFETCH: prefetch_line(line);
                    default:        expect_l2_count(line, count, $sformatf("pin sweep, tag %06h", tag));
                endcase
            end
        end
        if (kind == SWEEP_PREFETCH) begin
            wait_quiet(60, 20000);
        end else if (kind != SWEEP_COUNT) begin
            wait_drain(20000);
            wait_quiet(16, 4000);
        end
    endtask

    task automatic invalidate_all();
        plist_queue.push_back(config_word(1, 0));
        wait_plist(400);
        wait_quiet(20, 4000);
    endtask

    task automatic sweep_hits(int tags [$]);
        foreach (tags[index]) begin
            sweep_sets(SWEEP_HIT, tags[index]);
        end
    endtask

    // Straight after the run's reset every set must take four lines, each
    // requested from L2 once and then hit. The invalidate empties the array
    // again for the steps that follow.
    task automatic test_reset_sweep();
        localparam int FRESH = 24'h0F00;
        set_l2(4, 4, 1, 1'b0, 100);
        for (int way = 0; way < 4; way++) begin
            sweep_sets(SWEEP_MISS, FRESH + way);
        end
        sweep_hits('{FRESH, FRESH + 1, FRESH + 2, FRESH + 3});
        for (int tag = FRESH; tag < FRESH + 4; tag++) begin
            sweep_sets(SWEEP_COUNT, tag, 1);
        end
        invalidate_all();
    endtask

    // Only sequences in which the pseudo-LRU victim equals the true LRU
    // victim are used. The last miss meets a pinned way 3 with the tree
    // pointing at the upper pair, so it must take way 2.
    task automatic test_lru_sweep();
        localparam int LRU = 24'h1000;
        set_l2(4, 4, 1, 1'b0, 100);
        invalidate_all();
        for (int way = 0; way < 4; way++) begin
            sweep_sets(SWEEP_MISS, LRU + way);
        end
        sweep_hits('{LRU, LRU + 1});
        sweep_sets(SWEEP_MISS, LRU + 4);
        sweep_hits('{LRU, LRU + 1, LRU + 3, LRU + 4});
        sweep_sets(SWEEP_MISS, LRU + 2);
        sweep_hits('{LRU + 3, LRU + 4, LRU + 1, LRU + 2});
        sweep_sets(SWEEP_MISS, LRU);
        sweep_hits('{LRU + 1, LRU + 4, LRU + 2, LRU});
        sweep_sets(SWEEP_PREFETCH, LRU);
        sweep_hits('{LRU + 2, LRU + 1});
        sweep_sets(SWEEP_MISS, LRU + 5);
        sweep_hits('{LRU + 2, LRU + 1, LRU, LRU + 5});
        for (int tag = LRU; tag < LRU + 6; tag++) begin
            sweep_sets(SWEEP_COUNT, tag, tag == LRU || tag == LRU + 2 ? 2 : 1);
        end
    endtask

    // Ways 0 to 3 are pinned to tiles 1, 2, 2 and 2. The release of slot 0
    // must leave every pin, and the release of slot 1 frees way 0 alone.
    task automatic test_pin_sweep();
        localparam int PIN = 24'h1100;
        set_l2(4, 4, 1, 1'b0, 100);
        invalidate_all();
        plist_queue.push_back(marker_word());
        sweep_sets(SWEEP_PREFETCH, PIN);
        plist_queue.push_back(marker_word());
        sweep_sets(SWEEP_PREFETCH, PIN + 1);
        sweep_sets(SWEEP_PREFETCH, PIN + 2);
        sweep_sets(SWEEP_MISS, PIN + 3);
        sweep_sets(SWEEP_PREFETCH, PIN + 3);
        pulse_tile_done(1);
        sweep_sets(SWEEP_MISS, PIN + 4);
        sweep_hits('{PIN, PIN + 1, PIN + 2, PIN + 3});
        pulse_tile_done(1);
        sweep_sets(SWEEP_MISS, PIN + 5);
        sweep_hits('{PIN + 1, PIN + 2, PIN + 3, PIN + 5});
        for (int tag = PIN; tag < PIN + 6; tag++) begin
            sweep_sets(SWEEP_COUNT, tag, 1);
        end
    endtask

    // A prefetch allocates a line, and a later tile's prefetch of the same
    // line arrives while it is pending. The pin follows the later tile, and
    // the releases of the two earlier slots leave it set. In the second
    // round a demand miss holds fill line 0, so the prefetch takes line 1.
    task automatic test_pin_requests();
        logic [31:0] lines [4];
        for (int round = 0; round < 2; round++) begin
            int tag;
            tag = 24'h1200 + 24'h40 * round;
            set_l2(150, 0, 0, 1'b0, 100);
            if (round == 1) begin
                for (int bank = 0; bank < 4; bank++) begin
                    lookup(bank, line_of(bank, 51, tag));
                    wait_l2_request(line_of(bank, 51, tag), 200);
                end
            end
            plist_queue.push_back(marker_word());
            for (int bank = 0; bank < 4; bank++) begin
                lines[bank] = line_of(bank, 50, tag);
                prefetch_line(lines[bank]);
            end
            for (int bank = 0; bank < 4; bank++) begin
                wait_l2_request(lines[bank], 200);
            end
            plist_queue.push_back(marker_word());
            for (int bank = 0; bank < 4; bank++) begin
                prefetch_line(lines[bank]);
            end
            wait_cycles(60);
            pulse_tile_done(2);
            set_l2(4, 0, 0, 1'b0, 100);
            wait_drain(1000);
            wait_quiet(20, 2000);

            // five demand lines pass through the set beside the pinned line
            for (int way = 0; way < 5; way++) begin
                for (int bank = 0; bank < 4; bank++) begin
                    lookup(bank, line_of(bank, 50, tag + 16 + way));
                end
                wait_drain(1000);
            end
            wait_quiet(10, 1000);
            for (int bank = 0; bank < 4; bank++) begin
                lookup_wait(bank, lines[bank], HIT_LATENCY);
                expect_l2_count(lines[bank], 1, $sformatf("pin request of a later tile on pending fill line %0d", round));
            end
        end
        pulse_tile_done(1);
    endtask

    // -----------------------------------------------------------------------
    // dr4: replays must not wait behind a retry
    // -----------------------------------------------------------------------

    task automatic test_dr4();
        int issued [4];
        int retried_offsets;
        int allocated_offsets;
        for (int round = 0; round < 6; round++) begin
            int start;
            set_l2(30 + round * 7, 0, round % 3, 1'b0, 100);
            start = cycle + 2;
            for (int line_index = 0; line_index < FILL_LINES; line_index++) begin
                lookup(line_index % 2, line_of(0, 2 * line_index, 24'hC00 + round), 0, start + line_index);
            end
            lookup(1 + round % 3, line_of(0, 30, 24'hC00 + round), 0, start + FILL_LINES + 1);
            if (round >= 3) begin
                lookup(2, line_of(0, 31, 24'hC00 + round), 0, start + FILL_LINES + 2);
            end
            lookup(round % 4, line_of(0, 0, 24'hC00 + round), 0, start + FILL_LINES + 3);
            lookup(3, line_of(0, 0, 24'hC00 + round), 0, start + FILL_LINES + 4 + round);
            wait_drain(3000);
        end

        // an all-pinned set read without pause while other misses wait
        set_l2(6, 4, 1, 1'b0, 100);
        for (int way = 0; way < 4; way++) begin
            prefetch_line(line_of(1, 7, 24'hC80 + way));
        end
        wait_quiet(60, 2000);
        set_l2(20, 20, 3, 1'b1, 100);
        issued = '{default: 0};
        while (issued[0] < 120 || issued[2] < 40) begin
            for (int port = 0; port < 4; port++) begin
                if (port_queue[port].size() < 2) begin
                    if (port < 2 && issued[0] < 120) begin
                        lookup(port, line_of(1, 7, 24'hC90 + issued[0] / 24));
                        issued[0]++;
                    end else if (port >= 2 && issued[2] < 40) begin
                        lookup(port, line_of(1, 8 + issued[2], 24'hCA0));
                        issued[2]++;
                    end
                end
            end
            wait_cycles(1);
        end
        wait_drain(25000);

        // a retry parked in the cycle a fill line of bank 2 turns free
        retried_offsets = 0;
        allocated_offsets = 0;
        for (int offset = 0; offset <= 20; offset++) begin
            logic [31:0] released_line;
            logic [31:0] retry_line;
            int first_id;
            int retry_id;
            int beat_cycle;
            int delay;

            // remaining fill lines held by slow fills
            set_l2(RETRY_HOLD_LATENCY, 0, 0, 1'b0, 100);
            for (int line_index = 1; line_index < FILL_LINES; line_index++) begin
                lookup(2 + line_index % 2, line_of(2, 40 + line_index, 24'hCC0 + offset));
                wait_l2_request(line_of(2, 40 + line_index, 24'hCC0 + offset), 100);
            end

            set_l2(8, 0, 0, 1'b0, 100);
            released_line = line_of(2, 44, 24'hCC0 + offset);
            retry_line = line_of(2, 45, 24'hCC0 + offset);
            push_lookup(0, released_line, random_words(), 0, 0, first_id);
            wait_l2_request(released_line, 100);
            beat_cycle = last_beat_cycle(released_line);
            push_lookup(1, retry_line, random_words(), 0, beat_cycle + offset, retry_id);
            wait_returned(1, retry_id, beat_cycle + offset - cycle + RETRY_RETURN_LIMIT);
            // A miss that allocates reaches L2 eight cycles after it is accepted,
            // and a later request shows that it parked as a retry first.
            delay = l2_cycle.exists(retry_line) ? l2_cycle[retry_line] - pending_cycle[1][retry_id] : 0;
            if (delay > 9) begin
                retried_offsets++;
            end else begin
                allocated_offsets++;
            end
            wait_drain(1000);
            expect_l2_count(retry_line, 1, $sformatf("retry %0d cycles after the last beat of the freed line", offset));
        end
        if (retried_offsets == 0 || allocated_offsets == 0) begin
            fail($sformatf("fill-line release sweep: %0d requests retried and %0d allocated, so it missed the line turning free",
                           retried_offsets, allocated_offsets));
        end

        miss_stream_bound();
    endtask

    // -----------------------------------------------------------------------
    // dr4: every retry returns while misses keep coming
    // -----------------------------------------------------------------------

    // fail once for each request that has waited longer than the limit
    function automatic void check_waiting(int limit);
        for (int port = 0; port < 4; port++) begin
            for (int id = 0; id < 256; id++) begin
                if (pending_valid[port][id] && !pending_aged[port][id] && cycle - pending_cycle[port][id] > limit) begin
                    fail($sformatf("port %0d ID %0d line %08h accepted in cycle %0d has waited %0d cycles, limit %0d",
                                   port, id, pending_line[port][id], pending_cycle[port][id],
                                   cycle - pending_cycle[port][id], limit));
                    pending_aged[port][id] = 1'b1;
                end
            end
        end
    endfunction

    // Every port misses into bank 0 whenever it is ready, and L2 answers
    // each miss 40 to 80 cycles later with its beats back to back. The
    // traffic runs long enough for a starved retry to pass the limit.
    task automatic miss_stream_bound();
        int issued;
        int returns_before;
        int start;
        set_l2(MISS_STREAM_L2_MIN, MISS_STREAM_L2_MAX - MISS_STREAM_L2_MIN, 0, 1'b0, 100);
        wait_quiet(20, 2000);
        returns_before = returns_total;
        issued = 0;
        start = cycle;
        while (cycle - start < MISS_STREAM_CYCLES) begin
            for (int port = 0; port < 4; port++) begin
                if (port_queue[port].size() < 2) begin
                    lookup(port, line_of(0, random_below(64), 24'h4000 + issued));
                    issued++;
                end
            end
            check_waiting(MISS_RETURN_LIMIT);
            wait_cycles(1);
        end

        // traffic stops: what is queued drains under the same limit
        start = cycle;
        while ((!ports_empty() || outstanding != 0) && cycle - start < 2 * MISS_RETURN_LIMIT) begin
            check_waiting(MISS_RETURN_LIMIT);
            wait_cycles(1);
        end
        wait_drain(1000);
        if (returns_total - returns_before != issued) begin
            fail($sformatf("all-miss stream into bank 0: %0d requests and %0d returns", issued, returns_total - returns_before));
        end
    endtask

    // -----------------------------------------------------------------------
    // dr6: prefetches of finished tiles
    // -----------------------------------------------------------------------

    bit hammer_on;

    // markers go first, so the stream stays in step with the shader
    task automatic finish_empty_tiles(int count);
        repeat (count) begin
            plist_queue.push_back(marker_word());
        end
        pulse_tile_done(count);
    endtask

    task automatic hammer_bank(int bank);
        while (hammer_on) begin
            for (int port = 0; port < 4; port++) begin
                if (port_queue[port].size() < 3) begin
                    lookup(port, line_of(bank, 40 + random_below(8), 24'hD01));
                end
            end
            wait_cycles(1);
        end
    endtask

    task automatic hammer_set(int bank, int set_index, int tag);
        while (hammer_on) begin
            for (int port = 0; port < 4; port++) begin
                if (port_queue[port].size() < 3) begin
                    lookup(port, line_of(bank, set_index, tag + random_below(4)));
                end
            end
            wait_cycles(1);
        end
    endtask

    // Set 36 of bank 2 is pinned to the oldest tile and set 37 to the next
    // one. Hits on set 37 fill the bank's pipeline while the oldest tile
    // finishes, and the release must clear the pins of set 36 alone.
    task automatic release_beside_next_tile();
        localparam int OLDER = 24'hD80;
        localparam int NEWER = 24'hD90;
        localparam int DEMAND = 24'hDA0;
        set_l2(6, 6, 1, 1'b1, 100);
        for (int way = 0; way < 4; way++) begin
            prefetch_line(line_of(2, 36, OLDER + way));
        end
        plist_queue.push_back(marker_word());
        for (int way = 0; way < 4; way++) begin
            prefetch_line(line_of(2, 37, NEWER + way));
        end
        wait_quiet(60, 2000);

        hammer_on = 1'b1;
        fork
            hammer_set(2, 37, NEWER);
        join_none
        wait_cycles(20);
        pulse_tile_done(1);
        wait_cycles(20);
        hammer_on = 1'b0;
        wait_drain(2000);
        wait_quiet(20, 2000);

        for (int way = 0; way < 4; way++) begin
            lookup_wait(way, line_of(2, 36, DEMAND + way));
        end
        wait_quiet(10, 1000);
        for (int way = 0; way < 4; way++) begin
            lookup_wait(way, line_of(2, 36, DEMAND + way), HIT_LATENCY);
            lookup_wait(way, line_of(2, 37, NEWER + way), HIT_LATENCY);
            expect_l2_count(line_of(2, 36, OLDER + way), 1, "pin of the finished tile");
            expect_l2_count(line_of(2, 36, DEMAND + way), 1, "demand line beside a set pinned to the next tile");
            expect_l2_count(line_of(2, 37, NEWER + way), 1, "pin of the next tile");
        end
    endtask

    task automatic test_dr6();
        logic [31:0] lines [$];
        logic [31:0] late_line;
        set_l2(6, 6, 1, 1'b1, 100);
        for (int set_index = 40; set_index < 48; set_index++) begin
            lines.push_back(line_of(2, set_index, 24'hD01));
        end
        warm(lines);

        // bank 2 starved by demand while tile 0 finishes
        hammer_on = 1'b1;
        fork
            hammer_bank(2);
        join_none
        wait_cycles(30);
        for (int set_index = 0; set_index < 24; set_index++) begin
            prefetch_line(line_of(2, set_index, 24'hD10));
        end
        for (int set_index = 0; set_index < 4; set_index++) begin
            prefetch_line(line_of(0, 12, 24'hD20 + set_index));
        end
        wait_cycles(200);
        pulse_tile_done(1);
        wait_cycles(60);
        hammer_on = 1'b0;
        wait_drain(2000);
        wait_quiet(100, 3000);
        for (int set_index = 0; set_index < 24; set_index++) begin
            expect_l2_count(line_of(2, set_index, 24'hD10), 0, "DR-6 prefetch of a finished tile");
        end

        // tile 0 pins are gone: four demand lines displace them
        for (int way = 0; way < 4; way++) begin
            expect_l2_count(line_of(0, 12, 24'hD20 + way), 1, "DR-6 prefetch to an unstarved bank");
        end
        for (int way = 0; way < 4; way++) begin
            lookup_wait(way, line_of(0, 12, 24'hD30 + way));
        end
        wait_quiet(10, 1000);
        for (int way = 0; way < 4; way++) begin
            lookup_wait(way, line_of(0, 12, 24'hD30 + way), HIT_LATENCY);
            expect_l2_count(line_of(0, 12, 24'hD30 + way), 1, "DR-6 demand line after the release");
        end

        // a prefetch fill whose tile finishes while it is out is written unpinned
        plist_queue.push_back(marker_word());
        set_l2(150, 0, 0, 1'b0, 100);
        late_line = line_of(3, 20, 24'hD40);
        prefetch_line(late_line);
        while (!l2_count.exists(late_line)) begin
            wait_cycles(1);
        end
        pulse_tile_done(1);
        wait_quiet(40, 2000);
        set_l2(6, 6, 1, 1'b1, 100);
        plist_queue.push_back(marker_word());
        for (int way = 0; way < 3; way++) begin
            prefetch_line(line_of(3, 20, 24'hD41 + way));
        end
        wait_quiet(60, 2000);
        for (int way = 0; way < 3; way++) begin
            expect_l2_count(line_of(3, 20, 24'hD41 + way), 1, "DR-6 pin of tile 2");
        end
        lookup_wait(1, line_of(3, 20, 24'hD50));
        wait_quiet(10, 1000);
        lookup_wait(2, line_of(3, 20, 24'hD50), HIT_LATENCY);
        expect_l2_count(line_of(3, 20, 24'hD50), 1, "DR-6 demand line beside three pinned ways");

        // five tiles finish while a prefetch fill is out, so its 3-bit tile looks current again
        set_l2(200, 0, 0, 1'b0, 100);
        late_line = line_of(1, 30, 24'hD60);
        prefetch_line(late_line);
        wait_l2_request(late_line, 400);
        finish_empty_tiles(5);
        wait_quiet(40, 2000);
        set_l2(4, 0, 0, 1'b0, 100);
        for (int way = 0; way < 5; way++) begin
            lookup_wait(way % 4, line_of(1, 30, 24'hD61 + way));
        end
        lookup_wait(0, late_line);
        expect_l2_count(late_line, 2, "prefetch fill of a tile that finished five tiles ago");

        // the same while the prefetch waits in the top for a fill line of bank 1
        set_l2(300, 0, 0, 1'b0, 100);
        for (int line_index = 0; line_index < FILL_LINES; line_index++) begin
            lookup(line_index, line_of(1, 32 + line_index, 24'hD70));
            wait_l2_request(line_of(1, 32 + line_index, 24'hD70), 100);
        end
        set_l2(4, 0, 0, 1'b0, 100);
        late_line = line_of(1, 31, 24'hD70);
        prefetch_line(late_line);
        wait_cycles(60);
        finish_empty_tiles(5);
        wait_drain(1000);
        wait_quiet(100, 2000);
        expect_l2_count(late_line, 0, "prefetch held in the top while its tile and four more finished");

        release_beside_next_tile();
        foreach (OUTLIVED_TILES[index]) begin
            prefetch_outlived(OUTLIVED_TILES[index], 24'h4800 + index, 32);
        end
        prefetch_outlived(OUTLIVED_DEEP_TILES, 24'h4807, 64);
    endtask

    // -----------------------------------------------------------------------
    // dr6: queued prefetches of a tile that finished long ago
    // -----------------------------------------------------------------------

    // With L2 holding off, tile 1 asks for a square of box_size texels, one
    // line per 4x4 block and a quarter of the lines per bank. Each bank
    // allocates its fill lines to the first of them and the rest wait in the
    // prefetch partition and the top. Tiles 0 to finished - 1 then finish,
    // so every waiting prefetch belongs to a done tile, however far its
    // 3-bit tile number has wrapped. A record of the new oldest tile is
    // queued behind them before L2 is released, and each of its lines must
    // be requested once, which also fails a dead count that is too high.
    task automatic prefetch_outlived(int finished, int tag, int box_size);
        logic [31:0] base;
        logic [31:0] live_base;
        int lines;
        int allocated;
        int missing;
        int extra;
        int live_missing;
        wait_quiet(20, 2000);
        apply_reset(2);
        wait_ready(40);
        set_l2(1, 11, 1, 1'b1, 100);
        l2_ready_hold = 1'b1;
        base = {tag[23:0], 8'h00};
        lines = (box_size / 4) * (box_size / 4);
        plist_queue.push_back(marker_word());
        plist_queue.push_back(record_word(0, base, 0, 0, box_size - 1, box_size - 1));
        wait_cycles(lines + 240);
        pulse_tile_done(finished);

        // live record of tile finished, behind the dead words
        live_base = base + 32'h0001_0000;
        repeat (finished - 1) begin
            plist_queue.push_back(marker_word());
        end
        plist_queue.push_back(record_word(0, live_base, 0, 0, 15, 15));
        wait_cycles(40 + 2 * finished);
        l2_ready_hold = 1'b0;

        // The dead words leave each queue at one every two cycles and never
        // reach L2, so wait for the last live line of every bank before the
        // quiet period.
        for (int bank = 0; bank < 4; bank++) begin
            wait_l2_request(live_base + 12 + bank, 2 * lines + 100);
        end
        wait_quiet(100, 4000);

        // only the lines allocated before tile 1 finished reach L2
        allocated = 4 * FILL_LINES;
        missing = 0;
        extra = 0;
        for (int offset = 0; offset < lines; offset++) begin
            int seen;
            seen = l2_count.exists(base + offset) ? l2_count[base + offset] : 0;
            if (offset < allocated && seen != 1) begin
                missing++;
            end else if (offset >= allocated && seen != 0) begin
                extra++;
            end
        end
        if (missing != 0 || extra != 0) begin
            fail($sformatf("%0d tiles finished while tile 1 waited for L2: %0d of its %0d allocated lines not requested once, %0d of its %0d queued lines requested",
                           finished, missing, allocated, extra, lines - allocated));
        end

        live_missing = 0;
        for (int offset = 0; offset < 16; offset++) begin
            int seen;
            seen = l2_count.exists(live_base + offset) ? l2_count[live_base + offset] : 0;
            if (seen != 1) begin
                live_missing++;
            end
        end
        if (live_missing != 0) begin
            fail($sformatf("%0d of the 16 lines of live tile %0d, queued behind the lines of done tile 1, not requested once",
                           live_missing, finished));
        end
    endtask

    // -----------------------------------------------------------------------
    // review: further collision cases
    // -----------------------------------------------------------------------

    // fill line named by the tag of an owed fill
    function automatic int owed_fill_line(logic [31:0] line);
        for (int tag = 0; tag < 16; tag++) begin
            if (l2_busy[tag] && l2_line[tag] == line) begin
                return tag % 4;
            end
        end
        return -1;
    endfunction

    // Every fill line of bank 0 but one is held by a slow demand fill. The
    // prefetch slot must take the free line at once, so the prefetch reaches
    // L2 as soon as in an idle bank.
    task automatic prefetch_beside_held_lines();
        logic [31:0] line;
        int start;
        int idle_delay;
        set_l2(8, 0, 0, 1'b0, 100);
        line = line_of(0, 55, 24'hF00);
        start = cycle;
        prefetch_line(line);
        wait_l2_request(line, 400);
        idle_delay = l2_cycle[line] - start;
        wait_quiet(20, 2000);

        for (int free_line = 0; free_line < FILL_LINES; free_line++) begin
            int id;
            int free_id;
            for (int line_index = 0; line_index < FILL_LINES; line_index++) begin
                set_l2(line_index == free_line ? 60 : 400, 0, 0, 1'b0, 100);
                line = line_of(0, 60 + line_index, 24'hF00 + free_line);
                push_lookup(line_index % 4, line, random_words(), 0, 0, id);
                wait_l2_request(line, 100);
                if (owed_fill_line(line) != line_index) begin
                    fail($sformatf("miss %0d of bank 0 took fill line %0d", line_index, owed_fill_line(line)));
                end
                if (line_index == free_line) begin
                    free_id = id;
                end
            end
            wait_returned(free_line % 4, free_id, 200);
            wait_cycles(10);
            set_l2(8, 0, 0, 1'b0, 100);
            line = line_of(0, 56 + free_line, 24'hF00);
            start = cycle;
            prefetch_line(line);
            wait_l2_request(line, 600);
            // The queue macros alternate write and read slots, so the delay
            // varies by one cycle with the parity of the start.
            if (l2_cycle[line] - start > idle_delay + 1) begin
                fail($sformatf("prefetch with only fill line %0d of bank 0 free reached L2 after %0d cycles, %0d in an idle bank",
                               free_line, l2_cycle[line] - start, idle_delay));
            end
            wait_drain(1000);
            wait_quiet(20, 2000);
        end
    endtask

    task automatic test_review();
        logic [31:0] lines [$];
        logic [31:0] line;
        int start;
        int prefetch_delay;
        int first_delay;

        // invalidate while a prefetch fill is in flight
        set_l2(80, 0, 0, 1'b0, 100);
        line = line_of(1, 3, 24'hE00);
        prefetch_line(line);
        while (!l2_count.exists(line)) begin
            wait_cycles(1);
        end
        lookup(2, line);
        wait_cycles(4);
        generation++;
        plist_queue.push_back(config_word(1, 0));
        wait_plist(200);
        lookup(1, line);
        lookup(3, line, 0, cycle + 40);
        wait_drain(2000);
        wait_quiet(20, 2000);
        expect_l2_count(line, 2, "invalidate during a prefetch fill");

        // fifty absent lines of one bank queued behind a slow L2
        set_l2(100, 0, 0, 1'b0, 100);
        for (int set_index = 0; set_index < 50; set_index++) begin
            prefetch_line(line_of(2, set_index, 24'hE10));
        end
        wait_quiet(250, 12000);
        for (int set_index = 0; set_index < 50; set_index++) begin
            expect_l2_count(line_of(2, set_index, 24'hE10), 1, "prefetch behind a slow L2");
        end

        // two returns for one port when one lookup waits for its bank
        set_l2(4, 4, 1, 1'b1, 100);
        for (int index = 0; index < 8; index++) begin
            lines.push_back(line_of(0, 50 + index, 24'hE20));
            lines.push_back(line_of(1, 50 + index, 24'hE20));
        end
        warm(lines);
        for (int round = 0; round < 24; round++) begin
            start = cycle + 2;
            lookup(0, line_of(0, 50 + round % 8, 24'hE20), 0, start);
            lookup(1, line_of(0, 51 + round % 7, 24'hE20), 0, start);
            lookup(0, line_of(1, 50 + round % 8, 24'hE20), 0, start + 1);
            if (round % 2 == 1) begin
                lookup(2, line_of(0, 52, 24'hE20), 0, start);
                lookup(3, line_of(1, 53, 24'hE20), 0, start + 1);
            end
            if (round % 3 == 2) begin
                lookup(1, line_of(1, 54, 24'hE20), 0, start + 1);
                lookup(0, line_of(0, 55, 24'hE20), 0, start + 2);
            end
            wait_drain(500);
            wait_cycles(round % 4);
        end

        // park queue full of retries and every port waiting on the bank
        set_l2(200, 0, 0, 1'b0, 100);
        start = cycle + 2;
        for (int index = 0; index < FILL_LINES; index++) begin
            lookup(index % 4, line_of(0, index, 24'hE40), 0, start + index);
        end
        for (int index = 0; index < PARK_DEPTH - FILL_LINES; index++) begin
            lookup(index % 4, line_of(0, 10 + index, 24'hE40), 0, start + FILL_LINES + index);
        end
        for (int port = 0; port < 4; port++) begin
            lookup(port, line_of(0, 40 + port, 24'hE40), 0, start + PARK_DEPTH + 4);
        end
        wait_drain(8000);

        // time from a parameter-list record to its L2 request
        set_l2(8, 0, 0, 1'b0, 100);
        wait_quiet(20, 2000);
        line = line_of(3, 2, 24'hE60);
        start = cycle;
        prefetch_line(line);
        wait_l2_request(line, 400);
        prefetch_delay = l2_cycle[line] - start;
        wait_quiet(20, 2000);
        prefetch_beside_held_lines();

        // A prefetch of a line that is written but still held for its parked
        // requests. The offset counts to the cycle in which the prefetch would
        // reach L2 had it missed.
        for (int offset = 0; offset <= 36; offset++) begin
            int beat_cycle;
            line = line_of(3, 8 + offset, 24'hE70 + offset);
            set_l2(40, 0, 0, 1'b0, 100);
            for (int index = 0; index < PARK_DEPTH; index++) begin
                lookup(index % 4, line, 0, cycle + 1 + index / 4);
            end
            wait_l2_request(line, 100);
            beat_cycle = last_beat_cycle(line);
            wait_cycles(beat_cycle + offset - prefetch_delay - cycle);
            prefetch_line(line);
            wait_drain(1000);
            wait_quiet(20, 2000);

            // the pinned line survives every demand miss into its set
            set_l2(4, 0, 0, 1'b0, 100);
            for (int way = 0; way < 5; way++) begin
                lookup_wait(way % 4, line_of(3, 8 + offset, 24'hEA0 + way));
            end
            lookup_wait(offset % 4, line, HIT_LATENCY);
            expect_l2_count(line, 1, $sformatf("prefetch %0d cycles after the last beat of a held line", offset));
        end

        // Prefetches hold every fill line of bank 1 and one more waits in
        // its slot. However early that one arrives, it must reach L2 a fixed
        // time after the first line's last beat, since the slot may send it
        // only once that line is free.
        for (int offset = 0; offset < 8; offset++) begin
            int beat_cycle;
            int delay;
            logic [31:0] held [FILL_LINES];
            set_l2(40 + offset, 0, 0, 1'b0, 100);
            for (int index = 0; index < FILL_LINES; index++) begin
                held[index] = line_of(1, 10 + 4 * offset + index, 24'hEC0);
                prefetch_line(held[index]);
            end
            wait_l2_request(held[0], 200);
            beat_cycle = last_beat_cycle(held[0]);
            for (int index = 1; index < FILL_LINES; index++) begin
                wait_l2_request(held[index], 200);
            end
            line = line_of(1, 10 + 4 * offset + FILL_LINES, 24'hEC0);
            prefetch_line(line);
            wait_l2_request(line, 400);
            delay = l2_cycle[line] - beat_cycle;
            if (offset == 0) begin
                first_delay = delay;
            end else if (delay != first_delay) begin
                fail($sformatf("prefetch waiting for a fill line reached L2 %0d cycles after the line's last beat, %0d in the first round",
                               delay, first_delay));
            end
            wait_quiet(20, 2000);
        end

        // A prefetch holds fill line 0 and one port parks every other queue
        // entry on line 1, whose fill arrives around line 0's. Entries of one
        // line replay lowest first, so the returns keep the issue order.
        for (int offset = 0; offset < 12; offset++) begin
            int ids [$];
            logic [31:0] held;
            held = line_of(3, 40 + offset, 24'hEE0);
            line = line_of(3, 20 + offset, 24'hEE0);
            set_l2(60, 0, 0, 1'b0, 100);
            prefetch_line(held);
            wait_l2_request(held, 200);
            set_l2(54 - offset, 0, 0, 1'b0, 100);
            for (int index = 0; index < PARK_DEPTH - 1; index++) begin
                int id;
                push_lookup(1, line, random_words(), 0, 0, id);
                ids.push_back(id);
            end
            wait_drain(1000);
            for (int index = 1; index < ids.size(); index++) begin
                if (pending_cycle[1][ids[index]] + returned_latency[1][ids[index]]
                    <= pending_cycle[1][ids[index - 1]] + returned_latency[1][ids[index - 1]]) begin
                    fail($sformatf("offset %0d: request %0d parked on line %08h returned before request %0d",
                                   offset, index, line, index - 1));
                end
            end
            wait_quiet(20, 2000);
        end
    endtask

    // -----------------------------------------------------------------------
    // prefetch: shading far ahead of the parameter list
    // -----------------------------------------------------------------------

    function automatic int ahead_records(int tile);
        return tile == 0 ? 1 : 1 + tile % 2;
    endfunction

    function automatic logic [31:0] ahead_line(int tag_base, int tile, int record);
        return line_of(tile % 4, (2 * tile + record) % 64, tag_base + tile);
    endfunction

    // The shader finishes tiles 0 to finished - 1 while the stream is empty.
    // Tile 0 of the stream then holds one record and every later tile up to
    // last_tile one or two, each record asking for one line of its own. An
    // invalidate follows the stream.
    task automatic shader_ahead(int finished, int last_tile, int tag_base);
        int start;
        int words;
        int done_lines;
        int window_lines;
        int window_wrong;
        int beyond_early;
        int beyond_missing;
        wait_quiet(20, 2000);
        // words left by a stalled stream go with the reset
        apply_reset(2);
        plist_queue.delete();
        wait_ready(40);
        set_l2(6, 6, 1, 1'b1, 100);
        pulse_tile_done(finished);

        for (int tile = 0; tile <= last_tile; tile++) begin
            if (tile != 0) begin
                plist_queue.push_back(marker_word());
            end
            for (int record = 0; record < ahead_records(tile); record++) begin
                prefetch_line(ahead_line(tag_base, tile, record));
            end
        end
        plist_queue.push_back(config_word(1, 0));
        words = plist_queue.size();

        // the invalidate behind the stream is decoded
        start = cycle;
        while (invalidate_low_cycle < start && cycle - start < 3 * words + 400) begin
            wait_cycles(1);
        end
        if (invalidate_low_cycle < start) begin
            fail($sformatf("%0d tiles finished ahead of the stream: %0d of its %0d words accepted, invalidate behind it not decoded",
                           finished, words - plist_queue.size(), words));
            plist_queue.delete();
        end
        wait_quiet(100, 4000);

        // done tiles give nothing, the window one request per line
        done_lines = 0;
        window_lines = 0;
        window_wrong = 0;
        beyond_early = 0;
        for (int tile = 0; tile <= last_tile; tile++) begin
            for (int record = 0; record < ahead_records(tile); record++) begin
                logic [31:0] line;
                int seen;
                line = ahead_line(tag_base, tile, record);
                seen = l2_count.exists(line) ? l2_count[line] : 0;
                if (tile < finished) begin
                    done_lines += seen;
                end else if (tile <= finished + 2) begin
                    window_lines++;
                    window_wrong += seen != 1;
                end else begin
                    beyond_early += seen != 0;
                end
            end
        end
        if (done_lines != 0) begin
            fail($sformatf("%0d tiles finished ahead of the stream: %0d L2 requests for lines of done tiles",
                           finished, done_lines));
        end
        if (window_wrong != 0) begin
            fail($sformatf("%0d tiles finished ahead of the stream: %0d of the %0d lines of tiles %0d to %0d not requested once",
                           finished, window_wrong, window_lines, finished, finished + 2));
        end
        if (beyond_early != 0) begin
            fail($sformatf("%0d tiles finished ahead of the stream: %0d lines beyond the window requested", finished, beyond_early));
        end

        // one more tile done moves the window onto the next tile
        pulse_tile_done(1);
        wait_quiet(100, 4000);
        beyond_missing = 0;
        for (int record = 0; record < ahead_records(finished + 3); record++) begin
            logic [31:0] line;
            line = ahead_line(tag_base, finished + 3, record);
            beyond_missing += !l2_count.exists(line) || l2_count[line] != 1;
        end
        if (beyond_missing != 0) begin
            fail($sformatf("%0d tiles finished ahead of the stream: tile %0d not prefetched once after one more tile finished",
                           finished, finished + 3));
        end
    endtask

    // -----------------------------------------------------------------------
    // prefetch: tile window
    // -----------------------------------------------------------------------

    function automatic logic [31:0] window_line(int tag_base, int tile);
        return line_of(tile % 4, 40 + tile, tag_base + tile);
    endfunction

    function automatic int l2_seen(logic [31:0] line);
        return l2_count.exists(line) ? l2_count[line] : 0;
    endfunction

    // tiles_ahead 3 is the widest window, with four tiles in flight, so the
    // parser must wait at the tile 4 marker until tile 0 is done.
    task automatic window_walk(int tag_base);
        wait_quiet(20, 2000);
        apply_reset(2);
        plist_queue.delete();
        wait_ready(40);
        set_l2(6, 6, 1, 1'b1, 100);
        plist_queue.push_back(config_word(0, 3));
        for (int tile = 0; tile <= 6; tile++) begin
            if (tile != 0) begin
                plist_queue.push_back(marker_word());
            end
            prefetch_line(window_line(tag_base, tile));
        end

        // each tile done opens exactly the next tile
        for (int done = 0; done <= 3; done++) begin
            if (done != 0) begin
                pulse_tile_done(1);
            end
            wait_quiet(100, 4000);
            for (int tile = 0; tile <= 6; tile++) begin
                int expected;
                expected = tile <= done + 3 ? 1 : 0;
                if (l2_seen(window_line(tag_base, tile)) != expected) begin
                    fail($sformatf("tiles_ahead 3, %0d tiles done: line %08h of tile %0d requested from L2 %0d times, expected %0d",
                                   done, window_line(tag_base, tile), tile, l2_seen(window_line(tag_base, tile)), expected));
                end
            end
        end
    endtask

    // Prefetch is off while the shader is three tiles ahead of the stream.
    // The done tiles are skipped and the records of tile 3 read and
    // discarded, so raising tiles_ahead afterwards prefetches only the
    // record that follows the configuration word.
    task automatic window_off_behind_shader(int tag_base);
        logic [31:0] discarded;
        logic [31:0] kept;
        wait_quiet(20, 2000);
        apply_reset(2);
        plist_queue.delete();
        wait_ready(40);
        pulse_tile_done(3);
        plist_queue.push_back(config_word(0, 0));
        for (int tile = 0; tile <= 3; tile++) begin
            if (tile != 0) begin
                plist_queue.push_back(marker_word());
            end
            prefetch_line(window_line(tag_base, tile));
        end
        discarded = line_of(3, 50, tag_base + 8);
        prefetch_line(discarded);
        wait_quiet(200, 4000);

        kept = line_of(3, 51, tag_base + 9);
        plist_queue.push_back(config_word(0, 2));
        prefetch_line(kept);
        wait_quiet(100, 4000);
        for (int tile = 0; tile <= 3; tile++) begin
            expect_l2_count(window_line(tag_base, tile), 0, $sformatf("tiles_ahead 0, record of tile %0d", tile));
        end
        expect_l2_count(discarded, 0, "tiles_ahead 0, second record of the current tile");
        expect_l2_count(kept, 1, "record behind the raise of tiles_ahead to 2");
    endtask

    // -----------------------------------------------------------------------
    // prefetch: held prefetch across an invalidate
    // -----------------------------------------------------------------------

    // L2 refuses misses, so tile 0 prefetches take every fill line of bank 0
    // and the next one waits in the top's slot, with tile 2 queued behind
    // it. Under the invalidate's hold, tile 0 finishing drops the slot's
    // prefetch and lets the first tile 2 prefetch into its holding register.
    // It must stay there unissued while tile 1 finishes, and go to L2 after
    // the clear.
    task automatic held_across_invalidate(int tag_base);
        logic [31:0] slot_line;
        logic [31:0] held_lines [2];
        int start;
        int open_cycle;
        wait_quiet(20, 2000);
        apply_reset(2);
        plist_queue.delete();
        wait_ready(40);
        set_l2(6, 6, 1, 1'b1, 100);
        l2_ready_hold = 1'b1;
        for (int index = 0; index < FILL_LINES; index++) begin
            prefetch_line(line_of(0, 20 + index, tag_base));
        end
        slot_line = line_of(0, 20 + FILL_LINES, tag_base);
        prefetch_line(slot_line);
        plist_queue.push_back(marker_word());
        plist_queue.push_back(marker_word());
        for (int index = 0; index < 2; index++) begin
            held_lines[index] = line_of(0, 30 + index, tag_base + 2);
            prefetch_line(held_lines[index]);
        end
        wait_plist(1000);
        wait_cycles(100);

        // tiles 0 and 1 finish under hold
        start = cycle;
        plist_queue.push_back(config_word(1, 0));
        while (invalidate_low_cycle < start && cycle - start < 400) begin
            wait_cycles(1);
        end
        wait_cycles(8);
        pulse_tile_done(1);
        wait_cycles(16);
        pulse_tile_done(1);
        wait_cycles(16);

        // L2 takes the misses and the invalidate completes
        l2_ready_hold = 1'b0;
        while (invalidate_state != 0 && cycle - start < 2000) begin
            wait_cycles(1);
        end
        open_cycle = cycle;
        wait_quiet(100, 4000);
        expect_l2_count(slot_line, 0, "tile 0 prefetch in its slot when tile 0 finished under an invalidate");
        foreach (held_lines[index]) begin
            expect_l2_count(held_lines[index], 1, "tile 2 prefetch queued across an invalidate while tiles 0 and 1 finished");
            if (l2_seen(held_lines[index]) != 0 && l2_cycle[held_lines[index]] < open_cycle) begin
                fail($sformatf("tile 2 prefetch of line %08h reached L2 in cycle %0d, before the invalidate ended in cycle %0d",
                               held_lines[index], l2_cycle[held_lines[index]], open_cycle));
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Test sequence
    // -----------------------------------------------------------------------

    initial begin
        random_state = 32'h1357_9BDF;
        cycle = 0;
        error_count = 0;
        stopping = 1'b0;
        max_cycles = 60000;
        gpu_rst_n = 1'b0;
        req_valid = 4'b0;
        for (int port = 0; port < 4; port++) begin
            req_data[port] = '0;
            next_id[port] = 0;
            for (int id = 0; id < 256; id++) begin
                id_busy[port][id] = 1'b0;
                pending_valid[port][id] = 1'b0;
                returned_latency[port][id] = 0;
            end
        end
        outstanding = 0;
        returns_total = 0;
        max_hit_latency = 0;
        max_latency = 0;
        window_start = 0;
        window_end = 0;
        window_returns = 0;
        generation = 0;
        generation_floor = 0;
        for (int tag = 0; tag < 16; tag++) begin
            l2_busy[tag] = 1'b0;
            l2_owed[tag][0] = 1'b0;
            l2_owed[tag][1] = 1'b0;
        end
        l2_tags_busy = 0;
        l2_bank_busy = '{default: 0};
        l2_bank_peak = '{default: 0};
        set_l2(4, 8, 2, 1'b1, 100);
        l2_ready_hold = 1'b0;
        l2_idle_hold_until = 0;
        l2_idle_needed = 1'b1;
        l2_requests_total = 0;
        last_l2_cycle = 0;
        l2_req_ready = 1'b0;
        l2_fill_valid = 1'b0;
        l2_fill_tag = '0;
        l2_fill_beat = 1'b0;
        l2_fill_data = '0;
        l2_idle = 1'b1;
        plist_valid = 1'b0;
        plist_data = '0;
        last_plist_cycle = 0;
        invalidate_state = 0;
        invalidate_cycle = 0;
        invalidate_low_cycle = 0;
        tile_done = 1'b0;
        tile_done_owed = 0;
        scan_en = 1'b0;
        scan_in = '0;
        hammer_on = 1'b0;

        // reset from time zero: edge 1 samples it low
        reset_active = 1'b1;
        reset_owed = 8;
        reset_e = 1;
        reset_f = 1 << 30;
        first_reset_e = 1;
        first_ready_cycle = 0;
        accepted_first_ready = 0;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        $display("test %s, FILL_LINES %0d, period %0.3f ns", test_name, FILL_LINES, period_ns);
        wait_cycles(10);
        wait_ready(40);

        case (test_name)
            "workload":  test_workload();
            "conflicts": test_conflicts();
            "misses":    test_misses();
            "prefetch":  begin
                set_l2(8, 16, 2, 1'b1, 100);
                run_script("tests/cases/prefetch_script.hex", "tests/cases/prefetch_expect.hex");
                shader_ahead(129, 132, 24'h5000);
                shader_ahead(256, 259, 24'h5200);
                window_walk(24'h5400);
                window_off_behind_shader(24'h5500);
                held_across_invalidate(24'h5600);
            end
            "config":    begin
                set_l2(6, 20, 3, 1'b1, 100);
                run_script("tests/cases/config_script.hex", "tests/cases/config_expect.hex");
            end
            "reset":     test_reset();
            "dr1":       test_dr1();
            "dr2":       test_dr2();
            "dr3_dr5":   test_dr3_dr5();
            "dr4":       test_dr4();
            "dr6":       test_dr6();
            "review":    test_review();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase

        // everything accepted has returned and L2 owes nothing
        wait_drain(25000);
        wait_quiet(8, 3000);
        if (invalidate_state != 0) begin
            fail("an invalidate did not complete");
        end
        $display("test %s: %0d returns, %0d L2 requests, longest latency %0d cycles, %0d cycles in all",
                 test_name, returns_total, l2_requests_total, max_latency, cycle);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
