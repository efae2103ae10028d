// Field extraction
module hpf_lane_extract (
  input  logic [255:0] header,
  input  logic [27:0]  action,
  input  logic [255:0] vector_in,
  input  logic [5:0]   room_end,
  input  logic [5:0]   room_length,
  output logic [255:0] vector_out,
  output logic         past_end,
  output logic         past_length
);

  logic [1:0]   enable;
  logic [4:0]   source [2];
  logic [4:0]   destination [2];
  logic [2:0]   last [2];
  logic [4:0]   distance [2];
  logic [255:0] rotated [2];
  logic [31:0]  copy [2];
  logic [5:0]   source_end [2];
  logic [5:0]   source_room [2];

  // split the two commands
  always_comb begin
    for (int command = 0; command < 2; command++) begin
      enable[command] = action[14*command + 13];
      source[command] = action[14*command + 8 +: 5];
      destination[command] = action[14*command + 3 +: 5];
      last[command] = action[14*command +: 3];
      distance[command] = source[command] - destination[command];
    end
  end

  // line each command's source bytes up with their destinations
  always_comb begin
    for (int command = 0; command < 2; command++) begin
      rotated[command] = 256'({header, header} >> {distance[command], 3'd0});
    end
  end

  // mark the bytes each command copies
  always_comb begin
    for (int command = 0; command < 2; command++) begin
      for (int index = 0; index < 32; index++) begin
        copy[command][index] = enable[command]
                             && index >= int'(destination[command])
                             && index <= int'(destination[command]) + int'(last[command])
                             && index - int'(destination[command]) + int'(source[command]) <= 31;
      end
    end
  end

  // The bytes a command reads run from its source to the lowest of
  // source + last, source + 31 - destination and 31. Compare that top byte
  // with each room instead of marking all 32 bytes, because the flags decide
  // whether the walk ends in the same cycle.
  always_comb begin
    past_end = 1'b0;
    past_length = 1'b0;
    for (int command = 0; command < 2; command++) begin
      source_end[command] = {1'b0, source[command]} + {3'd0, last[command]};
      source_room[command] = {1'b0, source[command]} + {1'b0, ~destination[command]};
      if (enable[command]
          && source_end[command] >= room_end
          && source_room[command] >= room_end
          && room_end <= 6'd31) begin
        past_end = 1'b1;
      end
      if (enable[command]
          && source_end[command] >= room_length
          && source_room[command] >= room_length
          && room_length <= 6'd31) begin
        past_length = 1'b1;
      end
    end
  end

  // apply command 0, then command 1
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      if (copy[1][index]) begin
        vector_out[8*index +: 8] = rotated[1][8*index +: 8];
      end else if (copy[0][index]) begin
        vector_out[8*index +: 8] = rotated[0][8*index +: 8];
      end else begin
        vector_out[8*index +: 8] = vector_in[8*index +: 8];
      end
    end
  end

endmodule
