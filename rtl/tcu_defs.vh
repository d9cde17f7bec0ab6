// ---------------------------------------------------------------------------
// tcu_defs.vh : shared size settings of the texture cache
// ---------------------------------------------------------------------------

`ifndef TCU_DEFS_VH
`define TCU_DEFS_VH

// fill-buffer lines per bank, accepted 1 to 3
`ifndef TCU_FILL_LINES
`define TCU_FILL_LINES 2
`endif

`define TCU_PARK_DEPTH (4 * `TCU_FILL_LINES)

// bank operation codes
`define TCU_OP_DEMAND 2'd0
`define TCU_OP_REPLAY 2'd1
`define TCU_OP_PREFETCH 2'd2
`define TCU_OP_FILL 2'd3

`endif
