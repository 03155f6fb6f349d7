// ----------------------------------------------------------------------------
// lze_tb_pkg.sv
// Testbench case data, records and error reporting
// ----------------------------------------------------------------------------

package lze_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int FETCH_ROWS       = 688;
  localparam int ROW_WORDS        = 8;
  localparam int MAX_IMAGES       = 16;
  localparam int PREFIX_END       = 12288;
  localparam int PREFIX_MAX       = 12288;
  localparam int WINDOW_BYTES     = 16384;
  localparam int RECORD_MAX       = 4096;
  localparam int TABLE_BEATS      = 64;
  localparam int ENTROPY_ROW      = 257;
  localparam int REGION_ROW       = 289;
  localparam int FETCH_BURSTS     = 43;
  localparam int BURST_BEATS      = 16;
  localparam int TENANT_STRIDE    = 32768;
  localparam int COMPARATORS      = 2;
  localparam int CASE_WORDS       = 1 << 17;
  localparam int CASE_TAG         = 32'h4B4C5A54;
  localparam int ERROR_LIMIT      = 20;
  localparam int FORMAT_WORD      = 32'h315A4C4B;

  // ==========================================================================
  // Shared state
  // ==========================================================================

  longint cycle       = 0;
  int     errors      = 0;
  bit     verbose     = 0;

  logic [255:0] image_row    [MAX_IMAGES][FETCH_ROWS];
  int           image_tenant [MAX_IMAGES];
  int           image_prefix [MAX_IMAGES];
  int           image_count  = 0;

  logic [31:0]  case_word [CASE_WORDS];

  // ==========================================================================
  // Record and packet
  // ==========================================================================

  class record_c;
    int             index;
    int             image;
    int             tenant;
    int             stream;
    int             length;
    int             flags;
    int             dropped_lookups;
    int             dropped_candidates;
    int             dropped_inserts;
    byte unsigned   data [];
    logic [31:0]    tokens [];
    longint         first_in  = -1;
    longint         last_in   = -1;
    longint         first_out = -1;
    longint         last_out  = -1;
    realtime        first_in_ns;
    realtime        last_out_ns;
    bit             done = 0;
    record_c        alternate = null;
    bit             took_alternate = 0;

    function int groups();
      return (length + COMPARATORS - 1) / COMPARATORS;
    endfunction
  endclass

  class packet_c;
    logic [15:0]    user;
    byte unsigned   data [];
    record_c        parts [$];
    longint         first_in = -1;
    longint         last_in  = -1;
    longint         transfers [$];
    int             beats_sent = 0;
    bit             done = 0;
    bit             aborted = 0;
  endclass

  record_c records [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("error: %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void trace(string message);
    if (verbose)
      note(message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // ==========================================================================
  // Image fields
  // ==========================================================================

  function automatic byte unsigned image_byte(int image, int row, int offset);
    return image_row[image][row][8*offset +: 8];
  endfunction

  function automatic byte unsigned prefix_byte(int image, int k);
    int region;
    region = PREFIX_MAX - image_prefix[image] + k;
    return image_byte(image, REGION_ROW + region / 32, region % 32);
  endfunction

  function automatic logic [127:0] entropy_beat(int image, int beat);
    return image_row[image][ENTROPY_ROW + beat / 2][128*(beat % 2) +: 128];
  endfunction

  function automatic int find_image(int tenant, int version);
    int seen;
    seen = 0;
    for (int i = 0; i < image_count; i++) begin
      if (image_tenant[i] == tenant) begin
        if (seen == version)
          return i;
        seen++;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Case file reader
  // ==========================================================================

  // Appends the file's images and records to those already loaded and returns the index of
  // its first record, or -1.
  function automatic int load_cases(string path);
    int      handle;
    int      position;
    int      image_base;
    int      record_base;
    int      file_images;
    int      file_records;
    int      token_count;
    record_c item;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return -1;
    end
    $fclose(handle);

    case_word[0] = 0;
    $readmemh(path, case_word);
    if (case_word[0] != CASE_TAG) begin
      fail($sformatf("case file %s does not start with the format tag", path));
      return -1;
    end

    file_images  = case_word[1];
    file_records = case_word[2];
    image_base   = image_count;
    record_base  = records.size();
    if (image_base + file_images > MAX_IMAGES) begin
      fail($sformatf("case file %s brings the images to more than %0d", path, MAX_IMAGES));
      return -1;
    end
    position = 3;

    for (int i = image_base; i < image_base + file_images; i++) begin
      image_tenant[i] = case_word[position];
      image_prefix[i] = case_word[position + 1];
      position += 2;
      for (int row = 0; row < FETCH_ROWS; row++) begin
        for (int w = 0; w < ROW_WORDS; w++) begin
          image_row[i][row][32*w +: 32] = case_word[position];
          position++;
        end
      end
    end
    image_count = image_base + file_images;

    for (int r = 0; r < file_records; r++) begin
      item                    = new;
      item.index              = record_base + r;
      item.image              = image_base + case_word[position];
      item.stream             = case_word[position + 1];
      item.length             = case_word[position + 2];
      item.flags              = case_word[position + 3];
      item.dropped_lookups    = case_word[position + 4];
      item.dropped_candidates = case_word[position + 5];
      item.dropped_inserts    = case_word[position + 6];
      token_count             = case_word[position + 7];
      position += 8;
      if (item.image >= image_count || item.length < 1 || item.length > RECORD_MAX ||
          (token_count < 1 && (item.flags & 2) == 0)) begin
        fail($sformatf("case file %s: record %0d is malformed", path, r));
        return -1;
      end
      item.tenant = image_tenant[item.image];
      item.data   = new[item.length];
      for (int k = 0; k < item.length; k++)
        item.data[k] = case_word[position + k / 4][8*(k % 4) +: 8];
      position += (item.length + 3) / 4;
      item.tokens = new[token_count];
      for (int k = 0; k < token_count; k++)
        item.tokens[k] = case_word[position + k];
      position += token_count;
      records.push_back(item);
    end

    if (position > CASE_WORDS) begin
      fail($sformatf("case file %s is larger than the reader's buffer", path));
      return -1;
    end
    note($sformatf("loaded %s: %0d images, %0d records", path, file_images, file_records));
    return record_base;
  endfunction

  // ==========================================================================
  // Fresh copies for repeated sends
  // ==========================================================================

  function automatic record_c copy_record(record_c source, int stream);
    record_c item;
    item                    = new;
    item.index              = source.index;
    item.image              = source.image;
    item.tenant             = source.tenant;
    item.stream             = stream;
    item.length             = source.length;
    item.flags              = source.flags;
    item.dropped_lookups    = source.dropped_lookups;
    item.dropped_candidates = source.dropped_candidates;
    item.dropped_inserts    = source.dropped_inserts;
    item.data               = source.data;
    item.tokens             = source.tokens;
    return item;
  endfunction

endpackage
