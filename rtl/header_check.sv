// GFP core header check

module header_check
  import gfpm_pkg::*;
(
  input  logic [31:0] header,
  output logic        exact,
  output logic        correctable,
  output logic [15:0] received_length,
  output logic [15:0] protected_length,
  output logic        length_corrected
);

  logic [15:0] pli;
  logic [15:0] chec;
  logic [15:0] syndrome;
  logic [15:0] pli_from_chec;
  logic [15:0] pli_error;
  logic        chec_single;
  logic        pli_single;

  // Undo the core header scrambling
  assign pli  = header[31:16] ^ CORE_HEADER_MASK[31:16];
  assign chec = header[15:0] ^ CORE_HEADER_MASK[15:0];

  // Recompute the cHEC
  assign syndrome = crc16(pli) ^ chec;

  // Find the PLI that the received cHEC protects
  // The CRC of two octets is an invertible map, so a single PLI bit error shows up as a
  // one-hot difference between the received PLI and this one.
  assign pli_from_chec = crc16_inverse(chec);
  assign pli_error = pli ^ pli_from_chec;

  // Classify the error
  assign chec_single = one_hot(syndrome);
  assign pli_single = one_hot(pli_error);
  assign exact = syndrome == '0;
  assign correctable = exact | chec_single | pli_single;

  // Pass on both PLIs
  // Users place the next header from each and select late, because the single-bit test
  // is the slow part.
  assign received_length = pli;
  assign protected_length = pli_from_chec;
  assign length_corrected = pli_single;

  // Run the CRC register back over sixteen zero bits
  function automatic logic [15:0] crc16_inverse(input logic [15:0] remainder);
    logic [15:0] state;
    logic feedback;
    state = remainder;
    for (int i = 0; i < 16; i++) begin
      feedback = state[0];
      state = state ^ ({16{feedback}} & 16'h1021);
      state = {feedback, state[15:1]};
    end
    return state;
  endfunction

  // Check for exactly one bit set, as a tree of pairs
  function automatic logic one_hot(input logic [15:0] value);
    logic [15:0] any;
    logic [15:0] many;
    any = value;
    many = '0;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 0; i < 16; i = i + 2 * span) begin
        many[i] = many[i] | many[i + span] | (any[i] & any[i + span]);
        any[i] = any[i] | any[i + span];
      end
    end
    return any[0] & ~many[0];
  endfunction

endmodule
