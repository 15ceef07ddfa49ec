// CRC-32C of bytes 4 to 63 of a response beat as a set of XOR trees.
module margam_crc32c (
  input  logic [479:0] data,
  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78; // Castagnoli, reflected

  // One shift of the reflected register with a zero input bit
  function automatic logic [31:0] shift_zero(input logic [31:0] state);
    shift_zero = (state >> 1) ^ (state[0] ? POLYNOMIAL : 32'd0);
  endfunction

  // Stream bits that reach CRC bit index. The stream runs from data[0] to
  // data[479], because bytes enter in ascending order, least significant bit
  // first.
  function automatic logic [479:0] column_mask(input logic [4:0] index);
    logic [31:0] effect;
    effect = POLYNOMIAL;
    column_mask = '0;
    for (int k = 479; k >= 0; k--) begin
      column_mask[k] = effect[index];
      effect = shift_zero(effect);
    end
  endfunction

  // Initial value carried through the whole beat, with the final inversion
  function automatic logic [31:0] preset_effect();
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int k = 0; k < 480; k++) begin
      state = shift_zero(state);
    end
    preset_effect = ~state;
  endfunction

  localparam logic [31:0] OFFSET = preset_effect();

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [479:0] MASK = column_mask(5'(i));
    assign crc[i] = (^(data & MASK)) ^ OFFSET[i];
  end

endmodule
