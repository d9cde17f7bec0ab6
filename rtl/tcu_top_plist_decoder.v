// ---------------------------------------------------------------------------
// tcu_top_plist_decoder.v : parameter-list buffer and configuration decoder
// ---------------------------------------------------------------------------

module tcu_top_plist_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         gpu_rst_n,
    input  wire         scan_en,
    input  wire         ports_open,
    input  wire         hold,

    input  wire         plist_valid,
    output wire         plist_ready,
    input  wire [255:0] plist_data,

    output wire         pl_valid,
    input  wire         pl_ready,
    output wire [255:0] pl_data,

    output wire [1:0]   tiles_ahead,
    output wire         invalidate_accept
);

    localparam [1:0] KIND_CONFIG       = 2'd2;
    localparam [3:0] REG_TILES_AHEAD   = 4'd0;
    localparam [3:0] REG_INVALIDATE    = 4'd1;
    localparam [1:0] TILES_AHEAD_RESET = 2'd2;

    reg          ready_q;
    reg          one_q;
    reg          two_q;
    reg          write_ptr_q;
    reg          read_ptr_q;
    reg  [255:0] entry0_q;
    reg  [255:0] entry1_q;
    reg  [2:0]   class0_q;
    reg  [2:0]   class1_q;
    reg  [1:0]   tiles_ahead_q;

    wire push = plist_valid & ready_q;

    // ------------------------------------------------------------------
    // Input buffer
    // ------------------------------------------------------------------

    wire entry0_clk;
    wire entry1_clk;

    tcu_clock_gate u_gate0 (
        .clk         (clk),
        .enable      (push & ~write_ptr_q),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    tcu_clock_gate u_gate1 (
        .clk         (clk),
        .enable      (push & write_ptr_q),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    // A configuration word is classified on entry, which keeps the wide
    // head select off the path to the port ready registers.
    wire       in_config      = (plist_data[1:0] == KIND_CONFIG);
    wire       in_tiles_ahead = in_config & (plist_data[5:2] == REG_TILES_AHEAD);
    wire       in_invalidate  = in_config & (plist_data[5:2] == REG_INVALIDATE);
    wire [2:0] in_class       = {in_invalidate, in_tiles_ahead, in_config};

    always @(posedge entry0_clk) begin
        entry0_q <= plist_data;
        class0_q <= in_class;
    end

    always @(posedge entry1_clk) begin
        entry1_q <= plist_data;
        class1_q <= in_class;
    end

    wire         head_valid = one_q;
    wire [255:0] head       = read_ptr_q ? entry1_q : entry0_q;
    wire [2:0]   head_class = read_ptr_q ? class1_q : class0_q;

    // ------------------------------------------------------------------
    // Decoder
    // ------------------------------------------------------------------

    // Words wait in the buffer while an invalidate is in progress.
    wire       head_config      = head_class[0];
    wire       head_tiles_ahead = head_class[1];
    wire       head_invalidate  = head_class[2];
    wire [1:0] head_value       = head[7:6];
    wire       head_live        = head_valid & ~hold;
    wire       pop              = head_live & (head_config | pl_ready);

    assign pl_valid          = head_live & ~head_config;
    assign pl_data           = head;
    assign invalidate_accept = head_live & head_invalidate;

    always @(posedge clk) begin
        if (!rst_n) begin
            tiles_ahead_q <= TILES_AHEAD_RESET;
        end else if (head_live & head_tiles_ahead) begin
            tiles_ahead_q <= head_value;
        end
    end

    assign tiles_ahead = tiles_ahead_q;

    // ------------------------------------------------------------------
    // Pointers, occupancy and ready
    // ------------------------------------------------------------------

    wire one_next = pop ? (two_q | push) : (one_q | push);
    wire two_next = pop ? (two_q & push) : (two_q | (one_q & push));

    always @(posedge clk) begin
        if (!rst_n) begin
            one_q       <= 1'b0;
            two_q       <= 1'b0;
            write_ptr_q <= 1'b0;
            read_ptr_q  <= 1'b0;
        end else begin
            one_q       <= one_next;
            two_q       <= two_next;
            write_ptr_q <= write_ptr_q ^ push;
            read_ptr_q  <= read_ptr_q ^ pop;
        end
    end

    always @(posedge clk) begin
        if (!gpu_rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ports_open & ~hold & ~invalidate_accept & ~two_next;
        end
    end

    assign plist_ready = ready_q;

endmodule
