// Filter key hash
module hpf_filter_hash (
  input  logic [127:0] key,
  input  logic [127:0] mask,
  output logic [5:0]   bucket
);

  // CRC-16/CCITT-FALSE over 16 bytes, byte 0 first, each byte MSB first
  function automatic logic [15:0] crc16(input logic [127:0] data, input logic [15:0] seed);
    logic [15:0] crc;
    logic        feedback;
    crc = seed;
    for (int index = 0; index < 16; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[15] ^ data[8 * index + bit_index];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
    end
    return crc;
  endfunction

  // key bits that feed each bucket bit
  function automatic logic [5:0][127:0] bucket_taps();
    logic [5:0][127:0] taps;
    logic [15:0]       column;
    for (int position = 0; position < 128; position++) begin
      column = crc16(128'd1 << position, 16'h0000);
      for (int bucket_bit = 0; bucket_bit < 6; bucket_bit++) begin
        taps[bucket_bit][position] = column[bucket_bit];
      end
    end
    return taps;
  endfunction

  // The CRC is linear, so each bucket bit is one XOR tree over the masked
  // key plus the contribution of the initial value.
  localparam logic [5:0][127:0] TAPS = bucket_taps();
  localparam logic [15:0] SEED = crc16(128'd0, 16'hFFFF);

  logic [127:0] masked_key;

  always_comb begin
    masked_key = key & mask;
    for (int bucket_bit = 0; bucket_bit < 6; bucket_bit++) begin
      bucket[bucket_bit] = ^(masked_key & TAPS[bucket_bit]) ^ SEED[bucket_bit];
    end
  end

endmodule
