// Header window alignment
module hpf_lane_align (
  input  logic [255:0] even_data,
  input  logic [255:0] odd_data,
  input  logic         odd_first,
  input  logic [4:0]   rotate,
  input  logic [31:0]  keep,
  output logic [511:0] window,
  output logic [255:0] header
);

  logic [511:0] shifted;

  // put the lower window word first
  always_comb begin
    window = odd_first ? {even_data, odd_data} : {odd_data, even_data};
  end

  // shift the header to byte 0
  always_comb begin
    shifted = window >> {rotate, 3'd0};
  end

  // zero bytes past the packet
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      header[8*index +: 8] = keep[index] ? shifted[8*index +: 8] : 8'd0;
    end
  end

endmodule
