// ----------------------------------------------------------------------------
// lze_tb_egress.sv
// Egress checker, token decoder and backpressure
// ----------------------------------------------------------------------------

module lze_tb_egress
  import lze_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic         tlast,
  input  logic [15:0]  tuser
);

  timeunit 1ns;
  timeprecision 1ps;

  int      ready_percent  = 100;
  bit      hold           = 0;
  int      records_done   = 0;
  int      beats_done     = 0;
  longint  last_transfer  = -1;

  // ==========================================================================
  // Expected records by stream
  // ==========================================================================

  record_c expected [256][$];
  int      beat_index     [256];
  int      token_index    [256];
  int      decoded        [256];
  bit      token_fault    [256];
  bit      data_fault     [256];
  bit      table_fault    [256];
  byte unsigned window    [256][WINDOW_BYTES];

  // Streams of the transferred beats, kept while watched
  bit          watch_order = 0;
  int          order [$];

  bit          held       = 0;
  logic [127:0] held_data = '0;
  logic [15:0] held_keep  = '0;
  logic        held_last  = 1'b0;
  logic [15:0] held_user  = '0;

  initial begin
    tready = 1'b0;
    for (int s = 0; s < 256; s++)
      restart(s);
  end

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic void restart(int stream);
    beat_index[stream]  = 0;
    token_index[stream] = 0;
    decoded[stream]     = 0;
    token_fault[stream] = 0;
    data_fault[stream]  = 0;
    table_fault[stream] = 0;
  endfunction

  function automatic void expect_record(record_c item);
    expected[item.stream].push_back(item);
  endfunction

  // Forgets every open record, as a stream partner does at reset
  function automatic void flush();
    for (int s = 0; s < 256; s++) begin
      expected[s].delete();
      restart(s);
    end
  endfunction

  function automatic int open_records();
    int count;
    count = 0;
    for (int s = 0; s < 256; s++)
      count += expected[s].size();
    return count;
  endfunction

  // ==========================================================================
  // Decoder
  // ==========================================================================

  function automatic void load_prefix(int stream, record_c item);
    int n;
    n = image_prefix[item.image];
    for (int k = 0; k < n; k++)
      window[stream][PREFIX_END - n + k] = prefix_byte(item.image, k);
  endfunction

  function automatic void put_byte(int stream, record_c item, byte unsigned value);
    int position;
    position = decoded[stream];
    if (position >= item.length) begin
      if (!data_fault[stream])
        fail($sformatf("stream %0d record %0d: tokens decode past the record's %0d bytes",
                       stream, item.index, item.length));
      data_fault[stream] = 1;
      return;
    end
    window[stream][PREFIX_END + position] = value;
    if (value != item.data[position] && !data_fault[stream]) begin
      fail($sformatf("stream %0d record %0d: decoded byte %0d is %02h, record holds %02h",
                     stream, item.index, position, value, item.data[position]));
      data_fault[stream] = 1;
    end
    decoded[stream] = position + 1;
  endfunction

  function automatic void decode(int stream, record_c item, logic [31:0] token);
    if (token[31]) begin
      int length;
      int distance;
      int source;
      length   = token[22:14];
      distance = token[13:0];
      source   = PREFIX_END + decoded[stream] - distance;
      if (token[30:23] != 0 || length < 4 || length > 258 || distance < 1) begin
        fail($sformatf("stream %0d record %0d: malformed match token %h", stream, item.index, token));
        data_fault[stream] = 1;
        return;
      end
      if (source < PREFIX_END - image_prefix[item.image]) begin
        fail($sformatf("stream %0d record %0d: match distance %0d at byte %0d reaches before the prefix",
                       stream, item.index, distance, decoded[stream]));
        data_fault[stream] = 1;
        return;
      end
      for (int k = 0; k < length; k++)
        put_byte(stream, item, window[stream][source + k]);
    end else begin
      int count;
      count = token[25:24];
      if (token[30:26] != 0 || count == 0 || (count < 3 && (token[23:0] >> (8 * count)) != 0)) begin
        fail($sformatf("stream %0d record %0d: malformed literal token %h", stream, item.index, token));
        data_fault[stream] = 1;
        return;
      end
      for (int k = 0; k < count; k++)
        put_byte(stream, item, token[8*k +: 8]);
    end
  endfunction

  // ==========================================================================
  // Beat checks
  // ==========================================================================

  task automatic check_beat();
    int      stream;
    record_c item;
    int      index;
    stream = tuser[7:0];
    if (expected[stream].size() == 0) begin
      fail($sformatf("egress beat for stream %0d, tenant %0h, which has no open record", stream, tuser[15:8]));
      return;
    end
    item  = expected[stream][0];
    index = beat_index[stream];

    // a record that may run on either of two versions is held to the one its first table beat shows
    if (index == 0 && item.alternate != null &&
        tdata != entropy_beat(item.image, 0) && tdata == entropy_beat(item.alternate.image, 0)) begin
      item.alternate.first_in       = item.first_in;
      item.alternate.first_in_ns    = item.first_in_ns;
      item.alternate.last_in        = item.last_in;
      item.alternate.took_alternate = 1;
      item.took_alternate           = 1;
      expected[stream][0]           = item.alternate;
      item                          = item.alternate;
    end
    if (index == 0) begin
      trace($sformatf("egress record %0d tenant %0h stream %0d: first beat", item.index, item.tenant, stream));
      item.first_out = cycle;
      load_prefix(stream, item);
    end
    if (tuser[15:8] != item.tenant[7:0])
      fail($sformatf("stream %0d record %0d: TUSER tenant %0h, expected %0h", stream, item.index, tuser[15:8], item.tenant));

    if (index < TABLE_BEATS) begin
      if (tdata != entropy_beat(item.image, index) && !table_fault[stream]) begin
        fail($sformatf("stream %0d record %0d: entropy beat %0d is %h, expected %h",
                       stream, item.index, index, tdata, entropy_beat(item.image, index)));
        table_fault[stream] = 1;
      end
      if (tkeep != 16'hFFFF)
        fail($sformatf("stream %0d record %0d: entropy beat %0d has tkeep %h", stream, item.index, index, tkeep));
      if (tlast)
        fail($sformatf("stream %0d record %0d: tlast on entropy beat %0d", stream, item.index, index));
    end else begin
      int tokens;
      tokens = 0;
      for (int k = 0; k < 4; k++) begin
        if (tkeep[4*k +: 4] == 4'hF && tokens == k)
          tokens++;
        else if (tkeep[4*k +: 4] != 4'h0)
          fail($sformatf("stream %0d record %0d: beat %0d has tkeep %h", stream, item.index, index, tkeep));
      end
      if (tokens == 0)
        fail($sformatf("stream %0d record %0d: token beat %0d carries no token", stream, item.index, index));
      if (tokens < 4 && !tlast)
        fail($sformatf("stream %0d record %0d: partial beat %0d without tlast", stream, item.index, index));
      for (int k = 0; k < tokens; k++) begin
        logic [31:0] token;
        int          position;
        token    = tdata[32*k +: 32];
        position = token_index[stream];
        if (position >= item.tokens.size()) begin
          if (!token_fault[stream])
            fail($sformatf("stream %0d record %0d: token %0d %h beyond the expected %0d tokens",
                           stream, item.index, position, token, item.tokens.size()));
          token_fault[stream] = 1;
        end else if (token != item.tokens[position] && !token_fault[stream]) begin
          fail($sformatf("stream %0d record %0d: token %0d is %h, expected %h",
                         stream, item.index, position, token, item.tokens[position]));
          token_fault[stream] = 1;
        end
        token_index[stream] = position + 1;
        decode(stream, item, token);
      end
    end

    beat_index[stream] = index + 1;
    if (tlast) begin
      if (index < TABLE_BEATS)
        ;
      else if (token_index[stream] != item.tokens.size())
        fail($sformatf("stream %0d record %0d: %0d tokens, expected %0d",
                       stream, item.index, token_index[stream], item.tokens.size()));
      if (decoded[stream] != item.length && !data_fault[stream])
        fail($sformatf("stream %0d record %0d: tokens decode to %0d bytes, record holds %0d",
                       stream, item.index, decoded[stream], item.length));
      trace($sformatf("egress record %0d tenant %0h stream %0d: last beat", item.index, item.tenant, stream));
      item.last_out    = cycle;
      item.last_out_ns = $realtime;
      item.done        = 1;
      records_done++;
      void'(expected[stream].pop_front());
      restart(stream);
    end
  endtask

  // ==========================================================================
  // Sampling
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (!tvalid || tdata != held_data || tkeep != held_keep || tlast != held_last || tuser != held_user))
        fail("m_axis beat changed before it was taken");
      held      = tvalid && !tready;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      held_user = tuser;
      if (tvalid && tready) begin
        beats_done++;
        last_transfer = cycle;
        if (watch_order)
          order.push_back(tuser[7:0]);
        check_beat();
      end
    end else begin
      held = 0;
    end
  end

  always @(negedge clk) begin
    if (!rst_n)
      tready = 1'b0;
    else
      tready = !hold && chance(ready_percent);
  end

endmodule
