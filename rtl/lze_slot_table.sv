// ----------------------------------------------------------------------------
// lze_slot_table.sv
// Slot states, tags, lane images and eviction order
// ----------------------------------------------------------------------------

module lze_slot_table (
  input  logic        clk,
  input  logic        rst_n,

  // Lookup for the packet at the ingress head
  input  logic [7:0]  look_tenant,
  output logic        look_resident,
  output logic [1:0]  look_resident_slot,
  output logic        look_filling,
  output logic        alloc_ready,
  output logic [1:0]  alloc_slot,

  // Lane images
  output logic [3:0]  lane_holds,
  output logic [7:0]  lane_slot,

  // Distributor writes, one a cycle at most
  input  logic        alloc_valid,
  input  logic [1:0]  alloc_write_slot,
  input  logic [7:0]  alloc_tenant,
  input  logic        hold_valid,
  input  logic [1:0]  hold_lane,
  input  logic [1:0]  hold_slot,
  input  logic        release_valid,
  input  logic [1:0]  release_lane,
  input  logic        touch_valid,
  input  logic [1:0]  touch_slot,

  // Fetch end
  input  logic        end_valid,
  input  logic [1:0]  end_slot,
  input  logic        end_ok,
  output logic        end_retry,

  // Invalidation captured by the core
  input  logic        inval_valid,
  input  logic [7:0]  inval_tenant
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] FILLING  = 2'd1;
  localparam logic [1:0] RESIDENT = 2'd2;
  localparam logic [1:0] STALE    = 2'd3;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  // A slot's reference count is the number of lanes whose image names it,
  // so it is formed from the lane table and never stored.

  logic [1:0] state_q [4];
  logic [7:0] tag_q [4];
  logic [3:0] doomed_q;
  logic [1:0] age_q [4];
  logic [3:0] holds_q;
  logic [1:0] image_q [4];

  logic [2:0] count [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      count[s] = '0;
      for (int l = 0; l < 4; l++) begin
        count[s] = count[s] + 3'(holds_q[l] && (image_q[l] == 2'(s)));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lookup and allocation choice
  // ------------------------------------------------------------------------
  // At most one slot per tenant is filling or resident. The allocation
  // takes the lowest free slot, else the least recently used resident slot
  // that no lane names. A stale slot is freed when its count reaches zero,
  // so none waits here at zero.

  logic [3:0] free;
  logic [3:0] evictable;
  logic       any_free;

  always_comb begin
    look_resident      = 1'b0;
    look_resident_slot = '0;
    look_filling       = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (tag_q[s] == look_tenant) begin
        if (state_q[s] == RESIDENT) begin
          look_resident      = 1'b1;
          look_resident_slot = 2'(s);
        end
        if (state_q[s] == FILLING) begin
          look_filling = 1'b1;
        end
      end
      free[s]      = (state_q[s] == FREE);
      evictable[s] = (state_q[s] == RESIDENT) && (count[s] == 3'd0);
    end
  end

  assign any_free = |free;

  always_comb begin
    logic [1:0] oldest;
    logic       found;
    oldest      = '0;
    found       = 1'b0;
    alloc_ready = 1'b0;
    alloc_slot  = '0;
    if (any_free) begin
      alloc_ready = 1'b1;
      for (int s = 3; s >= 0; s--) begin
        if (free[s]) begin
          alloc_slot = 2'(s);
        end
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (evictable[s] && (!found || (age_q[s] > oldest))) begin
          alloc_slot = 2'(s);
          oldest     = age_q[s];
          found      = 1'b1;
        end
      end
      alloc_ready = found;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_holds[l]          = holds_q[l];
      lane_slot[2*l +: 2]    = image_q[l];
    end
  end

  // A failed fetch of an image invalidated while it ran sends its record to
  // look again instead of dropping it, because the host has a new image.
  assign end_retry = end_valid && !end_ok && doomed_q[end_slot];

  // ------------------------------------------------------------------------
  // Writes of one cycle
  // ------------------------------------------------------------------------
  // Applied in this order: the distributor's write, the fetch end, then
  // the invalidation on the result, so an invalidation in the cycle of a
  // fetch end or of a commit acts on what they leave. Stale slots with no
  // lane left are freed last.

  logic [1:0] state_next [4];
  logic [7:0] tag_next [4];
  logic [3:0] doomed_next;
  logic [3:0] holds_next;
  logic [1:0] image_next [4];
  logic [2:0] count_next [4];

  logic [3:0] inval_match;
  logic       inval_alloc_match;

  assign inval_alloc_match = (alloc_tenant == inval_tenant);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (alloc_valid && (alloc_write_slot == 2'(s))) begin
        inval_match[s] = inval_alloc_match;
      end else begin
        inval_match[s] = (tag_q[s] == inval_tenant);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      state_next[s]  = state_q[s];
      tag_next[s]    = tag_q[s];
      doomed_next[s] = doomed_q[s];
    end
    holds_next = holds_q;
    for (int l = 0; l < 4; l++) begin
      image_next[l] = image_q[l];
    end

    // distributor
    if (alloc_valid) begin
      state_next[alloc_write_slot]  = FILLING;
      tag_next[alloc_write_slot]    = alloc_tenant;
      doomed_next[alloc_write_slot] = 1'b0;
    end
    if (hold_valid) begin
      holds_next[hold_lane] = 1'b1;
      image_next[hold_lane] = hold_slot;
    end
    if (release_valid) begin
      holds_next[release_lane] = 1'b0;
    end

    // fetch end
    if (end_valid && (state_next[end_slot] == FILLING)) begin
      if (!end_ok || doomed_next[end_slot]) begin
        state_next[end_slot] = FREE;
      end else begin
        state_next[end_slot] = RESIDENT;
      end
      doomed_next[end_slot] = 1'b0;
    end

    // invalidation, with the tag compare formed beside the commit's write
    if (inval_valid) begin
      for (int s = 0; s < 4; s++) begin
        if (inval_match[s]) begin
          if (state_next[s] == RESIDENT) begin
            state_next[s] = STALE;
          end
          if (state_next[s] == FILLING) begin
            doomed_next[s] = 1'b1;
          end
        end
      end
    end

    // stale slots without a lane
    for (int s = 0; s < 4; s++) begin
      count_next[s] = '0;
      for (int l = 0; l < 4; l++) begin
        count_next[s] = count_next[s] + 3'(holds_next[l] && (image_next[l] == 2'(s)));
      end
      if ((state_next[s] == STALE) && (count_next[s] == 3'd0)) begin
        state_next[s] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doomed_q <= '0;
      holds_q  <= '0;
      for (int s = 0; s < 4; s++) begin
        state_q[s] <= FREE;
        tag_q[s]   <= '0;
        image_q[s] <= '0;
      end
    end else begin
      doomed_q <= doomed_next;
      holds_q  <= holds_next;
      for (int s = 0; s < 4; s++) begin
        state_q[s] <= state_next[s];
        tag_q[s]   <= tag_next[s];
        image_q[s] <= image_next[s];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Protocol checks
  // ------------------------------------------------------------------------

  // State before the first reset is arbitrary, so the checks below start
  // once a reset has been applied
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A load starts only from a resident slot
  a_load_resident: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    hold_valid |-> (state_q[hold_slot] == RESIDENT));

  // No lane names a free or filling slot
  for (genvar l = 0; l < 4; l++) begin : g_check
    a_image_held: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      holds_q[l] |-> ((state_q[image_q[l]] == RESIDENT) || (state_q[image_q[l]] == STALE)));
  end

  // ------------------------------------------------------------------------
  // Recency
  // ------------------------------------------------------------------------
  // Ages form a permutation of 0 to 3, with 0 the slot used last.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        age_q[s] <= 2'(s);
      end
    end else if (touch_valid) begin
      for (int s = 0; s < 4; s++) begin
        if (touch_slot == 2'(s)) begin
          age_q[s] <= '0;
        end else if (age_q[s] < age_q[touch_slot]) begin
          age_q[s] <= age_q[s] + 2'd1;
        end
      end
    end
  end

endmodule
