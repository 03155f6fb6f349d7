// ----------------------------------------------------------------------------
// lze_hasher.sv
// Bucket and check bits of one position
// ----------------------------------------------------------------------------

module lze_hasher (
  input  logic [31:0] word,
  output logic [9:0]  bucket,
  output logic [1:0]  check
);

  logic [31:0] mixed;
  logic [11:0] hash;

  // Word holds bytes b3..b0 with b0, the first byte, least significant
  assign mixed = word ^ {word[26:0], word[31:27]} ^ {word[14:0], word[31:15]};
  assign hash  = mixed[11:0] ^ mixed[23:12] ^ {4'b0000, mixed[31:24]};

  assign bucket = hash[9:0];
  assign check  = hash[11:10];

endmodule
