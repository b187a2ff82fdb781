// Reference model of the engine, one tile at a time
package sweetpea_model;

  localparam int ROWS = 8;
  localparam int COLUMNS = 20;
  localparam int SLOTS = 5;
  localparam int unsigned ID_VALUE = 32'h5350_0100;

  // register addresses
  localparam int ADDRESS_ID = 8'h00;
  localparam int ADDRESS_OP = 8'h01;
  localparam int ADDRESS_CLAMP = 8'h02;
  localparam int ADDRESS_UPSTEP = 8'h03;
  localparam int ADDRESS_SLOT = 8'h08;
  localparam int ADDRESS_COEF = 8'h10;
  localparam int ADDRESS_COMMIT = 8'h20;
  localparam int ADDRESS_STATUS = 8'h21;
  localparam int ADDRESS_MBIST_FAIL = 8'h22;
  localparam int ADDRESS_BEST_COST = 8'h23;
  localparam int ADDRESS_BEST_POS = 8'h24;
  localparam int ADDRESS_TILES = 8'h25;

  // writable bits of the RW registers
  localparam int unsigned OP_MASK = 32'h1FF1_3333;
  localparam int unsigned UPSTEP_MASK = 32'h0007_03FF;
  localparam int unsigned SLOT_MASK = 32'hFFFF_1FFF;

  // operation codes
  localparam int MAP_MULTIPLY = 0;
  localparam int MAP_ABSDIFF = 1;
  localparam int MAP_SUBTRACT = 2;
  localparam int MAP_COMPARE = 3;
  localparam int REDUCE_SUM = 0;
  localparam int REDUCE_MIN = 1;
  localparam int REDUCE_AND = 2;
  localparam int KIND_SINGLE = 0;
  localparam int KIND_PAIR = 1;
  localparam int KIND_STEER = 2;

  localparam longint MIN_IDENTITY = (64'sd1 <<< 25) - 1;
  localparam longint FULL_MAX = (64'sd1 <<< 23) - 1;
  localparam longint FULL_MIN = -(64'sd1 <<< 23);

  typedef struct {
    logic [127:0] data;
    bit last;
  } beat_t;

  // One engine: registers, window and coefficient copies
  class engine;

    // registers
    int unsigned op_register;
    int unsigned clamp_register;
    int unsigned upstep_register;
    int unsigned slot_register [SLOTS];
    int unsigned best_cost_register;
    int unsigned best_pos_register;
    int unsigned tiles_register;
    bit coef_write_ignored;

    // engine state
    int window [ROWS][COLUMNS];
    int coef_active [ROWS][8];
    int coef_shadow [ROWS][8];
    bit shadow_full;
    int coef_beat_count;

    // what the last tile produced
    beat_t produced [$];
    int results [$];
    int best_position;
    longint best_cost;

    function void reset();
      op_register = 0;
      clamp_register = 32'h7FFF_8000;
      upstep_register = 0;
      for (int s = 0; s < SLOTS; s++)
        slot_register[s] = 0;
      best_cost_register = 0;
      best_pos_register = 0;
      tiles_register = 0;
      coef_write_ignored = 0;
      for (int r = 0; r < ROWS; r++) begin
        for (int j = 0; j < COLUMNS; j++)
          window[r][j] = 0;
        for (int c = 0; c < 8; c++) begin
          coef_active[r][c] = 0;
          coef_shadow[r][c] = 0;
        end
      end
      shadow_full = 0;
      coef_beat_count = 0;
      produced.delete();
      results.delete();
    endfunction

    // register fields
    function int map_op();
      return op_register[1:0];
    endfunction

    function int reduce_op();
      int value = op_register[5:4];
      return (value == 3) ? REDUCE_SUM : value;
    endfunction

    function int segment_rows();
      return 1 << op_register[9:8];
    endfunction

    function int kind();
      int value = op_register[13:12];
      return (value == 3) ? KIND_SINGLE : value;
    endfunction

    function bit best_on();
      return op_register[16];
    endfunction

    function int shift();
      return op_register[23:20];
    endfunction

    function int span();
      int value = op_register[28:24];
      if (value == 0)
        return 1;
      if (value > 20)
        return 20;
      return value;
    endfunction

    function longint signed16(int unsigned value);
      return longint'($signed(value[15:0]));
    endfunction

    // register access
    function void write_register(int address, int unsigned data);
      case (address)
        ADDRESS_OP: op_register = data & OP_MASK;
        ADDRESS_CLAMP: clamp_register = data;
        ADDRESS_UPSTEP: upstep_register = data & UPSTEP_MASK;
        ADDRESS_COMMIT: begin
          if (shadow_full)
            coef_write_ignored = 1;
          else
            shadow_full = 1;
        end
        default: begin
          if (address >= ADDRESS_SLOT && address < ADDRESS_SLOT + SLOTS)
            slot_register[address - ADDRESS_SLOT] = data & SLOT_MASK;
          else if (address >= ADDRESS_COEF && address < ADDRESS_COEF + 16) begin
            if (shadow_full)
              coef_write_ignored = 1;
            else
              for (int i = 0; i < 4; i++)
                coef_shadow[(address - ADDRESS_COEF) / 2][4 * ((address - ADDRESS_COEF) % 2) + i] = (data >> (8 * i)) & 8'hFF;
          end
        end
      endcase
    endfunction

    // Expected value of a register that the model knows; STATUS and MBIST_FAIL
    // depend on timing and are checked by the testbench. Reserved OP codes and
    // spans out of range read back as the values that the engine uses.
    function int unsigned read_register(int address);
      case (address)
        ADDRESS_ID: return ID_VALUE;
        ADDRESS_OP: return (op_register & 32'hE0FF_CFCF) | (reduce_op() << 4) | (kind() << 12) | (span() << 24);
        ADDRESS_CLAMP: return clamp_register;
        ADDRESS_UPSTEP: return upstep_register;
        ADDRESS_BEST_COST: return best_cost_register;
        ADDRESS_BEST_POS: return best_pos_register;
        ADDRESS_TILES: return tiles_register;
        default: begin
          if (address >= ADDRESS_SLOT && address < ADDRESS_SLOT + SLOTS)
            return slot_register[address - ADDRESS_SLOT];
          return 0;
        end
      endcase
    endfunction

    // coefficient beat c carries column c
    function void coefficient_beat(logic [127:0] data);
      for (int r = 0; r < ROWS; r++)
        coef_shadow[r][coef_beat_count] = data[16 * r +: 8];
      coef_beat_count++;
      if (coef_beat_count == 8) begin
        shadow_full = 1;
        coef_beat_count = 0;
      end
    endfunction

    // window steps
    function void left_step(int column[ROWS], int up_count);
      for (int r = 0; r < ROWS; r++) begin
        for (int j = 0; j < COLUMNS - 1; j++)
          window[r][j] = window[r][j + 1];
        window[r][COLUMNS - 1] = column[(r + up_count > 7) ? 7 : r + up_count];
      end
    endfunction

    function void up_step();
      for (int r = 0; r < ROWS - 1; r++)
        for (int j = 0; j < COLUMNS; j++)
          window[r][j] = window[r + 1][j];
    endfunction

    // one lane of one slot
    function longint lane_value(int unsigned slot, int r, int i, bit use_alternative);
      int offset = slot[4:0];
      bit stride = slot[5];
      int half = slot[6];
      int reference_offset = slot[12:8];
      logic [7:0] mask = use_alternative ? slot[31:24] : slot[23:16];
      int a = offset + (stride ? 2 * i : i);
      longint operand = (a > 19) ? 0 : window[r][a];
      longint reference = (reference_offset > 19) ? 0 : window[r][reference_offset];
      logic [7:0] coefficient = coef_active[r][4 * half + i];
      longint value;

      if (!mask[r]) begin
        case (reduce_op())
          REDUCE_MIN: return MIN_IDENTITY;
          REDUCE_AND: return -1;
          default: return 0;
        endcase
      end

      case (map_op())
        MAP_MULTIPLY: value = operand * longint'($signed(coefficient));
        MAP_ABSDIFF: begin
          value = operand - longint'(coefficient);
          if (value < 0)
            value = -value;
        end
        MAP_SUBTRACT: value = operand - reference;
        default: value = (operand > reference) ? 1 : 0;
      endcase
      return value;
    endfunction

    function longint reduce_two(longint a, longint b);
      case (reduce_op())
        REDUCE_MIN: return (a < b) ? a : b;
        REDUCE_AND: return a & b;
        default: return a + b;
      endcase
    endfunction

    // segment values of one slot, segment 0 first
    function void slot_segments(int s, bit use_alternative, output longint segments[8]);
      int unsigned slot = slot_register[s];
      int rows = segment_rows();
      for (int k = 0; k < 8; k++)
        segments[k] = 0;
      for (int k = 0; k < 8 / rows; k++) begin
        longint value;
        bit first = 1;
        for (int r = k * rows; r < (k + 1) * rows; r++) begin
          for (int i = 0; i < 4; i++) begin
            longint lane = lane_value(slot, r, i, use_alternative);
            value = first ? lane : reduce_two(value, lane);
            first = 0;
          end
        end
        if (slot[7] && value < 0)
          value = -value;
        segments[k] = value;
      end
    endfunction

    function void combine(int first_slot, output longint segments[8]);
      longint a[8];
      longint b[8];
      slot_segments(first_slot, 0, a);
      slot_segments(first_slot + 1, 0, b);
      for (int k = 0; k < 8; k++)
        segments[k] = reduce_two(a[k], b[k]);
    endfunction

    // round and saturate
    function longint full_value(longint value);
      int n = shift();
      if (n > 0)
        value = (value + (64'sd1 <<< (n - 1))) >>> n;
      if (value > FULL_MAX)
        value = FULL_MAX;
      if (value < FULL_MIN)
        value = FULL_MIN;
      return value;
    endfunction

    function int clamp_value(longint full);
      longint low = signed16(clamp_register);
      longint high = signed16(clamp_register >> 16);
      if (full < low)
        full = low;
      if (full > high)
        full = high;
      return int'(full);
    endfunction

    // one window position: 8/S results into the results queue
    function void issue_position(int position);
      longint segments[8];
      int count = 8 / segment_rows();
      longint full;

      case (kind())
        KIND_PAIR: combine(0, segments);
        KIND_STEER: begin
          longint gradient_a[8];
          longint gradient_b[8];
          bit primary;
          combine(0, gradient_a);
          combine(2, gradient_b);
          primary = full_value(gradient_a[0]) < full_value(gradient_b[0]);
            slot_segments(4, !primary, segments);
        end
        default: slot_segments(0, 0, segments);
      endcase

      for (int k = 0; k < count; k++) begin
        full = full_value(segments[k]);
        results.push_back(clamp_value(full));
        if (k == 0) begin
          if (best_on() && (best_position < 0 || full < best_cost)) begin
            best_position = position;
            best_cost = full;
          end
        end
      end
    endfunction

    // A tile: columns are tile beats (slot r in bits 16r+11:16r). Results are
    // appended to produced as result beats.
    function void run_tile(logic [127:0] columns[$]);
      int width = columns.size();
      int up_column = upstep_register[9:0];
      int up_count = upstep_register[18:16];
      int k = 0;
      int result_count;
      int beat_count;

      // the swap leaves the shadow copy as it was
      if (shadow_full) begin
        coef_active = coef_shadow;
        shadow_full = 0;
      end
      coef_beat_count = 0;

      results.delete();
      best_position = -1;
      best_cost = 0;

      for (int t = 0; t < width; t++) begin
        int column[ROWS];
        for (int r = 0; r < ROWS; r++)
          column[r] = columns[t][16 * r +: 12];
        left_step(column, k);
        if (t == up_column && up_count != 0) begin
          for (int u = 0; u < up_count; u++)
            up_step();
          k = (k + up_count > 7) ? 7 : k + up_count;
        end
        if (t >= span() - 1)
          issue_position(t - span() + 1);
      end

      // pack eight results a beat, zero padding at the end
      result_count = results.size();
      beat_count = (result_count + 7) / 8;
      for (int b = 0; b < beat_count; b++) begin
        beat_t beat;
        beat.data = '0;
        for (int i = 0; i < 8; i++)
          if (8 * b + i < result_count)
            beat.data[16 * i +: 16] = results[8 * b + i][15:0];
        beat.last = (b == beat_count - 1) && !(best_on() && best_position >= 0);
        produced.push_back(beat);
      end

      // best-candidate record
      if (best_on() && best_position >= 0) begin
        beat_t record;
        record.data = '0;
        record.data[23:0] = best_cost[23:0];
        record.data[41:32] = best_position[9:0];
        record.data[127] = 1'b1;
        record.last = 1;
        produced.push_back(record);
        best_cost_register = {8'h00, best_cost[23:0]};
        best_pos_register = {22'h0, best_position[9:0]};
      end

      tiles_register = (tiles_register + 1) & 32'hFFFF;
    endfunction

    function new();
      reset();
    endfunction

  endclass

endpackage
