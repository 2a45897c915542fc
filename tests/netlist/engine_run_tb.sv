// ============================================================================
// engine_run_tb.sv : short engine run for unknown outputs and latency
// ============================================================================

`timescale 1ns/1ps

module engine_run_tb;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_DONE       = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_PASS0      = 12'h020;
  localparam logic [11:0] REG_PASS1      = 12'h024;
  localparam logic [11:0] REG_PASS2      = 12'h028;
  localparam logic [11:0] REG_LOAD       = 12'h030;

  // Clocks and reset lengths of the interface contract
  localparam real CLK_PERIOD        = 0.938;
  localparam real HCLK_PERIOD       = 2.5;
  localparam int  RESET_CLK_CYCLES  = 64;
  localparam int  RESET_HCLK_CYCLES = 24;
  localparam int  SQUARES           = 4;
  localparam int  WATCHDOG_CYCLES   = 4000;

  logic         clk         = 1'b0;
  logic         hclk        = 1'b0;
  logic         rst_n       = 1'b0;
  logic         hresetn     = 1'b0;
  logic         ld_valid    = 1'b0;
  logic [255:0] ld_data     = '0;
  logic [7:0]   ld_exponent = '0;
  logic         st_ready    = 1'b0;
  logic         hsel        = 1'b0;
  logic [11:0]  haddr       = '0;
  logic [1:0]   htrans      = 2'b00;
  logic         hwrite      = 1'b0;
  logic [2:0]   hsize       = 3'd2;
  logic [31:0]  hwdata      = '0;

  wire          ld_ready;
  wire          st_valid;
  wire  [127:0] st_data;
  wire  [7:0]   st_exponent;
  wire          st_last;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  wire  [7:0]   scan_out;

  // The engine is the only slave, so the bus hready is its hreadyout.
  bfp_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_exponent (ld_exponent),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data),
    .st_exponent (st_exponent),
    .st_last     (st_last),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // The two clocks are asynchronous, so hclk starts at an odd phase.
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #0.3171;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  int clk_edges  = 0;
  int hclk_edges = 0;
  int failures   = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge hclk)
    hclk_edges <= hclk_edges + 1;

  // ==========================================================================
  // Operand squares
  // ==========================================================================

  // Every row of every square differs, so a row seen anywhere on the operand
  // path names its group and square. No element is -128, which the load
  // unit would change.
  function automatic logic [7:0] element(int group, int square, int row, int column);
    int identity;
    identity = 1 + group * 32 + square * 8 + row;
    return (column == 0) ? 8'(identity) : 8'((identity * 7 + column * 11) % 127);
  endfunction

  function automatic logic [63:0] square_row(int group, int square, int row);
    logic [63:0] value;
    for (int column = 0; column < 8; column++)
      value[8*column +: 8] = element(group, square, row, column);
    return value;
  endfunction

  function automatic logic [511:0] square_value(int group, int square);
    logic [511:0] value;
    for (int row = 0; row < 8; row++)
      value[64*row +: 64] = square_row(group, square, row);
    return value;
  endfunction

  // ==========================================================================
  // Port drivers
  // ==========================================================================

  // Every input changes after a falling edge of its clock. An output read at
  // a falling edge is what the next rising edge takes, because every output
  // that these drivers read comes from registers.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    while (hreadyout !== 1'b1)
      @(negedge hclk);

    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    read_data = hrdata;
    error     = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error);
    if (error !== 1'b0) begin
      $display("error: write of %h to %h got response %b", data, address, error);
      failures++;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error);
    if (error !== 1'b0) begin
      $display("error: read of %h got response %b", address, error);
      failures++;
    end
  endtask

  task automatic load_square(input int group, input int square);
    logic [511:0] value;
    value = square_value(group, square);
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      ld_valid    = 1'b1;
      ld_data     = value[256*beat +: 256];
      ld_exponent = (beat == 0) ? 8'(group * 4 + square) : 8'h00;
      while (ld_ready !== 1'b1)
        @(negedge clk);
    end
    @(negedge clk);
    ld_valid = 1'b0;
  endtask

  // Store beats are taken whenever offered, with a one-cycle pause after
  // every second beat.
  int store_beats = 0;

  always @(negedge clk) begin
    if (st_valid === 1'b1 && st_ready === 1'b1)
      store_beats <= store_beats + 1;
    st_ready <= !(st_valid === 1'b1 && st_ready === 1'b1 && store_beats % 2 == 1);
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  // Each control output is sampled at every rising edge of its clock once
  // the minimum reset length has passed, in reset and after it. Data
  // outputs are counted but do not fail the run.
  int unknown_ld_ready;
  int unknown_st_valid;
  int unknown_st_last;
  int unknown_hreadyout;
  int unknown_hresp;
  int unknown_irq;
  int unknown_st_data;
  int unknown_st_exponent;
  int unknown_hrdata;
  int clk_samples;
  int hclk_samples;

  initial begin
    unknown_ld_ready    = 0;
    unknown_st_valid    = 0;
    unknown_st_last     = 0;
    unknown_hreadyout   = 0;
    unknown_hresp       = 0;
    unknown_irq         = 0;
    unknown_st_data     = 0;
    unknown_st_exponent = 0;
    unknown_hrdata      = 0;
    clk_samples         = 0;
    hclk_samples        = 0;
  end

  function automatic void report_unknown(string port, logic value, int edge_count);
    $display("unknown: %s = %b at edge %0d, time %0t", port, value, edge_count, $realtime);
  endfunction

  always @(posedge clk) begin
    if (clk_edges >= RESET_CLK_CYCLES) begin
      clk_samples++;
      if ($isunknown(ld_ready)) begin
        if (unknown_ld_ready < 3)
          report_unknown("ld_ready", ld_ready, clk_edges);
        unknown_ld_ready++;
      end
      if ($isunknown(st_valid)) begin
        if (unknown_st_valid < 3)
          report_unknown("st_valid", st_valid, clk_edges);
        unknown_st_valid++;
      end
      if ($isunknown(st_last)) begin
        if (unknown_st_last < 3)
          report_unknown("st_last", st_last, clk_edges);
        unknown_st_last++;
      end
      unknown_st_data     += $isunknown(st_data);
      unknown_st_exponent += $isunknown(st_exponent);
    end
  end

  always @(posedge hclk) begin
    if (hclk_edges >= RESET_HCLK_CYCLES) begin
      hclk_samples++;
      if ($isunknown(hreadyout)) begin
        if (unknown_hreadyout < 3)
          report_unknown("hreadyout", hreadyout, hclk_edges);
        unknown_hreadyout++;
      end
      if ($isunknown(hresp)) begin
        if (unknown_hresp < 3)
          report_unknown("hresp", hresp, hclk_edges);
        unknown_hresp++;
      end
      if ($isunknown(irq)) begin
        if (unknown_irq < 3)
          report_unknown("irq", irq, hclk_edges);
        unknown_irq++;
      end
      unknown_hrdata += $isunknown(hrdata);
    end
  end

  // ==========================================================================
  // Operand latency
  // ==========================================================================

`ifdef LATENCY_PROBES
  // The probe file names, in the design under test, the bank address and
  // read enable of each group (edge E0), the bank outputs (E1), the network
  // register (E2), the side launch registers (E3) and each tile's first A
  // stage and B square (E4).
  wire [1:0][7:0]   probe_address;
  wire [1:0]        probe_read;
  wire [1:0][511:0] probe_bank;
  wire [511:0]      probe_network;
  wire [1:0][511:0] probe_launch;
  wire [7:0][63:0]  probe_a_first;
  wire [7:0][511:0] probe_b_square;

  `include "latency_probes.svh"

  int read_edge    [2][SQUARES];
  int bank_edge    [2][SQUARES];
  int network_edge [2][SQUARES];
  int launch_edge  [2][2][SQUARES];
  int a_edge       [8][SQUARES];
  int b_edge       [8][SQUARES];

  initial begin
    for (int group = 0; group < 2; group++) begin
      for (int square = 0; square < SQUARES; square++) begin
        read_edge[group][square]       = -1;
        bank_edge[group][square]       = -1;
        network_edge[group][square]    = -1;
        launch_edge[0][group][square]  = -1;
        launch_edge[1][group][square]  = -1;
      end
    end
    for (int tile = 0; tile < 8; tile++) begin
      for (int square = 0; square < SQUARES; square++) begin
        a_edge[tile][square] = -1;
        b_edge[tile][square] = -1;
      end
    end
  end

  // Squares as loaded, looked up at every edge
  logic [511:0] loaded [2*SQUARES];

  initial begin
    for (int index = 0; index < 2 * SQUARES; index++)
      loaded[index] = square_value(index / SQUARES, index % SQUARES);
  end

  // Group times SQUARES plus square, or -1 for no square
  function automatic int square_of(logic [511:0] value);
    for (int index = 0; index < 2 * SQUARES; index++) begin
      if (value === loaded[index])
        return index;
    end
    return -1;
  endfunction

  // Each point is read half a cycle after the rising edge that loads it,
  // and each square is recorded at the first edge that shows it.
  always @(negedge clk) begin
    int found;
    for (int group = 0; group < 2; group++) begin
      if (probe_read[group] === 1'b1 && probe_address[group] < SQUARES)
        read_edge[group][probe_address[group]] = clk_edges;
      found = square_of(probe_bank[group]);
      if (found / SQUARES == group && found >= 0 && bank_edge[group][found % SQUARES] < 0)
        bank_edge[group][found % SQUARES] = clk_edges;
    end
    found = square_of(probe_network);
    if (found >= 0 && network_edge[found / SQUARES][found % SQUARES] < 0)
      network_edge[found / SQUARES][found % SQUARES] = clk_edges;
    for (int side = 0; side < 2; side++) begin
      found = square_of(probe_launch[side]);
      if (found >= 0 && launch_edge[side][found / SQUARES][found % SQUARES] < 0)
        launch_edge[side][found / SQUARES][found % SQUARES] = clk_edges;
    end
    for (int tile = 0; tile < 8; tile++) begin
      for (int square = 0; square < SQUARES; square++) begin
        if (probe_a_first[tile] === loaded[square][64*tile +: 64] && a_edge[tile][square] < 0)
          a_edge[tile][square] = clk_edges;
      end
      found = square_of(probe_b_square[tile]);
      if (found >= SQUARES && b_edge[tile][found % SQUARES] < 0)
        b_edge[tile][found % SQUARES] = clk_edges;
    end
  end

  // Latency of each operand into each tile, from the read that fetched it
  task automatic report_latency();
    int most;
    int least;
    int measured;
    int missing;
    int limit;
    int slowest_tile;
    string slowest_name;
    if (!$value$plusargs("latency_limit=%d", limit))
      limit = 5;

    $display("operand path of A square 0 and B square 0, in clk edges:");
    $display("  %-28s %6s %6s", "point", "A", "B");
    $display("  %-28s %6d %6d", "E0 bank address register", read_edge[0][0], read_edge[1][0]);
    $display("  %-28s %6d %6d", "E1 bank output", bank_edge[0][0], bank_edge[1][0]);
    $display("  %-28s %6d %6d", "E2 network register", network_edge[0][0], network_edge[1][0]);
    $display("  %-28s %6d %6d", "E3 left launch register", launch_edge[0][0][0], launch_edge[0][1][0]);
    $display("  %-28s %6d %6d", "E3 right launch register", launch_edge[1][0][0], launch_edge[1][1][0]);
    $display("  %-28s %6d %6d", "E4 tile 0 operand register", a_edge[0][0], b_edge[0][0]);
    $display("  %-28s %6d %6d", "E4 tile 7 operand register", a_edge[7][0], b_edge[7][0]);

    most     = -1;
    least    = 1 << 30;
    measured = 0;
    missing  = 0;
    for (int tile = 0; tile < 8; tile++) begin
      for (int square = 0; square < SQUARES; square++) begin
        if (a_edge[tile][square] < 0 || read_edge[0][square] < 0 || b_edge[tile][square] < 0 || read_edge[1][square] < 0) begin
          if (missing < 4)
            $display("error: tile %0d square %0d not seen at both ends of the path", tile, square);
          missing++;
          continue;
        end
        measured += 2;
        for (int operand = 0; operand < 2; operand++) begin
          int cycles;
          cycles = (operand == 0) ? a_edge[tile][square] - read_edge[0][square]
                                  : b_edge[tile][square] - read_edge[1][square];
          if (cycles > most) begin
            most         = cycles;
            slowest_tile = tile;
            slowest_name = (operand == 0) ? "A" : "B";
          end
          if (cycles < least)
            least = cycles;
        end
      end
    end

    if (missing != 0 || measured == 0) begin
      $display("LATENCY FAIL: not measured (%0d of %0d operand arrivals missing)", missing * 2, 16 * SQUARES);
      failures++;
    end else begin
      $display("FIGURE operand_latency_cycles %0d", most);
      $display("latency: %0d operand arrivals in 8 tiles, %0d to %0d cycles, longest into tile %0d (%s), limit %0d",
               measured, least, most, slowest_tile, slowest_name, limit);
      if (most > limit) begin
        $display("LATENCY FAIL: %0d cycles exceeds the limit of %0d", most, limit);
        failures++;
      end else begin
        $display("LATENCY PASS");
      end
    end
  endtask
`endif

  // ==========================================================================
  // Results
  // ==========================================================================

  // Also called by the watchdog, so that a run that hangs on an unknown
  // output still reports it.
  task automatic finish_run(string stopped);
    int unknown_control;
    unknown_control = unknown_ld_ready + unknown_st_valid + unknown_st_last
                    + unknown_hreadyout + unknown_hresp + unknown_irq;
    $display("unknown control outputs: ld_ready %0d, st_valid %0d, st_last %0d in %0d clk samples; hreadyout %0d, hresp %0d, irq %0d in %0d hclk samples",
             unknown_ld_ready, unknown_st_valid, unknown_st_last, clk_samples,
             unknown_hreadyout, unknown_hresp, unknown_irq, hclk_samples);
    $display("unknown data outputs (not judged): st_data %0d, st_exponent %0d, hrdata %0d",
             unknown_st_data, unknown_st_exponent, unknown_hrdata);
    $display("FIGURE unknown_control_samples %0d", unknown_control);
    if (unknown_control != 0)
      $display("FOUR STATE FAIL: a control output was unknown after reset");
    else if (stopped != "")
      $display("FOUR STATE FAIL: the run stopped early");
    else
      $display("FOUR STATE PASS: %0d clk and %0d hclk samples", clk_samples, hclk_samples);

