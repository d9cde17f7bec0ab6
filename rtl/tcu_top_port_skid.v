// ---------------------------------------------------------------------------
// tcu_top_port_skid.v : two-entry request skid buffer
// ---------------------------------------------------------------------------

module tcu_top_port_skid (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        gpu_rst_n,
    input  wire        scan_en,
    input  wire        ports_open,
    input  wire        hold,
    input  wire        req_valid,
    output wire        req_ready,
    input  wire [55:0] req_data,
    output wire        head_valid,
    output wire [55:0] head_data,
    input  wire        head_take
);

    reg        ready_q;
    reg        one_q;
    reg        two_q;
    reg        write_ptr_q;
    reg        read_ptr_q;
    reg [55:0] entry0_q;
    reg [55:0] entry1_q;

    wire push = req_valid & ready_q;

    // ------------------------------------------------------------------
    // Entries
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

    always @(posedge entry0_clk) begin
        entry0_q <= req_data;
    end

    always @(posedge entry1_clk) begin
        entry1_q <= req_data;
    end

    assign head_valid = one_q;
    assign head_data  = read_ptr_q ? entry1_q : entry0_q;

    // ------------------------------------------------------------------
    // Pointers and occupancy
    // ------------------------------------------------------------------

    // The occupancy is kept as two flags (at least one, exactly two) so that
    // the late take selects between settled values.
    wire one_next = head_take ? (two_q | push) : (one_q | push);
    wire two_next = head_take ? (two_q & push) : (two_q | (one_q & push));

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
            read_ptr_q  <= read_ptr_q ^ head_take;
        end
    end

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    // Ready is cleared by the reset pin itself, which closes the port from
    // the first edge that samples the pin low.
    always @(posedge clk) begin
        if (!gpu_rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ports_open & ~hold & ~two_next;
        end
    end

    assign req_ready = ready_q;

endmodule
