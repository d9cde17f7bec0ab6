// ---------------------------------------------------------------------------
// tcu_top_station.v : request station at the port's end
// ---------------------------------------------------------------------------

module tcu_top_station (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        head_valid,
    input  wire [55:0] head_data,
    output wire        head_take,
    input  wire        granted,
    output wire        valid,
    output wire [3:0]  bank_next,
    output wire [29:0] line_addr,
    output wire [15:0] words,
    output wire [7:0]  id
);

    reg         valid_q;
    reg  [3:0]  bank_q;
    reg  [29:0] line_addr_q;
    reg  [15:0] words_q;
    reg  [7:0]  id_q;

    wire [1:0]  head_bank   = head_data[1:0];
    wire [3:0]  head_onehot = {head_bank == 2'd3, head_bank == 2'd2, head_bank == 2'd1, head_bank == 2'd0} & {4{head_valid}};

    // The grant arrives late in the cycle, so it selects between two
    // settled values.
    wire        station_free = ~valid_q | granted;

    assign head_take = head_valid & station_free;
    assign bank_next = station_free ? head_onehot : bank_q;

    // ------------------------------------------------------------------
    // Valid and bank select
    // ------------------------------------------------------------------

    // The bank is held one-hot and all zero when the station is empty.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            bank_q  <= 4'd0;
        end else if (station_free) begin
            valid_q <= head_valid;
            bank_q  <= head_onehot;
        end
    end

    // ------------------------------------------------------------------
    // Request fields
    // ------------------------------------------------------------------

    // The fields load through an enable, not a clock gate. A gate samples
    // its enable near the root of the end's tree, about 220 ps ahead of the
    // registers, and the grant settles late in the cycle (run 024).
    always @(posedge clk) begin
        if (head_take) begin
            line_addr_q <= head_data[31:2];
            words_q     <= head_data[47:32];
            id_q        <= head_data[55:48];
        end
    end

    assign valid     = valid_q;
    assign line_addr = line_addr_q;
    assign words     = words_q;
    assign id        = id_q;

endmodule
