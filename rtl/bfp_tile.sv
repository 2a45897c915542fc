// ============================================================================
// bfp_tile.sv : one row of the block-floating-point array
// ============================================================================

module bfp_tile
  import bfp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] op_bus,
  input  logic [63:0]  op_row,
  input  logic         op_a_load,
  input  logic         op_b_load,
  input  logic [6:0]   op_shift,
  input  logic         op_first,
  input  logic         op_last,
  input  logic         op_round,
  output logic [5:0]   norm_peak,
  output logic         norm_peak_valid,
  input  logic [5:0]   norm_shift,
  input  logic         norm_shift_valid,
  output logic [63:0]  result_row,
  output logic         result_valid,
  input  logic [15:0]  cfg_seed,
  input  logic         cfg_seed_load,
  input  logic         scan_en,
  // Read by the scan chains once they are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int                    PHASE_BITS = $clog2(STEP_CYCLES);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(STEP_CYCLES - 1);

  // Reset pipeline
  logic reset_n_stage1;
  logic reset_n_stage2;
  logic reset;

  // Operands
  logic [63:0]  a_row;
  logic [511:0] b_square;
  logic [6:0]   step_shift;
  logic         step_first;
  logic         step_last;
  logic         step_buffer;
  logic         fill_buffer;
  logic [1:0]   round_mode;

  // Stage control
  logic                  t1_valid;
  logic [PHASE_BITS-1:0] t1_phase;
  logic [PHASE_BITS-1:0] t1_phase_next;
  logic                  t2_valid;
  logic [PHASE_BITS-1:0] t2_phase;
  logic                  t2_buffer;
  logic                  t2_first;
  logic                  t2_last;
  logic [6:0]            t2_shift;
  logic                  t3_valid;
  logic [PHASE_BITS-1:0] t3_phase;
  logic                  t3_buffer;
  logic                  t3_first;
  logic                  t3_last;
  logic [6:0]            t3_shift;
  logic                  t4_valid;
  logic [PHASE_BITS-1:0] t4_phase;
  logic                  t4_buffer;
  logic                  t4_last;

  // Datapath
  logic [DOTS-1:0][17:0] product_sums;
  logic [DOTS-1:0][47:0] aligned;
  logic [15:0][47:0]     accumulators;
  logic [15:0]           lfsr_state;
  logic                  lfsr_advance;

  // The reset is registered twice before use, so the tile ignores every
  // strobe in the first two cycles after rst_n rises.
  always_ff @(posedge clk) begin
    reset_n_stage1 <= rst_n;
    reset_n_stage2 <= reset_n_stage1;
  end

  assign reset = !reset_n_stage2;

  bfp_tile_operands operands (
    .clk        (clk),
    .scan_en    (scan_en),
    .op_bus     (op_bus),
    .op_row     (op_row),
    .op_a_load  (op_a_load),
    .op_b_load  (op_b_load),
    .op_shift   (op_shift),
    .op_first   (op_first),
    .op_last    (op_last),
    .a_row      (a_row),
    .b_square   (b_square),
    .step_shift (step_shift),
    .step_first (step_first),
    .step_last  (step_last)
  );

  // Step phases and buffer choice. Passes fill the two buffers in turn.
  // Each dot lane registers its own copy of the phase from t1_phase_next,
  // because one register's fan-out to every column select was the tile's
  // worst path.
  always_comb begin
    t1_phase_next = t1_phase;
    if (reset || op_b_load)
      t1_phase_next = '0;
    else if (t1_valid && t1_phase != LAST_PHASE)
      t1_phase_next = t1_phase + 1'b1;
  end

  always_ff @(posedge clk) begin
    t1_phase <= t1_phase_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      t1_valid    <= 1'b0;
      fill_buffer <= 1'b0;
    end else if (op_b_load) begin
      t1_valid    <= 1'b1;
      fill_buffer <= fill_buffer ^ op_last;
    end else if (t1_valid && t1_phase == LAST_PHASE) begin
      t1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_b_load)
      step_buffer <= fill_buffer;
    if (op_b_load && op_last)
      round_mode[fill_buffer] <= op_round;
  end

  // Control through T2 to T4
  always_ff @(posedge clk) begin
    if (reset) begin
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      t4_valid <= t3_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_phase  <= t1_phase;
    t2_buffer <= step_buffer;
    t2_first  <= step_first;
    t2_last   <= step_last;
    t2_shift  <= step_shift;
    t3_phase  <= t2_phase;
    t3_buffer <= t2_buffer;
    t3_first  <= t2_first;
    t3_last   <= t2_last;
    t3_shift  <= t2_shift;
    t4_phase  <= t3_phase;
    t4_buffer <= t3_buffer;
    t4_last   <= t3_last;
  end

  // T1 to T3 per lane
  for (genvar lane = 0; lane < DOTS; lane++) begin : lanes
    bfp_tile_dot #(
      .LANE (lane)
    ) dot (
      .clk         (clk),
      .a_row       (a_row),
      .b_square    (b_square),
      .phase_next  (t1_phase_next),
      .product_sum (product_sums[lane])
    );

    bfp_tile_align align (
      .clk         (clk),
      .product_sum (product_sums[lane]),
      .shift       (t3_shift),
      .aligned     (aligned[lane])
    );
  end

  // T3 operand read and T4
  bfp_tile_accum accum (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_phase   (t3_phase),
    .read_buffer  (t3_buffer),
    .read_first   (t3_first),
    .addend       (aligned),
    .write_valid  (t4_valid),
    .write_phase  (t4_phase),
    .write_buffer (t4_buffer),
    .accumulators (accumulators)
  );

  bfp_tile_peak peak (
    .clk             (clk),
    .reset           (reset),
    .accumulators    (accumulators),
    .last_valid      (t4_valid && t4_last),
    .phase           (t4_phase),
    .buffer_select   (t4_buffer),
    .norm_peak       (norm_peak),
    .norm_peak_valid (norm_peak_valid)
  );

  bfp_tile_lfsr lfsr (
    .clk       (clk),
    .reset     (reset),
    .seed      (cfg_seed),
    .seed_load (cfg_seed_load),
    .advance   (lfsr_advance),
    .state     (lfsr_state)
  );

  bfp_tile_round round (
    .clk              (clk),
    .reset            (reset),
    .accumulators     (accumulators),
    .round_mode       (round_mode),
    .norm_shift       (norm_shift),
    .norm_shift_valid (norm_shift_valid),
    .lfsr_state       (lfsr_state),
    .lfsr_advance     (lfsr_advance),
    .result_row       (result_row),
    .result_valid     (result_valid)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
