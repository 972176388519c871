// viu image and flow generators

package viu_stimulus_pkg;
  import viu_model_pkg::*;

  typedef enum int {
    IMAGE_TEXTURE,
    IMAGE_RANDOM,
    IMAGE_FLIP,
    IMAGE_FLAT
  } image_kind_t;

  typedef enum int {
    FLOW_ZERO,
    FLOW_CONSTANT,
    FLOW_SCENE,
    FLOW_RANDOM,
    FLOW_CONFLICT,
    FLOW_EXTREME,
    FLOW_SMOOTH
  } flow_kind_t;

  typedef struct packed {
    flow_kind_t kind;
    int seed;
    int left_x;
    int left_y;
    int right_x;
    int right_y;
    int range;
  } flow_spec_t;

  typedef struct packed {
    image_kind_t kind;
    int seed;
    logic [15:0] value;
  } image_spec_t;

  // Generators are class methods, so that each call is not expanded in place
  class viu_stimulus;

    // Mix bits of a few integers into one
    static function int unsigned hash(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
      int unsigned h;
      h = a * 32'h9e3779b1 ^ (b + 32'h7f4a7c15) * 32'h85ebca6b;
      h = (h ^ (h >> 15)) * 32'hc2b2ae35 ^ c * 32'h27d4eb2f;
      h = (h ^ (h >> 13)) * 32'h165667b1 ^ d * 32'h9e3779b1;
      h = h ^ (h >> 16);
      return h;
    endfunction

    // Pixel of an image at a running row and window column
    static function logic [15:0] image_pixel(image_spec_t spec, int side, int row, int column);
      int unsigned h;
      int luma;
      int chroma;
      h = hash(spec.seed, side, row, column);
      case (spec.kind)
        IMAGE_RANDOM:
          return 16'(h);
        IMAGE_FLAT:
          return spec.value;
        IMAGE_FLIP: begin
          // Flip every bit between uses of a ring slot; rows 8 to 11 of a slot
          // go from all ones to all zeros
          logic [15:0] first_use;
          first_use = ((row % 64) >= 8 && (row % 64) < 12) ? 16'hffff : 16'(hash(spec.seed, side, row % 64, column));
          return ((row / 64) % 2 == 0) ? first_use : ~first_use;
        end
        default: begin
          luma = 2 * column + 3 * row + 40 * side + spec.seed + int'(h & 15);
          chroma = 128 + ((column % 2 == 0) ? (row - column) / 4 : (column + row) / 8) + int'((h >> 4) & 7);
          return {8'(chroma), 8'(luma)};
        end
      endcase
    endfunction

    static function logic [127:0] image_word(image_spec_t spec, int side, int row, int word);
      logic [127:0] data;
      for (int k = 0; k < 8; k++)
        data[16 * k +: 16] = image_pixel(spec, side, row, 8 * word + k);
      return data;
    endfunction

    // Depth segments of a scene: a segment boundary every 12 to 43 columns
    static function int scene_disparity(int seed, int x, int y);
      int segment;
      int start;
      int unsigned h;
      segment = 0;
      start = 0;
      forever begin
        int length;
        length = 12 + int'(hash(seed, segment, 7, 0) % 32);
        if (x < start + length)
          break;
        start += length;
        segment++;
      end
      h = hash(seed, segment, 11, 0);
      // Disparity up to 11 pixels, with a gentle slope inside a segment
      return int'(h % 161) + ((x - start) * int'(h >> 30)) / 8 - 8 + (y % 8) / 4;
    endfunction

    // Flow of output pixel (x, y)
    static function flow_t flow_at(flow_spec_t spec, int x, int y);
      flow_t f;
      int unsigned h;
      int disparity;
      int vertical;
      h = hash(spec.seed, x, y, 99);
      f = '0;
      case (spec.kind)
        FLOW_CONSTANT: begin
          f.left_x = spec.left_x;
          f.left_y = spec.left_y;
          f.right_x = spec.right_x;
          f.right_y = spec.right_y;
        end
        FLOW_SCENE: begin
          disparity = scene_disparity(spec.seed, x, y);
          vertical = spec.left_y + (scene_disparity(spec.seed + 1, x, y) - 80) / 8;
          f.left_x = disparity + spec.left_x;
          f.left_y = vertical;
          f.right_x = -disparity + spec.right_x;
          f.right_y = -vertical;
        end
        FLOW_SMOOTH: begin
          // Horizontal flow changes by at most one pixel between neighbours,
          // vertical flow is constant across a row
          f.left_x = spec.left_x + ((x * 5) % 37) - 18;
          f.left_y = spec.left_y;
          f.right_x = spec.right_x - ((x * 3) % 29) + 14;
          f.right_y = spec.right_y;
        end
        FLOW_RANDOM: begin
          f.left_x = int'(h % (2 * spec.range + 1)) - spec.range;
          f.left_y = int'((h >> 8) % (2 * spec.range + 1)) - spec.range;
          f.right_x = int'(hash(h, 1, 2, 3) % (2 * spec.range + 1)) - spec.range;
          f.right_y = int'(hash(h, 4, 5, 6) % (2 * spec.range + 1)) - spec.range;
        end
        FLOW_CONFLICT: begin
          // Neighbouring lanes read rows two apart or words two apart
          case ((x + y) % 4)
            0: begin f.left_y = 0; f.right_x = 0; end
            1: begin f.left_y = 32; f.right_x = 256; end
            2: begin f.left_y = -32; f.right_x = -256; end
            default: begin f.left_y = 48; f.right_x = 130; end
          endcase
          f.left_x = ((x / 3) % 2 == 0) ? 0 : 256;
          f.right_y = ((x % 5) == 0) ? 40 : 0;
        end
        FLOW_EXTREME: begin
          case (int'(h % 6))
            0: begin f.left_x = -32768; f.left_y = -32768; f.right_x = 32767; f.right_y = 32767; end
            1: begin f.left_x = 32767; f.left_y = 32767; f.right_x = -32768; f.right_y = -32768; end
            2: begin f.left_x = -32768; f.left_y = 32767; f.right_x = 32767; f.right_y = -32768; end
            3: begin f.left_x = 32767; f.left_y = -32768; f.right_x = -32768; f.right_y = 32767; end
            4: begin f.left_x = 0; f.left_y = 32767; f.right_x = 0; f.right_y = -32768; end
            default: begin f.left_x = -32768; f.left_y = 0; f.right_x = 32767; f.right_y = 0; end
          endcase
        end
        default: ;
      endcase
      return f;
    endfunction

    // Flow beat b of row y
    static function logic [255:0] flow_beat(flow_spec_t spec, strip_config_t c, int y, int b);
      logic [255:0] data;
      data = '0;
      for (int k = 0; k < 4; k++) begin
        int x;
        x = 4 * b + k;
        // Lanes past the strip width carry junk, which the block must ignore
        if (x < c.width)
          data[64 * k +: 64] = encode_flow(flow_at(spec, x, y));
        else
          data[64 * k +: 64] = {hash(spec.seed, x, y, 5), hash(spec.seed, x, y, 6)};
      end
      return data;
    endfunction

    // Idle cycles ahead of flow beat index of a strip, low to high
    static function int beat_gap(int seed, int index, int low, int high);
      if (high <= low)
        return low;
      return low + int'(hash(seed, index, 41, 0) % (high - low + 1));
    endfunction

    static function logic [127:0] curve_of(int e0, int e1, int e2, int e3, int e4, int e5, int e6, int e7,
                                              int e8, int e9, int e10, int e11, int e12, int e13, int e14, int e15);
      return {8'(e15), 8'(e14), 8'(e13), 8'(e12), 8'(e11), 8'(e10), 8'(e9), 8'(e8),
              8'(e7), 8'(e6), 8'(e5), 8'(e4), 8'(e3), 8'(e2), 8'(e1), 8'(e0)};
    endfunction

    // Weights falling with flow magnitude
    static function logic [127:0] falling_curve();
      return curve_of(255, 250, 240, 224, 200, 170, 140, 112, 84, 60, 40, 25, 15, 8, 4, 1);
    endfunction

    static function logic [127:0] random_curve(int seed);
      logic [127:0] curve;
      for (int i = 0; i < 16; i++) begin
        int unsigned h;
        h = hash(seed, i, 31, 0);
        curve[8 * i +: 8] = (h % 5 == 0) ? 8'd0 : 8'(h >> 8);
      end
      return curve;
    endfunction

    // Weights of 1 to 12, so that the blend share is divided by small sums
    static function logic [127:0] small_curve(int seed);
      logic [127:0] curve;
      for (int i = 0; i < 16; i++)
        curve[8 * i +: 8] = 8'(1 + hash(seed, i, 37, 0) % 12);
      return curve;
    endfunction

    static function strip_config_t make_config(int width, int height, int col_offset,
                                                  int frac_start, int frac_step,
                                                  int ramp_start, int ramp_step,
                                                  logic [127:0] curve);
      strip_config_t c;
      c.width = width;
      c.height = height;
      c.col_offset = col_offset;
      c.frac_start = frac_start;
      c.frac_step = frac_step;
      c.ramp_start = ramp_start;
      c.ramp_step = ramp_step;
      c.curve = curve;
      return c;
    endfunction

    // Random configuration within the given size limits
    static function strip_config_t random_config(int seed, int max_width, int max_height);
      strip_config_t c;
      int unsigned h;
      h = hash(seed, 17, 23, 29);
      c.width = 1 + int'(h % max_width);
      c.height = 1 + int'((h >> 8) % max_height);
      c.col_offset = int'(hash(h, 1, 0, 0) % 128);
      c.frac_start = int'(hash(h, 2, 0, 0) % 65536);
      c.frac_step = int'(hash(h, 3, 0, 0) % 2048) - 1024;
      c.ramp_start = int'(hash(h, 4, 0, 0) % 65536);
      c.ramp_step = int'(hash(h, 5, 0, 0) % 4096) - 2048;
      c.curve = random_curve(int'(h));
      return c;
    endfunction

  endclass

endpackage
