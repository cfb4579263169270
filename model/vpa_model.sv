// ============================================================================
// vpa_model.sv  Bit-exact reference model of the graphs
// ============================================================================

package vpa_model;

  typedef int plane_t[];

  // ==========================================================================
  // Frame access
  // ==========================================================================

  function automatic int at(const ref plane_t image, input int width, input int row, input int col);
    return image[row * width + col];
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int abs_value(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // ==========================================================================
  // 3x3 kernels on one window
  // ==========================================================================

  function automatic int gauss_window(input int w[9]);
    int sum;
    sum = w[0] + 2 * w[1] + w[2]
        + 2 * w[3] + 4 * w[4] + 2 * w[5]
        + w[6] + 2 * w[7] + w[8];
    return (sum + 8) >> 4;
  endfunction

  function automatic int median_window(input int w[9]);
    int sorted[9];
    int swap;
    sorted = w;
    for (int i = 1; i < 9; i++) begin
      for (int j = i; j > 0 && sorted[j - 1] > sorted[j]; j--) begin
        swap = sorted[j];
        sorted[j] = sorted[j - 1];
        sorted[j - 1] = swap;
      end
    end
    return sorted[4];
  endfunction

  // Gradient magnitude |gx| + |gy|, 16-bit
  function automatic int sobel_window(input int w[9]);
    int gx;
    int gy;
    gx = (w[2] + 2 * w[5] + w[8]) - (w[0] + 2 * w[3] + w[6]);
    gy = (w[6] + 2 * w[7] + w[8]) - (w[0] + 2 * w[1] + w[2]);
    return abs_value(gx) + abs_value(gy);
  endfunction

  // Centre (1,1) of the window taken at (row, col) as its top left tap
  function automatic void window_at(const ref plane_t image, input int width, input int row,
                                    input int col, output int w[9]);
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++)
        w[r * 3 + c] = at(image, width, row + r, col + c);
  endfunction

  // ==========================================================================
  // Single-stage filters (apron 1)
  // ==========================================================================

  localparam int KERNEL_GAUSS  = 0;
  localparam int KERNEL_MEDIAN = 1;
  localparam int KERNEL_SOBEL  = 2;

  // Output pixel (row, col) is centred on input pixel (row + 1, col + 1)
  function automatic void filter_frame(input int kernel, const ref plane_t image, input int width,
                                       input int rows, output plane_t result);
    int w[9];
    int out_width;
    int out_rows;
    out_width = width - 2;
    out_rows = rows - 2;
    result = new[out_width * out_rows];
    for (int row = 0; row < out_rows; row++) begin
      for (int col = 0; col < out_width; col++) begin
        window_at(image, width, row, col, w);
        case (kernel)
          KERNEL_GAUSS: result[row * out_width + col] = gauss_window(w);
          KERNEL_MEDIAN: result[row * out_width + col] = median_window(w);
          default: result[row * out_width + col] = sobel_window(w);
        endcase
      end
    end
  endfunction

  // ==========================================================================
  // Canny pair (apron 3)
  // ==========================================================================

  // Direction code of a gradient: 0 compares west and east, 2 north and south
  function automatic int canny_direction(input int gx, input int gy);
    int ax;
    int ay;
    ax = abs_value(gx);
    ay = abs_value(gy);
    if (2 * ax > 5 * ay)
      return 0;
    if (2 * ay > 5 * ax)
      return 2;
    if ((gx < 0) == (gy < 0))
      return 3;
    return 1;
  endfunction

  function automatic int canny_magnitude(input int gx, input int gy);
    return clamp((abs_value(gx) + abs_value(gy)) >> 4, 0, 63);
  endfunction

  // Suppression as the sorter does it, on bytes holding magnitude << 2 | direction
  function automatic int suppress_window(input int w[9]);
    int centre;
    int first;
    int second;
    centre = w[4] >> 2;
    case (w[4] & 3)
      0: begin
        first = w[3] >> 2;
        second = w[5] >> 2;
      end
      1: begin
        first = w[2] >> 2;
        second = w[6] >> 2;
      end
      2: begin
        first = w[1] >> 2;
        second = w[7] >> 2;
      end
      default: begin
        first = w[0] >> 2;
        second = w[8] >> 2;
      end
    endcase
    return (centre > first && centre >= second) ? centre : 0;
  endfunction

  function automatic int double_threshold(input int magnitude, input int low, input int high);
    if (magnitude >= high)
      return 255;
    if (magnitude >= low)
      return 128;
    return 0;
  endfunction

  function automatic void canny_frame(const ref plane_t image, input int width, input int rows,
                                      input int low, input int high, output plane_t result);
    plane_t median;
    plane_t packed_plane;
    int w[9];
    int gx;
    int gy;
    int median_width;
    int packed_width;
    int out_width;

    // Median plane, apron 1
    median_width = width - 2;
    median = new[median_width * (rows - 2)];
    for (int row = 0; row < rows - 2; row++) begin
      for (int col = 0; col < median_width; col++) begin
        window_at(image, width, row, col, w);
        median[row * median_width + col] = median_window(w);
      end
    end

    // Magnitude and direction plane, apron 2
    packed_width = width - 4;
    packed_plane = new[packed_width * (rows - 4)];
    for (int row = 0; row < rows - 4; row++) begin
      for (int col = 0; col < packed_width; col++) begin
        window_at(median, median_width, row, col, w);
        gx = (w[2] + 2 * w[5] + w[8]) - (w[0] + 2 * w[3] + w[6]);
        gy = (w[6] + 2 * w[7] + w[8]) - (w[0] + 2 * w[1] + w[2]);
        packed_plane[row * packed_width + col] = (canny_magnitude(gx, gy) << 2) | canny_direction(gx, gy);
      end
    end

    // Suppression and double threshold, apron 3
    out_width = width - 6;
    result = new[out_width * (rows - 6)];
    for (int row = 0; row < rows - 6; row++) begin
      for (int col = 0; col < out_width; col++) begin
        window_at(packed_plane, packed_width, row, col, w);
        result[row * out_width + col] = double_threshold(suppress_window(w), low, high);
      end
    end
  endfunction

  // ==========================================================================
  // Canny pair, revised PE (apron 3)
  // ==========================================================================

  // Sobel pair of the window taken at (row, col), in the order gx, gy
  function automatic void sobel_pair(input int w[9], output int gx, output int gy);
    gx = (w[2] + 2 * w[5] + w[8]) - (w[0] + 2 * w[3] + w[6]);
    gy = (w[6] + 2 * w[7] + w[8]) - (w[0] + 2 * w[1] + w[2]);
  endfunction

  // Coded byte: magnitude in bits 7:3, then h, v and opposite signs
  function automatic int canny_pair_code(input int gx, input int gy);
    int ax;
    int ay;
    int code;
    ax = abs_value(gx);
    ay = abs_value(gy);
    code = ((ax + ay) >> 6) << 3;
    if (ax > 2 * ay)
      code += 4;
    if (ay > 2 * ax)
      code += 2;
    if ((gx < 0) != (gy < 0))
      code += 1;
    return code;
  endfunction

  function automatic int pair_threshold(input int value, input int low, input int high);
    if (value >= high)
      return 255;
    if (value >= low)
      return 128;
    return 0;
  endfunction

  // Sorter mode 4: suppression on the coded byte, then the double threshold
  function automatic int suppress_coded_window(input int w[9], input int low, input int high);
    int centre;
    int first;
    int second;
    centre = w[4] >> 3;
    if ((w[4] & 4) != 0) begin
      first = w[3];
      second = w[5];
    end else if ((w[4] & 2) != 0) begin
      first = w[1];
      second = w[7];
    end else if ((w[4] & 1) != 0) begin
      first = w[2];
      second = w[6];
    end else begin
      first = w[0];
      second = w[8];
    end
    if (centre > (first >> 3) && centre >= (second >> 3))
      return pair_threshold(centre, low, high);
    return 0;
  endfunction

  function automatic void canny_pair_frame(const ref plane_t image, input int width, input int rows,
                                           input int low, input int high, output plane_t result);
    plane_t median;
    plane_t coded;
    int w[9];
    int gx;
    int gy;

    // Median plane
    median = new[(width - 2) * (rows - 2)];
    for (int row = 0; row < rows - 2; row++) begin
      for (int col = 0; col < width - 2; col++) begin
        window_at(image, width, row, col, w);
        median[row * (width - 2) + col] = median_window(w);
      end
    end

    // Coded gradient plane
    coded = new[(width - 4) * (rows - 4)];
    for (int row = 0; row < rows - 4; row++) begin
      for (int col = 0; col < width - 4; col++) begin
        window_at(median, width - 2, row, col, w);
        sobel_pair(w, gx, gy);
        coded[row * (width - 4) + col] = canny_pair_code(gx, gy);
      end
    end

    // Suppression and threshold
    result = new[(width - 6) * (rows - 6)];
    for (int row = 0; row < rows - 6; row++) begin
      for (int col = 0; col < width - 6; col++) begin
        window_at(coded, width - 4, row, col, w);
        result[row * (width - 6) + col] = suppress_coded_window(w, low, high);
      end
    end
  endfunction

  // ==========================================================================
  // Harris pair, revised PE (apron 3)
  // ==========================================================================

  // One lane of the four-lane multiplier: shift, optional negation, signed 8-bit
  function automatic int lane_product(input int a, input int b, input int shift, input bit negate);
    int value;
    value = (a * b) >>> shift;
    if (negate)
      value = -value;
    return clamp(value, -128, 127);
  endfunction

  // Sorter mode 5: the centre survives when no tap exceeds it
  function automatic int local_max_window(input int w[9], input int low, input int high);
    for (int i = 0; i < 9; i++)
      if (w[i] > w[4])
        return 0;
    return pair_threshold(w[4], low, high);
  endfunction

  function automatic void harris_pair_frame(const ref plane_t image, input int width, input int rows,
                                            input int low, input int high, output plane_t result);
    plane_t xx;
    plane_t yy;
    plane_t xy;
    plane_t response;
    int w[9];
    int gx;
    int gy;
    int ix;
    int iy;
    int sxx;
    int syy;
    int sxy;
    int t;
    int d;
    int r;
    int plane_width;

    // Product planes at 4 bits: Ixx and Iyy unsigned, Ixy signed
    plane_width = width - 2;
    xx = new[plane_width * (rows - 2)];
    yy = new[plane_width * (rows - 2)];
    xy = new[plane_width * (rows - 2)];
    for (int row = 0; row < rows - 2; row++) begin
      for (int col = 0; col < plane_width; col++) begin
        window_at(image, width, row, col, w);
        sobel_pair(w, gx, gy);
        ix = clamp(gx >>> 3, -128, 127);
        iy = clamp(gy >>> 3, -128, 127);
        xx[row * plane_width + col] = clamp((ix * ix) >>> 8, 0, 15);
        yy[row * plane_width + col] = clamp((iy * iy) >>> 8, 0, 15);
        xy[row * plane_width + col] = clamp((ix * iy) >>> 9, -8, 7);
      end
    end

    // Box sums, response and 4-bit plane
    response = new[(width - 4) * (rows - 4)];
    for (int row = 0; row < rows - 4; row++) begin
      for (int col = 0; col < width - 4; col++) begin
        sxx = 0;
        syy = 0;
        sxy = 0;
        for (int r3 = 0; r3 < 3; r3++) begin
          for (int c3 = 0; c3 < 3; c3++) begin
            sxx += at(xx, plane_width, row + r3, col + c3);
            syy += at(yy, plane_width, row + r3, col + c3);
            sxy += at(xy, plane_width, row + r3, col + c3);
          end
        end
        t = (syy + sxx) >>> 2;
        d = (syy - sxx) >>> 2;
        r = lane_product(t, t, 4, 1'b0) + lane_product(t, t, 6, 1'b1)
          + lane_product(d, d, 4, 1'b1) + lane_product(sxy, sxy, 4, 1'b1);
        response[row * (width - 4) + col] = int'(post_result(32'(r), 1, 4));
      end
    end

    // Local maximum and threshold
    result = new[(width - 6) * (rows - 6)];
    for (int row = 0; row < rows - 6; row++) begin
      for (int col = 0; col < width - 6; col++) begin
        window_at(response, width - 4, row, col, w);
        result[row * (width - 6) + col] = local_max_window(w, low, high);
      end
    end
  endfunction

  // ==========================================================================
  // Harris multiply node (apron 1)
  // ==========================================================================

  // Lane product of the four-lane multiplier: signed, shift 6, signed 8-bit
  function automatic int harris_product(input int a, input int b);
    return clamp((a * b) >>> 6, -128, 127);
  endfunction

  // Trace Ixx + Iyy in bits 7:0 and Ixy in bits 15:8
  function automatic int harris_window(input int w[9]);
    int gx;
    int gy;
    int ix;
    int iy;
    int xx;
    int yy;
    int xy;
    gx = (w[2] + 2 * w[5] + w[8]) - (w[0] + 2 * w[3] + w[6]);
    gy = (w[6] + 2 * w[7] + w[8]) - (w[0] + 2 * w[1] + w[2]);
    ix = clamp(gx >>> 3, -128, 127);
    iy = clamp(gy >>> 3, -128, 127);
    xx = harris_product(ix, ix);
    yy = harris_product(iy, iy);
    xy = harris_product(ix, iy);
    return (((xy & 8'hFF) << 8) + xx + yy) & 16'hFFFF;
  endfunction

  function automatic void harris_frame(const ref plane_t image, input int width, input int rows,
                                       output plane_t result);
    int w[9];
    int out_width;
    out_width = width - 2;
    result = new[out_width * (rows - 2)];
    for (int row = 0; row < rows - 2; row++) begin
      for (int col = 0; col < out_width; col++) begin
        window_at(image, width, row, col, w);
        result[row * out_width + col] = harris_window(w);
      end
    end
  endfunction

  // ==========================================================================
  // Micro-op datapath
  // ==========================================================================

  // Lane width by lane mode (1 two 16-bit lanes, 2 four bytes, else one word)
  function automatic int lane_width(input int lanes);
    return (lanes == 1) ? 16 : (lanes == 2) ? 8 : 32;
  endfunction

  function automatic longint lane_signed(input longint value, input int width);
    longint mask;
    mask = (longint'(1) << width) - 1;
    value = value & mask;
    if (value >= (longint'(1) << (width - 1)))
      return value - (longint'(1) << width);
    return value;
  endfunction

  // One ALU: op on A and B' = B shifted left in each lane (zero for ABS)
  function automatic int unsigned alu_result(input int op, input int shift, input int lanes,
                                             input int unsigned a, input int unsigned b);
    int width;
    longint mask;
    longint av;
    longint bv;
    longint sa;
    longint sb;
    longint value;
    longint total;
    int unsigned b_shifted;
    int unsigned result;
    width = lane_width(lanes);
    mask = (longint'(1) << width) - 1;
    b_shifted = 0;
    for (int lane = 0; lane < 32 / width; lane++) begin
      bv = (longint'(b) >> (width * lane)) & mask;
      if (op != 12)
        b_shifted |= 32'(((bv << shift) & mask) << (width * lane));
    end

    // Sum of the lanes of A plus B' as one word
    if (op == 15) begin
      total = longint'(b_shifted);
      for (int lane = 0; lane < 32 / width; lane++)
        total += lane_signed(longint'(a) >> (width * lane), width);
      return 32'(total);
    end

    result = 0;
    for (int lane = 0; lane < 32 / width; lane++) begin
      av = (longint'(a) >> (width * lane)) & mask;
      bv = (longint'(b_shifted) >> (width * lane)) & mask;
      sa = lane_signed(av, width);
      sb = lane_signed(bv, width);
      case (op)
        0: value = av;
        1: value = av + bv;
        2: value = av - bv;
        3: value = bv - av;
        4: value = av & bv;
        5: value = av | bv;
        6: value = av ^ bv;
        7: value = (sa < sb) ? av : bv;
        8: value = (sa < sb) ? bv : av;
        9: value = (sa < sb) ? bv - av : av - bv;
        10: value = sa >>> shift;
        11: value = av << shift;
        12: value = (sa < 0) ? -av : av;
        13: value = (sa > sb) ? 1 : 0;
        default: value = bv;
      endcase
      result |= 32'((value & mask) << (width * lane));
    end
    return result;
  endfunction

  // Multiplier, mode 1 signed 16x16 and mode 2 four byte lanes shifted and
  // saturated to 8 bits
  function automatic int unsigned multiplier_result(input int mode, input bit lanes_signed,
                                                    input int shift, input int unsigned a,
                                                    input int unsigned b);
    longint x;
    longint y;
    longint product;
    int unsigned result;
    if (mode == 1)
      return 32'(lane_signed(longint'(a), 16) * lane_signed(longint'(b), 16));
    if (mode != 2)
      return 0;
    result = 0;
    for (int lane = 0; lane < 4; lane++) begin
      x = (longint'(a) >> (8 * lane)) & 255;
      y = (longint'(b) >> (8 * lane)) & 255;
      if (lanes_signed) begin
        x = lane_signed(x, 8);
        y = lane_signed(y, 8);
      end
      product = (x * y) >>> shift;
      if (lanes_signed)
        product = clamp(int'(product), -128, 127);
      else if (product > 255)
        product = 255;
      result |= 32'((product & 255) << (8 * lane));
    end
    return result;
  endfunction

  // Post stage, a rounding right shift and then saturation (1 U8, 2 S8, 3 U16, 4 U4)
  function automatic int unsigned post_result(input int unsigned value, input int shift,
                                              input int saturate);
    longint rounded;
    rounded = longint'(signed'(value)) >>> shift;
    if (shift > 0)
      rounded += (longint'(value) >> (shift - 1)) & 1;
    case (saturate)
      1: rounded = (rounded < 0) ? 0 : (rounded > 255) ? 255 : rounded;
      2: rounded = (rounded < -128) ? -128 : (rounded > 127) ? 127 : rounded;
      3: rounded = (rounded < 0) ? 0 : (rounded > 65535) ? 65535 : rounded;
      4: rounded = (rounded < 0) ? 0 : (rounded > 15) ? 15 : rounded;
      default: ;
    endcase
    return 32'(rounded);
  endfunction

  // ==========================================================================
  // Revised PE units
  // ==========================================================================

  // Window kernel of a packed operand in two lanes (low, high) before the
  // lane shift. A split window sums low nibbles unsigned and high nibbles
  // signed; link is bits 7:0 of LINK0.
  function automatic void kernel_lanes(input int mode, input int w[9], input bit split,
                                       input int link, output int lanes[2]);
    int gx;
    int gy;
    int ax;
    int ay;
    int low;
    int high;
    sobel_pair(w, gx, gy);
    low = 0;
    high = 0;
    for (int k = 0; k < 9; k++) begin
      if (split) begin
        low += w[k] & 15;
        high += ((w[k] >> 4) & 15) - (((w[k] >> 7) & 1) << 4);
      end else begin
        low += w[k];
      end
    end
    ax = abs_value(gx);
    ay = abs_value(gy);
    lanes[0] = 0;
    lanes[1] = 0;
    case (mode)
      1: begin
        lanes[0] = gx;
        lanes[1] = gy;
      end
      2: begin
        lanes[0] = ax;
        lanes[1] = ay;
      end
      3: begin
        lanes[0] = ay;
        lanes[1] = ax;
      end
      4: lanes[0] = ax + ay;
      5: lanes[0] = ((gx < 0) != (gy < 0)) ? 1 : 0;
      6: begin
        lanes[0] = low;
        lanes[1] = high;
      end
      7: begin
        lanes[0] = low + (link & 255);
        lanes[1] = low - (link & 255);
      end
      default: ;
    endcase
  endfunction

  // One 16-bit lane, shifted left or right (arithmetic), two's complement
  function automatic logic [15:0] lane_shift16(input int value, input int shift, input bit right);
    logic signed [15:0] lane;
    lane = 16'(value);
    if (right)
      return lane >>> shift;
    return lane << shift;
  endfunction

  function automatic int lane_byte(input int unsigned word, input int index, input bit signed_lane);
    int value;
    value = (word >> (8 * index)) & 255;
    if (signed_lane && value > 127)
      value -= 256;
    return value;
  endfunction

  // Multiplier: mode 1 signed 16x16, mode 2 four lanes with byte selects
  // (0 to 3 from ALU 0, 4 to 7 from the operand), shift, negation and
  // saturation to 8 bits, unsigned 4 bits or signed 4 bits
  function automatic int unsigned lane_multiplier_result(input int mode, input bit lanes_signed,
                                                         input int unsigned a, input int unsigned b,
                                                         input int unsigned alu0,
                                                         input int byte_a[4], input int byte_b[4],
                                                         input bit lane_on[4],
                                                         input bit negate[4], input int shift[4],
                                                         input int saturation[4]);
    longint x;
    longint y;
    longint product;
    int unsigned result;
    if (mode == 1)
      return 32'(lane_signed(longint'(a), 16) * lane_signed(longint'(b), 16));
    if (mode != 2)
      return 0;
    result = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_on[lane])
        continue;
      x = (byte_a[lane] < 4) ? lane_byte(alu0, byte_a[lane], lanes_signed)
                             : lane_byte(a, byte_a[lane] - 4, lanes_signed);
      y = (byte_b[lane] < 4) ? lane_byte(alu0, byte_b[lane], lanes_signed)
                             : lane_byte(b, byte_b[lane] - 4, lanes_signed);
      product = (x * y) >>> shift[lane];
      if (negate[lane])
        product = -product;
      case (saturation[lane])
        1: product = clamp(int'(product), 0, 15);
        2: product = clamp(int'(product), -8, 7);
        default: product = lanes_signed ? clamp(int'(product), -128, 127)
                                        : clamp(int'(product), 0, 255);
      endcase
      result |= 32'((product & 255) << (8 * lane));
    end
    return result;
  endfunction

  // ==========================================================================
  // Expected throughput
  // ==========================================================================

  // Broadcast filter schedule: eight cycles a group plus loop words a row
  function automatic real expected_rate(input int strips, input int width, input int loop_cycles);
    int groups;
    groups = (width + 7) / 8;
    return real'(strips * width) / real'(8 * groups + loop_cycles);
  endfunction

  // Pair graphs on the revised PE: the frame's pixels a row over the cycles
  // of a row, whole blocks of 8 (Canny) or 16 (Harris) positions
  function automatic real pair_expected_rate(input int strips, input int width, input int block);
    int blocks;
    blocks = (width + 2 + block - 1) / block;
    return real'(strips * width - 4) / real'(block * blocks);
  endfunction

endpackage
