// Two-stage CRC-32 over one 256-bit beat per cycle, reflected Ethernet polynomial.
module crc32_accumulate (
  input  logic         clk,
  input  logic         advance,
  input  logic         in_update,  // beat holds CRC bytes
  input  logic         in_first,   // first CRC beat of the frame
  input  logic [255:0] in_data,    // bytes outside the CRC range already zeroed
  output logic [31:0]  state
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] zero_bit_step(logic [31:0] value);
    return value[0] ? ((value >> 1) ^ POLY) : (value >> 1);
  endfunction

  // Row o (bits 256*o upwards) holds the data bits that reach state bit o from a zero start.
  function automatic logic [32*256-1:0] data_matrix();
    logic [32*256-1:0] matrix;
    logic [31:0]        column;
    matrix = '0;
    column = POLY;
    for (int i = 255; i >= 0; i--) begin
      for (int o = 0; o < 32; o++) begin
        matrix[256*o + i] = column[o];
      end
      column = zero_bit_step(column);
    end
    return matrix;
  endfunction

  // Row o (bits 32*o upwards) holds the state bits that reach state bit o across 256 zero bits.
  function automatic logic [32*32-1:0] state_matrix();
    logic [32*32-1:0] matrix;
    logic [31:0]       column;
    matrix = '0;
    for (int j = 0; j < 32; j++) begin
      column = 32'd1 << j;
      for (int step = 0; step < 256; step++) begin
        column = zero_bit_step(column);
      end
      for (int o = 0; o < 32; o++) begin
        matrix[32*o + j] = column[o];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] advance_initial();
    logic [31:0] value;
    value = 32'hFFFFFFFF;
    for (int step = 0; step < 256; step++) begin
      value = zero_bit_step(value);
    end
    return value;
  endfunction

  localparam logic [32*256-1:0] DATA_MATRIX   = data_matrix();
  localparam logic [32*32-1:0]  STATE_MATRIX  = state_matrix();
  localparam logic [31:0]       INIT_ADVANCED = advance_initial();

  logic [31:0] partial_low;
  logic [31:0] partial_high;
  logic        stage_update;
  logic        stage_first;
  logic [31:0] state_term;

  // DATA TERM
  always_ff @(posedge clk) begin
    if (advance) begin
      stage_update <= in_update;
      stage_first  <= in_first;
      for (int o = 0; o < 32; o++) begin
        partial_low[o]  <= ^(in_data[127:0] & DATA_MATRIX[256*o +: 128]);
        partial_high[o] <= ^(in_data[255:128] & DATA_MATRIX[256*o + 128 +: 128]);
      end
    end
  end

  // STATE UPDATE
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      state_term[o] = ^(state & STATE_MATRIX[32*o +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage_update) begin
      if (stage_first) begin
        state <= INIT_ADVANCED ^ partial_low ^ partial_high;
      end else begin
        state <= state_term ^ partial_low ^ partial_high;
      end
    end
  end

endmodule
