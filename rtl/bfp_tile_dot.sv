// ============================================================================
// bfp_tile_dot.sv : one 8-term int8 dot-product lane, two stages
// ============================================================================

module bfp_tile_dot
  import bfp_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                           clk,
  input  logic [63:0]                    a_row,
  input  logic [511:0]                   b_square,
  input  logic [$clog2(STEP_CYCLES)-1:0] phase_next,
  output logic [17:0]                    product_sum
);

  localparam int PHASE_BITS = $clog2(STEP_CYCLES);
  localparam int ROWS       = 41;

  // Every row carries its sign bit inverted, which adds 2**8 per row. This
  // constant takes the 32 offsets back, modulo 2**18.
  localparam logic [17:0] SIGN_CORRECTION = 18'(-(256 * 8 * (1 + 4 + 16 + 64)));

  logic [PHASE_BITS-1:0]  phase;
  logic [63:0]            b_column;
  logic [7:0][3:0][9:0]   booth_rows;
  logic [ROWS-1:0][17:0]  partial_rows;
  logic [27:0][17:0]      level1_rows;
  logic [18:0][17:0]      level2_rows;
  logic [12:0][17:0]      level3_rows;
  logic [8:0][17:0]       level4_rows;
  logic [5:0][17:0]       level5_rows;
  logic [5:0][17:0]       compressed_rows;
  logic [3:0][17:0]       level6_rows;
  logic [2:0][17:0]       level7_rows;
  logic [1:0][17:0]       level8_rows;

  // Radix-4 Booth row of one digit: {negate, row with inverted sign bit}
  function automatic logic [9:0] booth_row(input logic [2:0] digit, input logic [7:0] multiplicand);
    logic       negate;
    logic       single;
    logic       double;
    logic [8:0] magnitude;
    logic [8:0] row;

    negate    = digit[2];
    single    = digit[1] ^ digit[0];
    double    = (digit == 3'b011) || (digit == 3'b100);
    magnitude = ({9{single}} & {multiplicand[7], multiplicand}) | ({9{double}} & {multiplicand, 1'b0});
    row       = magnitude ^ {9{negate}};
    return {negate, ~row[8], row[7:0]};
  endfunction

  // T1: the lane's own copy of the step phase
  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // T1: column select
  always_comb begin
    b_column = '0;
    for (int step_phase = 0; step_phase < STEP_CYCLES; step_phase++) begin
      if (phase == PHASE_BITS'(step_phase)) begin
        for (int term = 0; term < 8; term++)
          b_column[8*term +: 8] = b_square[64*term + 8*(step_phase*DOTS + LANE) +: 8];
      end
    end
  end

  // T1: partial products, A recoded as multiplier. The rows of term k are
  // 4k to 4k+3, and each takes the negate bit of the digit below in its free
  // low bits. The top digit's negate bits get rows 32 to 39 of their own,
  // and the correction constant is row 40.
  for (genvar term = 0; term < 8; term++) begin : terms
    logic [8:0] multiplier;

    assign multiplier = {a_row[8*term +: 8], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : digits
      assign booth_rows[term][digit] = booth_row(multiplier[2*digit +: 3], b_column[8*term +: 8]);
    end

    assign partial_rows[4*term]   = {9'b0, booth_rows[term][0][8:0]};
    assign partial_rows[4*term+1] = {7'b0, booth_rows[term][1][8:0], 1'b0, booth_rows[term][0][9]};
    assign partial_rows[4*term+2] = {5'b0, booth_rows[term][2][8:0], 1'b0, booth_rows[term][1][9], 2'b0};
    assign partial_rows[4*term+3] = {3'b0, booth_rows[term][3][8:0], 1'b0, booth_rows[term][2][9], 4'b0};
    assign partial_rows[32+term]  = {11'b0, booth_rows[term][3][9], 6'b0};
  end

  assign partial_rows[ROWS-1] = SIGN_CORRECTION;

  // T1: first five compression levels
  bfp_tile_compress #(.IN_ROWS(41)) level1 (.rows_in(partial_rows), .rows_out(level1_rows));
  bfp_tile_compress #(.IN_ROWS(28)) level2 (.rows_in(level1_rows),  .rows_out(level2_rows));
  bfp_tile_compress #(.IN_ROWS(19)) level3 (.rows_in(level2_rows),  .rows_out(level3_rows));
  bfp_tile_compress #(.IN_ROWS(13)) level4 (.rows_in(level3_rows),  .rows_out(level4_rows));
  bfp_tile_compress #(.IN_ROWS(9))  level5 (.rows_in(level4_rows),  .rows_out(level5_rows));

  always_ff @(posedge clk) begin
    compressed_rows <= level5_rows;
  end

  // T2: last three levels and the 18-bit add
  bfp_tile_compress #(.IN_ROWS(6)) level6 (.rows_in(compressed_rows), .rows_out(level6_rows));
  bfp_tile_compress #(.IN_ROWS(4)) level7 (.rows_in(level6_rows),     .rows_out(level7_rows));
  bfp_tile_compress #(.IN_ROWS(3)) level8 (.rows_in(level7_rows),     .rows_out(level8_rows));

  always_ff @(posedge clk) begin
    product_sum <= level8_rows[0] + level8_rows[1];
  end

endmodule
