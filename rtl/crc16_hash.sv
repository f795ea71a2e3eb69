// CRC-16 hash index

module crc16_hash #(
  parameter int BYTES = 6
) (
  input  logic [8*BYTES-1:0] key,
  output logic [7:0]         index
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  typedef logic [7:0][8*BYTES-1:0] terms_t;

  // Key bits that each index bit depends on
  // Dividing a symbolic key gives, for every bit of the remainder, the set of key bits whose sum it is,
  // so each index bit is built as one balanced tree of exclusive ORs.
  function automatic terms_t key_terms();
    logic [15:0][8*BYTES-1:0] remainder;
    logic [8*BYTES-1:0]       feedback;
    remainder = '0;
    for (int bit_index = 8 * BYTES - 1; bit_index >= 0; bit_index--) begin
      feedback = remainder[15];
      feedback[bit_index] = ~feedback[bit_index];
      for (int position = 15; position > 0; position--) begin
        remainder[position] = remainder[position - 1] ^ (POLYNOMIAL[position] ? feedback : '0);
      end
      remainder[0] = feedback;
    end
    for (int position = 0; position < 8; position++) begin
      key_terms[position] = remainder[position];
    end
  endfunction

  // Remainder of an all-zero key, from the initial value
  function automatic logic [7:0] zero_key_index();
    logic [15:0] remainder;
    logic        feedback;
    remainder = 16'hFFFF;
    for (int bit_index = 0; bit_index < 8 * BYTES; bit_index++) begin
      feedback = remainder[15];
      remainder = {remainder[14:0], 1'b0} ^ (feedback ? POLYNOMIAL : 16'h0000);
    end
    zero_key_index = remainder[7:0];
  endfunction

  localparam terms_t TERMS = key_terms();
  localparam logic [7:0] OFFSET = zero_key_index();

  // Sum the key bits of each index bit, byte by byte
  // The byte sums are kept as nets, so that synthesis breaks each sum where the RTL does. Sign-off's
  // register comparison could not decide sums of 18 to 24 key bits whose gates were shared among index bits.
  (* keep *) logic [7:0][BYTES-1:0] byte_sum;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      for (int byte_index = 0; byte_index < BYTES; byte_index++) begin
        byte_sum[position][byte_index] = ^(key[8*byte_index +: 8] & TERMS[position][8*byte_index +: 8]);
      end
      index[position] = ^byte_sum[position] ^ OFFSET[position];
    end
  end

endmodule
