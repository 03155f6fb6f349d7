// ----------------------------------------------------------------------------
// lze_token_fifo.sv
// Token queue with registered two-token output
// ----------------------------------------------------------------------------

module lze_token_fifo #(
  parameter int DEPTH = 8,
  parameter int PUSH  = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Push side, tokens in order with their record-last flag in bit 32
  input  logic [2:0]            push_count,
  input  logic [PUSH-1:0][32:0] push_tokens,
  output logic                  room,

  // Token port
  output logic                  tok_valid,
  input  logic                  tok_ready,
  output logic [63:0]           tok_data,
  output logic                  tok_two,
  output logic                  tok_last
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][32:0]   entries;
  logic [DEPTH-1:0][32:0]   entries_next;
  logic [COUNT_BITS-1:0]    count;
  logic [COUNT_BITS-1:0]    count_next;
  logic [COUNT_BITS-1:0]    kept;
  logic [1:0]               pop_count;

  // Entry 0 is always the head, so the port is driven straight from flops
  assign pop_count = (tok_valid & tok_ready) ? (tok_two ? 2'd2 : 2'd1) : 2'd0;
  assign kept      = count - COUNT_BITS'(pop_count);

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      entries_next[slot] = entries[slot];
      if (slot < int'(kept)) begin
        if (slot + int'(pop_count) < DEPTH) begin
          entries_next[slot] = entries[slot + int'(pop_count)];
        end
      end else begin
        for (int token = 0; token < PUSH; token++) begin
          if ((slot == int'(kept) + token) && (token < int'(push_count))) begin
            entries_next[slot] = push_tokens[token];
          end
        end
      end
    end
  end

  assign count_next = kept + COUNT_BITS'(push_count);

  always_ff @(posedge clk) begin
    entries <= entries_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      room      <= 1'b1;
      tok_valid <= 1'b0;
      tok_two   <= 1'b0;
      tok_last  <= 1'b0;
    end else begin
      count     <= count_next;
      room      <= (count_next <= COUNT_BITS'(DEPTH - PUSH));
      tok_valid <= (count_next != '0);
      tok_two   <= (count_next >= COUNT_BITS'(2));
      tok_last  <= ((count_next != '0) & entries_next[0][32])
                 | ((count_next >= COUNT_BITS'(2)) & entries_next[1][32]);
    end
  end

  always_comb begin
    tok_data = {entries[1][31:0], entries[0][31:0]};
  end

endmodule
