// DRE testbench reference model

package dre_tb_model;

  timeunit 1ns;
  timeprecision 1ps;

  import dre_pkg::*;

  // settings that apply to one block
  typedef struct packed {
    logic [THRESH_BITS-1:0] threshold;
    logic [STEP_SEL_BITS-1:0] step;
    logic bypass;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{threshold: 12'h020, step: 2'd0, bypass: 1'b0};

  typedef logic [IN_BEAT_BITS-1:0] in_beat_t;
  typedef logic [OUT_BEAT_BITS-1:0] out_beat_t;
  typedef logic [WORD_BITS-1:0] word_t;

  // A block whose first beat meets a register write in flight may see either value, and a
  // reset in flight can add one more, so four candidates cover every case the bench creates.
  localparam int MAX_CANDIDATES = 4;

  // pixel patterns
  typedef enum int {
    PATTERN_RANDOM,
    PATTERN_SCENE,
    PATTERN_CHECKER,
    PATTERN_ROW_STRIPES,
    PATTERN_COLUMN_STRIPES,
    PATTERN_FLAT_HIGH,
    PATTERN_FLAT_LOW,
    PATTERN_IMPULSES,
    PATTERN_RAMP
  } pattern_t;

  function automatic string settings_text(input settings_t settings);
    return $sformatf("threshold %0d step %0d bypass %0d", settings.threshold, settings.step, settings.bypass);
  endfunction

  function automatic string beat_text(input out_beat_t beat);
    return $sformatf("%0d %0d %0d %0d", beat[9:0], beat[19:10], beat[29:20], beat[39:30]);
  endfunction

  // hold a value inside 0 .. high
  function automatic int saturate(input int value, input int high);
    if (value < 0) begin
      return 0;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  // random numbers (xorshift, seeded from +seed)
  class tb_random;
    static int unsigned state = 32'h2545_f491;

    static function void seed(input int unsigned value);
      state = value * 32'h9e37_79b1 + 32'h2545_f491;
      if (state == 0) begin
        state = 32'h2545_f491;
      end
    endfunction

    static function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    static function int below(input int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(word() % limit);
    endfunction

    static function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // one input block in beat order
  class block_data;
    in_beat_t beat [BEATS_PER_BLOCK];

    function new();
      for (int i = 0; i < BEATS_PER_BLOCK; i++) begin
        beat[i] = '0;
      end
    endfunction

    function int luma(input int pixel);
      return int'(beat[pixel / BEAT_PIXELS][(pixel % BEAT_PIXELS) * IN_PIXEL_BITS +: LUMA_BITS]);
    endfunction

    function int weight(input int pixel);
      return int'(beat[pixel / BEAT_PIXELS][(pixel % BEAT_PIXELS) * IN_PIXEL_BITS + LUMA_BITS +: WEIGHT_BITS]);
    endfunction

    function void set_pixel(input int pixel, input int luma_value, input int weight_value);
      beat[pixel / BEAT_PIXELS][(pixel % BEAT_PIXELS) * IN_PIXEL_BITS +: IN_PIXEL_BITS] = {WEIGHT_BITS'(weight_value), LUMA_BITS'(luma_value)};
    endfunction

    function void copy(input block_data source);
      for (int i = 0; i < BEATS_PER_BLOCK; i++) begin
        beat[i] = source.beat[i];
      end
    endfunction

    // every bit of every pixel inverted
    function void complement(input block_data source);
      for (int i = 0; i < BEATS_PER_BLOCK; i++) begin
        beat[i] = ~source.beat[i];
      end
    endfunction

    // bank word as the feeder loads it
    function word_t word(input int index);
      word_t value;
      value = '0;
      for (int i = 0; i < WORD_PIXELS; i++) begin
        value[i * BANK_PIXEL_BITS +: BANK_PIXEL_BITS] = {WEIGHT_BITS'(weight(index * WORD_PIXELS + i)), ITER_BITS'(luma(index * WORD_PIXELS + i) * 4)};
      end
      return value;
    endfunction

    // fill with a pattern; a weight below 0 means random weights
    function void make(input pattern_t pattern, input int weight_value);
      int level_a;
      int level_b;
      int edge_column;
      int edge_row;
      level_a = tb_random::below(1024);
      level_b = tb_random::below(1024);
      edge_column = tb_random::range(2, BLOCK_WIDTH - 3);
      edge_row = tb_random::range(2, BLOCK_HEIGHT - 3);
      if (pattern == PATTERN_IMPULSES) begin
        level_a = tb_random::below(64);
      end
      for (int pixel = 0; pixel < BLOCK_WIDTH * BLOCK_HEIGHT; pixel++) begin
        int row;
        int column;
        int value;
        row = pixel / BLOCK_WIDTH;
        column = pixel % BLOCK_WIDTH;
        case (pattern)
          PATTERN_RANDOM: value = tb_random::below(1024);
          PATTERN_SCENE: begin
            value = (column < edge_column) ? level_a : level_b;
            if (row >= edge_row) begin
              value = 1023 - value;
            end
            value = value + row * 3 - column + tb_random::range(-12, 12);
          end
          PATTERN_CHECKER: value = ((row + column) % 2 == 0) ? 1023 : 0;
          PATTERN_ROW_STRIPES: value = ((row / 2) % 2 == 0) ? 1023 : 0;
          PATTERN_COLUMN_STRIPES: value = ((column / 3) % 2 == 0) ? 0 : 1023;
          PATTERN_FLAT_HIGH: value = 1023;
          PATTERN_FLAT_LOW: value = 0;
          PATTERN_IMPULSES: value = (tb_random::below(16) == 0) ? 1023 : level_a;
          default: value = (column * 16 + row * 5) % 1024;
        endcase
        set_pixel(pixel, saturate(value, 1023), (weight_value < 0) ? tb_random::below(16) : weight_value);
      end
    endfunction
  endclass

  // step constants (s / 256)
  function automatic int step_constant(input logic [STEP_SEL_BITS-1:0] select);
    case (select)
      2'd0: return 59;
      2'd1: return 45;
      2'd2: return 29;
      default: return 13;
    endcase
  endfunction

  function automatic int clamp(input int value, input int limit);
    if (value > limit) begin
      return limit;
    end
    if (value < -limit) begin
      return -limit;
    end
    return value;
  endfunction

  // one expected block: the result for each setting it may have seen
  class expected_block;
    int number;
    int candidates;
    settings_t settings [MAX_CANDIDATES];
    out_beat_t image [MAX_CANDIDATES][OUT_BEATS_PER_BLOCK];
    bit alive [MAX_CANDIDATES];
    bit failed;
    int next_beat;
    longint last_in_cycle;

    function new();
      number = 0;
      candidates = 0;
      failed = 0;
      next_beat = 0;
      last_in_cycle = 0;
      for (int i = 0; i < MAX_CANDIDATES; i++) begin
        settings[i] = SETTINGS_RESET;
        alive[i] = 0;
      end
    endfunction

    // four Jacobi iterations, then the rounded center crop
    function void add_candidate(input block_data source, input settings_t setting);
      int iterate [BLOCK_HEIGHT][BLOCK_WIDTH];
      int updated [BLOCK_HEIGHT][BLOCK_WIDTH];
      int weight [BLOCK_HEIGHT][BLOCK_WIDTH];
      int threshold;
      int step;
      int slot;
      slot = candidates;
      candidates++;
      settings[slot] = setting;
      alive[slot] = 1'b1;
      threshold = int'(setting.threshold);
      step = step_constant(setting.step);

      // load luma x 4 and the weights
      for (int pixel = 0; pixel < BLOCK_WIDTH * BLOCK_HEIGHT; pixel++) begin
        iterate[pixel / BLOCK_WIDTH][pixel % BLOCK_WIDTH] = source.luma(pixel) * 4;
        weight[pixel / BLOCK_WIDTH][pixel % BLOCK_WIDTH] = setting.bypass ? 0 : source.weight(pixel);
      end

      // Update rows k to 31 - k from the previous iterate only. Loops marked unroll_disable
      // stay loops in Verilator, which would otherwise unroll them into megabytes of code.
      /* verilator unroll_disable */
      for (int k = 1; k <= ITERATIONS; k++) begin
        /* verilator unroll_disable */
        for (int row = 0; row < BLOCK_HEIGHT; row++) begin
          /* verilator unroll_disable */
          for (int column = 0; column < BLOCK_WIDTH; column++) begin
            updated[row][column] = iterate[row][column];
          end
        end
        /* verilator unroll_disable */
        for (int row = k; row <= BLOCK_HEIGHT - 1 - k; row++) begin
          /* verilator unroll_disable */
          for (int column = 0; column < BLOCK_WIDTH; column++) begin
            int right;
            int left;
            int down;
            int up;
            int divergence;
            int product;
            right = (column == BLOCK_WIDTH - 1) ? 0 : clamp(iterate[row][column + 1] - iterate[row][column], threshold);
            left = (column == 0) ? 0 : clamp(iterate[row][column] - iterate[row][column - 1], threshold);
            down = clamp(iterate[row + 1][column] - iterate[row][column], threshold);
            up = clamp(iterate[row][column] - iterate[row - 1][column], threshold);
            divergence = right - left + down - up;
            product = divergence * step * weight[row][column];
            updated[row][column] = saturate(iterate[row][column] + ((product + 2048) >>> 12), 4095);
          end
        end
        /* verilator unroll_disable */
        for (int row = 0; row < BLOCK_HEIGHT; row++) begin
          /* verilator unroll_disable */
          for (int column = 0; column < BLOCK_WIDTH; column++) begin
            iterate[row][column] = updated[row][column];
          end
        end
      end

      // crop, round and pack the center
      for (int index = 0; index < OUT_BEATS_PER_BLOCK; index++) begin
        out_beat_t beat;
        beat = '0;
        for (int i = 0; i < BEAT_PIXELS; i++) begin
          int pixel;
          int value;
          pixel = index * BEAT_PIXELS + i;
          value = (iterate[HALO + pixel / OUT_WIDTH][HALO + pixel % OUT_WIDTH] + 2) >> 2;
          beat[i * LUMA_BITS +: LUMA_BITS] = LUMA_BITS'(saturate(value, 1023));
        end
        image[slot][index] = beat;
      end
    endfunction
  endclass

endpackage