`ifdef LATENCY_PROBES
    report_latency();
`endif

    if (stopped != "")
      $display("RUN FAIL: %s", stopped);
    else if (failures != 0)
      $display("RUN FAIL: %0d errors", failures);
    else
      $display("RUN PASS: %0d clk edges", clk_edges);
    $finish;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    finish_run($sformatf("watchdog after %0d clk cycles", WATCHDOG_CYCLES));
  end

  initial begin : run
    logic [31:0] value;
    logic        error;

    // Both resets together, beyond the minimum length of each
    repeat (RESET_CLK_CYCLES + 16)
      @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Wait for the joint clear to end
    value = 32'h4;
    while (value[2] !== 1'b0)
      ahb_read(REG_STATUS, value);
    ahb_read(REG_ID, value);
    if (value !== 32'h42465031) begin
      $display("error: ID reads %h", value);
      failures++;
    end

    // A byte write is refused with a two-cycle ERROR response
    ahb_transfer(1'b1, REG_IRQ_ENABLE, 3'd0, 32'h3, value, error);
    if (error !== 1'b1) begin
      $display("error: byte write got response %b, not ERROR", error);
      failures++;
    end
    ahb_write(REG_IRQ_ENABLE, 32'h3);

    // Squares 0 to 3 into both groups
    for (int group = 0; group < 2; group++) begin
      ahb_write(REG_LOAD, (32'(SQUARES - 1) << 16) | 32'(group));
      for (int square = 0; square < SQUARES; square++)
        load_square(group, square);
    end

    // Forward pass of four steps, fenced, to the store stream, with interrupt
    ahb_write(REG_PASS0, (32'(SQUARES - 1) << 8) | 32'h30);
    ahb_write(REG_PASS1, 32'h0100_0100);
    ahb_write(REG_PASS2, 32'h1);

    // One store square, then the interrupt
    while (store_beats < 4)
      @(negedge clk);
    while (irq !== 1'b1)
      @(negedge hclk);
    ahb_read(REG_DONE, value);
    if (value !== 32'd1) begin
      $display("error: DONE reads %h", value);
      failures++;
    end
    ahb_write(REG_IRQ_STATUS, 32'h3);
    repeat (4)
      @(negedge hclk);
    if (irq !== 1'b0) begin
      $display("error: irq is %b after IRQ_STATUS was cleared", irq);
      failures++;
    end

    finish_run("");
  end

endmodule
