// ============================================================================
// bfp_engine_tb.sv : self-checking top-level testbench of the engine
// ============================================================================

module bfp_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_ERROR      = 12'h008;
  localparam logic [11:0] REG_DONE       = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_PASS0      = 12'h020;
  localparam logic [11:0] REG_PASS1      = 12'h024;
  localparam logic [11:0] REG_PASS2      = 12'h028;
  localparam logic [11:0] REG_LOAD       = 12'h030;
  localparam logic [11:0] REG_SEED       = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h42465031;

  // STATUS fields
  localparam logic [31:0] STATUS_BUSY          = 32'h001;
  localparam logic [31:0] STATUS_FULL          = 32'h002;
  localparam logic [31:0] STATUS_COMPUTE_RESET = 32'h004;
  localparam logic [31:0] STATUS_LEVEL         = 32'hF00;

  // ERROR flags
  localparam logic [31:0] ERROR_OVERFLOW   = 32'h1;
  localparam logic [31:0] ERROR_EXP_SAT    = 32'h2;
  localparam logic [31:0] ERROR_RESET_PUSH = 32'h4;
  localparam logic [31:0] ERROR_COMMAND    = 32'h8;

  // IRQ_STATUS causes
  localparam logic [31:0] IRQ_DONE  = 32'h1;
  localparam logic [31:0] IRQ_ERROR = 32'h2;

  // Pass types
  localparam logic [1:0] FORWARD  = 2'd0;
  localparam logic [1:0] BACKWARD = 2'd1;
  localparam logic [1:0] WGRAD    = 2'd2;

  // Clocks
  localparam real HCLK_PERIOD  = 2.5;
  localparam real HCLK_PHASE   = 1.2739;
  localparam real HCLK_QUARTER = 0.625;

  // Reset lengths and windows, in cycles
  localparam int RESET_CLK_CYCLES         = 64;
  localparam int RESET_HCLK_CYCLES        = 24;
  localparam int GRACE_CLK_CYCLES         = 6;
  localparam int HANDSHAKE_HCLK_CYCLES    = 16;
  localparam int BUSY_HCLK_CYCLES         = 8;
  localparam int RELEASE_HCLK_CYCLES      = 40;
  localparam int COUNT_WINDOW_HCLK_CYCLES = 4;

  // How a fabric reset met a compute reset
  localparam int FABRIC_ALONE = 0;
  localparam int JOINT_CLEAR  = 1;
  localparam int CLEAR_EITHER = 2;

  // Case records
  localparam int         CASE_WORDS            = 1 << 18;
  localparam logic [7:0] RECORD_END            = 8'h00;
  localparam logic [7:0] RECORD_AHB_WRITE      = 8'h01;
  localparam logic [7:0] RECORD_LOAD_DATA      = 8'h02;
  localparam logic [7:0] RECORD_EXPECT_STORE   = 8'h03;
  localparam logic [7:0] RECORD_WAIT_DONE      = 8'h04;
  localparam logic [7:0] RECORD_EXPECT_READ    = 8'h05;
  localparam logic [7:0] RECORD_EXPECT_EITHER  = 8'h06;
  localparam logic [7:0] RECORD_IDLE           = 8'h07;

  localparam int BURST_MOST    = 32;
  localparam int FAILURES_MOST = 20;

  // Accumulator range
  localparam longint SUM_MAX = 64'sh0000_7FFF_FFFF_FFFF;
  localparam longint SUM_MIN = -64'sh0000_8000_0000_0000;

  // ==========================================================================
  // Types
  // ==========================================================================

  // Exponent in bits 519:512, row r in bits 64r+63:64r, element c at 8c+7:8c
  typedef logic [519:0] square_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       a_group;
    logic       stochastic;
    logic       fence;
    logic       interrupt;
    logic [8:0] steps;
    logic [7:0] e_ref;
    logic [7:0] a_base;
    logic [7:0] a_stride;
    logic [7:0] b_base;
    logic [7:0] b_stride;
    logic       to_store;
    logic       dest_group;
    logic [7:0] dest_address;
  } pass_t;

  typedef struct packed {
    square_t first;
    square_t second;
    logic    either;
    logic    required;
  } expectation_t;

  typedef struct packed {
    square_t    data;
    logic       shadow_on_landing;
    logic       group;
    logic [7:0] address;
  } load_entry_t;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ld_valid;
  wire          ld_ready;
  logic [255:0] ld_data;
  logic [7:0]   ld_exponent;
  wire          st_valid;
  logic         st_ready;
  wire  [127:0] st_data;
  wire  [7:0]   st_exponent;
  wire          st_last;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire          irq;
  wire  [7:0]   scan_out;

  // Another slave's wait state holds the bus hready low
  logic hready_hold;

  // Copies of the inputs at the engine's pins
  logic         rst_n_pin;
  logic         ld_valid_pin;
  logic [255:0] ld_data_pin;
  logic [7:0]   ld_exponent_pin;
  logic         st_ready_pin;
  logic         hresetn_pin;
  logic         hsel_pin;
  logic [11:0]  haddr_pin;
  logic [1:0]   htrans_pin;
  logic         hwrite_pin;
  logic [2:0]   hsize_pin;
  logic [31:0]  hwdata_pin;
  logic         hready_hold_pin;

  assign hready = hready_hold_pin ? 1'b0 : hreadyout;

  bfp_engine dut (
    .clk         (clk),
    .rst_n       (rst_n_pin),
    .ld_valid    (ld_valid_pin),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data_pin),
    .ld_exponent (ld_exponent_pin),
    .st_valid    (st_valid),
    .st_ready    (st_ready_pin),
    .st_data     (st_data),
    .st_exponent (st_exponent),
    .st_last     (st_last),
    .hclk        (hclk),
    .hresetn     (hresetn_pin),
    .hsel        (hsel_pin),
    .haddr       (haddr_pin),
    .htrans      (htrans_pin),
    .hwrite      (hwrite_pin),
    .hsize       (hsize_pin),
    .hwdata      (hwdata_pin),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Input pins
  // ==========================================================================

  // The engine's combinational logic is not re-evaluated by Verilator 5.046
  // when a method of a class in this module writes a variable that drives an
  // input (AHB write data reached the queue a cycle late). Every input is
  // therefore a copy that module code takes just after each edge of its
  // clock. The bench drives on falling edges, so the copy adds nothing but
  // this delay. rst_n is copied on both edges of clk.
  localparam real PIN_DELAY = 0.01;

  initial begin
    rst_n_pin       = 1'b0;
    ld_valid_pin    = 1'b0;
    ld_data_pin     = '0;
    ld_exponent_pin = '0;
    st_ready_pin    = 1'b0;
    hresetn_pin     = 1'b0;
    hsel_pin        = 1'b0;
    haddr_pin       = '0;
    htrans_pin      = 2'b00;
    hwrite_pin      = 1'b0;
    hsize_pin       = 3'd2;
    hwdata_pin      = '0;
    hready_hold_pin = 1'b0;
  end

  always @(clk) begin
    #(PIN_DELAY);
    rst_n_pin       = rst_n;
    ld_valid_pin    = ld_valid;
    ld_data_pin     = ld_data;
    ld_exponent_pin = ld_exponent;
    st_ready_pin    = st_ready;
  end

  always @(hclk) begin
    #(PIN_DELAY);
    hresetn_pin     = hresetn;
    hsel_pin        = hsel;
    haddr_pin       = haddr;
    htrans_pin      = htrans;
    hwrite_pin      = hwrite;
    hsize_pin       = hsize;
    hwdata_pin      = hwdata;
    hready_hold_pin = hready_hold;
  end

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  real    clk_period;
  real    clk_quarter;
  longint clk_count;
  longint hclk_count;
  logic   fabric_in_reset;

  // Rising edges of each clock at which a reset pin was low
  longint rst_n_low_clk;
  longint rst_n_low_hclk;
  longint hresetn_low_clk;
  longint hresetn_low_hclk;

  initial begin
    clk_period = 0.938;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.938;
    clk_quarter = clk_period / 4.0;
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The fabric clock starts at an offset unrelated to the compute clock
  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    clk_count        = 0;
    hclk_count       = 0;
    fabric_in_reset  = 1'b1;
    rst_n_low_clk    = 0;
    rst_n_low_hclk   = 0;
    hresetn_low_clk  = 0;
    hresetn_low_hclk = 0;
  end

  always @(posedge clk)
    clk_count <= clk_count + 1;

  always @(posedge hclk)
    hclk_count <= hclk_count + 1;

  always @(posedge hclk)
    fabric_in_reset <= !hresetn_pin;

  // Reset lengths
  always @(posedge clk)
    rst_n_low_clk <= rst_n_pin ? 0 : rst_n_low_clk + 1;

  always @(posedge hclk)
    rst_n_low_hclk <= rst_n_pin ? 0 : rst_n_low_hclk + 1;

  always @(posedge clk)
    hresetn_low_clk <= hresetn_pin ? 0 : hresetn_low_clk + 1;

  always @(posedge hclk)
    hresetn_low_hclk <= hresetn_pin ? 0 : hresetn_low_hclk + 1;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  int     failures;
  real    watchdog_ns;
  real    patience_ns;
  logic [31:0] random_state;
  logic [31:0] load_random_state;
  logic [31:0] store_random_state;
  logic [31:0] bus_random_state;

  // Store stream
  expectation_t expected_q[$];
  square_t      observed_q[$];
  longint       completion_cycles[$];
  bit           store_monitor_on;
  bit           store_quiet;
  int           store_stall_mode;
  int           store_stretch;
  bit           store_stretch_ready;
  int           store_completions;
  real          last_completion_time;

  // Load stream
  load_entry_t  load_q[$];
  int           load_beats_allowed;
  int           load_gap_percent;
  bit           load_monitor_on;
  bit           ld_quiet;

  // AHB master
  logic [11:0]  burst_address [BURST_MOST];
  logic [31:0]  burst_wdata   [BURST_MOST];
  logic         burst_write   [BURST_MOST];
  logic [2:0]   burst_size    [BURST_MOST];
  logic         burst_error   [BURST_MOST];
  logic [31:0]  burst_rdata   [BURST_MOST];
  longint       burst_cycle   [BURST_MOST];
  real          burst_time    [BURST_MOST];
  int           burst_length;
  int           ahb_hold_percent;
  bit           junk_bits;
  bit           release_hresetn_first;
  bit           ahb_monitor_on;
  logic         irq_seen [64];

  // Completion accounting since the fabric reset
  int           done_target;
  int           done_upper;
  int           done_last_read;
  int           store_completions_base;
  int           store_completions_most;
  real          completion_time [64];
  int           completions_before_reset;
  int           completions_near_reset;
  bit           saturation_expected;

  // Last value written to each read-write register
  logic [31:0]  mirror [logic [11:0]];

  // Case files
  logic [31:0]  case_words [CASE_WORDS];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns (clk %0d, hclk %0d): %s", $realtime, clk_count, hclk_count, message);
    if (failures >= FAILURES_MOST) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // A wait that never ends stops the run at once
  function automatic void fatal(string message);
    $display("BENCH FAIL at %0.3f ns (clk %0d, hclk %0d): %s", $realtime, clk_count, hclk_count, message);
    $display("BENCH FAIL: stopped");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  initial begin
    watchdog_ns = 200000.0;
    #1;
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog at %0.1f ns in test %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] word;
    word = next_random(random_state);
    return low + int'(word % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    return next_random(random_state);
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random_wide(ref logic [31:0] state);
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = next_random(state);
    return value;
  endfunction

  // ==========================================================================
  // Model of the banks, the LFSRs and the arithmetic of a pass
  // ==========================================================================

  // A class keeps one copy of this code, where Verilator would otherwise
  // inline every function at each call and unroll its loops.
  class bench_model;

    square_t     shadow        [2][256];
    bit          shadow_known  [2][256];
    bit          write_pending [2][256];
    bit          read_pending  [2][256];
    logic [15:0] lfsr          [8];
    bit          lfsr_dirty;
    logic [31:0] state;

    function new(logic [31:0] first_state);
      state = first_state == 0 ? 32'h1 : first_state;
      for (int g = 0; g < 2; g++) begin
        for (int a = 0; a < 256; a++) begin
          shadow[g][a]        = '0;
          shadow_known[g][a]  = 0;
          write_pending[g][a] = 0;
          read_pending[g][a]  = 0;
        end
      end
      reset_lfsr();
    endfunction

    // Random numbers
    function logic [31:0] random_word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function square_t random_square(int exponent_low, int exponent_high, int minus_percent);
      square_t square;
      /*verilator unroll_disable*/
      for (int i = 0; i < 64; i++)
        square[8*i +: 8] = chance(minus_percent) ? 8'h80 : 8'(range(-127, 127));
      square[519:512] = 8'(range(exponent_low, exponent_high));
      return square;
    endfunction

    // Squares
    function int element(square_t square, int row, int column);
      return int'($signed(square[64*row + 8*column +: 8]));
    endfunction

    function int exponent_of(square_t square);
      return int'($signed(square[519:512]));
    endfunction

    // The load unit stores a mantissa of -128 as -127
    function square_t canonical(square_t square);
      square_t result;
      result = square;
      /*verilator unroll_disable*/
      for (int i = 0; i < 64; i++)
        if (result[8*i +: 8] == 8'h80)
          result[8*i +: 8] = 8'h81;
      return result;
    endfunction

    function string difference(square_t seen, square_t wanted);
      string text;
      text = "";
      if (seen[519:512] !== wanted[519:512])
        text = $sformatf("exponent %0d, expected %0d;", exponent_of(seen), exponent_of(wanted));
      /*verilator unroll_disable*/
      for (int r = 0; r < 8; r++)
        if (seen[64*r +: 64] !== wanted[64*r +: 64])
          text = {text, $sformatf(" row %0d %016h, expected %016h;", r, seen[64*r +: 64], wanted[64*r +: 64])};
      return text;
    endfunction

    // Arithmetic
    function longint saturate48(longint value);
      if (value > SUM_MAX)
        return SUM_MAX;
      if (value < SUM_MIN)
        return SUM_MIN;
      return value;
    endfunction

    function longint align(longint product_sum, int shift);
      if (shift >= 0) begin
        if (product_sum == 0)
          return 0;
        if (shift >= 47)
          return product_sum > 0 ? SUM_MAX : SUM_MIN;
        return saturate48(product_sum <<< shift);
      end
      if (-shift >= 62)
        return product_sum < 0 ? -1 : 0;
      return product_sum >>> (-shift);
    endfunction

    function int bit_length(longint value);
      longint magnitude;
      int     length;
      magnitude = value < 0 ? -value : value;
      length = 0;
      while (magnitude != 0) begin
        length++;
        magnitude = magnitude >>> 1;
      end
      return length;
    endfunction

    function longint round_even(longint value, int shift);
      longint low;
      longint remainder;
      longint half;
      if (shift == 0)
        return value;
      low = value >>> shift;
      remainder = value - (low <<< shift);
      half = 64'sd1 <<< (shift - 1);
      if (remainder > half || (remainder == half && low[0]))
        return low + 1;
      return low;
    endfunction

    function longint round_stochastic(longint value, int shift, logic [15:0] lfsr_state);
      longint addend;
      if (shift <= 16)
        addend = longint'(lfsr_state) & ((64'sd1 <<< shift) - 1);
      else
        addend = longint'(lfsr_state) <<< (shift - 16);
      return (value + addend) >>> shift;
    endfunction

    function logic [15:0] lfsr_next(logic [15:0] value);
      return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    function void reset_lfsr();
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        lfsr[i] = 16'hACE1;
      lfsr_dirty = 0;
    endfunction

    function void seed(int tile, logic [15:0] value);
      lfsr[tile] = value == 0 ? 16'hACE1 : value;
      lfsr_dirty = 1;
    endfunction

    function logic [7:0] step_address(logic [7:0] base, logic [7:0] stride, int step);
      return 8'(int'(base) + step * int'(stride));
    endfunction

    // The result of a pass from the shadow banks; unknown tells of an operand never loaded
    function square_t run_pass(pass_t pass, output bit saturated, output bit unknown);
      longint     sums [8][8];
      square_t    a_square;
      square_t    b_square;
      square_t    result;
      logic [7:0] a_address;
      logic [7:0] b_address;
      int         shift;
      int         peak;
      int         out_shift;
      int         e_out;
      longint     product_sum;
      longint     term;
      longint     q;
      int         a_value;
      int         b_value;

      unknown = 0;
      for (int s = 0; s < int'(pass.steps); s++) begin
        a_address = step_address(pass.a_base, pass.a_stride, s);
        b_address = step_address(pass.b_base, pass.b_stride, s);
        if (!shadow_known[pass.a_group][a_address] || !shadow_known[!pass.a_group][b_address])
          unknown = 1;
        a_square = shadow[pass.a_group][a_address];
        b_square = shadow[!pass.a_group][b_address];
        shift = exponent_of(a_square) + exponent_of(b_square) - int'($signed(pass.e_ref));
        /*verilator unroll_disable*/
        for (int i = 0; i < 8; i++) begin
          /*verilator unroll_disable*/
          for (int j = 0; j < 8; j++) begin
            product_sum = 0;
            /*verilator unroll_disable*/
            for (int t = 0; t < 8; t++) begin
              a_value = pass.kind == WGRAD ? element(a_square, t, i) : element(a_square, i, t);
              b_value = pass.kind == BACKWARD ? element(b_square, j, t) : element(b_square, t, j);
              product_sum += longint'(a_value * b_value);
            end
            term = align(product_sum, shift);
            sums[i][j] = s == 0 ? term : saturate48(sums[i][j] + term);
          end
        end
      end

      peak = 0;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 8; j++)
          if (bit_length(sums[i][j]) > peak)
            peak = bit_length(sums[i][j]);
      end
      out_shift = peak > 7 ? peak - 7 : 0;
      e_out = int'($signed(pass.e_ref)) + out_shift;
      saturated = e_out > 127;
      if (saturated)
        e_out = 127;

      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        /*verilator unroll_disable*/
        for (int j = 0; j < 8; j++) begin
          if (pass.stochastic) begin
            q = round_stochastic(sums[i][j], out_shift, lfsr[i]);
            lfsr[i] = lfsr_next(lfsr[i]);
          end else begin
            q = round_even(sums[i][j], out_shift);
          end
          if (q > 127)
            q = 127;
          if (q < -127)
            q = -127;
          result[64*i + 8*j +: 8] = q[7:0];
        end
      end
      result[519:512] = e_out[7:0];
      if (pass.stochastic)
        lfsr_dirty = 1;
      return result;
    endfunction

    // Hazards in program order
    function bit hazard(pass_t pass);
      for (int s = 0; s < int'(pass.steps); s++) begin
        if (write_pending[pass.a_group][step_address(pass.a_base, pass.a_stride, s)])
          return 1;
        if (write_pending[!pass.a_group][step_address(pass.b_base, pass.b_stride, s)])
          return 1;
      end
      return !pass.to_store && write_pending[pass.dest_group][pass.dest_address];
    endfunction

    function void mark_reads(pass_t pass);
      for (int s = 0; s < int'(pass.steps); s++) begin
        read_pending[pass.a_group][step_address(pass.a_base, pass.a_stride, s)]  = 1;
        read_pending[!pass.a_group][step_address(pass.b_base, pass.b_stride, s)] = 1;
      end
    endfunction

    function void clear_writes();
      for (int g = 0; g < 2; g++)
        for (int a = 0; a < 256; a++)
          write_pending[g][a] = 0;
    endfunction

    function void clear_pending();
      for (int g = 0; g < 2; g++) begin
        for (int a = 0; a < 256; a++) begin
          write_pending[g][a] = 0;
          read_pending[g][a]  = 0;
        end
      end
    endfunction

    // Squares that unfinished commands write are unknown after a reset
    function void forget_pending();
      for (int g = 0; g < 2; g++)
        for (int a = 0; a < 256; a++)
          if (write_pending[g][a])
            shadow_known[g][a] = 0;
      clear_pending();
    endfunction

    function void store(bit group, logic [7:0] address, square_t square, bit pending);
      shadow[group][address]        = square;
      shadow_known[group][address]  = 1;
      write_pending[group][address] = write_pending[group][address] | pending;
    endfunction

  endclass

  bench_model model;

  // ==========================================================================
  // Command words
  // ==========================================================================

  function automatic logic [31:0] pass_word0(pass_t pass);
    logic [7:0] steps_less_one;
    steps_less_one = 8'(pass.steps - 9'd1);
    return {8'h00, pass.e_ref, steps_less_one, 2'b00, pass.interrupt, pass.fence, pass.stochastic, pass.a_group, pass.kind};
  endfunction

  function automatic logic [31:0] pass_word1(pass_t pass);
    return {pass.b_stride, pass.b_base, pass.a_stride, pass.a_base};
  endfunction

  function automatic logic [31:0] pass_word2(pass_t pass);
    return {16'h0000, pass.dest_address, 6'b000000, pass.dest_group, pass.to_store};
  endfunction

  function automatic logic [31:0] load_word(logic group, logic [7:0] first, int count);
    logic [7:0] count_less_one;
    count_less_one = 8'(count - 1);
    return {8'h00, count_less_one, first, 7'b0000000, group};
  endfunction

  // ==========================================================================
  // AHB-Lite monitor
  // ==========================================================================

  // Protocol at the slave: zero-wait OKAY, two-cycle ERROR, idle when unused,
  // and irq low after every edge at which hresetn was low
  initial begin : ahb_monitor
    bit data_phase;
    bit error_second;
    bit reset_at_last_edge;
    data_phase         = 0;
    error_second       = 0;
    reset_at_last_edge = 1;
    forever begin
      @(negedge hclk);
      #(HCLK_QUARTER);
      if (ahb_monitor_on && reset_at_last_edge && irq !== 1'b0)
        fail("irq is not low after an edge in fabric reset");
      irq_seen[hclk_count % 64] = irq;
      if (!ahb_monitor_on || !hresetn_pin) begin
        data_phase   = 0;
        error_second = 0;
      end else begin
        if (!data_phase) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("AHB: no transfer in its data phase, yet hreadyout %b hresp %b", hreadyout, hresp));
        end else if (error_second) begin
          if (hreadyout !== 1'b1 || hresp !== 1'b1)
            fail($sformatf("AHB: second ERROR cycle has hreadyout %b hresp %b", hreadyout, hresp));
        end else if (hreadyout === 1'b1 && hresp !== 1'b0) begin
          fail("AHB: ERROR response in one cycle");
        end else if (hreadyout === 1'b0 && hresp !== 1'b1) begin
          fail("AHB: wait state on an OKAY response");
        end
        if (data_phase && !error_second && hreadyout === 1'b0) begin
          error_second = 1;
        end else begin
          error_second = 0;
          data_phase   = hready && hsel_pin && htrans_pin[1];
        end
      end
      reset_at_last_edge = !hresetn_pin;
    end
  end

  // ==========================================================================
  // Load stream driver
  // ==========================================================================

  initial begin : load_driver
    int          beat;
    bit          presenting;
    int          compute_reset_cycles;
    int          fabric_reset_cycles;
    load_entry_t entry;
    beat                 = 0;
    presenting           = 0;
    compute_reset_cycles = 0;
    fabric_reset_cycles  = 0;
    ld_valid             = 1'b0;
    ld_data              = '0;
    ld_exponent          = '0;
    forever begin
      @(negedge clk);
      if (!presenting && load_q.size() > 0 && load_beats_allowed != 0 && !random_percent(load_gap_percent))
        presenting = 1;
      if (presenting) begin
        entry    = load_q[0];
        ld_valid = 1'b1;
        ld_data  = beat == 0 ? entry.data[255:0] : entry.data[511:256];
        ld_exponent = beat == 0 ? entry.data[519:512] : 8'(next_random(load_random_state));
      end else begin
        ld_valid    = 1'b0;
        ld_data     = random_wide(load_random_state);
        ld_exponent = 8'(next_random(load_random_state));
      end

      #(clk_quarter);
      compute_reset_cycles = rst_n_pin ? 0 : compute_reset_cycles + 1;
      fabric_reset_cycles  = fabric_in_reset ? fabric_reset_cycles + 1 : 0;

      // The DMA drops an abandoned load once the engine has seen the reset
      if (compute_reset_cycles == GRACE_CLK_CYCLES || fabric_reset_cycles == GRACE_CLK_CYCLES) begin
        load_q.delete();
        beat            = 0;
        presenting      = 0;
        ld_quiet        = 1;
        load_monitor_on = 1;
      end

      if (load_monitor_on && ld_quiet && ld_ready === 1'b1)
        fail("ld_ready is high with no load command active");
      if (load_monitor_on && compute_reset_cycles >= GRACE_CLK_CYCLES && ld_ready === 1'b1)
        fail("ld_ready is high during the compute reset");

      if (presenting && ld_ready === 1'b1) begin
        if (load_beats_allowed > 0)
          load_beats_allowed--;
        if (beat == 1) begin
          entry = load_q.pop_front();
          if (entry.shadow_on_landing)
            model.store(entry.group, entry.address, model.canonical(entry.data), 0);
        end
        beat       = 1 - beat;
        presenting = 0;
      end
    end
  end

  // ==========================================================================
  // Store stream monitor
  // ==========================================================================

  function automatic bit next_store_ready();
    if (store_stall_mode == 0)
      return 1;
    if (store_stall_mode == 2)
      return 0;
    if (store_stall_mode == 3)
      return next_random(store_random_state) % 2 == 0;
    if (store_stretch <= 0) begin
      store_stretch_ready = !store_stretch_ready;
      if (store_stretch_ready)
        store_stretch = 1 + int'(next_random(store_random_state) % 12);
      else if (next_random(store_random_state) % 4 == 0)
        store_stretch = 60 + int'(next_random(store_random_state) % 240);
      else
        store_stretch = 1 + int'(next_random(store_random_state) % 20);
    end
    store_stretch--;
    return store_stretch_ready;
  endfunction

  function automatic void match_stores();
    expectation_t wanted;
    square_t      seen;
    while (expected_q.size() > 0 && observed_q.size() > 0) begin
      wanted = expected_q.pop_front();
      seen   = observed_q[0];
      // A square that a reset may have discarded is skipped when another comes
      if (!wanted.required && seen !== wanted.first && !(wanted.either && seen === wanted.second))
        continue;
      void'(observed_q.pop_front());
      if (seen !== wanted.first && !(wanted.either && seen === wanted.second)) begin
        if (wanted.either)
          fail($sformatf("store square %0d matches neither alternative: first %s second %s", store_completions,
                         model.difference(seen, wanted.first), model.difference(seen, wanted.second)));
        else
          fail($sformatf("store square %0d differs: %s", store_completions, model.difference(seen, wanted.first)));
      end
    end
  endfunction

  function automatic void expect_store(square_t first, square_t second, bit either, bit required);
    expectation_t wanted;
    wanted.first     = first;
    wanted.second    = second;
    wanted.either    = either;
    wanted.required  = required;
    expected_q.push_back(wanted);
    match_stores();
  endfunction

  // Drops the squares that may not come, once every square that must come has
  function automatic void settle_stores(string what);
    int lost;
    lost = 0;
    foreach (expected_q[i])
      if (expected_q[i].required)
        lost++;
    if (lost > 0)
      fail($sformatf("%s: %0d expected store squares never came", what, lost));
    if (observed_q.size() > 0)
      fail($sformatf("%s: %0d store squares came that no command asked for", what, observed_q.size()));
    expected_q.delete();
    observed_q.delete();
  endfunction

  initial begin : store_monitor
    logic         previous_valid;
    logic         previous_ready;
    logic [127:0] previous_data;
    logic [7:0]   previous_exponent;
    logic         previous_last;
    int           compute_reset_cycles;
    int           beat;
    logic [7:0]   first_exponent;
    square_t      square;
    previous_valid       = 0;
    previous_ready       = 0;
    previous_data        = '0;
    previous_exponent    = '0;
    previous_last        = 0;
    compute_reset_cycles = 0;
    beat                 = 0;
    first_exponent       = '0;
    square               = '0;
    st_ready             = 1'b0;
    forever begin
      @(negedge clk);
      st_ready = next_store_ready();
      #(clk_quarter);
      compute_reset_cycles = rst_n_pin ? 0 : compute_reset_cycles + 1;

      // A compute reset abandons the square in flight and every later one
      if (compute_reset_cycles == GRACE_CLK_CYCLES) begin
        beat        = 0;
        store_quiet = 1;
        if (store_monitor_on && observed_q.size() > 0)
          fail($sformatf("%0d store squares came that no command asked for", observed_q.size()));
        expected_q.delete();
        observed_q.delete();
        store_monitor_on = 1;
      end

      if (store_monitor_on) begin
        if (store_quiet && st_valid !== 1'b0)
          fail(compute_reset_cycles > 0 ? "st_valid is high during the compute reset"
                                        : "st_valid is high with no pass pushed since the compute reset");
        if (rst_n_pin && previous_valid && !previous_ready) begin
          if (st_valid !== 1'b1)
            fail("st_valid fell before its beat was accepted");
          else if (st_data !== previous_data || st_exponent !== previous_exponent || st_last !== previous_last)
            fail("store beat changed while st_ready was low");
        end
        if (st_valid === 1'b1 && st_ready_pin) begin
          square[128*beat +: 128] = st_data;
          if (beat == 0)
            first_exponent = st_exponent;
          else if (st_exponent !== first_exponent)
            fail($sformatf("st_exponent changed within a square, beat %0d", beat));
          if (st_last !== (beat == 3))
            fail($sformatf("st_last is %b on beat %0d", st_last, beat));
          if (beat == 3) begin
            square[519:512] = first_exponent;
            observed_q.push_back(square);
            completion_cycles.push_back(clk_count);
            // The beat is taken at the next rising edge
            last_completion_time = $realtime + clk_quarter;
            completion_time[store_completions % 64] = last_completion_time;
            store_completions++;
            beat = 0;
            match_stores();
          end else begin
            beat++;
          end
        end
      end
      previous_valid    = st_valid;
      previous_ready    = st_ready_pin;
      previous_data     = st_data;
      previous_exponent = st_exponent;
      previous_last     = st_last;
    end
  end

  // ==========================================================================
  // Completions around a fabric reset
  // ==========================================================================

  // Store completions taken before the first edge of a fabric reset, and how
  // many of them fall in the window before it in which DONE may still count
  initial begin
    completions_before_reset = 0;
    completions_near_reset   = 0;
  end

  always @(posedge hclk) begin
    if (!hresetn_pin && !fabric_in_reset) begin
      completions_before_reset = store_completions;
      completions_near_reset   = 0;
      for (int n = store_completions - 1; n >= 0 && n >= store_completions - 64; n--) begin
        if (completion_time[n % 64] >= $realtime)
          completions_before_reset--;
        else if (completion_time[n % 64] >= $realtime - COUNT_WINDOW_HCLK_CYCLES * HCLK_PERIOD)
          completions_near_reset++;
      end
    end
  end

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // The procedures live in a class so that Verilator compiles each once
  // instead of inlining it at every call. Their loops end on a condition,
  // never on break, because Verilator 5.046 loses a task's local values
  // after a break out of a loop that waits.
  class bench_steps;

    // ==========================================================================
    // AHB-Lite master
    // ==========================================================================

    // Transfers in the burst arrays go out back to back. The address phase of
    // the next transfer overlaps the data phase of the current one. With
    // release_hresetn_first the caller stands at a falling hclk edge, and
    // hresetn rises there together with the first address phase.
    task ahb_run();
      int next_address;
      int in_data;
      int completed;
      int hold_cycles;
      bit at_edge;

      next_address = 0;
      in_data      = -1;
      completed    = 0;
      hold_cycles  = 0;
      at_edge      = release_hresetn_first;
      while (completed < burst_length) begin
        if (at_edge)
          at_edge = 0;
        else
          @(negedge hclk);
        if (release_hresetn_first) begin
          hresetn = 1'b1;
          release_hresetn_first = 0;
        end

        // Address phase
        if (hold_cycles == 0 && in_data < 0 && next_address < burst_length && random_percent(ahb_hold_percent))
          hold_cycles = random_range(1, 3);
        hready_hold = hold_cycles > 0;
        if (hold_cycles > 0)
          hold_cycles--;
        if (next_address < burst_length) begin
          hsel   = 1'b1;
          htrans = 2'b10;
          haddr  = burst_address[next_address];
          hwrite = burst_write[next_address];
          hsize  = burst_size[next_address];
        end else begin
          hsel   = next_random(bus_random_state) % 2 == 0;
          htrans = 2'b00;
          haddr  = 12'(next_random(bus_random_state));
          hwrite = next_random(bus_random_state) % 2 == 0;
          hsize  = 3'd2;
        end

        // Data phase
        if (in_data >= 0 && burst_write[in_data])
          hwdata = burst_wdata[in_data];
        else
          hwdata = next_random(bus_random_state);

        #(HCLK_QUARTER);
        if (in_data >= 0 && hready) begin
          if (burst_write[in_data] && !hresp && burst_size[in_data] == 3'd2 && is_read_write(burst_address[in_data]))
            mirror[burst_address[in_data]] = burst_wdata[in_data];
          burst_error[in_data] = hresp;
          burst_rdata[in_data] = hrdata;
          burst_cycle[in_data] = hclk_count;
          burst_time[in_data]  = $realtime;
          completed++;
        end
        if (hready) begin
          if (next_address < burst_length) begin
            in_data = next_address;
            next_address++;
          end else begin
            in_data = -1;
          end
        end
      end
    endtask

    function bit is_read_write(logic [11:0] address);
      return address == REG_IRQ_ENABLE || address == REG_PASS0 || address == REG_PASS1 || address == REG_PASS2
          || address == REG_LOAD || address == REG_SEED;
    endfunction

    // Every read-write register against the last value written to it
    task expect_mirror(string what);
      foreach (mirror[address])
        expect_register(address, mirror[address], address == REG_IRQ_ENABLE ? 32'h3 : 32'hFFFF_FFFF, what);
    endtask

    task ahb_single(logic write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
      burst_length     = 1;
      burst_write[0]   = write;
      burst_address[0] = address;
      burst_wdata[0]   = data;
      burst_size[0]    = size;
      ahb_run();
    endtask

    function void burst_add(logic write, logic [11:0] address, logic [31:0] data);
      burst_write[burst_length]   = write;
      burst_address[burst_length] = address;
      burst_wdata[burst_length]   = data;
      burst_size[burst_length]    = 3'd2;
      burst_length++;
    endfunction

    task write_register(logic [11:0] address, logic [31:0] data, bit expect_error, string what);
      ahb_single(1'b1, address, data, 3'd2);
      if (burst_error[0] !== expect_error)
        fail($sformatf("%s: write of 0x%08h to 0x%03h got %s, expected %s", what, data, address,
                       burst_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    task read_register(logic [11:0] address, output logic [31:0] data);
      ahb_single(1'b0, address, 32'h0, 3'd2);
      if (burst_error[0])
        fail($sformatf("read of 0x%03h got ERROR", address));
      data = burst_rdata[0];
    endtask

    task expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       what, address, value, expected, mask));
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    // Holds rst_n until its pin has been low at the minimum number of rising
    // edges of both clocks; a release at the falling edge where this returns
    // gives the minimum length
    task hold_reset_length(int extra_clk);
      while (rst_n_low_clk < RESET_CLK_CYCLES + extra_clk || rst_n_low_hclk < RESET_HCLK_CYCLES)
        @(negedge clk);
    endtask

    task compute_reset_pulse(int extra_clk);
      @(negedge clk);
      rst_n = 1'b0;
      hold_reset_length(extra_clk);
      rst_n = 1'b1;
    endtask

    // The same for hresetn, returning at a falling hclk edge
    task hold_fabric_length(int extra_hclk);
      while (hresetn_low_clk < RESET_CLK_CYCLES || hresetn_low_hclk < RESET_HCLK_CYCLES + extra_hclk)
        @(negedge hclk);
    endtask

    task fabric_reset_hold(int extra_hclk);
      @(negedge hclk);
      hresetn = 1'b0;
      hold_fabric_length(extra_hclk);
    endtask

    task fabric_reset_pulse(int extra_hclk);
      fabric_reset_hold(extra_hclk);
      hresetn = 1'b1;
    endtask

    // What the bench knows after a compute reset
    function void after_compute_reset();
      model.reset_lfsr();
      model.forget_pending();
      saturation_expected = 0;
    endfunction

    // What the bench knows after a fabric reset. DONE counts from the first
    // edge of the reset alone, and may count a completion taken in the window
    // just before that edge. A joint clear restarts it at the release, and
    // resets that overlap by a few cycles may or may not clear jointly.
    function void after_fabric_reset(int clear);
      done_target            = 0;
      done_last_read         = 0;
      store_completions_base = clear == FABRIC_ALONE ? completions_before_reset : store_completions;
      store_completions_most = clear == JOINT_CLEAR ? store_completions : completions_before_reset - completions_near_reset;
      done_upper             = store_completions - store_completions_most;
      mirror.delete();
      saturation_expected    = 0;
    endfunction

    // Polls STATUS until COMPUTE_RESET reads 0, at most limit hclk cycles after start
    task wait_compute_ready(longint start_hclk, int limit, string what);
      logic [31:0] status;
      status = STATUS_COMPUTE_RESET;
      while (status & STATUS_COMPUTE_RESET) begin
        read_register(REG_STATUS, status);
        if ((status & STATUS_COMPUTE_RESET) && burst_cycle[0] - start_hclk > limit)
          fatal($sformatf("%s: STATUS.COMPUTE_RESET still reads 1 %0d hclk cycles after the release", what, burst_cycle[0] - start_hclk));
      end
    endtask

    // Both resets together at their minimum length, released in the given order
    task both_resets(int order);
      longint release_hclk;
      @(negedge hclk);
      hresetn = 1'b0;
      @(negedge clk);
      rst_n = 1'b0;
      hold_reset_length(0);
      case (order)
        1: begin
          rst_n = 1'b1;
          repeat (7) @(negedge hclk);
          hresetn = 1'b1;
        end
        2: begin
          @(negedge hclk);
          hresetn = 1'b1;
          repeat (19) @(negedge clk);
          rst_n = 1'b1;
        end
        default: begin
          @(negedge hclk);
          hresetn = 1'b1;
          @(negedge clk);
          rst_n = 1'b1;
        end
      endcase
      release_hclk = hclk_count;
      after_compute_reset();
      after_fabric_reset(JOINT_CLEAR);
      wait_compute_ready(release_hclk, HANDSHAKE_HCLK_CYCLES + 2, "both resets");
    endtask

    // ==========================================================================
    // Commands and their expected outcome
    // ==========================================================================

    // Pushes a load command and queues its data; the shadow takes the squares
    // now, or as each lands when on_landing is set
    task push_load(logic group, logic [7:0] first, int count, int exponent_low, int exponent_high,
                             int minus_percent, bit on_landing);
      load_entry_t entry;
      logic [7:0]  address;
      ld_quiet = 0;
      write_register(REG_LOAD, load_word(group, first, count) | (junk_bits ? random_word() & 32'hFF00_00FE : 32'h0),
                     0, "load push");
      for (int i = 0; i < count; i++) begin
        address                 = 8'(int'(first) + i);
        entry.data              = model.random_square(exponent_low, exponent_high, minus_percent);
        entry.shadow_on_landing = on_landing;
        entry.group             = group;
        entry.address           = address;
        load_q.push_back(entry);
        if (!on_landing)
          model.store(group, address, model.canonical(entry.data), 1);
      end
    endtask

    // Pushes the three words of a pass; error tells how PASS2 was answered
    task push_pass_words(pass_t pass, output logic error);
      logic [31:0] junk0;
      logic [31:0] junk2;
      junk0 = junk_bits ? random_word() & 32'hFF00_00C0 : 32'h0;
      junk2 = junk_bits ? random_word() & (pass.to_store ? 32'hFFFF_FFFE : 32'hFFFF_00FC) : 32'h0;
      burst_length = 0;
      burst_add(1'b1, REG_PASS0, pass_word0(pass) | junk0);
      burst_add(1'b1, REG_PASS1, pass_word1(pass));
      burst_add(1'b1, REG_PASS2, pass_word2(pass) | junk2);
      ahb_run();
      if (burst_error[0] || burst_error[1])
        fail("PASS0 or PASS1 write got ERROR");
      error = burst_error[2];
    endtask

    // Books the outcome of an accepted pass in program order
    function void book_pass(pass_t pass, bit required);
      square_t result;
      bit      saturated;
      bit      unknown;
      result = model.run_pass(pass, saturated, unknown);
      if (unknown)
        fail("bench: a pass reads a square that the bench has not loaded");
      if (saturated)
        saturation_expected = 1;
      model.mark_reads(pass);
      if (pass.fence)
        model.clear_writes();
      if (pass.to_store)
        expect_store(result, result, 0, required);
      else
        model.store(pass.dest_group, pass.dest_address, result, 1);
      done_target++;
      done_upper++;
    endfunction

    // Pushes a pass that must be accepted, fenced where the program order needs it
    task issue_pass(pass_t pass);
      logic error;
      if (model.hazard(pass))
        pass.fence = 1;
      store_quiet = 0;
      push_pass_words(pass, error);
      if (error)
        fail($sformatf("pass push got ERROR (word0 0x%08h)", pass_word0(pass)));
      else
        book_pass(pass, 1);
    endtask

    task push_seed(int tile, logic [15:0] seed);
      write_register(REG_SEED, {seed, 13'(junk_bits ? random_range(0, 8191) : 0), 3'(tile)}, 0, "seed push");
      model.seed(tile, seed);
    endtask

    function pass_t random_pass(int steps_low, int steps_high, int span, bit to_store);
      pass_t pass;
      pass.kind         = 2'(random_range(0, 2));
      pass.a_group      = random_range(0, 1) == 1;
      pass.stochastic   = random_percent(30);
      pass.fence        = 0;
      pass.interrupt    = random_percent(20);
      pass.steps        = 9'(random_range(steps_low, steps_high));
      pass.e_ref        = 8'(random_range(-12, 12));
      pass.a_base       = 8'(random_range(0, span - 1));
      pass.a_stride     = 8'(random_range(0, 3));
      pass.b_base       = 8'(random_range(0, span - 1));
      pass.b_stride     = 8'(random_range(0, 3));
      pass.to_store     = to_store;
      pass.dest_group   = random_range(0, 1) == 1;
      pass.dest_address = 8'(random_range(0, 255));
      return pass;
    endfunction

    // A pass confined to squares 0 .. span-1 of both groups
    function pass_t bounded_pass(int steps, bit to_store, int span);
      pass_t pass;
      pass = random_pass(steps, steps, span, to_store);
      pass.a_stride = 8'(random_range(0, 1));
      pass.b_stride = 8'(random_range(0, 1));
      if (int'(pass.a_base) + steps * int'(pass.a_stride) >= span)
        pass.a_stride = 0;
      if (int'(pass.b_base) + steps * int'(pass.b_stride) >= span)
        pass.b_stride = 0;
      pass.interrupt = 0;
      return pass;
    endfunction

    task read_done(output int done);
      logic [31:0] value;
      read_register(REG_DONE, value);
      done = int'(value);
      if (done < done_last_read)
        fail($sformatf("DONE went back from %0d to %0d", done_last_read, done));
      if (done > done_upper)
        fail($sformatf("DONE reads %0d, more than the %0d passes that could have completed", done, done_upper));
      done_last_read = done;
    endtask

    // Waits until every booked pass has completed and every store has come
    task sync(string what);
      int  done;
      real start;
      start = $realtime;
      done  = -1;
      while (done < done_target) begin
        read_done(done);
        if (done < done_target && $realtime - start > patience_ns)
          fatal($sformatf("%s: DONE stuck at %0d, waiting for %0d", what, done, done_target));
      end
      while ((expected_q.size() > 0 || load_q.size() > 0) && $realtime - start < patience_ns)
        @(negedge clk);
      settle_stores(what);
      if (load_q.size() > 0)
        fail($sformatf("%s: %0d load squares were never taken", what, load_q.size()));
      model.clear_pending();
      repeat (4) @(negedge clk);
      ld_quiet = 1;
    endtask

    // Checks irq against IRQ_STATUS and IRQ_ENABLE over a stable stretch
    task check_irq(string what);
      logic [31:0] enable;
      logic [31:0] first;
      logic [31:0] second;
      bit          expected;
      longint      from;
      read_register(REG_IRQ_ENABLE, enable);
      read_register(REG_IRQ_STATUS, first);
      from = burst_cycle[0];
      repeat (3) @(negedge hclk);
      read_register(REG_IRQ_STATUS, second);
      if (first === second) begin
        expected = |(first[1:0] & enable[1:0]);
        for (longint cycle = from + 1; cycle <= burst_cycle[0]; cycle++)
          if (irq_seen[cycle % 64] !== expected)
            fail($sformatf("%s: irq is %b with IRQ_STATUS 0x%0h and IRQ_ENABLE 0x%0h", what, irq_seen[cycle % 64], first, enable));
      end
    endtask

    // Clears the sticky flags and checks what they held
    task clear_flags(logic [31:0] error_expected, logic [31:0] error_mask, string what);
      expect_register(REG_ERROR, error_expected, error_mask, what);
      write_register(REG_ERROR, 32'hF, 0, "clear ERROR");
      write_register(REG_IRQ_STATUS, 32'h3, 0, "clear IRQ_STATUS");
      expect_register(REG_ERROR, 32'h0, 32'hF, {what, ", after clearing"});
    endtask

    // Squares 0 .. count-1 of both groups, loaded and landed
    task load_both_groups(int count, int exponent_low, int exponent_high, int minus_percent);
      push_load(1'b0, 8'd0, count, exponent_low, exponent_high, minus_percent, 0);
      push_load(1'b1, 8'd0, count, exponent_low, exponent_high, minus_percent, 0);
      sync("initial loads");
    endtask

    // ==========================================================================
    // Case files
    // ==========================================================================

    function square_t case_square(int index);
      square_t square;
      square[519:512] = case_words[index][7:0];
      for (int r = 0; r < 8; r++)
        square[64*r +: 64] = {case_words[index + 2*r + 2], case_words[index + 2*r + 1]};
      return square;
    endfunction

    // Runs a case file; done_base is DONE at its start
    task run_case(string name);
      string       path;
      int          handle;
      int          index;
      int          count;
      int          squares;
      int          done_base;
      int          done;
      logic [7:0]  record;
      logic [23:0] argument;
      logic [31:0] value;
      logic [31:0] expected_error [BURST_MOST];
      real         start;
      expectation_t wanted;

      path = {"tests/cases/", name, ".hex"};
      handle = $fopen(path, "r");
      if (handle == 0) begin
        fail($sformatf("case file %s is missing", path));
        return;
      end
      $fclose(handle);
      for (int i = 0; i < CASE_WORDS; i++)
        case_words[i] = 32'h0;
      $readmemh(path, case_words);

      completion_cycles.delete();
      read_done(done_base);
      note($sformatf("case %s starts, DONE %0d", name, done_base));
      index   = 0;
      squares = 0;
      record = case_words[0][31:24];
      while (record != RECORD_END) begin
        argument = case_words[index][23:0];
        case (record)
          RECORD_AHB_WRITE: begin
            // Consecutive writes go out as one burst
            burst_length = 0;
            while (case_words[index][31:24] == RECORD_AHB_WRITE && burst_length < BURST_MOST) begin
              expected_error[burst_length] = {31'h0, case_words[index][0]};
              burst_add(1'b1, 12'(case_words[index + 1]), case_words[index + 2]);
              index += 3;
            end
            count = burst_length;
            for (int i = 0; i < count; i++) begin
              if (burst_address[i] == REG_PASS2)
                store_quiet = 0;
              if (burst_address[i] == REG_LOAD)
                ld_quiet = 0;
            end
            ahb_run();
            for (int i = 0; i < count; i++) begin
              if (burst_error[i] !== expected_error[i][0])
                fail($sformatf("case %s: write of 0x%08h to 0x%03h got %s", name, burst_wdata[i], burst_address[i],
                               burst_error[i] ? "ERROR" : "OKAY"));
              if (!burst_error[i] && (burst_address[i] == REG_PASS2 || burst_address[i] == REG_SEED))
                model.lfsr_dirty = 1;
              if (!burst_error[i] && burst_address[i] == REG_PASS2)
                done_upper++;
            end
          end
          RECORD_LOAD_DATA: begin
            for (int i = 0; i < int'(argument); i++) begin
              load_entry_t entry;
              entry.data              = case_square(index + 1 + 17*i);
              entry.shadow_on_landing = 0;
              entry.group             = 0;
              entry.address           = 0;
              load_q.push_back(entry);
            end
            index += 1 + 17 * int'(argument);
          end
          RECORD_EXPECT_STORE: begin
            for (int i = 0; i < int'(argument); i++) begin
              wanted.first     = case_square(index + 1 + 17*i);
              wanted.second    = wanted.first;
              wanted.either    = 0;
              wanted.required  = 1;
              expected_q.push_back(wanted);
              squares++;
            end
            match_stores();
            index += 1 + 17 * int'(argument);
          end
          RECORD_EXPECT_EITHER: begin
            wanted.first     = case_square(index + 1);
            wanted.second    = case_square(index + 18);
            wanted.either    = 1;
            wanted.required  = 1;
            expected_q.push_back(wanted);
            squares++;
            match_stores();
            index += 35;
          end
          RECORD_WAIT_DONE: begin
            start = $realtime;
            done = -1;
            while (done < done_base + int'(argument)) begin
              read_done(done);
              if (done < done_base + int'(argument) && $realtime - start > patience_ns)
                fatal($sformatf("case %s: DONE stuck at %0d, waiting for %0d", name, done - done_base, argument));
            end
            if (done != done_base + int'(argument))
              fail($sformatf("case %s: DONE went past %0d to %0d", name, argument, done - done_base));
            index += 1;
          end
          RECORD_EXPECT_READ: begin
            value = case_words[index + 2];
            if (12'(case_words[index + 1]) == REG_DONE)
              value = value + 32'(done_base);
            expect_register(12'(case_words[index + 1]), value, 32'hFFFF_FFFF, $sformatf("case %s", name));
            index += 3;
          end
          RECORD_IDLE: begin
            repeat (int'(argument)) @(negedge clk);
            index += 1;
          end
          default: begin
            fatal($sformatf("case %s: unknown record 0x%02h at word %0d", name, record, index));
          end
        endcase
        record = case_words[index][31:24];
      end

      // Every expected square, and no other, must come
      start = $realtime;
      while ((expected_q.size() > 0 || load_q.size() > 0) && $realtime - start < patience_ns)
        @(negedge clk);
      if (load_q.size() > 0)
        fail($sformatf("case %s: %0d load squares were never taken", name, load_q.size()));
      repeat (64) @(negedge clk);
      settle_stores($sformatf("case %s", name));
      note($sformatf("case %s done, %0d store squares checked", name, squares));
    endtask

    // A case after other traffic starts from cleared flags and reset LFSRs
    task prepare_case();
      write_register(REG_ERROR, 32'hF, 0, "clear ERROR");
      write_register(REG_IRQ_STATUS, 32'h3, 0, "clear IRQ_STATUS");
      write_register(REG_IRQ_ENABLE, 32'h0, 0, "clear IRQ_ENABLE");
      if (model.lfsr_dirty)
        for (int tile = 0; tile < 8; tile++)
          push_seed(tile, 16'h0000);
      model.lfsr_dirty = 0;
    endtask

    task run_fresh_case(string name);
      both_resets(0);
      run_case(name);
    endtask

    // Steady-state interval between st_last beats over the middle half
    task report_square_cycles();
      int  count;
      int  first;
      int  last;
      real interval;
      count = completion_cycles.size();
      if (count < 8) begin
        fail($sformatf("workload: only %0d squares to measure the interval", count));
        return;
      end
      first    = count / 4;
      last     = count - count / 4 - 1;
      interval = real'(completion_cycles[last] - completion_cycles[first]) / real'(last - first);
      note($sformatf("workload: %0d squares, interval %0.2f clk cycles from square %0d to %0d", count, interval, first, last));
      $display("FIGURE square_cycles %0.2f", interval);
    endtask

    // ==========================================================================
    // Register, queue and traffic tests
    // ==========================================================================

    // Registers, responses and the interrupt
    task test_registers();

      note("registers: reset values");
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_register(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_FULL | STATUS_COMPUTE_RESET | STATUS_LEVEL, "STATUS idle");
      expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after reset");
      expect_register(REG_DONE, 32'h0, 32'hFFFF_FFFF, "DONE after reset");
      expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
      expect_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
      expect_register(REG_PASS0, 32'h0, 32'hFFFF_FFFF, "PASS0 after reset");
      expect_register(REG_PASS1, 32'h0, 32'hFFFF_FFFF, "PASS1 after reset");
      expect_register(REG_PASS2, 32'h0, 32'hFFFF_FFFF, "PASS2 after reset");
      expect_register(REG_LOAD, 32'h0, 32'hFFFF_FFFF, "LOAD after reset");
      expect_register(REG_SEED, 32'h0, 32'hFFFF_FFFF, "SEED after reset");

      note("registers: read and write");
      write_register(REG_PASS0, 32'h00A5_3F2B, 0, "PASS0");
      write_register(REG_PASS1, 32'hC3A5_5A3C, 0, "PASS1");
      write_register(REG_IRQ_ENABLE, 32'h2, 0, "IRQ_ENABLE");
      expect_register(REG_PASS0, 32'h00A5_3F2B, 32'hFFFF_FFFF, "PASS0 read back");
      expect_register(REG_PASS1, 32'hC3A5_5A3C, 32'hFFFF_FFFF, "PASS1 read back");
      expect_register(REG_IRQ_ENABLE, 32'h2, 32'h3, "IRQ_ENABLE read back");

      // Write then read of one register, back to back
      burst_length = 0;
      burst_add(1'b1, REG_PASS1, 32'h1234_5678);
      burst_add(1'b0, REG_PASS1, 32'h0);
      burst_add(1'b1, REG_PASS1, 32'h8765_4321);
      burst_add(1'b0, REG_PASS1, 32'h0);
      burst_add(1'b0, REG_ID, 32'h0);
      ahb_run();
      if (burst_rdata[1] !== 32'h1234_5678 || burst_rdata[3] !== 32'h8765_4321 || burst_rdata[4] !== ID_VALUE)
        fail($sformatf("back-to-back write and read: read 0x%08h, 0x%08h, ID 0x%08h", burst_rdata[1], burst_rdata[3], burst_rdata[4]));
      for (int i = 0; i < 5; i++)
        if (burst_error[i])
          fail("back-to-back transfers got ERROR");

      note("registers: unmapped addresses and sizes");
      write_register(12'h018, 32'hFFFF_FFFF, 0, "unmapped write");
      write_register(12'h038, 32'hFFFF_FFFF, 0, "unmapped write");
      write_register(12'hFFC, 32'hFFFF_FFFF, 0, "unmapped write");
      expect_register(12'h018, 32'h0, 32'hFFFF_FFFF, "unmapped read");
      expect_register(12'h02C, 32'h0, 32'hFFFF_FFFF, "unmapped read");
      expect_register(12'h038, 32'h0, 32'hFFFF_FFFF, "unmapped read");
      expect_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped read");
      ahb_single(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd0);
      if (!burst_error[0])
        fail("byte write got OKAY");
      ahb_single(1'b1, REG_PASS0, 32'h1111_1111, 3'd1);
      if (!burst_error[0])
        fail("halfword write got OKAY");
      ahb_single(1'b0, REG_ID, 32'h0, 3'd1);
      if (!burst_error[0])
        fail("halfword read got OKAY");
      ahb_single(1'b1, REG_LOAD, 32'h0000_0001, 3'd3);
      if (!burst_error[0])
        fail("doubleword write to LOAD got OKAY");
      expect_register(REG_IRQ_ENABLE, 32'h2, 32'h3, "IRQ_ENABLE after a byte write");
      expect_register(REG_PASS0, 32'h00A5_3F2B, 32'hFFFF_FFFF, "PASS0 after a halfword write");
      expect_register(REG_LOAD, 32'h0, 32'hFFFF_FFFF, "LOAD after a doubleword write");
      expect_register(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_LEVEL, "STATUS after refused transfers");
      expect_register(REG_ERROR, 32'h0, 32'hF, "ERROR after refused transfers");

      note("registers: pass type 3");
      write_register(REG_PASS0, 32'h0000_0003, 0, "PASS0 with type 3");
      write_register(REG_PASS2, 32'h0000_7701, 1, "PASS2 with type 3");
      expect_register(REG_PASS2, 32'h0, 32'hFFFF_FFFF, "PASS2 after its ERROR");
      expect_register(REG_ERROR, ERROR_COMMAND, 32'hF, "ERROR.COMMAND");
      expect_register(REG_IRQ_STATUS, IRQ_ERROR, 32'h3, "IRQ_STATUS.ERROR");
      expect_register(REG_STATUS, 32'h0, STATUS_LEVEL, "STATUS after a refused push");
      if (irq !== 1'b1)
        fail("irq is low with IRQ_STATUS.ERROR and IRQ_ENABLE.ERROR set");
      check_irq("error cause enabled");
      write_register(REG_ERROR, 32'h0, 0, "ERROR write of zero");
      expect_register(REG_ERROR, ERROR_COMMAND, 32'hF, "ERROR after writing 0");
      write_register(REG_ERROR, ERROR_COMMAND, 0, "ERROR clear");
      expect_register(REG_ERROR, 32'h0, 32'hF, "ERROR after W1C");
      expect_register(REG_IRQ_STATUS, IRQ_ERROR, 32'h3, "IRQ_STATUS keeps ERROR after ERROR clears");

      // The cause clears at the end of the write's data phase, and irq one cycle later
      write_register(REG_IRQ_STATUS, IRQ_ERROR, 0, "IRQ_STATUS clear");
      repeat (3) @(negedge hclk);
      if (irq_seen[burst_cycle[0] % 64] !== 1'b1 || irq_seen[(burst_cycle[0] + 1) % 64] !== 1'b1
          || irq_seen[(burst_cycle[0] + 2) % 64] !== 1'b0 || irq_seen[(burst_cycle[0] + 3) % 64] !== 1'b0)
        fail($sformatf("irq around the W1C of its cause: %b %b %b %b, expected 1 1 0 0", irq_seen[burst_cycle[0] % 64],
                       irq_seen[(burst_cycle[0] + 1) % 64], irq_seen[(burst_cycle[0] + 2) % 64], irq_seen[(burst_cycle[0] + 3) % 64]));
      check_irq("after clear");
    endtask

    // Interrupt on completion, BUSY and LEVEL around one pass
    task test_completion_flags();
      pass_t       pass;
      logic [31:0] status;
      real         push_time;

      note("completion: interrupt, BUSY and DONE");
      load_both_groups(16, -6, 6, 2);
      write_register(REG_IRQ_ENABLE, 32'h1, 0, "IRQ_ENABLE.DONE");
      pass = bounded_pass(8, 1, 16);
      pass.interrupt = 1;
      issue_pass(pass);
      push_time = $realtime;
      // BUSY reads 1 until the pass completes, and 0 within eight hclk cycles after
      status = STATUS_BUSY;
      while (status & STATUS_BUSY) begin
        read_register(REG_STATUS, status);
        if (!(status & STATUS_BUSY) && store_completions != store_completions_base + done_target)
          fail("STATUS.BUSY reads 0 before the pass completed");
        if ((status & STATUS_BUSY) && store_completions == store_completions_base + done_target
            && burst_time[0] - last_completion_time > (BUSY_HCLK_CYCLES + 1) * HCLK_PERIOD)
          fatal("STATUS.BUSY still reads 1 eight hclk cycles after the last completion");
        if ($realtime - push_time > patience_ns)
          fatal("pass with interrupt never completed");
      end
      sync("interrupt pass");
      expect_register(REG_IRQ_STATUS, IRQ_DONE, 32'h3, "IRQ_STATUS.DONE after the pass");
      if (irq !== 1'b1)
        fail("irq is low with IRQ_STATUS.DONE enabled");
      check_irq("done cause enabled");
      write_register(REG_IRQ_ENABLE, 32'h2, 0, "IRQ_ENABLE.ERROR only");
      check_irq("done cause masked");
      write_register(REG_IRQ_STATUS, IRQ_DONE, 0, "IRQ_STATUS clear");
      expect_register(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS cleared");

      // A pass without the flag leaves IRQ_STATUS alone
      pass = bounded_pass(2, 1, 16);
      issue_pass(pass);
      sync("pass without interrupt");
      expect_register(REG_IRQ_STATUS, 32'h0, 32'h3, "IRQ_STATUS after a pass without interrupt");
      write_register(REG_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE");
      check_irq("no cause");
      expect_register(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_FULL | STATUS_LEVEL, "STATUS idle after passes");
    endtask

    // A full queue behind a fenced pass that waits for withheld load data
    task test_full_queue();
      pass_t       fenced;
      pass_t       pass;
      pass_t       refused;
      logic        error;
      logic [31:0] status;
      int          level;
      int          accepted;

      note("queue: fill behind a fenced pass");
      load_both_groups(16, -6, 6, 2);
      write_register(REG_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE");

      // The load's data is withheld, so the fenced pass cannot start
      load_beats_allowed = 0;
      push_load(1'b0, 8'd20, 1, -4, 4, 0, 0);
      fenced = bounded_pass(8, 1, 16);
      fenced.a_group = 0;
      fenced.a_base = 8'd20;
      fenced.a_stride = 8'd0;
      fenced.fence = 1;
      issue_pass(fenced);
      repeat (20) @(negedge hclk);
      read_register(REG_STATUS, status);
      level = int'(status[11:8]);
      if (level > 1)
        fail($sformatf("queue: LEVEL reads %0d with one pass waiting", level));
      if (!(status & STATUS_BUSY))
        fail("queue: BUSY reads 0 with a pass waiting");
      accepted = 0;
      while (level < 8) begin
        pass = bounded_pass(random_range(1, 4), 1, 16);
        issue_pass(pass);
        accepted++;
        level++;
        read_register(REG_STATUS, status);
        if (int'(status[11:8]) != level)
          fail($sformatf("queue: LEVEL reads %0d after %0d pushes, expected %0d", status[11:8], accepted, level));
        if (level < 8 && (status & STATUS_FULL))
          fail($sformatf("queue: FULL reads 1 at level %0d", level));
        if (accepted > 9)
          fatal("queue: more than nine commands accepted behind the fenced pass");
      end
      if (!(status & STATUS_FULL))
        fail("queue: FULL reads 0 with eight commands queued");
      note($sformatf("queue: %0d pushes accepted behind the fenced pass", accepted));

      // The next pushes are refused and change nothing
      refused = bounded_pass(3, 1, 16);
      push_pass_words(refused, error);
      if (!error)
        fail("queue: push into a full queue got OKAY");
      expect_register(REG_PASS2, mirror[REG_PASS2], 32'hFFFF_FFFF, "PASS2 after a refused push");
      expect_register(REG_ERROR, ERROR_OVERFLOW, 32'hF, "ERROR.OVERFLOW");
      expect_register(REG_IRQ_STATUS, IRQ_ERROR, 32'h3, "IRQ_STATUS.ERROR after overflow");
      check_irq("overflow");
      write_register(REG_LOAD, load_word(1'b1, 8'd100, 2), 1, "load push into a full queue");
      write_register(REG_SEED, 32'h5555_0003, 1, "seed push into a full queue");
      expect_register(REG_LOAD, load_word(1'b0, 8'd20, 1), 32'hFFFF_FFFF, "LOAD after a refused push");
      expect_register(REG_SEED, 32'h0, 32'hFFFF_FFFF, "SEED after a refused push");
      expect_register(REG_STATUS, STATUS_FULL | 32'h800, STATUS_FULL | STATUS_LEVEL, "STATUS still full");
      clear_flags(ERROR_OVERFLOW, 32'hF, "overflow flags");

      // Release the data; everything drains in order
      load_beats_allowed = -1;
      sync("full queue drained");
      expect_register(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_FULL | STATUS_LEVEL, "STATUS after draining");

      // PASS0 and PASS1 of the refused pass still stand, so PASS2 alone repeats it
      note("queue: PASS2 alone repeats the refused pass");
      store_quiet = 0;
      write_register(REG_PASS2, pass_word2(refused), 0, "repeated PASS2");
      book_pass(refused, 1);
      sync("repeated pass");
    endtask

    // Random traffic on every path, checked against the bench's model
    task test_random(int operations);
      pass_t       pass;
      int          choice;
      int          span;
      logic [31:0] error_flags;
      int          outstanding;
      int          done;

      span = 24;
      load_both_groups(span, -8, 8, 3);
      write_register(REG_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE");
      for (int op = 0; op < operations; op++) begin
        choice = random_range(0, 99);
        if (choice < 8) begin
          // Reload a few squares, waiting for readers first
          logic       group;
          logic [7:0] first;
          int         count;
          bit         busy;
          group = random_range(0, 1) == 1;
          count = random_range(1, 4);
          first = 8'(random_range(0, span - count));
          busy = 0;
          for (int i = 0; i < count; i++)
            busy = busy | model.read_pending[group][first + i] | model.write_pending[group][first + i];
          if (busy)
            sync("reload");
          push_load(group, first, count, -8, 8, 3, 0);
        end else if (choice < 12) begin
          push_seed(random_range(0, 7), 16'(random_range(0, 3) == 0 ? 0 : random_range(1, 65535)));
        end else if (choice < 15) begin
          sync("random sync");
          read_register(REG_ERROR, error_flags);
          if (error_flags[1] !== saturation_expected)
            fail($sformatf("ERROR.EXP_SAT reads %b, the model says %b", error_flags[1], saturation_expected));
          clear_flags(error_flags, 32'h0, "random flags");
          saturation_expected = 0;
        end else begin
          pass = random_pass(1, random_percent(10) ? 24 : 8, span, random_percent(70));
          pass.a_base = 8'(random_range(0, span - 1));
          pass.b_base = 8'(random_range(0, span - 1));
          if (int'(pass.a_base) + int'(pass.steps) * int'(pass.a_stride) >= span)
            pass.a_stride = 0;
          if (int'(pass.b_base) + int'(pass.steps) * int'(pass.b_stride) >= span)
            pass.b_stride = 0;
          if (!pass.to_store)
            pass.dest_address = 8'(random_range(0, span - 1));
          if (random_percent(5))
            pass.e_ref = 8'(random_range(100, 127));
          if (random_percent(5))
            pass.e_ref = 8'(random_range(-128, -100));
          pass.fence = random_percent(10);
          outstanding = done_target - done_last_read;
          while (outstanding > 5) begin
            read_done(done);
            outstanding = done_target - done;
          end
          issue_pass(pass);
        end
      end
      sync("random end");
      read_register(REG_ERROR, error_flags);
      if (error_flags[1] !== saturation_expected)
        fail($sformatf("ERROR.EXP_SAT reads %b, the model says %b", error_flags[1], saturation_expected));
    endtask

    // Squares of -128, zero seeds, short K and saturation
    task test_edges();
      pass_t   pass;
      note("edges: -128 throughout");
      push_load(1'b0, 8'd0, 4, 0, 0, 100, 0);
      push_load(1'b1, 8'd0, 4, 0, 0, 100, 0);
      push_load(1'b0, 8'd4, 4, -3, 3, 30, 0);
      push_load(1'b1, 8'd4, 4, -3, 3, 30, 0);
      sync("edge loads");
      for (int kind = 0; kind < 3; kind++) begin
        pass = bounded_pass(4, 1, 4);
        pass.kind = 2'(kind);
        pass.a_base = 0;
        pass.b_base = 0;
        pass.a_stride = 1;
        pass.b_stride = 1;
        pass.e_ref = 0;
        issue_pass(pass);
      end
      sync("-128 passes");

      note("edges: zero seed and stochastic rounding");
      for (int tile = 0; tile < 8; tile++)
        push_seed(tile, tile % 2 == 0 ? 16'h0000 : 16'(random_range(1, 65535)));
      for (int i = 0; i < 4; i++) begin
        pass = bounded_pass(random_range(1, 8), 1, 8);
        pass.stochastic = 1;
        issue_pass(pass);
      end
      sync("zero seed");

      note("edges: short K back to back");
      for (int i = 0; i < 24; i++) begin
        pass = bounded_pass(1, random_percent(70), 8);
        if (!pass.to_store)
          pass.dest_address = 8'(random_range(40, 60));
        issue_pass(pass);
        if (done_target - done_last_read > 6)
          sync("short K");
      end
      sync("short K");

      note("edges: exponent saturation");
      pass = bounded_pass(8, 1, 8);
      pass.e_ref = 8'd125;
      issue_pass(pass);
      pass = bounded_pass(2, 1, 8);
      pass.e_ref = 8'h80;
      issue_pass(pass);
      sync("saturation");
      expect_register(REG_ERROR, saturation_expected ? ERROR_EXP_SAT : 32'h0, ERROR_EXP_SAT, "ERROR.EXP_SAT");
      write_register(REG_ERROR, 32'hF, 0, "clear ERROR");
    endtask

    // ==========================================================================
    // Load tests
    // ==========================================================================

    task wait_store_valid();
      real start;
      start = $realtime;
      while (st_valid !== 1'b1) begin
        @(negedge clk);
        if ($realtime - start > patience_ns)
          fatal("no square came on the store stream");
      end
    endtask

    // Waits until the load stream has taken the beats that the bench allowed
    task wait_beats(int count);
      real start;
      start = $realtime;
      while (load_beats_allowed != 0) begin
        @(negedge clk);
        if ($realtime - start > patience_ns)
          fatal($sformatf("the load stream took no beat for a long time, %0d of %0d left", load_beats_allowed, count));
      end
    endtask

    task wait_completions(int count);
      real start;
      start = $realtime;
      while (store_completions - store_completions_base < count) begin
        @(negedge clk);
        if ($realtime - start > patience_ns)
          fatal($sformatf("%0d store squares came, waiting for %0d", store_completions - store_completions_base, count));
      end
    endtask

    task test_loads();
      pass_t       pass;
      load_entry_t entry;
      int          done;

      load_both_groups(16, -6, 6, 2);

      note("loads: beats offered with no load command are not taken");
      for (int i = 0; i < 2; i++) begin
        entry.data              = model.random_square(-4, 4, 2);
        entry.shadow_on_landing = 0;
        entry.group             = 1'b1;
        entry.address           = 8'(40 + i);
        load_q.push_back(entry);
        model.store(1'b1, entry.address, model.canonical(entry.data), 1);
      end
      repeat (60) @(negedge clk);
      if (load_q.size() != 2)
        fail("load beats were taken with no load command");
      ld_quiet = 0;
      write_register(REG_LOAD, load_word(1'b1, 8'd40, 2), 0, "load push");
      pass = bounded_pass(2, 1, 16);
      pass.a_group  = 0;
      pass.b_base   = 8'd40;
      pass.b_stride = 8'd1;
      issue_pass(pass);
      sync("load after offered beats");

      note("loads: two loads waiting for data do not hold up passes");
      load_beats_allowed = 0;
      push_load(1'b0, 8'd100, 4, -4, 4, 2, 0);
      push_load(1'b1, 8'd100, 4, -4, 4, 2, 0);
      for (int i = 0; i < 4; i++) begin
        pass = bounded_pass(random_range(1, 8), 1, 16);
        issue_pass(pass);
      end
      wait_completions(done_target);
      expect_done_count("passes behind two waiting loads");
      expect_register(REG_STATUS, STATUS_BUSY, STATUS_BUSY, "STATUS.BUSY with loads waiting");

      note("loads: a third load waits at the head of the queue");
      push_load(1'b0, 8'd110, 2, -4, 4, 2, 0);
      pass = bounded_pass(2, 1, 16);
      issue_pass(pass);
      repeat (200) @(negedge clk);
      read_done(done);
      if (done != done_target - 1)
        fail("a pass behind a third load ran before the load could start");
      load_beats_allowed = -1;
      sync("loads released");
      pass = bounded_pass(4, 1, 16);
      pass.a_group  = 0;
      pass.a_base   = 8'd100;
      pass.a_stride = 8'd1;
      pass.b_base   = 8'd100;
      pass.b_stride = 8'd1;
      issue_pass(pass);
      pass = bounded_pass(2, 1, 16);
      pass.a_group  = 1;
      pass.b_base   = 8'd110;
      pass.b_stride = 8'd1;
      issue_pass(pass);
      sync("passes on the loaded squares");
    endtask

    // ==========================================================================
    // Reset tests
    // ==========================================================================

    // A pass that a reset may abandon, so its square need not come
    task push_abandoned(int steps);
      pass_t pass;
      logic  error;
      pass = bounded_pass(steps, 1, 16);
      pass.stochastic = 0;
      store_quiet = 0;
      push_pass_words(pass, error);
      if (error)
        fail("push before the reset got ERROR");
      else
        book_pass(pass, 0);
    endtask

    // DONE against the store completions seen since the fabric reset, once
    // the status crossing has had as long as BUSY may take to fall
    task expect_done_count(string what);
      int done;
      int fewest;
      int most;
      while ($realtime - last_completion_time < (BUSY_HCLK_CYCLES + 1) * HCLK_PERIOD)
        @(negedge hclk);
      fewest = store_completions - store_completions_base;
      most   = store_completions - store_completions_most;
      read_done(done);
      if (done < fewest || done > most) begin
        if (fewest == most)
          fail($sformatf("%s: DONE reads %0d after %0d completions", what, done, fewest));
        else
          fail($sformatf("%s: DONE reads %0d, expected %0d to %0d completions", what, done, fewest, most));
      end
      store_completions_base = store_completions - done;
      store_completions_most = store_completions_base;
      done_target            = done;
      done_upper             = done;
    endtask

    // DONE must not move while nothing runs
    task expect_done_still(int cycles, string what);
      int first;
      int second;
      read_done(first);
      repeat (cycles) @(negedge clk);
      read_done(second);
      if (second != first)
        fail($sformatf("%s: DONE moved from %0d to %0d with nothing running", what, first, second));
    endtask

    // One short checked pass and a wait for it
    task check_engine_works(string what);
      pass_t pass;
      pass = bounded_pass(random_range(1, 4), 1, 16);
      issue_pass(pass);
      sync(what);
    endtask

    task expect_registers_cleared(logic [31:0] irq_enable, string what);
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
      expect_register(REG_ERROR, 32'h0, 32'hFFFF_FFFF, what);
      expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, what);
      expect_register(REG_IRQ_ENABLE, irq_enable, 32'hFFFF_FFFF, what);
      expect_register(REG_PASS0, 32'h0, 32'hFFFF_FFFF, what);
      expect_register(REG_PASS1, 32'h0, 32'hFFFF_FFFF, what);
      expect_register(REG_PASS2, 32'h0, 32'hFFFF_FFFF, what);
      expect_register(REG_LOAD, 32'h0, 32'hFFFF_FFFF, what);
      expect_register(REG_SEED, 32'h0, 32'hFFFF_FFFF, what);
    endtask

    // During a compute reset: once COMPUTE_RESET reads 1, every push gets
    // ERROR. Pushes stop well before the release, so that each one ends
    // while rst_n is still low.
    task pushes_in_compute_reset(string what);
      logic [31:0] status;
      logic        error;
      bit          seen;
      pass_t       pass;
      longint      start;
      seen = 0;
      @(negedge rst_n_pin);
      start = clk_count;
      while (clk_count - start < RESET_CLK_CYCLES - 24) begin
        read_register(REG_STATUS, status);
        if ((status & STATUS_COMPUTE_RESET) && !seen) begin
          seen = 1;
          write_register(REG_LOAD, load_word(1'b1, 8'd200, 1), 1, {what, ", load push in reset"});
        end else if (status & STATUS_COMPUTE_RESET) begin
          pass = bounded_pass(2, 1, 16);
          pass.stochastic = 0;
          push_pass_words(pass, error);
          if (!error)
            fail($sformatf("%s: push got OKAY during the compute reset", what));
        end
      end
      if (!seen)
        fail($sformatf("%s: STATUS.COMPUTE_RESET never read 1 during the compute reset", what));
    endtask

    // After a release: poll STATUS and push; the first OKAY push must run
    task push_when_ready(string what);
      logic [31:0] status;
      logic        error;
      pass_t       pass;
      real         start;
      start = $realtime;
      error = 1;
      while (error) begin
        read_register(REG_STATUS, status);
        pass = bounded_pass(random_range(1, 3), 1, 16);
        pass.stochastic = 0;
        store_quiet = 0;
        push_pass_words(pass, error);
        if (!error)
          book_pass(pass, 1);
        else if (!(status & STATUS_COMPUTE_RESET))
          fail($sformatf("%s: push got ERROR after STATUS.COMPUTE_RESET read 0", what));
        if (error && $realtime - start > RELEASE_HCLK_CYCLES * HCLK_PERIOD * 2.0)
          fatal($sformatf("%s: pushes still refused long after the release", what));
      end
      sync(what);
    endtask

    // A fenced pass reading one square, checked against its old or new content
    task check_square_either(logic group, logic [7:0] address, square_t old_square, square_t new_square,
                                       bit either, string what);
      pass_t   pass;
      square_t first;
      square_t second;
      bit      saturated;
      bit      unknown;
      logic    error;
      pass = bounded_pass(2, 1, 16);
      pass.stochastic = 0;
      pass.fence      = 1;
      pass.a_group    = group;
      pass.a_base     = address;
      pass.a_stride   = 0;
      model.store(group, address, old_square, 0);
      first = model.run_pass(pass, saturated, unknown);
      model.store(group, address, new_square, 0);
      second = model.run_pass(pass, saturated, unknown);
      if (unknown)
        fail("bench: either-pass on an unknown square");
      store_quiet = 0;
      push_pass_words(pass, error);
      if (error)
        fail($sformatf("%s: checking pass got ERROR", what));
      expect_store(first, second, either, 1);
      done_target++;
      done_upper++;
      sync(what);
    endtask

    task test_compute_reset();
      pass_t       pass;
      square_t     old_square;
      square_t     new_square;

      load_both_groups(16, -6, 6, 2);
      write_register(REG_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE");

      note("compute reset: in mid-traffic");
      store_stall_mode = 1;
      load_gap_percent = 30;
      push_load(1'b0, 8'd100, 8, -4, 4, 2, 0);
      for (int i = 0; i < 5; i++) begin
        pass = bounded_pass(random_range(2, 8), 1, 16);
        issue_pass(pass);
      end
      push_seed(3, 16'h1234);
      wait_completions(done_target - 3);
      repeat (random_range(0, 20)) @(negedge clk);
      fork
        compute_reset_pulse(0);
        pushes_in_compute_reset("mid-traffic");
      join
      after_compute_reset();
      wait_compute_ready(hclk_count, RELEASE_HCLK_CYCLES, "compute reset alone");
      store_stall_mode = 0;
      load_gap_percent = 0;
      expect_mirror("register kept over the compute reset");
      expect_register(REG_ERROR, ERROR_RESET_PUSH, 32'hF, "ERROR.RESET_PUSH");
      expect_register(REG_IRQ_STATUS, IRQ_ERROR, 32'h3, "IRQ_STATUS.ERROR after RESET_PUSH");
      check_irq("after RESET_PUSH");
      expect_done_count("compute reset in mid-traffic");
      expect_register(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_FULL | STATUS_LEVEL, "STATUS after the compute reset");
      clear_flags(ERROR_RESET_PUSH, 32'hF, "compute reset flags");
      repeat (100) @(negedge clk);
      expect_done_still(100, "after the compute reset");
      push_when_ready("first push after the compute reset");

      note("compute reset: LFSRs return to 0xACE1");
      pass = bounded_pass(4, 1, 16);
      pass.stochastic = 1;
      issue_pass(pass);
      sync("stochastic before reset");
      compute_reset_pulse(0);
      after_compute_reset();
      wait_compute_ready(hclk_count, RELEASE_HCLK_CYCLES, "compute reset alone");
      pass.steps = 3;
      issue_pass(pass);
      sync("stochastic after reset");

      note("compute reset: while a square waits on the store stream");
      for (int beats = 0; beats <= 2; beats += 2) begin
        store_stall_mode = 2;
        push_abandoned(4);
        wait_store_valid();
        if (beats > 0) begin
          store_stall_mode = 0;
          repeat (beats) @(negedge clk);
          store_stall_mode = 2;
        end
        repeat (3) @(negedge clk);
        compute_reset_pulse(0);
        after_compute_reset();
        store_stall_mode = 0;
        wait_compute_ready(hclk_count, RELEASE_HCLK_CYCLES, "compute reset with a square waiting");
        expect_done_count("compute reset with a square waiting");
        repeat (50) @(negedge clk);
        check_engine_works("pass after a compute reset with a square waiting");
      end

      note("compute reset: at each cycle after a push");
      for (int offset = 0; offset <= 14; offset++) begin
        push_abandoned(32);
        repeat (offset) @(negedge clk);
        compute_reset_pulse(0);
        after_compute_reset();
        wait_compute_ready(hclk_count, RELEASE_HCLK_CYCLES, "compute reset after a push");
        expect_done_count($sformatf("compute reset %0d clk after a push", offset));
        check_engine_works($sformatf("pass after a compute reset %0d clk after a push", offset));
      end

      note("compute reset: pushes as it starts");
      for (int offset = 0; offset <= 6; offset++) begin
        fork
          compute_reset_pulse(0);
          begin
            logic error;
            repeat (offset) @(negedge hclk);
            pass = bounded_pass(8, 1, 16);
            pass.stochastic = 0;
            push_pass_words(pass, error);
          end
        join
        after_compute_reset();
        write_register(REG_ERROR, 32'hF, 0, "clear ERROR");
        write_register(REG_IRQ_STATUS, 32'h3, 0, "clear IRQ_STATUS");
        push_when_ready($sformatf("push %0d hclk into a compute reset", offset));
        expect_done_count("pushes as the compute reset starts");
      end

      note("compute reset: at each cycle after a completion");
      for (int offset = 0; offset <= 12; offset++) begin
        pass = bounded_pass(1, 1, 16);
        pass.stochastic = 0;
        issue_pass(pass);
        push_abandoned(32);
        wait_completions(done_target);
        repeat (offset) @(negedge clk);
        compute_reset_pulse(0);
        after_compute_reset();
        settle_stores("completion before a compute reset");
        wait_compute_ready(hclk_count, RELEASE_HCLK_CYCLES, "compute reset after a completion");
        expect_done_count($sformatf("compute reset %0d clk after a completion", offset));
        expect_done_still(40, "after the compute reset");
      end
      check_engine_works("pass after the completion sweep");

      note("compute reset: between the two beats of a load");
      for (int offset = -1; offset <= 3; offset++) begin
        push_load(1'b1, 8'd120, 1, -4, 4, 2, 0);
        sync("square before the interrupted load");
        old_square = model.shadow[1][120];
        load_beats_allowed = offset < 0 ? 1 : 2;
        push_load(1'b1, 8'd120, 1, -4, 4, 2, 0);
        new_square = model.shadow[1][120];
        wait_beats(offset < 0 ? 1 : 2);
        repeat (offset < 0 ? 10 : offset) @(negedge clk);
        compute_reset_pulse(0);
        after_compute_reset();
        load_beats_allowed = -1;
        wait_compute_ready(hclk_count, RELEASE_HCLK_CYCLES, "compute reset in a load");
        check_square_either(1'b1, 8'd120, old_square, new_square, offset >= 0,
                            $sformatf("square after a compute reset %0d clk after its last beat", offset));
        push_load(1'b1, 8'd120, 1, -4, 4, 2, 0);
        sync("square reloaded");
      end

      note("compute reset: a model case afterwards");
      prepare_case();
      run_case("forward");
    endtask

    task test_fabric_reset();
      pass_t   pass;
      pass_t   long_pass;
      logic    error;

      load_both_groups(16, -6, 6, 2);
      push_load(1'b0, 8'd60, 4, -4, 4, 2, 0);
      sync("squares for the abandoned load");

      note("fabric reset: in mid-traffic");
      write_register(REG_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE");
      write_register(REG_PASS0, 32'h3, 0, "PASS0 type 3");
      write_register(REG_PASS2, 32'h1, 1, "PASS2 with type 3");
      push_seed(5, 16'hBEEF);
      load_beats_allowed = 3;
      push_load(1'b0, 8'd60, 4, -4, 4, 2, 1);
      long_pass = bounded_pass(1, 1, 16);
      long_pass.steps = 9'd256;
      long_pass.stochastic = 0;
      long_pass.a_stride = 0;
      long_pass.b_stride = 0;
      issue_pass(long_pass);
      for (int i = 0; i < 2; i++) begin
        pass = bounded_pass(4, 1, 16);
        pass.stochastic = 0;
        store_quiet = 0;
        push_pass_words(pass, error);
        book_pass(pass, 0);
      end
      wait_beats(3);
      repeat (40) @(negedge hclk);
      if (irq !== 1'b1)
        fail("irq is low before the fabric reset");
      fabric_reset_hold(0);
      load_beats_allowed = -1;

      // The first cycle after the release carries a write and reads
      release_hresetn_first = 1;
      burst_length = 0;
      burst_add(1'b1, REG_IRQ_ENABLE, 32'h1);
      burst_add(1'b0, REG_IRQ_ENABLE, 32'h0);
      burst_add(1'b0, REG_DONE, 32'h0);
      burst_add(1'b0, REG_ERROR, 32'h0);
      burst_add(1'b0, REG_PASS0, 32'h0);
      ahb_run();
      after_fabric_reset(FABRIC_ALONE);
      if (burst_error[0] || burst_rdata[1] !== 32'h1 || burst_rdata[2] !== 32'h0 || burst_rdata[3] !== 32'h0 || burst_rdata[4] !== 32'h0)
        fail($sformatf("transfers in the first cycles after hresetn rose: IRQ_ENABLE 0x%0h DONE %0d ERROR 0x%0h PASS0 0x%0h",
                       burst_rdata[1], burst_rdata[2], burst_rdata[3], burst_rdata[4]));
      expect_registers_cleared(32'h1, "register after the fabric reset");
      done_upper += 3;
      wait_completions(1);
      repeat (200) @(negedge clk);
      settle_stores("passes over the fabric reset");
      expect_done_count("fabric reset in mid-traffic");
      if (done_target < 1)
        fail("the issued pass did not count in DONE");
      expect_register(REG_STATUS, 32'h0, STATUS_FULL | STATUS_LEVEL | STATUS_COMPUTE_RESET, "STATUS after the fabric reset");
      expect_done_still(100, "after the fabric reset");
      if (load_q.size() != 0)
        fail("bench: load data left after the fabric reset");
      pass = bounded_pass(4, 1, 16);
      pass.a_group  = 0;
      pass.a_base   = 8'd60;
      pass.a_stride = 8'd1;
      pass.fence    = 1;
      issue_pass(pass);
      sync("squares of the abandoned load");

      note("fabric reset: at each cycle after a push");
      for (int offset = 0; offset <= 7; offset++) begin
        pass = bounded_pass(8, 1, 16);
        pass.stochastic = 0;
        store_stall_mode = 2;
        store_quiet = 0;
        push_pass_words(pass, error);
        if (error)
          fail("push before the fabric reset got ERROR");
        book_pass(pass, offset >= 4);
        repeat (offset) @(negedge hclk);

        // A kept pass whose square is taken during the reset counts in DONE
        if (offset >= 4) begin
          fork
            fabric_reset_hold(0);
            begin
              repeat (RESET_HCLK_CYCLES - 8) @(negedge hclk);
              store_stall_mode = 0;
            end
          join
        end else begin
          fabric_reset_hold(0);
        end

        if (offset % 2 == 1) begin
          // A push in the first cycle after the release
          pass = bounded_pass(2, 1, 16);
          pass.stochastic = 0;
          release_hresetn_first = 1;
          push_pass_words(pass, error);
          after_fabric_reset(FABRIC_ALONE);
          if (error)
            fail("push in the first cycle after the fabric reset got ERROR");
          book_pass(pass, 1);
        end else begin
          hresetn = 1'b1;
          after_fabric_reset(FABRIC_ALONE);
        end

        // The pass pushed before the reset may be kept or discarded
        done_upper++;
        repeat (10) @(negedge hclk);
        store_stall_mode = 0;
        repeat (200) @(negedge clk);
        settle_stores($sformatf("fabric reset %0d hclk after a push", offset));
        expect_done_count($sformatf("fabric reset %0d hclk after a push", offset));
        expect_done_still(40, "after the fabric reset");
      end

      note("fabric reset: at each cycle after a completion");
      for (int offset = 0; offset <= 7; offset++) begin
        pass = bounded_pass(1, 1, 16);
        issue_pass(pass);
        wait_completions(done_target);
        repeat (offset) @(negedge hclk);
        fabric_reset_pulse(0);
        after_fabric_reset(FABRIC_ALONE);
        settle_stores("completion before a fabric reset");
        expect_done_count($sformatf("fabric reset %0d hclk after a completion", offset));
        expect_done_still(40, "after the fabric reset");
        if (offset % 4 == 3)
          check_engine_works("pass after a fabric reset");
      end

      note("fabric reset: a model case afterwards");
      prepare_case();
      run_case("backward");
    endtask

    // Both resets asserted for only a few cycles together
    task overlapping_resets(bit compute_first, int overlap);
      fork
        begin
          if (!compute_first)
            repeat (RESET_HCLK_CYCLES + 1 - overlap) @(negedge hclk);
          compute_reset_pulse(0);
        end
        begin
          if (compute_first)
            repeat (RESET_HCLK_CYCLES + 1 - overlap) @(negedge hclk);
          fabric_reset_pulse(0);
        end
      join
      after_compute_reset();
      after_fabric_reset(CLEAR_EITHER);
    endtask

    task test_both_resets();
      pass_t pass;

      load_both_groups(16, -6, 6, 2);

      note("both resets: together in mid-traffic, each release order");
      for (int order = 0; order < 3; order++) begin
        write_register(REG_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE");
        push_load(1'b0, 8'd80, 4, -4, 4, 2, 0);
        for (int i = 0; i < 4; i++)
          push_abandoned(random_range(24, 32));
        repeat (random_range(10, 60)) @(negedge clk);
        both_resets(order);
        expect_registers_cleared(32'h0, $sformatf("register after both resets, order %0d", order));
        expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after both resets");
        expect_done_count("after both resets");
        expect_done_still(200, "after both resets");
        check_engine_works("pass after both resets");
      end

      note("both resets: overlapping by a few cycles");
      for (int i = 0; i < 6; i++) begin
        write_register(REG_IRQ_ENABLE, 32'h2, 0, "IRQ_ENABLE");
        for (int j = 0; j < 3; j++)
          push_abandoned(random_range(24, 32));
        pass = bounded_pass(1, 1, 16);
        repeat (random_range(0, 30)) @(negedge clk);
        overlapping_resets(i % 2 == 0, 1 + i / 2);
        push_when_ready($sformatf("push after overlapping resets, %s first", i % 2 == 0 ? "compute" : "fabric"));
        expect_done_count("after overlapping resets");
        expect_done_still(200, "after overlapping resets");
        expect_register(REG_ERROR, 32'h0, ERROR_OVERFLOW | ERROR_EXP_SAT | ERROR_COMMAND, "ERROR after overlapping resets");
      end

      // The fabric side still sees the compute reset for three to four hclk
      // cycles after rst_n rises. A fabric reset in that window starts a joint
      // clear that runs on after both resets have ended, and a later one acts
      // alone.
      note("both resets: the fabric reset just after the compute reset");
      for (int gap = 0; gap <= 5; gap++) begin
        write_register(REG_IRQ_ENABLE, 32'h2, 0, "IRQ_ENABLE");
        for (int j = 0; j < 2; j++)
          push_abandoned(random_range(24, 32));
        repeat (random_range(0, 30)) @(negedge clk);
        overlapping_resets(1'b1, -gap);
        wait_compute_ready(hclk_count, HANDSHAKE_HCLK_CYCLES + 2, $sformatf("fabric reset %0d hclk after the compute reset", gap));
        push_when_ready($sformatf("push after a fabric reset %0d hclk after the compute reset", gap));
        expect_done_count("after a fabric reset just after the compute reset");
        expect_done_still(200, "after a fabric reset just after the compute reset");
        expect_register(REG_ERROR, 32'h0, ERROR_OVERFLOW | ERROR_EXP_SAT | ERROR_COMMAND, "ERROR after a fabric reset just after the compute reset");
      end

      note("both resets: at each cycle after a push and after a completion");
      for (int offset = 0; offset <= 7; offset++) begin
        push_abandoned(32);
        repeat (offset) @(negedge hclk);
        both_resets(offset % 3);
        expect_done_count($sformatf("both resets %0d hclk after a push", offset));
        pass = bounded_pass(1, 1, 16);
        issue_pass(pass);
        wait_completions(done_target);
        repeat (offset) @(negedge hclk);
        both_resets((offset + 1) % 3);
        settle_stores("completion before both resets");
        expect_done_count($sformatf("both resets %0d hclk after a completion", offset));
        expect_done_still(40, "after both resets");
      end
      push_when_ready("push after both resets");

      note("both resets: a model case afterwards");
      both_resets(0);
      run_case("wgrad");
    endtask


    // Power-on: both resets at their minimum length from an unknown state
    task power_on();
      repeat (2) @(negedge hclk);
      ahb_monitor_on = 1;
      hold_reset_length(0);
      hold_fabric_length(0);
      @(negedge hclk);
      hresetn = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      wait_compute_ready(hclk_count, HANDSHAKE_HCLK_CYCLES + 2, "power-on");
    endtask

    task run_test();
      case (test_name)
        "registers": begin
          ahb_hold_percent = 20;
          test_registers();
          test_completion_flags();
        end
        "passes": begin
          run_fresh_case("forward");
          run_fresh_case("backward");
          run_fresh_case("wgrad");
        end
        "workload": begin
          run_fresh_case("workload");
          report_square_cycles();
        end
        "loads": begin
          load_gap_percent = 20;
          test_loads();
          run_fresh_case("loads");
          run_fresh_case("race");
        end
        "seed": begin
          run_fresh_case("seed");
          run_fresh_case("alt_group");
          run_fresh_case("stochastic");
        end
        "saturate": begin
          run_fresh_case("saturate");
          run_fresh_case("left_shift");
          both_resets(0);
          test_edges();
        end
        "queue": begin
          ahb_hold_percent = 10;
          test_full_queue();
        end
        "stall": begin
          patience_ns      = 150000.0;
          watchdog_ns      = 600000.0;
          store_stall_mode = 1;
          junk_bits        = 1;
          run_fresh_case("forward");
          run_fresh_case("workload");
          both_resets(0);
          test_random(80);
        end
        "random": begin
          junk_bits        = 1;
          ahb_hold_percent = 15;
          load_gap_percent = 30;
          store_stall_mode = 3;
          test_random(250);
        end
        "compute_reset": begin
          test_compute_reset();
        end
        "fabric_reset": begin
          test_fabric_reset();
        end
        "both_resets": begin
          test_both_resets();
        end
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  bench_steps steps;

  // ==========================================================================
  // Top
  // ==========================================================================

  initial begin : main
    int seed;

    failures            = 0;
    patience_ns         = 30000.0;
    random_state        = 32'h2545_F491;
    test_name           = "registers";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
    foreach (test_name[i])
      random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (random_state == 0)
      random_state = 32'h1;
    load_random_state  = random_state ^ 32'h6A09_E667;
    store_random_state = random_state ^ 32'hBB67_AE85;
    bus_random_state   = random_state ^ 32'h3C6E_F372;

    // Inputs at rest, both resets asserted from the start
    rst_n                 = 1'b0;
    hresetn               = 1'b0;
    hsel                  = 1'b0;
    haddr                 = '0;
    htrans                = 2'b00;
    hwrite                = 1'b0;
    hsize                 = 3'd2;
    hwdata                = '0;
    hready_hold           = 1'b0;
    store_monitor_on      = 0;
    store_quiet           = 1;
    store_stall_mode      = 0;
    store_stretch         = 0;
    store_stretch_ready   = 0;
    store_completions     = 0;
    last_completion_time  = 0.0;
    load_beats_allowed    = -1;
    load_gap_percent      = 0;
    load_monitor_on       = 0;
    ld_quiet              = 1;
    burst_length          = 0;
    ahb_hold_percent      = 0;
    junk_bits             = 0;
    release_hresetn_first = 0;
    ahb_monitor_on        = 0;
    model = new(random_state ^ 32'h510E_527F);
    steps = new();
    steps.after_fabric_reset(JOINT_CLEAR);
    done_target = 0;

    steps.power_on();
    note($sformatf("test %s, clk period %0.3f ns, power-on reset done", test_name, clk_period));
    steps.run_test();
    finish_run();
  end

endmodule
