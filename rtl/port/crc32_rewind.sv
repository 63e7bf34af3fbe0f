// Removes the zero padding of a partial last beat from a CRC-32 state and forms the FCS.
module crc32_rewind (
  input  logic        clk,
  input  logic        advance,
  input  logic        in_last,       // state is final for its frame
  input  logic [31:0] in_state,
  input  logic [4:0]  in_pad_bytes,
  output logic [31:0] fcs
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  // Inverse of one zero-bit step: bit 31 of the stepped value is the bit that was shifted out.
  function automatic logic [31:0] zero_bit_unstep(logic [31:0] value);
    logic low;
    low = value[31];
    return ((low ? (value ^ POLY) : value) << 1) | {31'd0, low};
  endfunction

  function automatic logic [32*32-1:0] unstep_matrix(int bytes);
    logic [32*32-1:0] matrix;
    logic [31:0]       column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int step = 0; step < 8 * bytes; step++) begin
        column = zero_bit_unstep(column);
      end
      for (int o = 0; o < 32; o++) begin
        matrix[32*o + j] = column[o];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] apply(logic [32*32-1:0] matrix, logic [31:0] value);
    logic [31:0] result;
    for (int o = 0; o < 32; o++) begin
      result[o] = ^(value & matrix[32*o +: 32]);
    end
    return result;
  endfunction

  localparam logic [32*32-1:0] BACK_16 = unstep_matrix(16);
  localparam logic [32*32-1:0] BACK_8  = unstep_matrix(8);
  localparam logic [32*32-1:0] BACK_4  = unstep_matrix(4);
  localparam logic [32*32-1:0] BACK_2  = unstep_matrix(2);
  localparam logic [32*32-1:0] BACK_1  = unstep_matrix(1);

  logic [31:0] coarse_16;
  logic [31:0] coarse_8;
  logic        coarse_last;
  logic [31:0] coarse_state;
  logic [2:0]  fine_pad;
  logic [31:0] fine_4;
  logic [31:0] fine_2;
  logic [31:0] fine_1;

  // COARSE STEPS
  assign coarse_16 = in_pad_bytes[4] ? apply(BACK_16, in_state) : in_state;
  assign coarse_8  = in_pad_bytes[3] ? apply(BACK_8, coarse_16) : coarse_16;

  // The FCS is held until the next frame reaches its last CRC beat, because a
  // short last beat takes its first FCS bytes from the beat before.
  always_ff @(posedge clk) begin
    if (advance) begin
      coarse_last <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_last) begin
      coarse_state <= coarse_8;
      fine_pad     <= in_pad_bytes[2:0];
    end
  end

  // FINE STEPS
  assign fine_4 = fine_pad[2] ? apply(BACK_4, coarse_state) : coarse_state;
  assign fine_2 = fine_pad[1] ? apply(BACK_2, fine_4) : fine_4;
  assign fine_1 = fine_pad[0] ? apply(BACK_1, fine_2) : fine_2;

  always_ff @(posedge clk) begin
    if (advance && coarse_last) begin
      fcs <= ~fine_1;
    end
  end

endmodule
