// Random numbers, coefficient sets and tile contents for the testbench
package sweetpea_stimulus;

  typedef logic [127:0] column_t;
  typedef column_t columns_t[$];

  class stimulus;

    int unsigned state;
    int coefficients [8][8];

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 1;
    endfunction

    // xorshift, the same sequence in every simulator
    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    // coefficients
    function void random_coefficients(bit is_signed);
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++)
          coefficients[r][c] = is_signed ? range(-128, 127) : range(0, 255);
    endfunction

    function void clear_coefficients();
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++)
          coefficients[r][c] = 0;
    endfunction

    function column_t coefficient_column(int c);
      column_t beat = '0;
      for (int r = 0; r < 8; r++)
        beat[16 * r +: 8] = coefficients[r][c][7:0];
      return beat;
    endfunction

    function int unsigned coefficient_word(int r, int h);
      return {coefficients[r][4 * h + 3][7:0], coefficients[r][4 * h + 2][7:0],
              coefficients[r][4 * h + 1][7:0], coefficients[r][4 * h][7:0]};
    endfunction

    // tiles
    function int clip_sample(int value);
      return (value < 0) ? 0 : (value > 4095) ? 4095 : value;
    endfunction

    function column_t pack_column(int samples[8]);
      column_t column = '0;
      for (int r = 0; r < 8; r++)
        column[16 * r +: 12] = samples[r][11:0];
      return column;
    endfunction

    function columns_t random_tile(int width);
      columns_t columns;
      for (int t = 0; t < width; t++) begin
        int samples[8];
        for (int r = 0; r < 8; r++)
          samples[r] = next() % 4096;
        columns.push_back(pack_column(samples));
      end
      return columns;
    endfunction

    // Half the samples take one of three neighbouring values, so that two
    // samples are often equal, and the rest are random.
    function columns_t clustered_tile(int width);
      columns_t columns;
      int center = range(1, 4094);
      for (int t = 0; t < width; t++) begin
        int samples[8];
        for (int r = 0; r < 8; r++)
          samples[r] = chance(50) ? center + range(-1, 1) : int'(next() % 4096);
        columns.push_back(pack_column(samples));
      end
      return columns;
    endfunction

    // Noise on a smooth texture, with the current block placed at one
    // position so that the search has a clear best candidate. A second copy
    // makes a tie. With block_noise above 0 the placed block is disturbed by
    // up to that much a sample, so that its cost is no longer 0.
    function columns_t textured_tile(int width, int block_position, int second_position = -1,
                                     int block_noise = 0);
      columns_t columns;
      int phase = range(0, 1023);
      for (int t = 0; t < width; t++) begin
        int samples[8];
        for (int r = 0; r < 8; r++) begin
          int texture = 1200 + ((((t + phase) * 37 + r * 91) % 512) ^ ((t * r) % 256));
          samples[r] = texture + int'(next() % 2048);
          if (block_position >= 0 && t >= block_position && t < block_position + 8) begin
            samples[r] = coefficients[r][t - block_position];
            if (block_noise > 0)
              samples[r] = clip_sample(samples[r] + range(-block_noise, block_noise));
          end
          if (second_position >= 0 && t >= second_position && t < second_position + 8)
            samples[r] = coefficients[r][t - second_position];
        end
        columns.push_back(pack_column(samples));
      end
      return columns;
    endfunction

    // Two flat levels split by one edge. Shapes 0 and 1 have a vertical edge
    // at edge_column, shapes 2 and 3 a horizontal edge between rows 3 and 4;
    // odd shapes are bright on the other side.
    function columns_t edge_tile(int width, int shape, int edge_column);
      columns_t columns;
      for (int t = 0; t < width; t++) begin
        int samples[8];
        for (int r = 0; r < 8; r++) begin
          bit high_side = (shape < 2) ? (t >= edge_column) : (r >= 4);
          if (shape % 2 == 1)
            high_side = !high_side;
          samples[r] = (high_side ? 800 : 100) + int'(next() % 4);
        end
        columns.push_back(pack_column(samples));
      end
      return columns;
    endfunction

    // Demosaic tile whose flatter direction is drawn at random for every
    // position, so that it differs from the position before, or from any
    // earlier one, about half the time. Row 3 steps by the same amount from
    // column t - 1 to t + 1 everywhere, and rows 2 and 4 of each column are
    // either equal or twice that step apart. The two interpolations are kept
    // a few hundred apart, so that they never agree.
    function columns_t direction_tile(int width);
      columns_t columns;
      int base = range(800, 2600);
      int step = range(300, 600);
      int level = base + step / 2 + ((next() % 2 == 0) ? range(200, 400) : -range(200, 400));
      for (int t = 0; t < width; t++) begin
        int samples[8];
        bit steep = chance(50);
        for (int r = 0; r < 8; r++)
          samples[r] = next() % 4096;
        samples[3] = base + (((t / 2) % 2 == 1) ? step : 0) + range(0, 7);
        samples[2] = level - (steep ? step : 0) + range(0, 7);
        samples[4] = level + (steep ? step : 0) + range(0, 7);
        columns.push_back(pack_column(samples));
      end
      return columns;
    endfunction

  endclass

endpackage
