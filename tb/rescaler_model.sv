package rescaler_model_pkg;

  localparam int ROWS = 128;
  localparam int COLUMNS = 256;
  localparam int WORDS = 4096;
  localparam int WINDOWS = 8;
  localparam int PAIRS = 1280;
  localparam int LINES = 1440;
  localparam longint STEP_FLOOR = 64'h01000;
  localparam longint STEP_RESET = 64'h10000;
  localparam longint UNIT = 64'd65536;

  typedef struct {
    bit     en;
    int     x;
    int     w;
    int     y;
    int     h;
    longint ox;
    longint oy;
    longint sx;
    longint sy;
  } window_t;

  typedef struct {
    longint recip;
    int     shift;
  } recip_t;

  class rescaler_model;

    int span;
    byte unsigned database [ROWS][COLUMNS];

    window_t pending [WINDOWS];
    window_t active [WINDOWS];
    recip_t  active_recip [WINDOWS];

    // result of render_line
    logic [31:0] pair_data [PAIRS];
    int          pair_reads [PAIRS];

    function new();
      span = 2;
      foreach (database[r, c]) database[r][c] = 8'd0;
      reset_pending();
      disable_active();
    endfunction

    // descriptors

    static function window_t window_reset();
      window_t d;
      d.en = 1'b0;
      d.x = 0;
      d.w = 0;
      d.y = 0;
      d.h = 0;
      d.ox = 0;
      d.oy = 0;
      d.sx = STEP_RESET;
      d.sy = STEP_RESET;
      return d;
    endfunction

    function void reset_pending();
      for (int w = 0; w < WINDOWS; w++) pending[w] = window_reset();
    endfunction

    function void disable_active();
      for (int w = 0; w < WINDOWS; w++) begin
        active[w] = window_reset();
        active_recip[w] = reciprocal(STEP_RESET, STEP_RESET);
      end
    endfunction

    static function longint floor_step(longint value);
      return (value < STEP_FLOOR) ? STEP_FLOOR : value;
    endfunction

    // register image of one descriptor word, offset 0x00 to 0x1C within the window
    static function logic [31:0] window_word(window_t d, int offset);
      logic [31:0] value;
      value = 32'd0;
      case (offset)
        'h00: value[0] = d.en;
        'h04: begin value[10:0] = d.x[10:0]; value[26:16] = d.w[10:0]; end
        'h08: begin value[10:0] = d.y[10:0]; value[26:16] = d.h[10:0]; end
        'h0C: value[23:0] = d.ox[23:0];
        'h10: value[23:0] = d.oy[23:0];
        'h14: value[19:0] = d.sx[19:0];
        'h18: value[19:0] = d.sy[19:0];
        default: value = 32'd0;
      endcase
      return value;
    endfunction

    function logic [31:0] window_reg_read(int w, int offset);
      return window_word(pending[w], offset);
    endfunction

    // byte enables first, then the step floor on the 20-bit field
    function void window_reg_write(int w, int offset, logic [31:0] data, logic [3:0] strb);
      logic [31:0] value;
      value = window_word(pending[w], offset);
      for (int b = 0; b < 4; b++)
        if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
      case (offset)
        'h00: pending[w].en = value[0];
        'h04: begin pending[w].x = int'(value[10:0]); pending[w].w = int'(value[26:16]); end
        'h08: begin pending[w].y = int'(value[10:0]); pending[w].h = int'(value[26:16]); end
        'h0C: pending[w].ox = longint'(value[23:0]);
        'h10: pending[w].oy = longint'(value[23:0]);
        'h14: pending[w].sx = floor_step(longint'(value[19:0]));
        'h18: pending[w].sy = floor_step(longint'(value[19:0]));
        default: ;
      endcase
    endfunction

    // reciprocal of the footprint area

    static function int bit_length(longint value);
      int n;
      n = 0;
      while (value != 0) begin
        n++;
        value = value >> 1;
      end
      return n;
    endfunction

    static function recip_t reciprocal(longint sx, longint sy);
      recip_t result;
      longint area, quotient;
      int k;
      area = sx * sy;
      quotient = (longint'(257) << 47) / area;
      k = bit_length(quotient) - 16;
      if (k < 0) k = 0;
      result.recip = quotient >> k;
      result.shift = 23 - k;
      return result;
    endfunction

    function void apply(window_t set [WINDOWS]);
      for (int w = 0; w < WINDOWS; w++) begin
        active[w] = set[w];
        active_recip[w] = reciprocal(set[w].sx, set[w].sy);
      end
    endfunction

    // database and memory map

    // link address {row[6:0], colword[4:0]}, column 8 * colword + k in byte k
    // bank 2 * row[1:0] + colword[0], bank address {row[6:2], colword[4:1]}
    static function void link_to_bank(int link_address, output int bank, output int address);
      int row, colword;
      row = (link_address >> 5) & 127;
      colword = link_address & 31;
      bank = 2 * (row & 3) + (colword & 1);
      address = ((row >> 2) << 4) | (colword >> 1);
    endfunction

    static function int bank_to_link(int bank, int address);
      int row, colword;
      row = ((address >> 4) << 2) | ((bank >> 1) & 3);
      colword = ((address & 15) << 1) | (bank & 1);
      return (row << 5) | colword;
    endfunction

    function logic [63:0] word(int link_address);
      logic [63:0] value;
      int row, column;
      row = (link_address >> 5) & 127;
      column = 8 * (link_address & 31);
      for (int k = 0; k < 8; k++) value[8*k +: 8] = database[row][column + k];
      return value;
    endfunction

    function void set_word(int link_address, logic [63:0] value);
      int row, column;
      row = (link_address >> 5) & 127;
      column = 8 * (link_address & 31);
      for (int k = 0; k < 8; k++) database[row][column + k] = value[8*k +: 8];
    endfunction

    function logic [63:0] bank_word(int bank, int address);
      return word(bank_to_link(bank, address));
    endfunction

    function longint cell_at(longint row, longint column);
      if (row >= ROWS || column >= COLUMNS) return 0;
      return longint'(database[row][column]);
    endfunction

    // rendering

    static function longint weight(longint a, longint b, longint i);
      longint first, last;
      first = a >> 16;
      last = (b - 1) >> 16;
      if (first == last) return b - a;
      if (i == first) return (first + 1) * UNIT - a;
      if (i == last) return b - last * UNIT;
      return UNIT;
    endfunction

    function int covering_window(window_t set [WINDOWS], int line, int k);
      for (int w = 0; w < WINDOWS; w++)
        if (set[w].en && set[w].y <= line && line < set[w].y + set[w].h &&
            set[w].x <= k && k < set[w].x + set[w].w)
          return w;
      return -1;
    endfunction

    function void render_pair(window_t d, recip_t rc, int line, int k,
                              output logic [31:0] data, output int reads);
      longint x0, y0, y_end;
      longint xa [2], xb [2];
      longint first_col [2], last_col [2];
      longint first_row, last_row, row_lo, row_hi, col_lo, col_hi;
      longint acc [2], h, v, pixel;
      int group_pixel [64];
      longint group_lo [64], group_hi [64];
      int groups, vchunks, n;

      n = span + 1;
      x0 = d.ox + 2 * longint'(k - d.x) * d.sx;
      y0 = d.oy + longint'(line - d.y) * d.sy;
      y_end = y0 + d.sy;
      xa[0] = x0;
      xb[0] = x0 + d.sx;
      xa[1] = x0 + d.sx;
      xb[1] = x0 + 2 * d.sx;
      for (int p = 0; p < 2; p++) begin
        first_col[p] = xa[p] >> 16;
        last_col[p] = (xb[p] - 1) >> 16;
      end
      first_row = y0 >> 16;
      last_row = (y_end - 1) >> 16;

      // horizontal groups, -1 for both pixels with all their columns
      groups = 0;
      if (last_col[0] - first_col[0] + 1 <= n && last_col[1] - first_col[1] + 1 <= n) begin
        group_pixel[0] = -1;
        groups = 1;
      end else begin
        for (int p = 0; p < 2; p++)
          for (longint c = first_col[p]; c <= last_col[p]; c += n) begin
            group_pixel[groups] = p;
            group_lo[groups] = c;
            group_hi[groups] = (c + n - 1 < last_col[p]) ? c + n - 1 : last_col[p];
            groups++;
          end
      end
      vchunks = int'((last_row - first_row + 1 + n - 1) / n);

      acc[0] = 0;
      acc[1] = 0;
      for (int chunk = 0; chunk < vchunks; chunk++) begin
        row_lo = first_row + chunk * n;
        row_hi = (row_lo + n - 1 < last_row) ? row_lo + n - 1 : last_row;
        for (int g = 0; g < groups; g++)
          for (int p = 0; p < 2; p++) begin
            if (group_pixel[g] >= 0 && group_pixel[g] != p) continue;
            col_lo = (group_pixel[g] < 0) ? first_col[p] : group_lo[g];
            col_hi = (group_pixel[g] < 0) ? last_col[p] : group_hi[g];
            v = 0;
            for (longint r = row_lo; r <= row_hi; r++) begin
              h = 0;
              for (longint c = col_lo; c <= col_hi; c++)
                h += weight(xa[p], xb[p], c) * cell_at(r, c);
              v += weight(y0, y_end, r) * (h >> 8);
            end
            acc[p] += v >> 16;
          end
      end

      reads = vchunks * groups;
      for (int p = 0; p < 2; p++) begin
        pixel = (acc[p] * rc.recip + (longint'(1) << (rc.shift - 1))) >> rc.shift;
        if (pixel > 65535) pixel = 65535;
        data[16*p +: 16] = pixel[15:0];
      end
    endfunction

    // fills pair_data and pair_reads for one line of the given set
    function void render_line(window_t set [WINDOWS], recip_t rc [WINDOWS], int line);
      int w;
      for (int k = 0; k < PAIRS; k++) begin
        w = covering_window(set, line, k);
        if (w < 0) begin
          pair_data[k] = 32'd0;
          pair_reads[k] = 1;
        end else begin
          render_pair(set[w], rc[w], line, k, pair_data[k], pair_reads[k]);
        end
      end
    endfunction

    function void render_active(int line);
      render_line(active, active_recip, line);
    endfunction

  endclass

endpackage
