// ============================================================================
// scan_shift_tb.sv : shifts a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_ENGINE
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 65536;

  logic              clk      = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                parity [CHAINS];
  logic [CHAINS-1:0] pushed [MAX_CYCLES];
  logic [31:0]       lfsr   [CHAINS];

  // Design under test, every functional input held low
`ifdef SCAN_ENGINE
  wire [127:0] st_data;
  wire [7:0]   st_exponent;
  wire [31:0]  hrdata;
  wire         ld_ready;
  wire         st_valid;
  wire         st_last;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  bfp_engine dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .ld_valid    (1'b0),
    .ld_ready    (ld_ready),
    .ld_data     (256'd0),
    .ld_exponent (8'd0),
    .st_valid    (st_valid),
    .st_ready    (1'b0),
    .st_data     (st_data),
    .st_exponent (st_exponent),
    .st_last     (st_last),
    .hclk        (clk),
    .hresetn     (1'b0),
    .hsel        (1'b0),
    .haddr       (12'd0),
    .htrans      (2'd0),
    .hwrite      (1'b0),
    .hsize       (3'd0),
    .hwdata      (32'd0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wire [5:0]  norm_peak;
  wire        norm_peak_valid;
  wire [63:0] result_row;
  wire        result_valid;

  bfp_tile dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .op_bus           (512'd0),
    .op_row           (64'd0),
    .op_a_load        (1'b0),
    .op_b_load        (1'b0),
    .op_shift         (7'd0),
    .op_first         (1'b0),
    .op_last          (1'b0),
    .op_round         (1'b0),
    .norm_peak        (norm_peak),
    .norm_peak_valid  (norm_peak_valid),
    .norm_shift       (6'd0),
    .norm_shift_valid (1'b0),
    .result_row       (result_row),
    .result_valid     (result_valid),
    .cfg_seed         (16'd0),
    .cfg_seed_load    (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Both clocks of the shift mode at 100 MHz
  always #5 clk = !clk;

  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin : shift
    int cycles;
    int longest;
    int compared [CHAINS];
    int wrong    [CHAINS];
    int early    [CHAINS];
    int failed;

    // Chain table from the netlist trace
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      string name;
      int    value;
      name = $sformatf("length%0d=%%d", i);
      length[i] = $value$plusargs(name, value) ? value : -1;
      name = $sformatf("parity%0d=%%d", i);
      parity[i] = $value$plusargs(name, value) ? value : 0;
      if (length[i] > longest)
        longest = length[i];
      lfsr[i]     = 32'h1 + 32'h9E3779B9 * (i + 1);
      compared[i] = 0;
      wrong[i]    = 0;
      early[i]    = 0;
    end

    // The pattern is longer than the longest chain
    cycles = 2 * longest + 64;
    if (longest <= 0 || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: no usable chain lengths (longest %0d)", longest);
      $finish;
    end

    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = lfsr[i][0];
    pushed[0] = scan_in;

    for (int n = 1; n <= cycles; n++) begin
      @(negedge clk);

      // Output after n rising edges
      for (int i = 0; i < CHAINS; i++) begin
        if (length[i] < 0)
          continue;
        if (n >= length[i]) begin
          compared[i]++;
          if (scan_out[i] !== (pushed[n - length[i]][i] ^ parity[i][0])) begin
            if (wrong[i] < 3)
              $display("chain %0d: cycle %0d scan_out %b, expected %b", i, n, scan_out[i],
                       pushed[n - length[i]][i] ^ parity[i][0]);
            wrong[i]++;
          end
        end
`ifdef FOUR_STATE
        else if (scan_out[i] !== 1'bx) begin
          early[i]++;
        end
`endif
      end

      // Next pattern bit
      for (int i = 0; i < CHAINS; i++) begin
        lfsr[i]    = lfsr_next(lfsr[i]);
        scan_in[i] = lfsr[i][0];
      end
      pushed[n] = scan_in;
    end

    // In four states, a chain shorter than its trace shows a known value
    // before its length.
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) begin
        $display("chain %0d: not traced, not shifted", i);
        failed++;
        continue;
      end
`ifdef FOUR_STATE
      $display("chain %0d: length %0d parity %0d, %0d bits compared, %0d wrong, %0d known before the length",
               i, length[i], parity[i], compared[i], wrong[i], early[i]);
`else
      $display("chain %0d: length %0d parity %0d, %0d bits compared, %0d wrong",
               i, length[i], parity[i], compared[i], wrong[i]);
`endif
      if (wrong[i] != 0 || early[i] != 0 || compared[i] <= length[i])
        failed++;
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
