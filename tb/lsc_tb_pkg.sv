// ----------------------------------------------------------------------
// lsc_tb_pkg.sv
// Testbench register image and reference pixel function
// ----------------------------------------------------------------------

package lsc_tb_pkg;

  // ====================================================================
  // Register image of one configuration packet
  // ====================================================================

  typedef logic [46:0][15:0] regs_t;

  localparam int REG_WIDTH        = 0;
  localparam int REG_HEIGHT       = 1;
  localparam int REG_TILE_WIDTH   = 2;
  localparam int REG_TILE_HEIGHT  = 3;
  localparam int REG_GAIN         = 4;
  localparam int REG_TOL          = 7;
  localparam int REG_GROSS        = 10;
  localparam int REG_BUCKET_INC   = 11;
  localparam int REG_BUCKET_LEAK  = 12;
  localparam int REG_BUCKET_LIMIT = 13;
  localparam int REG_KNOT         = 14;

  localparam int PACKET_BEATS = 47;
  localparam int LEAD_CYCLES  = 11;
  localparam int GAP_CYCLES   = 12;

  function automatic int frame_width(regs_t r);
    return int'(r[REG_WIDTH][11:0]);
  endfunction

  function automatic int frame_height(regs_t r);
    return int'(r[REG_HEIGHT][10:0]);
  endfunction

  function automatic int tile_width(regs_t r);
    return int'(r[REG_TILE_WIDTH][11:0]);
  endfunction

  function automatic int tile_height(regs_t r);
    return int'(r[REG_TILE_HEIGHT][10:0]);
  endfunction

  function automatic int gain(regs_t r, int channel);
    return int'(r[REG_GAIN + channel][9:0]);
  endfunction

  function automatic int tolerance(regs_t r, int channel);
    return int'(r[REG_TOL + channel][9:0]);
  endfunction

  function automatic int gross_limit(regs_t r);
    return int'(r[REG_GROSS][9:0]);
  endfunction

  function automatic int bucket_inc(regs_t r);
    return int'(r[REG_BUCKET_INC][7:0]);
  endfunction

  function automatic int bucket_leak(regs_t r);
    return int'(r[REG_BUCKET_LEAK]);
  endfunction

  function automatic int bucket_limit(regs_t r);
    return int'(r[REG_BUCKET_LIMIT]);
  endfunction

  function automatic int knot(regs_t r, int index);
    return int'(r[REG_KNOT + index][9:0]);
  endfunction

  // ====================================================================
  // Pseudo-random numbers
  // ====================================================================

  // Own generator, so that stimulus does not follow the simulator seed
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h2545_f491 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic int random_range(inout logic [31:0] state, input int low, input int high);
    state = xorshift(state);
    return low + int'(state % (high - low + 1));
  endfunction

  // ====================================================================
  // Register image builders
  // ====================================================================

  function automatic regs_t default_regs(int width, int height, int tile_w, int tile_h);
    /* verilator no_inline_task */
    regs_t r;
    r = '0;
    r[REG_WIDTH]        = 16'(width);
    r[REG_HEIGHT]       = 16'(height);
    r[REG_TILE_WIDTH]   = 16'(tile_w);
    r[REG_TILE_HEIGHT]  = 16'(tile_h);
    for (int c = 0; c < 3; c++) begin
      r[REG_GAIN + c] = 16'd256;
      r[REG_TOL + c]  = 16'd4;
    end
    r[REG_GROSS]        = 16'd64;
    r[REG_BUCKET_INC]   = 16'd1;
    r[REG_BUCKET_LEAK]  = 16'd1;
    r[REG_BUCKET_LIMIT] = 16'd1000;
    for (int i = 0; i < 33; i++)
      r[REG_KNOT + i] = 16'((32 * i > 1023) ? 1023 : 32 * i);
    return r;
  endfunction

  // Random gains, tolerances and gross limit. Curve kinds: 0 default ramp, 1 random rising,
  // 2 random.
  function automatic regs_t random_regs(inout logic [31:0] state, input int width,
                                        input int height, input int tile_w, input int tile_h,
                                        input int curve);
    /* verilator no_inline_task */
    regs_t r;
    int value;
    r = default_regs(width, height, tile_w, tile_h);
    for (int c = 0; c < 3; c++) begin
      r[REG_GAIN + c] = 16'(random_range(state, 180, 760));
      r[REG_TOL + c]  = 16'(random_range(state, 2, 12));
    end
    r[REG_GROSS] = 16'(random_range(state, 40, 160));
    value = 0;
    for (int i = 0; i < 33; i++) begin
      if (curve == 1) begin
        value += random_range(state, 0, 63);
        r[REG_KNOT + i] = 16'((value > 1023) ? 1023 : value);
      end else if (curve == 2)
        r[REG_KNOT + i] = 16'(random_range(state, 0, 1023));
    end
    return r;
  endfunction

  // Fills the bits above each register's width with junk, which the block ignores
  function automatic regs_t add_junk(regs_t r, logic [31:0] seed);
    /* verilator no_inline_task */
    regs_t result;
    logic [31:0] s;
    int bits;
    result = r;
    s = seed;
    for (int k = 0; k < PACKET_BEATS; k++) begin
      s = xorshift(s);
      case (k)
        REG_WIDTH, REG_TILE_WIDTH:         bits = 12;
        REG_HEIGHT, REG_TILE_HEIGHT:       bits = 11;
        REG_BUCKET_INC:                    bits = 8;
        REG_BUCKET_LEAK, REG_BUCKET_LIMIT: bits = 16;
        default:                           bits = 10;
      endcase
      if (bits < 16)
        result[k] = (r[k] & 16'((1 << bits) - 1)) | (s[15:0] & ~16'((1 << bits) - 1));
    end
    return result;
  endfunction

  // ====================================================================
  // Reference function
  // ====================================================================

  // Window w[row][column], rows y-1..y+1 and columns x-1..x+1 after clamping.
  // Returns {B, G, R}, 12 bits each.
  function automatic logic [35:0] demosaic(logic [2:0][2:0][11:0] w, bit x_odd, bit y_odd);
    int centre, neighbours, diagonal, horizontal, vertical;
    int red, green, blue;
    centre     = int'(w[1][1]);
    neighbours      = (int'(w[0][1]) + int'(w[2][1]) + int'(w[1][0]) + int'(w[1][2])) >> 2;
    diagonal   = (int'(w[0][0]) + int'(w[0][2]) + int'(w[2][0]) + int'(w[2][2])) >> 2;
    horizontal = (int'(w[1][0]) + int'(w[1][2])) >> 1;
    vertical   = (int'(w[0][1]) + int'(w[2][1])) >> 1;
    if (!y_odd && !x_odd) begin
      red = centre;     green = neighbours;  blue = diagonal;
    end else if (y_odd && x_odd) begin
      blue = centre;    green = neighbours;  red = diagonal;
    end else if (!y_odd) begin
      green = centre;   red = horizontal;  blue = vertical;
    end else begin
      green = centre;   blue = horizontal; red = vertical;
    end
    return {12'(blue), 12'(green), 12'(red)};
  endfunction

  function automatic int balance(int value, int g);
    int product;
    product = (value * g + 128) >> 8;
    return (product > 4095) ? 4095 : product;
  endfunction

  function automatic int tone(int value, regs_t r);
    int i, f;
    i = value >> 7;
    f = value % 128;
    return (knot(r, i) * (128 - f) + knot(r, i + 1) * f) >> 7;
  endfunction

  // Shadow result of one pixel: {B, G, R}, 10 bits each
  function automatic logic [29:0] shadow_pixel(logic [2:0][2:0][11:0] w, bit x_odd, bit y_odd,
                                               regs_t r);
    /* verilator no_inline_task */
    logic [35:0] rgb;
    logic [29:0] result;
    rgb = demosaic(w, x_odd, y_odd);
    for (int c = 0; c < 3; c++)
      result[c*10 +: 10] = 10'(tone(balance(int'(rgb[c*12 +: 12]), gain(r, c)), r));
    return result;
  endfunction

endpackage
