// Output writer testbench

// Bench package
package owr_bench_pkg;

  import owr_pkg::*;
  import owr_model_pkg::*;

  // error count and progress lines
  class owr_log;

    static int errors = 0;
    static int repeats[string];

    static function real now_ns();
      return $realtime / 1ns;
    endfunction

    static function void note(string text);
      $display("[%0.1f ns] %s", now_ns(), text);
    endfunction

    // print each message three times at most
    static function void fail(string text);
      errors++;
      if (!repeats.exists(text)) repeats[text] = 0;
      repeats[text]++;
      if (repeats[text] <= 3) $display("[%0.1f ns] ERROR: %s", now_ns(), text);
      if (repeats[text] == 3) $display("[%0.1f ns] further copies of this error are not printed", now_ns());
    endfunction

  endclass

  // random numbers, independent of the simulator's seeding
  class owr_random;

    static int unsigned state = 32'h1234_5678;

    static function void seed(int unsigned value);
      state = 32'h9e3779b9 ^ (value * 32'h85ebca6b);
      if (state == 0) state = 1;
    endfunction

    static function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    static function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

  endclass

  typedef struct {
    int width;
    int height;
    bit ten_bit;
    logic [1:0] format;
    int crop_left;
    int crop_top;
    int out_width;
    int out_height;
    int y_offset;
    int c_offset;
    int stride_extra;
    bit grain;
    bit chroma_from_luma;
  } plan_t;

  // Frames with random samples and grain parameters, sharing the run's
  // templates. Loop bounds are variables so that the simulator does not
  // unroll the loops over the templates.
  class owr_stimulus;

    int luma_template[64][64];
    int cb_template[32][32];
    int cr_template[32][32];
    int luma_size = 64;
    int chroma_size = 32;
    longint memory_base;

    function new(longint base);
      memory_base = base;
    endfunction

    // random templates, within the 8-bit grain range when small
    function void randomize_templates(bit small_range);
      int low;
      int high;
      quick = 1'b0;
      low = small_range ? -128 : -512;
      high = small_range ? 127 : 511;
      for (int i = 0; i < luma_size; i++)
        for (int j = 0; j < luma_size; j++) luma_template[i][j] = owr_random::range(low, high);
      for (int i = 0; i < chroma_size; i++)
        for (int j = 0; j < chroma_size; j++) begin
          cb_template[i][j] = owr_random::range(low, high);
          cr_template[i][j] = owr_random::range(low, high);
        end
    endfunction

    // Templates whose words share bits [95:0], so that a load writes
    // TMPL_DATA0 to TMPL_DATA2 once and then only TMPL_DATA3 for each word.
    // Values 0 to 8 of every word are common, and so are the low six bits of value 9.
    bit quick = 0;
    int common[12];

    function void randomize_templates_quick(bit small_range);
      int low;
      int high;
      int value;
      low = small_range ? -128 : -512;
      high = small_range ? 127 : 511;
      randomize_templates(small_range);
      quick = 1'b1;
      for (int k = 0; k < 9; k++) common[k] = owr_random::range(low, high);
      common[9] = owr_random::range(0, 63);
      common[10] = 0;
      common[11] = 0;
      for (int i = 0; i < luma_size; i++)
        for (int j = 0; j < luma_size; j++) luma_template[i][j] = quick_value(j % 12, luma_template[i][j], small_range);
      for (int i = 0; i < chroma_size; i++)
        for (int j = 0; j < chroma_size; j++) begin
          cb_template[i][j] = quick_value(j % 12, cb_template[i][j], small_range);
          cr_template[i][j] = quick_value(j % 12, cr_template[i][j], small_range);
        end
    endfunction

    // value k of a word: common for k up to 8, common low bits for k = 9
    function int quick_value(int k, int random_value, bit small_range);
      int top;
      if (k < 9) return common[k];
      if (k > 9) return random_value;
      top = owr_random::range(0, 3);
      if (small_range) top = (top < 2) ? top : top + 12;
      else top = owr_random::range(0, 15);
      top = (top >= 8) ? top - 16 : top;
      return top * 64 + common[9];
    endfunction

    function void randomize_luma_row(int row);
      for (int j = 0; j < luma_size; j++) luma_template[row][j] = owr_random::range(-128, 127);
    endfunction

    function void copy_templates(owr_frame frame);
      for (int k = 0; k < 12; k++) frame.pad_value[k] = quick ? (k == 9 ? common[9] : common[k]) : 0;
      for (int i = 0; i < luma_size; i++)
        for (int j = 0; j < luma_size; j++) frame.luma_template[i][j] = luma_template[i][j];
      for (int i = 0; i < chroma_size; i++)
        for (int j = 0; j < chroma_size; j++) begin
          frame.cb_template[i][j] = cb_template[i][j];
          frame.cr_template[i][j] = cr_template[i][j];
        end
    endfunction

    // strictly increasing points
    function void random_points(int count, ref logic [7:0] xs[14], ref logic [7:0] scales[14]);
      bit used[256];
      int picked;
      int value;
      for (int k = 0; k < 14; k++) begin
        xs[k] = 8'(owr_random::next());
        scales[k] = 8'(owr_random::next());
      end
      foreach (used[v]) used[v] = 1'b0;
      picked = 0;
      while (picked < count) begin
        value = owr_random::range(0, 255);
        if (!used[value]) begin
          used[value] = 1'b1;
          picked++;
        end
      end
      picked = 0;
      for (int v = 0; v < 256; v++)
        if (used[v]) begin
          xs[picked] = 8'(v);
          picked++;
        end
    endfunction

    static function plan_t plan(int width, int height, bit ten_bit, logic [1:0] format);
      plan_t result;
      result.width = width;
      result.height = height;
      result.ten_bit = ten_bit;
      result.format = format;
      result.crop_left = 0;
      result.crop_top = 0;
      result.out_width = width + (width % 2);
      result.out_height = height + (height % 2);
      result.y_offset = 0;
      result.c_offset = 0;
      result.stride_extra = 0;
      result.grain = 1'b1;
      result.chroma_from_luma = 1'b0;
      return result;
    endfunction

    static function int packed_row_bytes(logic [1:0] format, int samples);
      case (format)
        FORMAT_8BIT: return samples;
        FORMAT_P010: return 2 * samples;
        default: return (10 * samples + 7) / 8;
      endcase
    endfunction

    function owr_frame make_frame(plan_t p);
      owr_frame_t geom;
      owr_grain_t grain;
      owr_frame frame;
      logic [7:0] xs[14];
      logic [7:0] scales[14];
      int range;
      int row_bytes;
      int plane_size;
      int edge_value;

      row_bytes = packed_row_bytes(p.format, p.out_width);
      geom = '0;
      geom.width = 14'(p.width);
      geom.height = 14'(p.height);
      geom.crop_left = 14'(p.crop_left);
      geom.crop_top = 14'(p.crop_top);
      geom.out_width = 14'(p.out_width);
      geom.out_height = 14'(p.out_height);
      geom.out_format = p.format;
      geom.bitdepth10 = p.ten_bit;
      geom.stride_y = 20'(row_bytes + p.stride_extra);
      geom.stride_c = 20'(row_bytes + p.stride_extra);
      geom.base_y = 40'(memory_base + 256 + p.y_offset);
      plane_size = int'(geom.stride_y) * p.out_height;
      geom.base_c = 40'(memory_base + 256 + plane_size + 4096 + p.c_offset);

      grain = '0;
      grain.apply_grain = p.grain;
      grain.seed = 16'(owr_random::next());
      grain.scaling_shift = 4'(owr_random::range(8, 11));
      grain.overlap = 1'b1;
      grain.clip_restricted = 1'(owr_random::next());
      grain.mc_identity = 1'(owr_random::next());
      grain.chroma_from_luma = p.chroma_from_luma;
      grain.num_y = 4'(owr_random::range(2, 14));
      grain.num_cb = p.chroma_from_luma ? 4'd0 : 4'(owr_random::range(1, 10));
      grain.num_cr = p.chroma_from_luma ? 4'd0 : 4'(owr_random::range(1, 10));
      grain.cb_mult = 8'(owr_random::next());
      grain.cb_luma_mult = 8'(owr_random::next());
      grain.cb_offset = 9'(owr_random::next());
      grain.cr_mult = 8'(owr_random::next());
      grain.cr_luma_mult = 8'(owr_random::next());
      grain.cr_offset = 9'(owr_random::next());
      random_points(int'(grain.num_y), xs, scales);
      for (int k = 0; k < 14; k++) begin
        grain.y_x[k] = xs[k];
        grain.y_scale[k] = scales[k];
      end
      random_points(int'(grain.num_cb), xs, scales);
      for (int k = 0; k < 10; k++) begin
        grain.cb_x[k] = xs[k];
        grain.cb_scale[k] = scales[k];
      end
      random_points(int'(grain.num_cr), xs, scales);
      for (int k = 0; k < 10; k++) begin
        grain.cr_x[k] = xs[k];
        grain.cr_scale[k] = scales[k];
      end

      frame = new(geom, grain);
      copy_templates(frame);

      // random samples, with padding that differs from the edge sample
      range = p.ten_bit ? 1024 : 256;
      for (int y = 0; y < frame.padded_height; y++)
        for (int x = 0; x < frame.padded_width; x++) begin
          if (x < frame.width && y < frame.height) begin
            frame.luma_in[y * frame.padded_width + x] = owr_random::range(0, range - 1);
          end else begin
            edge_value = frame.luma_in[(y < frame.height ? y : frame.height - 1) * frame.padded_width + (x < frame.width ? x : frame.width - 1)];
            frame.luma_in[y * frame.padded_width + x] = (edge_value + owr_random::range(1, range - 1)) % range;
          end
        end
      foreach (frame.cb_in[k]) begin
        frame.cb_in[k] = owr_random::range(0, range - 1);
        frame.cr_in[k] = owr_random::range(0, range - 1);
      end
      return frame;
    endfunction

  endclass

  // Memory behind the AXI subordinate, with a mark for every written byte
  class owr_memory;

    longint base;
    int size;
    byte unsigned data[];
    bit written[];

    function new(longint base_address, int bytes);
      base = base_address;
      size = bytes;
      data = new[bytes];
      written = new[bytes];
      foreach (data[k]) data[k] = 8'ha5;
    endfunction

    // clear the written marks before a frame
    function void clear();
      foreach (written[k]) written[k] = 1'b0;
    endfunction

    function int written_count();
      int count;
      count = 0;
      foreach (written[k]) count += int'(written[k]);
      return count;
    endfunction

    function bit write(longint address, byte unsigned value);
      if (address < base || address >= base + size) return 1'b0;
      data[address - base] = value;
      written[address - base] = 1'b1;
      return 1'b1;
    endfunction

    // Compare one expected plane with memory and consume its written marks.
    // Only the first wrong bytes are listed, and a summary gives the rest.
    function void check_plane(owr_frame frame, bit chroma);
      localparam int LISTED = 8;
      longint offset;
      longint plane_base;
      int stride;
      int plane_size;
      int row;
      int column;
      int wrong;
      int first_row;
      int last_row;
      string plane;
      byte unsigned expected;
      byte unsigned care;
      wrong = 0;
      first_row = 0;
      last_row = 0;
      plane = chroma ? "CbCr" : "Y";
      plane_base = chroma ? longint'(frame.geom.base_c) : longint'(frame.geom.base_y);
      stride = chroma ? int'(frame.geom.stride_c) : int'(frame.geom.stride_y);
      plane_size = chroma ? frame.c_plane_size : frame.y_plane_size;
      for (int k = 0; k < plane_size; k++) begin
        if (!(chroma ? frame.c_allow[k] : frame.y_allow[k])) continue;
        expected = chroma ? frame.c_bytes[k] : frame.y_bytes[k];
        care = chroma ? frame.c_care[k] : frame.y_care[k];
        offset = plane_base + k - base;
        if (offset < 0 || offset >= size) begin
          owr_log::fail($sformatf("%s plane byte %0d lies outside the bench memory", plane, k));
          return;
        end
        row = k / stride;
        column = k % stride;
        if ((care != 0 && !written[offset]) || ((data[offset] ^ expected) & care) != 0) begin
          if (wrong == 0) first_row = row;
          last_row = row;
          wrong++;
          if (wrong <= LISTED) begin
            if (care != 0 && !written[offset])
              owr_log::fail($sformatf("%s plane row %0d byte %0d (0x%0h) never written", plane, row, column, plane_base + k));
            else
              owr_log::fail($sformatf("%s plane row %0d byte %0d (0x%0h): got 0x%02h, expected 0x%02h (mask 0x%02h)",
                                      plane, row, column, plane_base + k, data[offset], expected, care));
          end
        end
        written[offset] = 1'b0;
      end
      if (wrong > LISTED)
        owr_log::fail($sformatf("%s plane: %0d bytes wrong or never written in rows %0d to %0d, the first %0d listed",
                                plane, wrong, first_row, last_row, LISTED));
    endfunction

    // Leave the bytes of superblock (sb_x, sb_y) out of the planes, so that
    // any write to them counts as stray. Only 8-bit output without a crop is
    // mapped back to superblocks.
    function void leave_out(owr_frame frame, int sb_x, int sb_y);
      int stride;
      if (frame.geom.out_format != FORMAT_8BIT || frame.geom.crop_left != 0 || frame.geom.crop_top != 0) begin
        owr_log::fail("bench: a missing superblock needs 8-bit output without a crop");
        return;
      end
      stride = int'(frame.geom.stride_y);
      foreach (frame.y_allow[k])
        if ((k % stride) / 64 == sb_x && (k / stride) / 64 == sb_y) begin
          frame.y_allow[k] = 1'b0;
          frame.y_care[k] = 8'h00;
        end
      stride = int'(frame.geom.stride_c);
      foreach (frame.c_allow[k])
        if ((k % stride) / 64 == sb_x && (k / stride) / 32 == sb_y) begin
          frame.c_allow[k] = 1'b0;
          frame.c_care[k] = 8'h00;
        end
    endfunction

    // Compare a frame with the model, optionally without one superblock that never arrived
    function void check_frame(owr_frame frame, string name, int missing_x = -1, int missing_y = -1);
      int errors_before;
      int stray;
      longint first_stray;
      errors_before = owr_log::errors;
      frame.synthesize();
      frame.pack();
      if (missing_x >= 0) leave_out(frame, missing_x, missing_y);
      check_plane(frame, 1'b0);
      check_plane(frame, 1'b1);
      stray = 0;
      first_stray = 0;
      foreach (written[k])
        if (written[k]) begin
          if (stray == 0) first_stray = base + k;
          stray++;
        end
      if (stray > 0) owr_log::fail($sformatf("%s: %0d bytes written outside the planes%s, first at 0x%0h", name, stray,
                                             missing_x >= 0 ? " or in the missing superblock" : "", first_stray));
      if (owr_log::errors == errors_before && missing_x >= 0)
        owr_log::note($sformatf("%s: %0dx%0d output matches the model, superblock (%0d,%0d) left unwritten", name,
                                frame.width, frame.height, missing_x, missing_y));
      else if (owr_log::errors == errors_before) owr_log::note($sformatf("%s: %0dx%0d output matches the model", name, frame.width, frame.height));
      else owr_log::note($sformatf("%s: output differs from the model", name));
    endfunction

  endclass

endpackage

module owr_tb;

  import owr_pkg::*;
  import owr_model_pkg::*;
  import owr_bench_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h010;
  localparam logic [11:0] REG_CROP_ORIGIN = 12'h014;
  localparam logic [11:0] REG_OUT_SIZE = 12'h018;
  localparam logic [11:0] REG_FORMAT = 12'h01C;
  localparam logic [11:0] REG_BASE_Y_LO = 12'h020;
  localparam logic [11:0] REG_BASE_Y_HI = 12'h024;
  localparam logic [11:0] REG_STRIDE_Y = 12'h028;
  localparam logic [11:0] REG_BASE_C_LO = 12'h030;
  localparam logic [11:0] REG_BASE_C_HI = 12'h034;
  localparam logic [11:0] REG_STRIDE_C = 12'h038;
  localparam logic [11:0] REG_GRAIN_CTRL = 12'h040;
  localparam logic [11:0] REG_GRAIN_NUM = 12'h044;
  localparam logic [11:0] REG_CB_COEF = 12'h048;
  localparam logic [11:0] REG_CR_COEF = 12'h04C;
  localparam logic [11:0] REG_Y_POINT = 12'h080;
  localparam logic [11:0] REG_CB_POINT = 12'h0C0;
  localparam logic [11:0] REG_CR_POINT = 12'h100;
  localparam logic [11:0] REG_TMPL_ADDR = 12'h200;
  localparam logic [11:0] REG_TMPL_DATA0 = 12'h210;
  localparam logic [11:0] REG_TMPL_DATA3 = 12'h21C;
  localparam logic [11:0] REG_TMPL_CTRL = 12'h220;

  localparam logic [31:0] ID_VALUE = 32'h4F575202;
  localparam logic [31:0] IDCODE_VALUE = 32'h20A7E001;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_TMPL_VALID = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_CLK_RESET_ACTIVE = 3;
  localparam int STATUS_DONE = 8;
  localparam int STATUS_AXI_ERR = 9;
  localparam int STATUS_STREAM_LOST = 10;
  localparam int STATUS_TAG_ERR = 11;
  localparam int STATUS_CLK_RESET = 12;
  localparam int STATUS_START_ABORTED = 13;

  localparam logic [3:0] IR_BIST = 4'b1000;
  localparam logic [3:0] IR_IDCODE = 4'b1110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int BEATS_PER_SB = 1536;
  localparam longint MEMORY_BASE = 64'h12_3400_0000;
  localparam int MEMORY_SIZE = 4 * 1024 * 1024;

  // run selection
  string test_name;
  real period_ns;
  int unsigned seed;

  // clocks and resets
  logic clk;
  logic pclk;
  logic tck;
  logic rst_n;
  logic presetn;
  bit tck_running;

  // design ports
  logic         lf_valid;
  logic         lf_ready;
  logic [63:0]  lf_data;
  logic [7:0]   lf_sb_x;
  logic [7:0]   lf_sb_y;
  logic         lf_first;
  logic [3:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  owr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lf_valid    (lf_valid),
    .lf_ready    (lf_ready),
    .lf_data     (lf_data),
    .lf_sb_x     (lf_sb_x),
    .lf_sb_y     (lf_sb_y),
    .lf_first    (lf_first),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .tck         (tck),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_tdo_en  (tap_tdo_en),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // reporting
  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void note(string text);
    owr_log::note(text);
  endfunction

  function automatic void fail(string text);
    owr_log::fail(text);
  endfunction

  function automatic void expect_equal(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, expected));
  endfunction

  function automatic void finish_run();
    if (owr_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", owr_log::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Clocks

  initial begin
    clk = 1'b0;
    #(0.31ns);
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(3.7ns);
    forever begin
      #(5ns);
      pclk = ~pclk;
    end
  end

  initial begin
    tck = 1'b0;
    #(11.3ns);
    forever begin
      #(20ns);
      if (tck_running) tck = ~tck;
      else tck = 1'b0;
    end
  end

  // Global monitors

  bit reset_seen = 0;

  // power window of the run, also read by the gate monitors
  real power_start_ns = -1.0;
  real power_end_ns = -1.0;

  function automatic void power_window_start(real start_ns);
    power_start_ns = start_ns;
    $display("FIGURE power_start_ns %0.1f", start_ns);
  endfunction

  function automatic void power_window_end();
    power_end_ns = now_ns();
    $display("FIGURE power_end_ns %0.1f", power_end_ns);
  endfunction

  // Count the edges seen with each reset asserted
  int unsigned clk_reset_edges = 0;
  int unsigned pclk_reset_edges = 0;

  always @(posedge clk) clk_reset_edges = (rst_n === 1'b0) ? clk_reset_edges + 1 : 0;

  always @(posedge pclk) pclk_reset_edges = (presetn === 1'b0) ? pclk_reset_edges + 1 : 0;

  // Check the handshake ports from the first edge after each reset is asserted
  always @(negedge clk) begin
    if (reset_seen && clk_reset_edges > 0) begin
      if (lf_ready !== 1'b0) fail($sformatf("lf_ready high %0d edges into the clk reset", clk_reset_edges));
      if (axi_awvalid !== 1'b0) fail($sformatf("axi_awvalid high %0d edges into the clk reset", clk_reset_edges));
      if (axi_wvalid !== 1'b0) fail($sformatf("axi_wvalid high %0d edges into the clk reset", clk_reset_edges));
      if (axi_bready !== 1'b0) fail($sformatf("axi_bready high %0d edges into the clk reset", clk_reset_edges));
    end
  end

  always @(negedge pclk) begin
    if (reset_seen && pclk_reset_edges > 0 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high %0d edges into the pclk reset", pclk_reset_edges));
  end

  // The root gate is not visible at the ports, so a wait for an idle block
  // gives it far more cycles than the close condition needs.
  localparam int QUIET_CYCLES = 2000;

  task automatic wait_quiet(int cycles = QUIET_CYCLES);
    repeat (cycles) @(negedge clk);
  endtask

  // Stream source

  real stream_pace = 1.0;
  real stream_credit = 0.0;
  bit stream_taken = 0;
  int unsigned beats_accepted = 0;
  real sb_accept_ns[$];
  real last_accept_ns = 0.0;

  // superblock (y * 256 + x) that the stream tests send without lf_first, or -1
  int first_dropped = -1;

  function automatic void stream_drive(owr_frame frame, int sb_x, int sb_y, int beat_index);
    lf_data = frame.beat(sb_x, sb_y, beat_index);
    lf_sb_x = 8'(sb_x);
    lf_sb_y = 8'(sb_y);
    lf_first = (beat_index == 0) && (sb_y * 256 + sb_x != first_dropped);
  endfunction

  // Send beats first..last of a frame's superblock sequence. The order
  // lists superblocks as y * 256 + x. The task returns with lf_valid low.
  task automatic stream_frame(owr_frame frame, int order[$], int first, int last);
    int index;
    int sb;
    index = first;
    while (index <= last) begin
      @(negedge clk);
      stream_credit += stream_pace;
      if (stream_credit > 4.0) stream_credit = 4.0;
      if (stream_taken) begin
        lf_valid = 1'b0;
        stream_taken = 1'b0;
      end
      if (!lf_valid && stream_credit >= 1.0) begin
        sb = order[index / BEATS_PER_SB];
        stream_drive(frame, sb % 256, sb / 256, index % BEATS_PER_SB);
        lf_valid = 1'b1;
        stream_credit -= 1.0;
      end
      if (lf_valid && lf_ready === 1'b1) begin
        stream_taken = 1'b1;
        last_accept_ns = now_ns() + 0.5 * period_ns;
        if (index % BEATS_PER_SB == 0) sb_accept_ns.push_back(last_accept_ns);
        beats_accepted++;
        index++;
      end
    end
    @(negedge clk);
    lf_valid = 1'b0;
    stream_taken = 1'b0;
  endtask

  // Check the source's own sideband: lf_first on beat 0 only, and one
  // superblock position for all 1536 beats. The check is off while the
  // stream tests send a broken superblock on purpose.
  int unsigned sideband_beats = 0;
  logic [15:0] sideband_position;
  bit source_breaks = 0;

  always @(negedge clk) begin
    if (lf_valid === 1'b1 && lf_ready === 1'b1 && !source_breaks) begin
      if ((sideband_beats % BEATS_PER_SB == 0) != (lf_first === 1'b1)) fail("bench source: lf_first out of step");
      if (sideband_beats % BEATS_PER_SB == 0) sideband_position = {lf_sb_y, lf_sb_x};
      else if ({lf_sb_y, lf_sb_x} !== sideband_position) fail("bench source: sideband changed inside a superblock");
      sideband_beats++;
    end
  end

  // Superblock order: tiles in raster order, superblocks in raster order inside each tile
  function automatic void tile_order(owr_frame frame, int column_bounds[$], int row_bounds[$], ref int order[$]);
    order.delete();
    for (int tile_row = 0; tile_row + 1 < row_bounds.size(); tile_row++)
      for (int tile_col = 0; tile_col + 1 < column_bounds.size(); tile_col++)
        for (int y = row_bounds[tile_row]; y < row_bounds[tile_row + 1]; y++)
          for (int x = column_bounds[tile_col]; x < column_bounds[tile_col + 1]; x++)
            order.push_back(y * 256 + x);
  endfunction

  function automatic void raster_order(owr_frame frame, ref int order[$]);
    order.delete();
    for (int y = 0; y < frame.sb_rows; y++)
      for (int x = 0; x < frame.sb_cols; x++) order.push_back(y * 256 + x);
  endfunction

  // Count superblocks whose above-left offset must be regenerated
  // because the one before them in stream order is not their left neighbour.
  function automatic int regenerations(int order[$]);
    int count;
    count = 0;
    for (int k = 0; k < order.size(); k++)
      if (order[k] % 256 > 0 && order[k] / 256 > 0)
        if (k == 0 || order[k - 1] != order[k] - 1) count++;
    return count;
  endfunction

  // AXI write subordinate with memory

  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_delay_min = 0;
  int b_delay_max = 0;
  int b_error_percent = 0;
  bit b_hold = 0;

  typedef struct {
    longint address;
    int length;
    int beat;
  } burst_t;

  typedef struct {
    longint due;
    logic [1:0] response;
    logic [3:0] id;
  } response_t;

  burst_t aw_queue[$];
  logic [127:0] w_data_queue[$];
  logic [15:0] w_strobe_queue[$];
  bit w_last_queue[$];
  response_t b_queue[$];

  owr_memory memory;
  owr_stimulus stimulus;
  longint axi_cycle = 0;
  int unsigned bursts_accepted = 0;
  int unsigned bursts_completed = 0;
  int unsigned responses_sent = 0;
  int unsigned error_responses = 0;
  real last_response_ns = 0.0;
  bit aw_pending = 0;
  bit w_pending = 0;
  logic [39:0] aw_held_address;
  logic [7:0] aw_held_length;
  logic [127:0] w_held_data;
  logic [15:0] w_held_strobe;

  function automatic void axi_flush();
    aw_queue.delete();
    w_data_queue.delete();
    w_strobe_queue.delete();
    w_last_queue.delete();
    b_queue.delete();
    aw_pending = 0;
    w_pending = 0;
  endfunction

  // write one data beat of the burst at the head of the queue
  function automatic void axi_retire_beat();
    burst_t burst;
    longint beat_address;
    longint aligned;
    int first_lane;
    logic [15:0] strobe;
    logic [127:0] data;
    bit last;
    response_t response;
    longint offset;
    burst = aw_queue[0];
    data = w_data_queue.pop_front();
    strobe = w_strobe_queue.pop_front();
    last = w_last_queue.pop_front();
    aligned = burst.address & ~longint'(15);
    beat_address = (burst.beat == 0) ? burst.address : aligned + 16 * burst.beat;
    first_lane = int'(beat_address & 15);
    for (int lane = 0; lane < 16; lane++) begin
      if (strobe[lane]) begin
        if (lane < first_lane) fail($sformatf("AXI strobe on lane %0d below the start address 0x%0h", lane, beat_address));
        offset = (beat_address & ~longint'(15)) + lane;
        if (!memory.write(offset, data[8*lane +: 8])) fail($sformatf("AXI write outside memory at 0x%0h", offset));
      end
    end
    if (last != (burst.beat == burst.length))
      fail($sformatf("AXI wlast %0d on beat %0d of a burst of %0d at 0x%0h", last, burst.beat, burst.length + 1, burst.address));
    if (burst.beat == burst.length) begin
      void'(aw_queue.pop_front());
      bursts_completed++;
      response.due = axi_cycle + owr_random::range(b_delay_min, b_delay_max);
      response.response = (owr_random::range(1, 100) <= b_error_percent) ? 2'b10 : 2'b00;
      response.id = 4'd0;
      b_queue.push_back(response);
    end else begin
      aw_queue[0].beat++;
    end
  endfunction

  always @(negedge clk) begin
    burst_t burst;
    logic [39:0] last_byte;
    if (rst_n !== 1'b1) begin
      axi_flush();
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_bvalid = 1'b0;
    end else begin
      axi_cycle++;

      // write response
      if (axi_bvalid && axi_bready === 1'b1) begin
        axi_bvalid = 1'b0;
      end
      if (!axi_bvalid && !b_hold && b_queue.size() > 0 && b_queue[0].due <= axi_cycle) begin
        axi_bvalid = 1'b1;
        axi_bresp = b_queue[0].response;
        axi_bid = b_queue[0].id;
        void'(b_queue.pop_front());
      end
      if (axi_bvalid && axi_bready === 1'b1) begin
        responses_sent++;
        if (axi_bresp != 2'b00) error_responses++;
        last_response_ns = now_ns() + 0.5 * period_ns;
      end

      // address
      if (aw_pending && (axi_awvalid !== 1'b1 || axi_awaddr !== aw_held_address || axi_awlen !== aw_held_length))
        fail("AXI AW changed or dropped before awready");
      axi_awready = owr_random::range(1, 100) <= aw_ready_percent;
      aw_pending = 1'b0;
      if (axi_awvalid === 1'b1) begin
        if (axi_awready) begin
          burst.address = longint'(axi_awaddr);
          burst.length = int'(axi_awlen);
          burst.beat = 0;
          aw_queue.push_back(burst);
          bursts_accepted++;
          if (frames_open() == 0 && !start_in_progress()) fail("AXI burst with no frame started");
          last_byte = (axi_awaddr & ~40'hf) + 40'(16 * (int'(axi_awlen) + 1) - 1);
          if (axi_awid !== 4'd0) fail($sformatf("AXI awid %0d", axi_awid));
          if (axi_awsize !== 3'd4) fail($sformatf("AXI awsize %0d", axi_awsize));
          if (axi_awburst !== 2'd1) fail($sformatf("AXI awburst %0d", axi_awburst));
          if (axi_awcache !== 4'b0011) fail($sformatf("AXI awcache %b", axi_awcache));
          if (axi_awprot !== 3'd0) fail($sformatf("AXI awprot %b", axi_awprot));
          if (axi_awaddr[3:0] !== 4'd0) fail($sformatf("AXI address 0x%0h not aligned to 16 bytes", axi_awaddr));
          if (axi_awlen > 8'd8) fail($sformatf("AXI burst of %0d beats, more than nine", int'(axi_awlen) + 1));
          if (last_byte[39:12] != axi_awaddr[39:12]) fail($sformatf("AXI burst at 0x%0h of %0d beats crosses 4 KB", axi_awaddr, int'(axi_awlen) + 1));
        end else begin
          aw_pending = 1'b1;
          aw_held_address = axi_awaddr;
          aw_held_length = axi_awlen;
        end
      end

      // data
      if (w_pending && (axi_wvalid !== 1'b1 || axi_wdata !== w_held_data || axi_wstrb !== w_held_strobe))
        fail("AXI W changed or dropped before wready");
      axi_wready = owr_random::range(1, 100) <= w_ready_percent;
      w_pending = 1'b0;
      if (axi_wvalid === 1'b1) begin
        if (axi_wready) begin
          if (axi_wstrb === 16'h0) fail("AXI beat with all strobes low");
          w_data_queue.push_back(axi_wdata);
          w_strobe_queue.push_back(axi_wstrb);
          w_last_queue.push_back(axi_wlast);
        end else begin
          w_pending = 1'b1;
          w_held_data = axi_wdata;
          w_held_strobe = axi_wstrb;
        end
      end
      while (aw_queue.size() > 0 && w_data_queue.size() > 0) axi_retire_beat();
    end
  end

  // APB manager

  // Requests go to one process that drives the port, which keeps the
  // code at each call site small.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  event apb_requested;
  event apb_done;
  event apb_setup;
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_result;
  bit apb_last_error;
  int apb_last_waits;

  // serve requests back to back, each with its setup phase
  initial begin
    apb_request_t request;
    int waits;
    forever begin
      while (apb_requests.size() == 0) @(apb_requested);
      @(negedge pclk);
      while (apb_requests.size() > 0) begin
        request = apb_requests.pop_front();
        ->apb_setup;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = request.write;
        apb_paddr = request.address;
        apb_pwdata = request.data;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1) begin
          @(negedge pclk);
          waits++;
          if (waits > 5000) begin
            fail($sformatf("APB access to 0x%03h never completed", request.address));
            break;
          end
        end
        apb_result = apb_prdata;
        apb_last_error = (apb_pslverr === 1'b1);
        apb_last_waits = waits;
        apb_completed++;
        ->apb_done;
        @(negedge pclk);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] write_data, output logic [31:0] read_data);
    int ticket;
    apb_requests.push_back('{write, address, write_data});
    apb_issued++;
    ticket = apb_issued;
    ->apb_requested;
    while (apb_completed < ticket) @(apb_done);
    read_data = apb_result;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
    if (apb_last_error) fail($sformatf("APB write 0x%08h to 0x%03h ended with PSLVERR", data, address));
  endtask

  task automatic apb_write_error(logic [11:0] address, logic [31:0] data, bit expected, string what);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
    if (apb_last_error != expected) fail($sformatf("%s: PSLVERR %0d, expected %0d", what, apb_last_error, expected));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
    if (apb_last_error) fail($sformatf("APB read of 0x%03h ended with PSLVERR", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(REG_STATUS, status);
  endtask

  // Test port

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    for (int k = 0; k < 5; k++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle, scan a register and return to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out, output bit enable_ok);
    bit tdo;
    bit unused;
    data_out = '0;
    enable_ok = 1'b1;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
      if (tap_tdo_en !== 1'b1) enable_ok = 1'b0;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    @(negedge tck);
    if (tap_tdo_en !== 1'b0) enable_ok = 1'b0;
  endtask

  // The same scan with a stop in Pause after the first split bits, and a second pass through Exit2
  task automatic tap_scan_paused(bit instruction, int length, int split, logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    bit unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) begin
      tap_step(k == split - 1 || k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
      if (k == split - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        if (tap_tdo_en !== 1'b0) fail("tap_tdo_en high in Pause");
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    bit enable_ok;
    tap_scan(1'b1, 4, 64'(code), out, enable_ok);
    captured = out[3:0];
    if (!enable_ok) fail("tap_tdo_en wrong around Shift-IR");
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit enable_ok;
    tap_scan(1'b0, length, data_in, data_out, enable_ok);
    if (!enable_ok) fail("tap_tdo_en wrong around Shift-DR");
  endtask

  // result that the BIST register holds while the next request waits
  logic [15:0] bist_last_result = '0;

  task automatic tap_read_bist(output logic [15:0] value);
    logic [63:0] out;
    tap_data(16, 64'h0, out);
    value = out[15:0];
    bist_observe(value[0], value[1] && !value[0]);
    if (!value[0]) bist_last_result = value;
  endtask

  // Requests and events counted at the ports

  // Every event on the clk side must follow exactly one request: a frame
  // one accepted START, a BIST run one Update-DR, a TMPL_VALID change one
  // TMPL_CTRL write, clk reset or BIST request, and a TMPL_ADDR step one
  // accepted commit.
  int unsigned starts_taken = 0;
  int unsigned frames_ended = 0;
  int unsigned frames_abandoned = 0;
  int unsigned commits_taken = 0;
  int unsigned bist_requests = 0;
  int unsigned bist_runs = 0;
  bit done_seen = 0;
  bit start_cut = 0;
  bit bist_pending = 0;
  bit bist_running = 0;
  bit valid_seen = 0;
  bit valid_rise_due = 0;
  bit valid_fall_due = 0;
  logic [9:0] template_address = '0;

  function automatic int unsigned frames_open();
    return starts_taken - frames_ended - frames_abandoned;
  endfunction

  function automatic bit start_in_progress();
    return apb_psel === 1'b1 && apb_pwrite === 1'b1 && apb_paddr === REG_CTRL && apb_pwdata[0] === 1'b1;
  endfunction

  function automatic void valid_cleared();
    valid_fall_due = 1'b1;
    valid_rise_due = 1'b0;
  endfunction

  // a BIST run seen through STATUS or the TAP, and its end
  function automatic void bist_observe(bit busy, bit finished);
    if (busy && !bist_running) begin
      if (!bist_pending) fail("BIST run with no request");
      bist_running = 1'b1;
      bist_runs++;
    end
    if (finished) begin
      bist_pending = 1'b0;
      bist_running = 1'b0;
    end
  endfunction

  // check a STATUS word against the requests made so far
  function automatic void status_observe(logic [31:0] value);
    if (value[STATUS_DONE] && !done_seen) begin
      done_seen = 1'b1;
      if (frames_open() == 0) fail("DONE with no START outstanding");
      else frames_ended++;
    end
    if (value[STATUS_BUSY] && !value[STATUS_CLK_RESET_ACTIVE] && frames_open() == 0 && !start_in_progress())
      fail("BUSY with no START outstanding");
    bist_observe(value[STATUS_BIST_BUSY], 1'b0);
    if (value[STATUS_TMPL_VALID] && !valid_seen && !valid_rise_due) fail("TMPL_VALID set with no TMPL_CTRL write");
    if (!value[STATUS_TMPL_VALID] && valid_seen && !valid_fall_due) fail("TMPL_VALID cleared with no request");
    if (value[STATUS_TMPL_VALID]) valid_rise_due = 1'b0;
    else valid_fall_due = 1'b0;
    valid_seen = value[STATUS_TMPL_VALID];
  endfunction

  // APB accesses as they end
  always @(posedge pclk) begin
    if (presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      if (apb_pwrite && !apb_pslverr) begin
        case (apb_paddr)
          REG_CTRL:
            if (apb_pwdata[0]) begin
              starts_taken++;
              if (start_cut) frames_abandoned++;
            end
          REG_STATUS:
            if (apb_pwdata[STATUS_DONE]) done_seen = 1'b0;
          REG_TMPL_ADDR: template_address = apb_pwdata[9:0];
          REG_TMPL_DATA3: begin
            commits_taken++;
            template_address[7:0] = template_address[7:0] + 8'd1;
          end
          REG_TMPL_CTRL:
            if (apb_pwdata[1]) valid_cleared();
            else if (apb_pwdata[0]) begin
              valid_rise_due = 1'b1;
              valid_fall_due = 1'b0;
            end
          default: ;
        endcase
      end
      if (!apb_pwrite && !apb_pslverr) begin
        if (apb_paddr == REG_STATUS) status_observe(apb_prdata);
        if (apb_paddr == REG_TMPL_ADDR && apb_prdata[9:0] !== template_address)
          fail($sformatf("TMPL_ADDR reads 0x%03h after %0d commits, expected 0x%03h", apb_prdata[9:0], commits_taken, template_address));
      end
      start_cut = 1'b0;
    end
  end

  // A clk reset ends every frame and may cut off the START in progress
  always @(negedge rst_n) begin
    if (reset_seen) begin
      frames_abandoned = starts_taken - frames_ended;
      start_cut = start_in_progress();
      valid_cleared();
      bist_last_result = '0;
    end
  end

  always @(negedge presetn) template_address = '0;

  // Test port follower for BIST requests
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] tap_ir_shift;
  logic [3:0] tap_ir = IR_IDCODE;
  logic [15:0] tap_dr_shift;

  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_ir <= IR_IDCODE;
    end else begin
      if (tap_state == SHIFT_IR) tap_ir_shift <= {tap_tdi, tap_ir_shift[3:1]};
      if (tap_state == SHIFT_DR) tap_dr_shift <= {tap_tdi, tap_dr_shift[15:1]};
      if (tap_state == UPDATE_IR) tap_ir <= tap_ir_shift;
      if (tap_state == TEST_LOGIC_RESET) tap_ir <= IR_IDCODE;
      if (tap_state == UPDATE_DR && tap_ir == IR_BIST && tap_dr_shift[0] && !bist_pending) begin
        bist_pending = 1'b1;
        bist_requests++;
        valid_cleared();
      end
      case (tap_state)
        TEST_LOGIC_RESET: tap_state <= tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE: tap_state <= tap_tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR: tap_state <= tap_tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR: tap_state <= tap_tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR: tap_state <= tap_tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR: tap_state <= tap_tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR: tap_state <= tap_tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR: tap_state <= tap_tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR: tap_state <= tap_tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR: tap_state <= tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR: tap_state <= tap_tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR: tap_state <= tap_tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR: tap_state <= tap_tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR: tap_state <= tap_tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR: tap_state <= tap_tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR: tap_state <= tap_tms ? SELECT_DR : RUN_TEST_IDLE;
        default: tap_state <= TEST_LOGIC_RESET;
      endcase
    end
  end

  // every START ends once, by DONE or by a clk reset
  function automatic void check_requests();
    if (frames_open() != 0) fail($sformatf("%0d of %0d accepted STARTs never ended", frames_open(), starts_taken));
    note($sformatf("requests: %0d STARTs, %0d frames ended, %0d abandoned, %0d commits, %0d BIST requests, %0d BIST runs",
                   starts_taken, frames_ended, frames_abandoned, commits_taken, bist_requests, bist_runs));
  endfunction

  // Frames

  task automatic program_frame(owr_frame frame);
    owr_frame_t g;
    owr_grain_t p;
    logic [11:0] addresses[$];
    logic [31:0] values[$];
    g = frame.geom;
    p = frame.grain;
    addresses = '{REG_FRAME_SIZE, REG_CROP_ORIGIN, REG_OUT_SIZE, REG_FORMAT, REG_BASE_Y_LO, REG_BASE_Y_HI, REG_STRIDE_Y,
                  REG_BASE_C_LO, REG_BASE_C_HI, REG_STRIDE_C, REG_GRAIN_CTRL, REG_GRAIN_NUM, REG_CB_COEF, REG_CR_COEF};
    values = '{{2'b0, g.height, 2'b0, g.width}, {2'b0, g.crop_top, 2'b0, g.crop_left}, {2'b0, g.out_height, 2'b0, g.out_width},
               {27'b0, g.bitdepth10, 2'b0, g.out_format}, g.base_y[31:0], {24'b0, g.base_y[39:32]}, {12'b0, g.stride_y},
               g.base_c[31:0], {24'b0, g.base_c[39:32]}, {12'b0, g.stride_c},
               {p.seed, 4'b0, p.scaling_shift, 3'b0, p.chroma_from_luma, p.mc_identity, p.clip_restricted, p.overlap, p.apply_grain},
               {12'b0, p.num_cr, 4'b0, p.num_cb, 4'b0, p.num_y}, {7'b0, p.cb_offset, p.cb_luma_mult, p.cb_mult},
               {7'b0, p.cr_offset, p.cr_luma_mult, p.cr_mult}};
    for (int k = 0; k < 14; k++) begin
      addresses.push_back(REG_Y_POINT + 12'(4 * k));
      values.push_back({16'b0, p.y_scale[k], p.y_x[k]});
    end
    for (int k = 0; k < 10; k++) begin
      addresses.push_back(REG_CB_POINT + 12'(4 * k));
      values.push_back({16'b0, p.cb_scale[k], p.cb_x[k]});
      addresses.push_back(REG_CR_POINT + 12'(4 * k));
      values.push_back({16'b0, p.cr_scale[k], p.cr_x[k]});
    end
    foreach (addresses[k]) apb_write(addresses[k], values[k]);
  endtask

  int commit_waits_max = 0;
  int plain_waits_max = 0;

  task automatic load_template_word(owr_frame frame, int bank, int address);
    logic [127:0] word;
    word = {8'b0, frame.template_word(bank, address)};
    apb_write(REG_TMPL_DATA0, word[31:0]);
    if (apb_last_waits > plain_waits_max) plain_waits_max = apb_last_waits;
    apb_write(REG_TMPL_DATA0 + 12'h4, word[63:32]);
    apb_write(REG_TMPL_DATA0 + 12'h8, word[95:64]);
    apb_write(REG_TMPL_DATA3, word[127:96]);
    if (apb_last_waits > commit_waits_max) commit_waits_max = apb_last_waits;
  endtask

  task automatic load_templates(owr_frame frame);
    int words[4] = '{240, 240, 48, 48};
    logic [119:0] word;
    logic [95:0] shared;
    note(stimulus.quick ? "loading templates, one write a word" : "loading templates");
    shared = frame.template_word(0, 0);
    if (stimulus.quick) begin
      apb_write(REG_TMPL_DATA0, shared[31:0]);
      apb_write(REG_TMPL_DATA0 + 12'h4, shared[63:32]);
      apb_write(REG_TMPL_DATA0 + 12'h8, shared[95:64]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      apb_write(REG_TMPL_ADDR, 32'(bank << 8));
      for (int address = 0; address < words[bank]; address++) begin
        if (stimulus.quick) begin
          word = frame.template_word(bank, address);
          if (word[95:0] != shared) fail("bench: quick template word differs below bit 96");
          apb_write(REG_TMPL_DATA3, {8'b0, word[119:96]});
        end else begin
          load_template_word(frame, bank, address);
        end
      end
    end
    apb_write(REG_TMPL_CTRL, 32'h1);
    repeat (10) @(negedge pclk);
    apb_expect(REG_STATUS, 32'h2, 32'h2, "TMPL_VALID after load");
  endtask

  task automatic start_frame(string name);
    note($sformatf("%s: start", name));
    apb_write(REG_CTRL, 32'h1);
  endtask

  // wait for DONE and clear it
  task automatic wait_done(string name, real timeout_us);
    logic [31:0] status;
    real limit;
    limit = now_ns() + timeout_us * 1000.0;
    forever begin
      read_status(status);
      if (status[STATUS_DONE]) break;
      if (now_ns() > limit) begin
        fail($sformatf("%s: DONE not set after %0.0f us (STATUS 0x%08h)", name, timeout_us, status));
        return;
      end
      repeat (50) @(negedge pclk);
    end
    if (status[STATUS_BUSY]) fail($sformatf("%s: BUSY still set with DONE (STATUS 0x%08h)", name, status));
    if (status[STATUS_TAG_ERR]) fail($sformatf("%s: TAG_ERR set", name));
    apb_write(REG_STATUS, 32'(1 << STATUS_DONE));
    note($sformatf("%s: done", name));
  endtask

  // run a whole frame: program, start, stream, wait, compare
  task automatic run_frame(owr_frame frame, string name, int order[$]);
    memory.clear();
    program_frame(frame);
    start_frame(name);
    stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
    wait_done(name, 4000.0);
    memory.check_frame(frame, name);
  endtask

  task automatic run_raster_frame(owr_frame frame, string name);
    int order[$];
    raster_order(frame, order);
    run_frame(frame, name, order);
  endtask

  task automatic wait_irq(real timeout_us);
    real limit;
    limit = now_ns() + timeout_us * 1000.0;
    while (irq !== 1'b1 && now_ns() < limit) @(negedge pclk);
  endtask

  // Power-up

  task automatic power_up(bit with_tck);
    rst_n = 1'b0;
    presetn = 1'b0;
    lf_valid = 1'b0;
    lf_data = '0;
    lf_sb_x = '0;
    lf_sb_y = '0;
    lf_first = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'b00;
    axi_bid = 4'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tck_running = with_tck;
    memory = new(MEMORY_BASE, MEMORY_SIZE);
    stimulus = new(MEMORY_BASE);
    #(200ns);
    reset_seen = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    #(37ns);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge pclk);
    note("reset released");
  endtask

  // wait until both sides of every crossing have seen the clk reset
  task automatic wait_clk_reset_over();
    logic [31:0] status;
    real limit;
    limit = now_ns() + 10000.0;
    do read_status(status);
    while (status[STATUS_CLK_RESET_ACTIVE] && now_ns() < limit);
    if (status[STATUS_CLK_RESET_ACTIVE]) fail("CLK_RESET_ACTIVE still high 10 us after the clk reset");
  endtask

  task automatic pulse_clk_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Runs

  // An 8K-wide frame at the saturated rate for throughput, then a 4K-wide frame paced at 8K60 for power
  task automatic test_workload();
    plan_t p;
    owr_frame frame;
    int order[$];
    int bounds_x[$];
    int bounds_y[$];
    real start_ns;
    real rate;
    real paced_start;
    int last;

    stimulus.randomize_templates(1'b0);
    p = owr_stimulus::plan(7680, 64, 1'b1, FORMAT_P010);
    frame = stimulus.make_frame(p);
    bounds_x = '{0, 30, 60, 90, 120};
    bounds_y = '{0, 1};
    tile_order(frame, bounds_x, bounds_y, order);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    load_templates(frame);

    // saturated
    memory.clear();
    program_frame(frame);
    start_frame("saturated");
    stream_pace = 1.0;
    stream_credit = 0.0;
    sb_accept_ns.delete();
    last = order.size() * BEATS_PER_SB - 1;
    stream_frame(frame, order, 0, last);
    rate = real'((order.size() - 1) * 6144) / (last_accept_ns + period_ns - sb_accept_ns[1]);
    $display("FIGURE gsamples_per_s %0.3f", rate);
    note($sformatf("saturated input: %0.3f Gsamples/s over %0d superblocks", rate, order.size() - 1));
    wait_done("saturated", 4000.0);
    memory.check_frame(frame, "saturated");

    // Pace a 3840-wide frame at the 8K60 rate. The rate, not the width, sets the load, and a half-width
    // frame keeps the routed netlist's simulation of this run within the gate-simulation time-out.
    p = owr_stimulus::plan(3840, 64, 1'b1, FORMAT_P010);
    frame = stimulus.make_frame(p);
    bounds_x = '{0, 15, 30, 45, 60};
    tile_order(frame, bounds_x, bounds_y, order);
    last = order.size() * BEATS_PER_SB - 1;
    memory.clear();
    program_frame(frame);
    start_frame("paced");
    stream_pace = 2.99 / 4.0 * period_ns;
    stream_credit = 0.0;
    paced_start = now_ns();
    power_window_start(paced_start);
    stream_frame(frame, order, 0, last);
    wait_done("paced", 4000.0);
    power_window_end();
    note($sformatf("paced input: %0.3f Gsamples/s", real'(order.size() * 6144) / (last_accept_ns - paced_start)));
    memory.check_frame(frame, "paced");
  endtask

  // 4K60 rate, 8-bit out, grain on, evenly paced
  task automatic test_partial();
    real window_start;
    plan_t p;
    owr_frame frame;
    int order[$];
    stimulus.randomize_templates(1'b1);
    p = owr_stimulus::plan(1280, 64, 1'b0, FORMAT_8BIT);
    frame = stimulus.make_frame(p);
    raster_order(frame, order);
    load_templates(frame);
    memory.clear();
    program_frame(frame);
    start_frame("partial");
    stream_pace = 0.746 / 4.0 * period_ns;
    stream_credit = 0.0;
    window_start = now_ns();
    power_window_start(window_start);
    stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
    wait_done("partial", 4000.0);
    power_window_end();
    memory.check_frame(frame, "partial");
  endtask

  // parameters loaded, no traffic
  task automatic test_idle();
    plan_t p;
    owr_frame frame;
    int order[$];
    logic [31:0] status;
    real window_start;

    stimulus.randomize_templates_quick(1'b1);
    p = owr_stimulus::plan(64, 64, 1'b0, FORMAT_8BIT);
    frame = stimulus.make_frame(p);
    load_templates(frame);
    run_raster_frame(frame, "frame before idle");
    frame = stimulus.make_frame(owr_stimulus::plan(192, 64, 1'b0, FORMAT_8BIT));
    program_frame(frame);

    // inputs change without lf_valid
    note("sideband and data change with lf_valid low");
    for (int k = 0; k < 2000; k++) begin
      @(negedge clk);
      lf_data = {owr_random::next(), owr_random::next()};
      lf_sb_x = 8'(owr_random::next());
      lf_sb_y = 8'(owr_random::next());
      lf_first = owr_random::next() & 1;
      if (lf_ready !== 1'b0) fail("lf_ready high with no traffic");
    end
    @(negedge clk);
    lf_data = '0;
    lf_sb_x = '0;
    lf_sb_y = '0;
    lf_first = 1'b0;
    read_status(status);
    if (status[STATUS_BUSY]) fail("BUSY set with no frame started");
    wait_quiet();

    // measured window
    window_start = now_ns();
    power_window_start(window_start);
    for (int k = 0; k < 10000; k++) begin
      @(negedge clk);
      if (lf_ready !== 1'b0) fail("lf_ready high while idle");
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) fail("AXI valid while idle");
    end
    power_window_end();
    if (irq !== 1'b0) fail("irq high while idle");
    note($sformatf("idle for %0.0f ns with no handshake offered", now_ns() - window_start));

    // the frame programmed before the idle window
    memory.clear();
    raster_order(frame, order);
    start_frame("frame after idle");
    stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
    wait_done("frame after idle", 1000.0);
    memory.check_frame(frame, "frame after idle");
  endtask

  // tile columns and rows, seams and the above-left offset
  task automatic test_tiles();
    owr_frame frame;
    plan_t p;
    int order[$];
    int bounds_x[$];
    int bounds_y[$];

    stimulus.randomize_templates(1'b1);
    p = owr_stimulus::plan(320, 192, 1'b1, FORMAT_P010);
    frame = stimulus.make_frame(p);
    load_templates(frame);
    bounds_x = '{0, 2, 3, 5};
    bounds_y = '{0, 1, 3};
    tile_order(frame, bounds_x, bounds_y, order);
    note($sformatf("tiles 3x2: %0d above-left regenerations expected", regenerations(order)));
    run_frame(frame, "tiles 3x2", order);

    p = owr_stimulus::plan(448, 136, 1'b0, FORMAT_8BIT);
    p.chroma_from_luma = 1'b1;
    frame = stimulus.make_frame(p);
    bounds_x = '{0, 1, 4, 7};
    bounds_y = '{0, 2, 3};
    tile_order(frame, bounds_x, bounds_y, order);
    note($sformatf("tiles 3x2 with one-column tile: %0d above-left regenerations expected", regenerations(order)));
    run_frame(frame, "tiles chroma from luma", order);

    p = owr_stimulus::plan(256, 192, 1'b1, FORMAT_P010);
    frame = stimulus.make_frame(p);
    bounds_x = '{0, 1, 2, 3, 4};
    bounds_y = '{0, 2, 3};
    tile_order(frame, bounds_x, bounds_y, order);
    note($sformatf("tiles of one superblock: %0d above-left regenerations expected", regenerations(order)));
    run_frame(frame, "single superblock tiles", order);
  endtask

  // output formats, crops and odd widths
  task automatic test_formats();
    plan_t p;
    owr_frame frame;

    stimulus.randomize_templates_quick(1'b1);
    frame = stimulus.make_frame(owr_stimulus::plan(64, 64, 1'b0, FORMAT_8BIT));
    load_templates(frame);

    p = owr_stimulus::plan(130, 70, 1'b0, FORMAT_8BIT);
    p.crop_left = 2;
    p.crop_top = 2;
    p.out_width = 126;
    p.out_height = 64;
    p.y_offset = 3;
    p.c_offset = 9;
    p.stride_extra = 24;
    run_raster_frame(stimulus.make_frame(p), "8-bit cropped");

    p = owr_stimulus::plan(130, 70, 1'b1, FORMAT_P010);
    p.crop_left = 4;
    p.crop_top = 6;
    p.out_width = 120;
    p.out_height = 60;
    p.y_offset = 6;
    p.c_offset = 2;
    p.stride_extra = 22;
    run_raster_frame(stimulus.make_frame(p), "P010 cropped");

    p = owr_stimulus::plan(130, 70, 1'b1, FORMAT_PACKED10);
    p.crop_left = 8;
    p.crop_top = 4;
    p.out_width = 118;
    p.out_height = 62;
    p.y_offset = 5;
    p.stride_extra = 13;
    run_raster_frame(stimulus.make_frame(p), "packed 10-bit cropped");

    p = owr_stimulus::plan(65, 34, 1'b1, FORMAT_P010);
    run_raster_frame(stimulus.make_frame(p), "65x34 P010");

    p = owr_stimulus::plan(65, 34, 1'b0, FORMAT_8BIT);
    p.chroma_from_luma = 1'b1;
    run_raster_frame(stimulus.make_frame(p), "65x34 8-bit chroma from luma");

    p = owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    p.y_offset = 1;
    run_raster_frame(stimulus.make_frame(p), "grain off");

    p = owr_stimulus::plan(1919, 34, 1'b1, FORMAT_PACKED10);
    p.y_offset = 4096 - 700;
    p.c_offset = 4096 - 300;
    run_raster_frame(stimulus.make_frame(p), "1919x34 packed 10-bit");
  endtask

  // back-pressure, late and erroring responses
  task automatic test_axi();
    plan_t p;
    owr_frame frame;
    logic [31:0] status;
    real done_ns;

    stimulus.randomize_templates_quick(1'b0);
    frame = stimulus.make_frame(owr_stimulus::plan(64, 64, 1'b1, FORMAT_P010));
    load_templates(frame);

    note("AW and W back-pressure, late responses");
    aw_ready_percent = 30;
    w_ready_percent = 50;
    b_delay_min = 0;
    b_delay_max = 300;
    p = owr_stimulus::plan(256, 128, 1'b1, FORMAT_P010);
    p.y_offset = 8;
    run_raster_frame(stimulus.make_frame(p), "back-pressure");
    read_status(status);
    if (status[STATUS_AXI_ERR]) fail("AXI_ERR set with no error response");

    note("responses 1500 to 3000 cycles late");
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_min = 1500;
    b_delay_max = 3000;
    p = owr_stimulus::plan(192, 64, 1'b1, FORMAT_PACKED10);
    frame = stimulus.make_frame(p);
    memory.clear();
    program_frame(frame);
    apb_write(REG_IRQ_ENABLE, 32'(1 << STATUS_DONE));
    start_frame("late responses");
    fork
      begin
        int order[$];
        raster_order(frame, order);
        stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
      end
      begin
        wait_irq(2000.0);
        done_ns = now_ns();
      end
    join
    if (irq !== 1'b1) fail("late responses: no DONE interrupt");
    if (responses_sent != bursts_completed) fail("late responses: DONE before every write response");
    if (done_ns < last_response_ns) fail("late responses: DONE before the last write response");
    wait_done("late responses", 10.0);
    repeat (4) @(negedge pclk);
    if (irq !== 1'b0) fail("irq still high after DONE was cleared");
    memory.check_frame(frame, "late responses");

    note("error responses");
    b_delay_min = 0;
    b_delay_max = 20;
    b_error_percent = 10;
    apb_write(REG_IRQ_ENABLE, 32'(1 << STATUS_AXI_ERR));
    p = owr_stimulus::plan(128, 64, 1'b0, FORMAT_8BIT);
    run_raster_frame(stimulus.make_frame(p), "error responses");
    read_status(status);
    if (error_responses == 0) fail("no error response was sent");
    if (!status[STATUS_AXI_ERR]) fail("AXI_ERR not set after error responses");
    if (irq !== 1'b1) fail("irq not raised by AXI_ERR");
    apb_write(REG_STATUS, 32'(1 << STATUS_AXI_ERR));
    apb_expect(REG_STATUS, 32'h0, 32'(1 << STATUS_AXI_ERR), "AXI_ERR after clearing");
    repeat (4) @(negedge pclk);
    if (irq !== 1'b0) fail("irq still high after AXI_ERR was cleared");
    b_error_percent = 0;
    b_delay_max = 0;
  endtask

  // An access set up as presetn is released ends at the sixth pclk edge. The reset synchronizer lets the domain
  // out after the second edge, the status synchronizers fill over the next three, and apb_pready is registered.
  localparam int PCLK_RELEASE_EDGES = 6;

  // each reset alone, in mid-traffic, with an access in the first cycle after it
  task automatic test_resets();
    plan_t p;
    owr_frame frame;
    owr_frame next;
    int order[$];
    int next_order[$];
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] captured;
    logic [3:0] ir;
    logic [15:0] bist;
    int unsigned bursts;
    int unsigned target;
    int release_edges;

    // one BIST run first, so the TAP crossing has toggled once
    note("BIST run before the reset cases");
    tap_reset();
    tap_instruction(IR_BIST, ir);
    tap_data(16, 64'h1, captured);
    repeat (1000) begin
      tap_read_bist(bist);
      if (bist[1]) break;
    end
    if (!bist[1] || !bist[2]) fail($sformatf("BIST result 0x%04h", bist));

    stimulus.randomize_templates_quick(1'b1);
    frame = stimulus.make_frame(owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010));
    load_templates(frame);
    run_raster_frame(frame, "first frame");

    // pclk alone after an odd number of frames
    note("pclk reset alone after one frame");
    apb_write(REG_STATUS, 32'hff00);
    apb_write(REG_IRQ_ENABLE, 32'h3f00);
    for (int k = 0; k < 3; k++) apb_write(REG_TMPL_DATA0 + 12'(4 * k), 32'h5a5a_0000 + k);
    bursts = bursts_accepted;
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    fork
      apb_expect(REG_ID, ID_VALUE, 32'hffffffff, "ID in the first cycle after the pclk reset");
      begin
        @(negedge pclk);
        presetn = 1'b1;
        release_edges = 0;
        do begin
          @(posedge pclk);
          release_edges++;
          @(negedge pclk);
        end while (apb_pready !== 1'b1 && release_edges < 20);
      end
    join
    expect_equal("pclk edges from the release of presetn to the end of an access set up with it", release_edges,
                 PCLK_RELEASE_EDGES);
    apb_expect(REG_FRAME_SIZE, 32'h0, 32'hffffffff, "FRAME_SIZE after the pclk reset");
    apb_expect(REG_GRAIN_CTRL, 32'h0, 32'hffffffff, "GRAIN_CTRL after the pclk reset");
    apb_expect(REG_IRQ_ENABLE, 32'h0, 32'hffffffff, "IRQ_ENABLE after the pclk reset");
    for (int k = 0; k < 4; k++) apb_expect(REG_TMPL_DATA0 + 12'(4 * k), 32'h0, 32'hffffffff, "staging word after the pclk reset");
    apb_expect(REG_STATUS, 32'h0, 32'h3f08, "sticky bits and CLK_RESET_ACTIVE after a pclk reset alone");
    repeat (200) @(negedge pclk);
    read_status(status);
    if (status[STATUS_BUSY]) fail("pclk reset alone started a frame");
    if (bursts_accepted != bursts) fail("AXI writes after a pclk reset alone");
    if (!status[STATUS_TMPL_VALID]) fail("TMPL_VALID lost in a pclk reset");

    // pclk alone in mid-frame: the frame finishes on its captured copy
    note("pclk reset alone in mid-frame");
    frame = stimulus.make_frame(owr_stimulus::plan(192, 64, 1'b1, FORMAT_P010));
    raster_order(frame, order);
    memory.clear();
    program_frame(frame);
    start_frame("pclk reset frame");
    fork
      stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
      begin
        repeat (150) @(negedge pclk);
        presetn = 1'b0;
        repeat (2) @(negedge pclk);
        fork
          apb_expect(REG_STATUS, 32'h1, 32'h1, "BUSY in the first cycle after the mid-frame pclk reset");
          begin
            @(negedge pclk);
            presetn = 1'b1;
          end
        join
      end
    join
    begin
      real limit;
      limit = now_ns() + 1.0e6;
      do begin
        repeat (50) @(negedge pclk);
        read_status(status);
      end while (status[STATUS_BUSY] && now_ns() < limit);
    end
    if (status[STATUS_BUSY]) fail("frame never finished after a pclk reset");
    if (!status[STATUS_DONE]) fail("DONE not reported for the frame that crossed the pclk reset");
    apb_write(REG_STATUS, 32'hff00);
    memory.check_frame(frame, "pclk reset frame");

    // TAP alone in mid-frame, after one BIST run
    note("TAP reset alone in mid-frame");
    frame = stimulus.make_frame(owr_stimulus::plan(192, 64, 1'b1, FORMAT_P010));
    raster_order(frame, order);
    memory.clear();
    program_frame(frame);
    start_frame("TAP reset frame");
    fork
      stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
      begin
        repeat (20) @(negedge tck);
        tap_reset();
        tap_data(32, 64'h0, captured);
        if (captured[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE after TMS reset reads 0x%08h", captured[31:0]));
        read_status(status);
        if (status[STATUS_BIST_BUSY]) fail("TAP reset started BIST during playback");
      end
    join
    wait_done("TAP reset frame", 2000.0);
    memory.check_frame(frame, "TAP reset frame");

    // clk alone after an odd number of template words
    note("clk reset alone after three template words");
    apb_write(REG_TMPL_ADDR, 32'h0);
    for (int k = 0; k < 3; k++) load_template_word(frame, 0, k);
    pulse_clk_reset(8);
    wait_clk_reset_over();
    apb_read(REG_TMPL_ADDR, data);
    read_status(status);
    if (status[STATUS_TMPL_VALID]) fail("TMPL_VALID still set after a clk reset");
    if (!status[STATUS_CLK_RESET]) fail("CLK_RESET not reported");
    apb_write(REG_STATUS, 32'(1 << STATUS_CLK_RESET));
    apb_write(REG_IRQ_ENABLE, 32'h0);
    stimulus.randomize_templates_quick(1'b1);
    frame = stimulus.make_frame(owr_stimulus::plan(192, 128, 1'b1, FORMAT_P010));
    load_templates(frame);
    run_raster_frame(frame, "after template reload");

    // clk alone in mid-superblock while the source keeps sending
    note("clk reset alone at beat 700 of the second superblock");
    p = owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010);
    frame = stimulus.make_frame(p);
    raster_order(frame, order);
    p = owr_stimulus::plan(64, 64, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    next = stimulus.make_frame(p);
    raster_order(next, next_order);
    program_frame(frame);
    start_frame("interrupted frame");
    target = beats_accepted + BEATS_PER_SB + 700;
    fork
      begin
        stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
        stream_frame(next, next_order, 0, BEATS_PER_SB - 1);
      end
      begin
        while (beats_accepted < target) @(negedge clk);
        rst_n = 1'b0;
        fork
          begin
            repeat (5) @(negedge pclk);
            apb_write_error(REG_CTRL, 32'h1, 1'b1, "START while the clk domain is in reset");
            apb_access(1'b1, REG_TMPL_ADDR, 32'h0, data);
            apb_access(1'b1, REG_TMPL_DATA0, 32'h0, data);
            apb_write_error(REG_TMPL_DATA3, 32'h0, 1'b1, "template commit while the clk domain is in reset");
            read_status(status);
            if (!status[STATUS_CLK_RESET_ACTIVE]) fail("CLK_RESET_ACTIVE not set during the clk reset");
          end
          repeat (300) @(negedge clk);
        join
        @(negedge clk);
        rst_n = 1'b1;
        memory.clear();
        wait_clk_reset_over();
        read_status(status);
        if (status[STATUS_TMPL_VALID]) fail("TMPL_VALID still set after a clk reset");
        program_frame(next);
        start_frame("64x64 after clk reset");
      end
    join
    wait_done("64x64 after clk reset", 2000.0);
    memory.check_frame(next, "64x64 after clk reset");
    read_status(status);
    if (!status[STATUS_STREAM_LOST]) fail("STREAM_LOST not reported after the discarded beats");
    apb_write(REG_STATUS, 32'hff00);
    p = owr_stimulus::plan(192, 128, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    frame = stimulus.make_frame(p);
    run_raster_frame(frame, "next frame after clk reset");

    // clk reset that cuts off a START
    note("clk reset during START");
    p = owr_stimulus::plan(128, 64, 1'b1, FORMAT_8BIT);
    p.grain = 1'b0;
    frame = stimulus.make_frame(p);
    raster_order(frame, order);
    memory.clear();
    program_frame(frame);
    apb_write(REG_STATUS, 32'hff00);
    begin
      int refused;
      int aborted;
      int abandoned;
      int delays[$] = '{0, 3, 6, 9, 12, 15, 18, 21, 24, 27, 30, 33, 36, 40};
      logic [31:0] after;
      refused = 0;
      aborted = 0;
      abandoned = 0;
      foreach (delays[k]) begin
        fork
          begin
            apb_access(1'b1, REG_CTRL, 32'h1, data);
            status[0] = apb_last_error;
          end
          begin
            @(apb_setup);
            repeat (delays[k]) @(negedge clk);
            rst_n = 1'b0;
            repeat (20) @(negedge clk);
            rst_n = 1'b1;
          end
        join
        wait_clk_reset_over();
        repeat (100) @(negedge pclk);
        read_status(after);
        if (after[STATUS_BUSY]) fail($sformatf("frame running after a clk reset %0d cycles into START", delays[k]));
        if (after[STATUS_DONE]) fail($sformatf("DONE after a clk reset %0d cycles into START", delays[k]));
        if (!status[0] && after[STATUS_START_ABORTED])
          fail($sformatf("START %0d cycles before a clk reset ended without PSLVERR but was reported aborted", delays[k]));
        if (after[STATUS_START_ABORTED]) aborted++;
        else if (status[0]) refused++;
        else abandoned++;
        apb_write(REG_STATUS, 32'hff00);
      end
      note($sformatf("clk reset around START: %0d refused, %0d aborted, %0d taken and abandoned", refused, aborted, abandoned));
      if (aborted == 0) fail("no clk reset across START ended with PSLVERR and START_ABORTED");
    end
    if (memory.written_count() != 0) fail("AXI writes after a START that was cut off");
    run_frame(frame, "frame after aborted START", order);
    repeat (500) @(negedge pclk);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_DONE]) fail("frame after aborted START ran twice");

    // access in the first cycle after a clk reset: the first beat of a frame
    note("first beat of a frame in the first cycle after a clk reset");
    p = owr_stimulus::plan(64, 64, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    frame = stimulus.make_frame(p);
    raster_order(frame, order);
    memory.clear();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      stream_frame(frame, order, 0, BEATS_PER_SB - 1);
      begin
        program_frame(frame);
        wait_clk_reset_over();
        start_frame("first beat after clk reset");
      end
    join
    wait_done("first beat after clk reset", 1000.0);
    memory.check_frame(frame, "first beat after clk reset");

    // chip reset, clk released first: the pclk side has not yet seen the clk reset at its first access
    note("chip reset, STATUS read in the first pclk cycle after presetn is released");
    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    fork
      read_status(status);
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    if (!status[STATUS_CLK_RESET_ACTIVE]) fail("CLK_RESET_ACTIVE low in the first access after a chip reset");
    if (!status[STATUS_CLK_RESET]) fail("CLK_RESET not set in the first access after a chip reset");
    wait_clk_reset_over();
    apb_write(REG_STATUS, 32'hff00);
  endtask

  // every register, reset values, PSLVERR and the template load
  typedef struct {
    logic [11:0] address;
    logic [31:0] mask;
  } field_t;

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    owr_frame frame;
    plan_t p;
    field_t fields[$];

    note("reset values");
    apb_expect(REG_ID, ID_VALUE, 32'hffffffff, "ID");
    apb_expect(REG_STATUS, 32'(1 << STATUS_CLK_RESET), 32'hffffffff, "STATUS after power-up");
    apb_write(REG_STATUS, 32'(1 << STATUS_CLK_RESET));
    apb_expect(REG_STATUS, 32'h0, 32'hffffffff, "STATUS after clearing CLK_RESET");
    apb_expect(REG_CTRL, 32'h0, 32'hffffffff, "CTRL");
    apb_expect(REG_TMPL_CTRL, 32'h0, 32'hffffffff, "TMPL_CTRL");
    apb_expect(REG_TMPL_DATA3, 32'h0, 32'hffffffff, "TMPL_DATA3 at reset");
    fields = '{
      '{REG_IRQ_ENABLE, 32'h3f00}, '{REG_FRAME_SIZE, 32'h3fff3fff}, '{REG_CROP_ORIGIN, 32'h3fff3fff},
      '{REG_OUT_SIZE, 32'h3fff3fff}, '{REG_FORMAT, 32'h13}, '{REG_BASE_Y_LO, 32'hffffffff},
      '{REG_BASE_Y_HI, 32'hff}, '{REG_STRIDE_Y, 32'hfffff}, '{REG_BASE_C_LO, 32'hffffffff},
      '{REG_BASE_C_HI, 32'hff}, '{REG_STRIDE_C, 32'hfffff}, '{REG_GRAIN_CTRL, 32'hffff0f1f},
      '{REG_GRAIN_NUM, 32'h0f0f0f}, '{REG_CB_COEF, 32'h1ffffff}, '{REG_CR_COEF, 32'h1ffffff}
    };
    for (int k = 0; k < 14; k++) fields.push_back('{REG_Y_POINT + 12'(4 * k), 32'hffff});
    for (int k = 0; k < 10; k++) fields.push_back('{REG_CB_POINT + 12'(4 * k), 32'hffff});
    for (int k = 0; k < 10; k++) fields.push_back('{REG_CR_POINT + 12'(4 * k), 32'hffff});
    fields.push_back('{REG_TMPL_ADDR, 32'h3ff});
    fields.push_back('{REG_TMPL_DATA0, 32'hffffffff});
    fields.push_back('{REG_TMPL_DATA0 + 12'h4, 32'hffffffff});
    fields.push_back('{REG_TMPL_DATA0 + 12'h8, 32'hffffffff});
    foreach (fields[k]) apb_expect(fields[k].address, 32'h0, 32'hffffffff, "reset value");

    note("write and read back");
    foreach (fields[k]) begin
      value = owr_random::next();
      apb_write(fields[k].address, value);
      apb_expect(fields[k].address, value & fields[k].mask, 32'hffffffff, "read back");
    end
    apb_write(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE, 32'hffffffff, "ID after a write");
    foreach (fields[k]) apb_write(fields[k].address, 32'h0);

    note("unmapped addresses");
    begin
      logic [11:0] holes[$] = '{12'h02C, 12'h03C, 12'h050, 12'h07C, 12'h0B8, 12'h0E8, 12'h128, 12'h1FC, 12'h224, 12'h3F0, 12'hFFC};
      foreach (holes[k]) begin
        apb_write_error(holes[k], 32'hffffffff, 1'b0, $sformatf("write to unmapped 0x%03h", holes[k]));
        apb_expect(holes[k], 32'h0, 32'hffffffff, "unmapped read");
      end
    end

    note("refused START");
    stimulus.randomize_templates(1'b0);
    p = owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010);
    frame = stimulus.make_frame(p);
    program_frame(frame);
    apb_write_error(REG_CTRL, 32'h1, 1'b1, "START with grain on and no templates");
    p.grain = 1'b0;
    p.crop_left = 1;
    p.out_width = 126;
    program_frame(stimulus.make_frame(p));
    apb_write_error(REG_CTRL, 32'h1, 1'b1, "START with an odd crop_left");
    p.crop_left = 0;
    p.crop_top = 1;
    p.out_height = 62;
    program_frame(stimulus.make_frame(p));
    apb_write_error(REG_CTRL, 32'h1, 1'b1, "START with an odd crop_top");
    p = owr_stimulus::plan(128, 64, 1'b1, FORMAT_PACKED10);
    p.grain = 1'b0;
    p.crop_left = 2;
    p.out_width = 124;
    program_frame(stimulus.make_frame(p));
    apb_write_error(REG_CTRL, 32'h1, 1'b1, "START with packed 10-bit and crop_left 2");
    repeat (100) @(negedge pclk);
    read_status(status);
    if (status[STATUS_BUSY]) fail("a refused START started a frame");
    if (bursts_accepted != 0) fail("a refused START wrote to memory");

    note("template valid flag");
    apb_write(REG_TMPL_CTRL, 32'h1);
    repeat (10) @(negedge pclk);
    apb_expect(REG_STATUS, 32'h2, 32'h2, "TMPL_VALID set");
    apb_write(REG_TMPL_CTRL, 32'h2);
    repeat (10) @(negedge pclk);
    apb_expect(REG_STATUS, 32'h0, 32'h2, "TMPL_VALID cleared");

    note("template address increments");
    apb_write(REG_TMPL_ADDR, 32'h100);
    for (int k = 0; k < 5; k++) load_template_word(frame, 1, k);
    apb_expect(REG_TMPL_ADDR, 32'h105, 32'h3ff, "TMPL_ADDR after five words");
    apb_write(REG_TMPL_DATA3, 32'hab00_0000 | (32'(frame.template_word(1, 5) >> 96) & 32'h00ff_ffff));
    apb_expect(REG_TMPL_DATA3, 32'hab00_0000 | (32'(frame.template_word(1, 5) >> 96) & 32'h00ff_ffff), 32'hffffffff,
               "TMPL_DATA3 after a commit with the ignored byte set");
    apb_expect(REG_TMPL_ADDR, 32'h106, 32'h3ff, "TMPL_ADDR after six words");

    plain_waits_max = 0;
    commit_waits_max = 0;
    load_templates(frame);
    note($sformatf("template load: commits waited up to %0d cycles, plain writes %0d", commit_waits_max, plain_waits_max));
    if (commit_waits_max <= plain_waits_max) fail("template commit did not hold PREADY low for the clk side");

    note("frame with every parameter");
    apb_write(REG_IRQ_ENABLE, 32'(1 << STATUS_DONE));
    frame = stimulus.make_frame(owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010));
    memory.clear();
    program_frame(frame);
    start_frame("all parameters");
    fork
      begin
        int order[$];
        raster_order(frame, order);
        stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
      end
      wait_irq(1000.0);
    join
    if (irq !== 1'b1) fail("no DONE interrupt");
    apb_expect(REG_STATUS, 32'(1 << STATUS_DONE), 32'(1 << STATUS_DONE) | 32'h1, "STATUS at the interrupt");
    apb_write(REG_STATUS, 32'(1 << STATUS_DONE));
    repeat (4) @(negedge pclk);
    if (irq !== 1'b0) fail("irq still high after DONE was cleared");
    memory.check_frame(frame, "all parameters");
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // IDCODE, BYPASS, Capture-IR and the TMS-high reset
  task automatic test_tap();
    logic [63:0] captured;
    logic [3:0] ir;
    logic [63:0] pattern;
    logic [15:0] bist;
    logic [3:0] unused_codes[$] = '{4'b0000, 4'b0011, 4'b0101, 4'b1010, 4'b1100};

    note("IDCODE after chip reset");
    tap_step(1'b0, 1'b0, captured[0]);
    tap_data(32, 64'h0, captured);
    expect_equal("IDCODE after chip reset", captured[31:0], IDCODE_VALUE);
    if (tap_tdo_en !== 1'b0) fail("tap_tdo_en high in Run-Test/Idle");

    note("Capture-IR and BYPASS");
    tap_instruction(IR_BYPASS, ir);
    expect_equal("Capture-IR", ir, 4'b0001);
    pattern = {owr_random::next(), owr_random::next()};
    tap_data(33, pattern, captured);
    expect_equal("BYPASS capture bit", captured[0], 0);
    expect_equal("BYPASS data", captured[32:1], pattern[31:0]);

    foreach (unused_codes[k]) begin
      tap_instruction(unused_codes[k], ir);
      expect_equal("Capture-IR", ir, 4'b0001);
      pattern = {owr_random::next(), owr_random::next()};
      tap_data(17, pattern, captured);
      if (captured[0] !== 1'b0 || captured[16:1] !== pattern[15:0])
        fail($sformatf("code %b does not select BYPASS", unused_codes[k]));
    end

    note("IDCODE instruction");
    tap_instruction(IR_IDCODE, ir);
    tap_data(32, 64'h0, captured);
    expect_equal("IDCODE", captured[31:0], IDCODE_VALUE);

    note("Pause-IR and Pause-DR in the middle of a scan");
    tap_scan_paused(1'b1, 4, 2, 64'(IR_BYPASS), captured);
    expect_equal("Capture-IR through Pause-IR", captured[3:0], 4'b0001);
    pattern = {owr_random::next(), owr_random::next()};
    tap_scan_paused(1'b0, 40, 13, pattern, captured);
    expect_equal("BYPASS capture bit through Pause-DR", captured[0], 0);
    expect_equal("BYPASS data through Pause-DR", captured[39:1], pattern[38:0]);
    tap_scan_paused(1'b1, 4, 3, 64'(IR_IDCODE), captured);
    tap_scan_paused(1'b0, 32, 20, 64'h0, captured);
    expect_equal("IDCODE through Pause-DR", captured[31:0], IDCODE_VALUE);

    note("BIST register before any run");
    tap_instruction(IR_BIST, ir);
    tap_read_bist(bist);
    expect_equal("BIST register at reset", bist, 16'h0);

    note("TMS-high reset from Shift-DR");
    tap_instruction(IR_BYPASS, ir);
    begin
      bit unused;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int k = 0; k < 5; k++) tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
    tap_data(32, 64'h0, captured);
    expect_equal("IDCODE after TMS-high reset", captured[31:0], IDCODE_VALUE);

    note("chip reset returns the TAP to IDCODE");
    tap_instruction(IR_BYPASS, ir);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge tck);
    rst_n = 1'b1;
    repeat (4) @(negedge tck);
    tap_step(1'b0, 1'b0, captured[0]);
    tap_data(32, 64'h0, captured);
    expect_equal("IDCODE after chip reset", captured[31:0], IDCODE_VALUE);
  endtask

  // BIST through the TAP at an idle block
  // With +sram_stuck naming a macro model, every run must set exactly one
  // fail bit, the same in each run.
  task automatic bist_wait(string what, output logic [15:0] bist, output real seconds_ns);
    logic [31:0] status;
    real started;
    real limit;
    started = -1.0;
    limit = now_ns() + 20000.0;
    do begin
      read_status(status);
      if (status[STATUS_BIST_BUSY] && started < 0.0) begin
        started = now_ns();
        limit = started + 20000.0;
      end
      if (started >= 0.0 && lf_ready !== 1'b0) fail($sformatf("%s: lf_ready high during BIST", what));
    end while ((started < 0.0 || status[STATUS_BIST_BUSY]) && now_ns() < limit);
    if (started < 0.0) begin
      fail($sformatf("%s: BIST_BUSY not set within 20 us of the request", what));
      seconds_ns = -1.0;
      return;
    end
    seconds_ns = now_ns() - started;
    if (status[STATUS_BIST_BUSY]) fail($sformatf("%s: BIST_BUSY still set 20 us after the run started", what));
    if (status[STATUS_TMPL_VALID]) fail($sformatf("%s: TMPL_VALID still set after BIST overwrote the banks", what));
    // The TAP may still show busy for a few TCK cycles after STATUS, because its acknowledge crosses later
    for (int k = 0; k < 10; k++) begin
      tap_read_bist(bist);
      if (!bist[0]) break;
    end
    note($sformatf("%s: BIST register 0x%04h after about %0.0f ns", what, bist, seconds_ns));
  endtask

  function automatic void bist_judge(string what, logic [15:0] bist, bit stuck, real seconds_ns);
    if (!bist[1]) fail($sformatf("%s: done not set", what));
    if (bist[0]) fail($sformatf("%s: busy with done set", what));
    if (bist[15:14] != 2'b00) fail($sformatf("%s: bits [15:14] set", what));
    if (stuck) begin
      if (bist[2]) fail($sformatf("%s: pass set with a stuck macro bit", what));
      if ($countones(bist[13:3]) != 1) fail($sformatf("%s: fail bits %b, expected exactly one", what, bist[13:3]));
    end else begin
      if (!bist[2]) fail($sformatf("%s: BIST failed on fault-free models", what));
      if (bist[13:3] != 0) fail($sformatf("%s: fail bits %b", what, bist[13:3]));
    end
    if (seconds_ns >= 0.0 && (seconds_ns < (7680.0 - 200.0) * period_ns || seconds_ns > (7680.0 + 600.0) * period_ns))
      fail($sformatf("%s: BIST_BUSY high for %0.0f ns, expected about 7680 cycles", what, seconds_ns));
  endfunction

  bit late_beats_sent;

  // BIST requests beside a partly stored superblock

  // lf_ready must stay low while a BIST request waits outside a frame
  bit ready_watch = 0;
  bit ready_watch_failed = 0;
  string ready_watch_name;

  always @(negedge clk) begin
    if (ready_watch && lf_ready !== 1'b0 && !ready_watch_failed) begin
      ready_watch_failed = 1'b1;
      fail($sformatf("%s: lf_ready high while the BIST request waits outside a frame", ready_watch_name));
    end
  end

  task automatic ready_watch_start(string name);
    ready_watch_name = name;
    ready_watch_failed = 1'b0;
    ready_watch = 1'b1;
  endtask

  // Poll STATUS for a number of clk cycles, in which no run may start
  task automatic poll_bist_waiting(string name, int cycles);
    logic [31:0] status;
    bit over;
    bit started;
    over = 1'b0;
    started = 1'b0;
    fork
      begin
        repeat (cycles) @(negedge clk);
        over = 1'b1;
      end
      while (!over) begin
        read_status(status);
        if (status[STATUS_BIST_BUSY] && !started) begin
          started = 1'b1;
          fail($sformatf("%s: BIST run started over the stored part of superblock (0,0)", name));
        end
        repeat (50) @(negedge pclk);
      end
    join
  endtask

  // A waiting request reads busy, with the last result still held
  task automatic check_bist_waiting(string name);
    logic [15:0] expected;
    logic [15:0] value;
    expected = {bist_last_result[15:1], 1'b1};
    tap_read_bist(value);
    if (value !== expected) fail($sformatf("%s: TAP reads 0x%04h while the request waits, expected 0x%04h", name, value, expected));
    else note($sformatf("%s: TAP reads 0x%04h while the request waits", name, value));
  endtask

  // Wait for the run that follows a frame and judge it. A request that
  // never runs would hold lf_ready low for good, so reset the block then.
  task automatic bist_after_done(string name, bit stuck);
    logic [15:0] bist;
    logic [3:0] ir;
    real run_ns;
    bist_wait(name, bist, run_ns);
    if (run_ns >= 0.0) begin
      bist_judge(name, bist, stuck, -1.0);
      return;
    end
    tap_read_bist(bist);
    if (bist[0]) begin
      note($sformatf("%s: request still waiting, chip reset before the next case", name));
      pulse_clk_reset(8);
      wait_clk_reset_over();
      apb_write(REG_STATUS, 32'hff00);
      bist_pending = 1'b0;
      bist_running = 1'b0;
      tap_reset();
      tap_instruction(IR_BIST, ir);
    end
  endtask

  // Send beats 0 to held_beats - 1 of superblock (0,0) of a frame not yet
  // started, pause the source and request BIST. The run must wait, START must
  // be taken, and the frame must be written whole before the run starts.
  task automatic bist_before_start(plan_t p, int held_beats, bit stuck);
    owr_frame frame;
    int order[$];
    string name;
    logic [3:0] ir;
    logic [63:0] captured;
    logic [31:0] status;

    name = $sformatf("BIST request with %0d beats stored before START", held_beats);
    note(name);
    frame = stimulus.make_frame(p);
    raster_order(frame, order);
    memory.clear();
    program_frame(frame);
    apb_write(REG_STATUS, 32'hff00);

    // first beats, then a pause
    stream_bounded(frame, order, 0, held_beats - 1, 20.0, name);
    repeat (2000) @(negedge clk);

    // request the run and leave it waiting
    tap_instruction(IR_BIST, ir);
    tap_data(16, 64'h1, captured);
    ready_watch_start(name);
    poll_bist_waiting(name, 20000);
    check_bist_waiting(name);
    ready_watch = 1'b0;

    // start the frame and send the rest of it
    start_frame(name);
    stream_bounded(frame, order, held_beats, order.size() * BEATS_PER_SB - 1, 50.0, name);
    wait_done(name, 100.0);
    read_status(status);
    if (status[STATUS_BUSY]) begin
      recover(name);
      return;
    end
    memory.check_frame(frame, name);
    bist_after_done($sformatf("run after %0d beats stored before START", held_beats), stuck);
  endtask

  // A frame of one superblock ends while held_beats beats of the next frame's
  // superblock (0,0) are stored and a BIST request waits. The write responses
  // are held until the beats and the request are in, so that the order does
  // not depend on how fast the frame is written. The run must wait for the
  // next START and that frame. With offer set, the source offers the rest of
  // the superblock from the end of the first frame on, and no beat may be
  // taken before START.
  task automatic bist_after_frame(plan_t first_plan, plan_t next_plan, int held_beats, bit offer, bit stuck);
    owr_frame first;
    owr_frame next;
    int first_order[$];
    int next_order[$];
    string first_name;
    string next_name;
    logic [3:0] ir;
    logic [63:0] captured;
    logic [31:0] status;
    int unsigned accepted;
    bit sent;

    first_name = $sformatf("frame ending on %0d stored beats", held_beats);
    next_name = $sformatf("frame after %0d stored beats", held_beats);
    first = stimulus.make_frame(first_plan);
    raster_order(first, first_order);
    next = stimulus.make_frame(next_plan);
    raster_order(next, next_order);
    memory.clear();
    program_frame(first);
    apb_write(REG_STATUS, 32'hff00);

    // first frame, then the start of the next with the responses held
    b_hold = 1'b1;
    start_frame(first_name);
    stream_bounded(first, first_order, 0, first_order.size() * BEATS_PER_SB - 1, 20.0, first_name);
    note($sformatf("%s: %0d beats of superblock (0,0) before its START", next_name, held_beats));
    stream_bounded(next, next_order, 0, held_beats - 1, 20.0, next_name);
    read_status(status);
    if (!status[STATUS_BUSY]) fail($sformatf("%s: BUSY clear with the write responses held", first_name));
    note($sformatf("%s: BIST request during the frame", first_name));
    tap_instruction(IR_BIST, ir);
    tap_data(16, 64'h1, captured);
    b_hold = 1'b0;
    wait_done(first_name, 100.0);
    read_status(status);
    if (status[STATUS_BUSY]) begin
      recover(first_name);
      return;
    end
    memory.check_frame(first, first_name);

    // offer the rest of the superblock at once
    accepted = beats_accepted;
    sent = 1'b0;
    if (offer) begin
      note($sformatf("%s: rest of superblock (0,0) offered before START", next_name));
      fork
        begin
          stream_bounded(next, next_order, held_beats, next_order.size() * BEATS_PER_SB - 1, 50.0, next_name);
          sent = 1'b1;
        end
      join_none
    end

    // Keep the request waiting for longer than a whole run, so that a run
    // started over the stored beats has ended by START and shows in the register.
    ready_watch_start(next_name);
    memory.clear();
    fork
      poll_bist_waiting(next_name, 10000);
      program_frame(next);
    join
    check_bist_waiting(next_name);
    ready_watch = 1'b0;
    if (beats_accepted != accepted)
      fail($sformatf("%s: %0d beats taken while the BIST request waited outside a frame", next_name, beats_accepted - accepted));

    // start the next frame and send the rest of it
    start_frame(next_name);
    if (offer) wait (sent);
    else stream_bounded(next, next_order, held_beats, next_order.size() * BEATS_PER_SB - 1, 50.0, next_name);
    wait_done(next_name, 100.0);
    read_status(status);
    if (status[STATUS_BUSY]) begin
      recover(next_name);
      return;
    end
    memory.check_frame(next, next_name);
    bist_after_done($sformatf("run after the frame of %0d stored beats", held_beats), stuck);
  endtask

  task automatic test_bist();
    logic [63:0] captured;
    logic [3:0] ir;
    logic [15:0] bist;
    logic [15:0] first;
    logic [31:0] status;
    owr_frame frame;
    int order[$];
    real run_ns;
    string stuck_path;
    bit stuck;
    plan_t p;
    plan_t next;

    stuck = $value$plusargs("sram_stuck=%s", stuck_path);
    if (stuck) note($sformatf("macro fault injected at %s", stuck_path));

    // TCK stopped since power-up: no BIST may run, and none may clear TMPL_VALID
    note("TCK stopped after power-up");
    apb_write(REG_TMPL_CTRL, 32'h1);
    for (int k = 0; k < 5; k++) begin
      repeat (2000) @(negedge clk);
      read_status(status);
      if (status[STATUS_BIST_BUSY]) fail("BIST busy with TCK stopped");
      if (!status[STATUS_TMPL_VALID]) fail("TMPL_VALID lost with TCK stopped");
    end
    tck_running = 1'b1;
    repeat (4) @(negedge tck);
    tap_reset();

    note("BIST request at an idle block");
    wait_quiet();
    tap_instruction(IR_BIST, ir);
    tap_data(16, 64'h1, captured);
    fork
      bist_wait("first run", bist, run_ns);
      begin
        repeat (500) @(negedge clk);
        apb_write_error(REG_CTRL, 32'h1, 1'b1, "START during BIST");
      end
    join
    bist_judge("first run", bist, stuck, run_ns);
    first = bist;

    // TMS-high reset after a run starts nothing and keeps the result
    note("TMS-high reset after one BIST run");
    tap_reset();
    repeat (3000) @(negedge clk);
    read_status(status);
    if (status[STATUS_BIST_BUSY]) fail("TMS-high reset started BIST");
    tap_instruction(IR_BIST, ir);
    tap_read_bist(bist);
    if (bist != first) fail($sformatf("BIST register 0x%04h after a TMS-high reset, 0x%04h before", bist, first));

    // a second request during the run has no effect, and a beat waits for the end
    note("second BIST run, requested twice, with a beat offered");
    stimulus.randomize_templates_quick(1'b0);
    frame = stimulus.make_frame(owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010));
    raster_order(frame, order);
    tap_data(16, 64'h1, captured);
    fork
      bist_wait("second run", bist, run_ns);
      begin
        repeat (500) @(negedge clk);
        tap_data(16, 64'h1, captured);
        stream_frame(frame, order, 0, 0);
      end
    join
    bist_judge("second run", bist, stuck, -1.0);
    if (bist != first) fail($sformatf("second run: BIST register 0x%04h, first run 0x%04h", bist, first));
    repeat (9000) @(negedge clk);
    read_status(status);
    if (status[STATUS_BIST_BUSY]) fail("a request made during a run started another");

    note("frame after BIST, its first beat taken at the end of the run");
    load_templates(frame);
    memory.clear();
    program_frame(frame);
    start_frame("frame after BIST");
    stream_frame(frame, order, 1, order.size() * BEATS_PER_SB - 1);
    wait_done("frame after BIST", 1000.0);
    memory.check_frame(frame, "frame after BIST");
    read_status(status);
    if (status[STATUS_STREAM_LOST]) fail("STREAM_LOST set with no beat discarded");

    // START close to a BIST request is either refused or runs its frame before BIST
    note("START at several delays after Update-DR of a BIST request");
    p = owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    begin
      int refused;
      int started;
      bit error;
      logic [31:0] data;
      refused = 0;
      started = 0;
      for (int delay = 0; delay < 8; delay++) begin
        frame = stimulus.make_frame(p);
        raster_order(frame, order);
        memory.clear();
        program_frame(frame);
        fork
          tap_data(16, 64'h1, captured);
          begin
            wait (tap_state == UPDATE_DR);
            repeat (delay) @(negedge pclk);
            apb_access(1'b1, REG_CTRL, 32'h1, data);
            error = apb_last_error;
          end
        join
        if (error) begin
          refused++;
          bist_wait($sformatf("run with START refused %0d cycles after Update-DR", delay), bist, run_ns);
          read_status(status);
          if (status[STATUS_BUSY]) fail("frame running after a refused START");
        end else begin
          started++;
          stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
          wait_done("frame started beside a BIST request", 1000.0);
          memory.check_frame(frame, "frame started beside a BIST request");
          bist_wait($sformatf("run after a frame started %0d cycles after Update-DR", delay), bist, run_ns);
        end
        bist_judge("run beside a START", bist, stuck, -1.0);
      end
      note($sformatf("START beside a BIST request: %0d refused, %0d started", refused, started));
      if (refused == 0) fail("no START beside a BIST request was refused");
    end

    // superblocks of the next frame wait in the slots, and the run waits for them
    note("BIST request while superblocks of the next frame wait in the slots");
    p = owr_stimulus::plan(64, 128, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    frame = stimulus.make_frame(p);
    raster_order(frame, order);
    apb_write(REG_STATUS, 32'hff00);
    stream_frame(frame, order, 0, BEATS_PER_SB + 99);
    tap_data(16, 64'h1, captured);
    late_beats_sent = 1'b0;
    fork
      begin
        stream_frame(frame, order, BEATS_PER_SB + 100, 2 * BEATS_PER_SB - 1);
        late_beats_sent = 1'b1;
      end
    join_none
    begin
      int unsigned beats;
      beats = beats_accepted;
      for (int k = 0; k < 5000; k++) begin
        @(negedge clk);
        if (lf_ready !== 1'b0) fail("lf_ready high while a BIST request waits outside a frame");
      end
      read_status(status);
      if (status[STATUS_BIST_BUSY]) fail("BIST started over superblocks waiting in the slots");
      if (beats_accepted != beats) fail("beat taken while a BIST request waits outside a frame");
    end
    memory.clear();
    program_frame(frame);
    start_frame("frame waiting beside a BIST request");
    wait_done("frame waiting beside a BIST request", 100.0);

    // A frame that never ends holds the run off for good, so end the test here.
    read_status(status);
    if (status[STATUS_BUSY]) begin
      finish_run();
      return;
    end
    while (!late_beats_sent) @(negedge clk);
    memory.check_frame(frame, "frame waiting beside a BIST request");
    bist_wait("run after the waiting frame", bist, run_ns);
    bist_judge("run after the waiting frame", bist, stuck, -1.0);
    read_status(status);
    if (status[STATUS_STREAM_LOST]) fail("STREAM_LOST set although the run waited for the slots");

    // Clear the BIST register with a clk reset, because a waiting request
    // reads the result of the last run beside busy.
    note("clk reset before the requests beside a partly stored superblock");
    pulse_clk_reset(8);
    wait_clk_reset_over();
    apb_write(REG_STATUS, 32'hff00);
    tap_reset();
    tap_instruction(IR_BIST, ir);
    tap_read_bist(bist);
    if (bist !== 16'h0000) fail($sformatf("TAP reads 0x%04h after a clk reset, expected 0x0000", bist));

    // part of superblock (0,0) stored before START
    p = owr_stimulus::plan(64, 64, 1'b0, FORMAT_8BIT);
    p.grain = 1'b0;
    bist_before_start(p, 101, stuck);

    // a frame ends on part of the next frame's superblock (0,0)
    p = owr_stimulus::plan(64, 64, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    next = owr_stimulus::plan(128, 64, 1'b0, FORMAT_8BIT);
    next.grain = 1'b0;
    bist_after_frame(p, next, 1000, 1'b0, stuck);
    bist_after_frame(p, p, 2, 1'b0, stuck);
    bist_after_frame(p, next, 1413, 1'b1, stuck);

    note("template load after the runs");
    stimulus.randomize_templates_quick(1'b1);
    frame = stimulus.make_frame(owr_stimulus::plan(64, 64, 1'b1, FORMAT_8BIT));
    load_templates(frame);
    run_raster_frame(frame, "frame after the START and BIST mix");
  endtask

  // wake from a closed gate: a single beat, a gap and a burst
  task automatic test_gating();
    owr_frame frame;
    int order[$];

    stimulus.randomize_templates_quick(1'b0);
    frame = stimulus.make_frame(owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010));
    raster_order(frame, order);
    load_templates(frame);
    memory.clear();
    program_frame(frame);
    start_frame("gating");
    wait_quiet();
    if (lf_ready !== 1'b0) fail("lf_ready high at an idle block");

    note("single beat");
    stream_pace = 1.0;
    stream_frame(frame, order, 0, 0);
    note("gap");
    repeat (400) @(negedge clk);
    note("burst");
    stream_frame(frame, order, 1, order.size() * BEATS_PER_SB - 1);
    wait_done("gating", 1000.0);
    memory.check_frame(frame, "gating");

    note("second frame from an idle block");
    frame = stimulus.make_frame(owr_stimulus::plan(64, 64, 1'b1, FORMAT_P010));
    memory.clear();
    program_frame(frame);
    start_frame("gating burst");
    wait_quiet();
    raster_order(frame, order);
    stream_pace = 0.5;
    stream_frame(frame, order, 0, order.size() * BEATS_PER_SB - 1);
    wait_done("gating burst", 1000.0);
    memory.check_frame(frame, "gating burst");
  endtask

  // back-to-back frames, the next superblock (0,0) before its START
  task automatic test_frames();
    owr_frame first;
    owr_frame second;
    owr_frame third;
    int first_order[$];
    int second_order[$];
    int third_order[$];
    plan_t p;
    logic [31:0] value;
    logic [31:0] status;

    stimulus.randomize_templates_quick(1'b1);
    first = stimulus.make_frame(owr_stimulus::plan(192, 128, 1'b1, FORMAT_P010));
    raster_order(first, first_order);
    load_templates(first);
    p = owr_stimulus::plan(128, 64, 1'b0, FORMAT_8BIT);
    p.y_offset = 64;
    second = stimulus.make_frame(p);
    raster_order(second, second_order);

    memory.clear();
    program_frame(first);
    start_frame("first");
    fork
      begin
        stream_frame(first, first_order, 0, first_order.size() * BEATS_PER_SB - 1);
        note("second frame streams before its START");
        stream_frame(second, second_order, 0, second_order.size() * BEATS_PER_SB - 1);
      end
      begin
        repeat (100) @(negedge pclk);
        read_status(status);
        if (!status[STATUS_BUSY]) fail("BUSY not set during the first frame");
        note("parameter writes while busy");
        apb_write_error(REG_FRAME_SIZE, 32'h00400040, 1'b1, "FRAME_SIZE write while busy");
        apb_write_error(REG_GRAIN_CTRL, 32'h0, 1'b1, "GRAIN_CTRL write while busy");
        apb_write_error(REG_Y_POINT + 12'h8, 32'h0, 1'b1, "Y_POINT write while busy");
        apb_write_error(REG_CR_POINT, 32'h0, 1'b1, "CR_POINT write while busy");
        apb_write_error(12'h1FC, 32'h0, 1'b1, "write to 0x1FC while busy");
        apb_write_error(REG_TMPL_ADDR, 32'h0, 1'b1, "TMPL_ADDR write while busy");
        apb_write_error(REG_TMPL_DATA3, 32'h0, 1'b1, "template commit while busy");
        apb_write_error(REG_TMPL_CTRL, 32'h2, 1'b1, "TMPL_CTRL write while busy");
        apb_write_error(REG_CTRL, 32'h1, 1'b1, "START while busy");
        apb_expect(REG_FRAME_SIZE, {2'b0, first.geom.height, 2'b0, first.geom.width}, 32'hffffffff, "FRAME_SIZE after a refused write");
        apb_write(REG_IRQ_ENABLE, 32'h0);
        wait_done("first", 4000.0);
        memory.check_frame(first, "first");

        // second frame: change a few template words first
        note("second frame parameters while its first superblock waits");
        apb_write(REG_TMPL_ADDR, 32'h0);
        stimulus.randomize_luma_row(0);
        stimulus.copy_templates(second);
        for (int k = 0; k < 6; k++) load_template_word(second, 0, k);
        memory.clear();
        program_frame(second);
        start_frame("second");
      end
    join
    wait_done("second", 4000.0);
    memory.check_frame(second, "second");

    note("third frame right after the second");
    p = owr_stimulus::plan(64, 128, 1'b1, FORMAT_PACKED10);
    third = stimulus.make_frame(p);
    run_raster_frame(third, "third");
    repeat (200) @(negedge pclk);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_STREAM_LOST] || status[STATUS_TAG_ERR])
      fail($sformatf("STATUS 0x%08h after the third frame", status));

    // the last superblock of a one-superblock frame is (0,0), the first of every frame
    note("wider frame streamed before its START, after a frame of one superblock");
    p = owr_stimulus::plan(64, 64, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    first = stimulus.make_frame(p);
    run_raster_frame(first, "one superblock");
    p = owr_stimulus::plan(128, 64, 1'b1, FORMAT_P010);
    p.grain = 1'b0;
    second = stimulus.make_frame(p);
    raster_order(second, second_order);
    memory.clear();
    fork
      stream_frame(second, second_order, 0, second_order.size() * BEATS_PER_SB - 1);
      begin
        repeat (500) @(negedge pclk);
        program_frame(second);
        start_frame("two superblocks after one");
      end
    join
    wait_done("two superblocks after one", 100.0);
    memory.check_frame(second, "two superblocks after one");
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_STREAM_LOST] || status[STATUS_TAG_ERR])
      fail($sformatf("STATUS 0x%08h after the last frame", status));
  endtask

  // Broken streams

  // With TCK stopped since power-up, the TAP never leaves reset and TDO must stay off
  bit tdo_watch = 0;
  bit tdo_wrong = 0;

  always @(negedge clk) begin
    if (tdo_watch) begin
      if (tap_tdo_en !== 1'b0 && !tdo_wrong) fail($sformatf("tap_tdo_en %b with TCK stopped", tap_tdo_en));
      tdo_wrong = tap_tdo_en !== 1'b0;
    end
  end

  // Send beats first..last of a frame's superblock order, giving up after
  // the time-out so that a block that stops taking beats cannot stall the run
  task automatic stream_bounded(owr_frame frame, int order[$], int first, int last, real timeout_us, string name);
    bit finished;
    finished = 1'b0;
    fork
      begin
        fork
          begin
            stream_frame(frame, order, first, last);
            finished = 1'b1;
          end
          #(timeout_us * 1us);
        join_any
        disable fork;
      end
    join
    if (!finished) begin
      fail($sformatf("%s: beats not all taken within %0.0f us", name, timeout_us));
      lf_valid = 1'b0;
      stream_taken = 1'b0;
      sideband_beats = 0;
    end
  endtask

  // Send beats first..last of an order with the source check off, and
  // without lf_first on beat 0 of the superblock dropped (y * 256 + x, or -1)
  task automatic stream_unchecked(owr_frame frame, int order[$], int first, int last, int dropped, string name);
    source_breaks = 1'b1;
    first_dropped = dropped;
    stream_bounded(frame, order, first, last, 50.0, name);
    first_dropped = -1;
    @(negedge clk);
    sideband_beats = 0;
    source_breaks = 1'b0;
  endtask

  // Send beats first..last of one superblock, with lf_first on its beat 0 or without
  task automatic stream_broken(owr_frame frame, int sb_x, int sb_y, int first, int last, bit with_first, string name);
    int order[$];
    order.push_back(sb_y * 256 + sb_x);
    stream_unchecked(frame, order, first, last, with_first ? -1 : order[0], name);
  endtask

  // Check that every burst since the counts were taken has its data and response
  function automatic void check_bursts(string name, int unsigned accepted, int unsigned answered);
    int unsigned bursts;
    bursts = bursts_accepted - accepted;
    if (bursts == 0) fail($sformatf("%s: no burst written", name));
    else if (responses_sent - answered != bursts || aw_queue.size() != 0 || b_queue.size() != 0)
      fail($sformatf("%s: %0d bursts, %0d answered, %0d without all data", name, bursts, responses_sent - answered,
                     aw_queue.size()));
    else note($sformatf("%s: %0d bursts written and answered", name, bursts));
  endfunction

  // Reset a block whose frame never ended, so that the next case starts from
  // an idle block. The last STATUS read must end before the reset, or its
  // BUSY is counted against a frame that the reset has already ended.
  task automatic recover(string name);
    note($sformatf("%s: frame still running, chip reset before the next case", name));
    repeat (5) @(negedge pclk);
    pulse_clk_reset(8);
    wait_clk_reset_over();
    apb_write(REG_STATUS, 32'hff00);
  endtask

  localparam int START_FIRST = 0;
  localparam int START_AFTER_BREAK = 1;
  localparam int START_LAST = 2;

  // Send lost_beats of superblock (0,0), then drop_beats of (1,0) with
  // lf_first on its beat 0 when drop_beats is not 0, then the whole frame.
  // START comes before the broken superblock, after it, or once the frame
  // fills the slots. The frame must end with STREAM_LOST and match the model.
  task automatic lost_then_frame(plan_t p, string name, int lost_beats, int drop_beats, int start_point);
    owr_frame frame;
    int order[$];
    logic [31:0] status;
    int unsigned accepted;
    int unsigned answered;

    frame = stimulus.make_frame(p);
    raster_order(frame, order);
    memory.clear();
    program_frame(frame);
    apb_write(REG_STATUS, 32'hff00);
    accepted = bursts_accepted;
    answered = responses_sent;
    if (start_point == START_FIRST) start_frame(name);

    // break superblock (0,0)
    note($sformatf("%s: %0d beat%s of superblock (0,0)", name, lost_beats, lost_beats == 1 ? "" : "s"));
    stream_broken(frame, 0, 0, 0, lost_beats - 1, 1'b1, name);
    if (drop_beats > 0) begin
      note($sformatf("%s: %0d beats of superblock (1,0), its lf_first on beat %0d of (0,0)", name, drop_beats, lost_beats));
      stream_broken(frame, 1, 0, 0, drop_beats - 1, 1'b1, name);
    end
    if (start_point == START_AFTER_BREAK) start_frame(name);

    // send the whole frame
    note($sformatf("%s: whole %0dx%0d frame", name, frame.width, frame.height));
    fork
      stream_bounded(frame, order, 0, order.size() * BEATS_PER_SB - 1, 50.0, name);
      if (start_point == START_LAST) begin
        repeat (600) @(negedge pclk);
        start_frame(name);
      end
    join

    // judge the frame
    wait_done(name, 100.0);
    read_status(status);
    if (!status[STATUS_STREAM_LOST]) fail($sformatf("%s: STREAM_LOST not set", name));
    if (status[STATUS_BUSY]) begin
      recover(name);
      return;
    end
    check_bursts(name, accepted, answered);
    memory.check_frame(frame, name);
  endtask

  // A frame sends its first kept superblocks whole and then the next one in
  // raster order without lf_first, with no gap between them. The beats of the
  // broken superblock follow each other at once, or with gap idle cycles
  // between them. START comes before the stream, or after it when start_late
  // is set. The frame must end once the kept ones are written, and the next
  // frame, whose superblocks follow at once and wait for their START, must
  // run in full.
  task automatic broken_then_next(plan_t broken_plan, int kept, bit start_late, plan_t next_plan, int gap = 0);
    owr_frame broken;
    owr_frame next;
    int order[$];
    int next_order[$];
    int missing_x;
    int missing_y;
    string name;
    string next_name;
    logic [31:0] status;
    int unsigned accepted;
    int unsigned answered;
    bit sent;
    bit ended;
    real pace;
    string variant;

    broken = stimulus.make_frame(broken_plan);
    raster_order(broken, order);
    order = order[0:kept];
    missing_x = order[kept] % 256;
    missing_y = order[kept] / 256;
    variant = {start_late ? ", late START" : "", gap > 0 ? $sformatf(", %0d idle between beats", gap) : ""};
    name = $sformatf("frame broken at (%0d,%0d)%s", missing_x, missing_y, variant);
    next_name = $sformatf("frame after (%0d,%0d)%s", missing_x, missing_y, variant);
    next = stimulus.make_frame(next_plan);
    raster_order(next, next_order);

    memory.clear();
    program_frame(broken);
    apb_write(REG_STATUS, 32'hff00);
    accepted = bursts_accepted;
    answered = responses_sent;
    if (!start_late) start_frame(name);
    sent = 1'b0;
    ended = 1'b0;
    fork
      begin
        note($sformatf("%s: %0d superblock%s whole, then (%0d,%0d) without lf_first", name, kept, kept == 1 ? "" : "s",
                       missing_x, missing_y));
        if (gap == 0) begin
          stream_unchecked(broken, order, 0, (kept + 1) * BEATS_PER_SB - 1, order[kept], name);
        end else begin
          stream_unchecked(broken, order, 0, kept * BEATS_PER_SB - 1, order[kept], name);

          // pace the broken superblock
          pace = stream_pace;
          stream_pace = 1.0 / (gap + 1);
          stream_credit = 0.0;
          stream_unchecked(broken, order, kept * BEATS_PER_SB, (kept + 1) * BEATS_PER_SB - 1, order[kept], name);
          stream_pace = pace;
        end
        sent = 1'b1;
        note($sformatf("%s: streams before its START", next_name));
        stream_bounded(next, next_order, 0, next_order.size() * BEATS_PER_SB - 1, 300.0, next_name);
      end
      begin
        wait (sent);
        if (start_late) start_frame(name);
        wait_done(name, 200.0);
        read_status(status);
        if (!status[STATUS_STREAM_LOST]) fail($sformatf("%s: STREAM_LOST not set", name));
        ended = !status[STATUS_BUSY];
        if (ended) begin
          check_bursts(name, accepted, answered);
          memory.check_frame(broken, name, missing_x, missing_y);

          // start the next frame
          memory.clear();
          program_frame(next);
          apb_write(REG_STATUS, 32'hff00);
          accepted = bursts_accepted;
          answered = responses_sent;
          start_frame(next_name);
        end
      end
    join
    if (!ended) begin
      recover(name);
      return;
    end

    wait_done(next_name, 100.0);
    read_status(status);
    if (status[STATUS_STREAM_LOST]) fail($sformatf("%s: STREAM_LOST set", next_name));
    check_bursts(next_name, accepted, answered);
    memory.check_frame(next, next_name);
  endtask

  // Superblocks abandoned part-way, a frame cut short, and TDO off with TCK stopped
  task automatic test_stream();
    plan_t p;
    plan_t next;
    owr_frame frame;
    logic [31:0] status;

    // check TDO from the chip reset on
    note("TCK stopped since power-up");
    if (tap_tdo_en !== 1'b0) fail($sformatf("tap_tdo_en %b after the chip reset with TCK stopped", tap_tdo_en));
    tdo_watch = 1'b1;
    apb_write(REG_STATUS, 32'hff00);

    // restart at a second lf_first of (0,0)
    p = owr_stimulus::plan(128, 64, 1'b0, FORMAT_8BIT);
    p.grain = 1'b0;
    lost_then_frame(p, "restart at beat 1", 1, 0, START_FIRST);
    p.format = FORMAT_P010;
    lost_then_frame(p, "restart at beat 700", 700, 0, START_FIRST);
    p.ten_bit = 1'b1;
    p.format = FORMAT_PACKED10;
    lost_then_frame(p, "restart at beat 1535", 1535, 0, START_FIRST);

    // drop at lf_first of (1,0) inside (0,0)
    p.format = FORMAT_8BIT;
    lost_then_frame(p, "drop at beat 1486", 1486, 40, START_FIRST);

    // frame cut short at its last superblock
    p = owr_stimulus::plan(192, 128, 1'b1, FORMAT_8BIT);
    p.grain = 1'b0;
    next = owr_stimulus::plan(192, 64, 1'b1, FORMAT_P010);
    next.grain = 1'b0;
    broken_then_next(p, 5, 1'b0, next);
    broken_then_next(p, 5, 1'b0, next, 2);

    // Break (1,0) right behind (0,0), while the offsets of (0,0) are still
    // being computed. The break must then wait in the offset queue, and only
    // one marker may be queued for the whole run of discarded beats.
    p = owr_stimulus::plan(128, 64, 1'b0, FORMAT_8BIT);
    p.grain = 1'b0;
    next = owr_stimulus::plan(64, 64, 1'b1, FORMAT_P010);
    next.grain = 1'b0;
    broken_then_next(p, 1, 1'b0, next);
    broken_then_next(p, 1, 1'b0, next, 1);

    // Start the same case only after (1,0) is discarded, so that (0,0) waits
    // for START at the head of the offset queue. A second marker would
    // overwrite that entry, and the frame would then never end. The paced
    // runs leave the source idle between the discarded beats, because a
    // stager that reopens the stream in an idle cycle marks the break again
    // at every beat that follows a pause.
    broken_then_next(p, 1, 1'b1, next);
    broken_then_next(p, 1, 1'b1, next, 1);
    broken_then_next(p, 1, 1'b1, next, 3);

    // chip reset with TCK stopped
    note("clk reset with TCK stopped");
    pulse_clk_reset(8);
    wait_clk_reset_over();
    if (tap_tdo_en !== 1'b0) fail($sformatf("tap_tdo_en %b after a clk reset with TCK stopped", tap_tdo_en));
    apb_write(REG_STATUS, 32'hff00);

    // three superblocks a row, the broken one in either slot, grain on
    stimulus.randomize_templates_quick(1'b0);
    p = owr_stimulus::plan(192, 64, 1'b1, FORMAT_P010);
    frame = stimulus.make_frame(p);
    load_templates(frame);
    lost_then_frame(p, "three wide, slot 0", 900, 0, START_FIRST);
    p.format = FORMAT_PACKED10;
    lost_then_frame(p, "three wide, slot 1", 1, 0, START_FIRST);

    // broken superblock before START
    p.format = FORMAT_8BIT;
    p.grain = 1'b0;
    lost_then_frame(p, "break before START, slot 0", 300, 0, START_AFTER_BREAK);
    p.format = FORMAT_P010;
    p.grain = 1'b1;
    lost_then_frame(p, "frame before START, slot 1", 1200, 0, START_LAST);

    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_TAG_ERR] || status[STATUS_AXI_ERR])
      fail($sformatf("STATUS 0x%08h after the last frame", status));
    tdo_watch = 1'b0;

    // clear the sticky bits for the tests that follow in the same run
    apb_write(REG_STATUS, 32'hff00);
  endtask

  // Main

  real watchdog_us;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    owr_random::seed(seed);
    case (test_name)
      "workload": watchdog_us = 3000.0;
      "partial": watchdog_us = 2500.0;
      default: watchdog_us = 2000.0;
    endcase
    $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
    fork
      begin
        #(watchdog_us * 1us);
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none
    // The frames run takes the broken streams first, with TCK stopped, because the bench has twelve runs at most.
    power_up(test_name != "bist" && test_name != "frames" && test_name != "stream");
    case (test_name)
      "workload": test_workload();
      "partial": test_partial();
      "idle": test_idle();
      "tiles": test_tiles();
      "formats": test_formats();
      "axi": test_axi();
      "resets": test_resets();
      "apb": test_apb();
      "tap": test_tap();
      "bist": test_bist();
      "gating": test_gating();
      "frames": begin
        test_stream();
        test_frames();
      end
      "stream": test_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_requests();
    finish_run();
  end

endmodule
