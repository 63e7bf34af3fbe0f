`timescale 1ns/1ps

module fakeram7_256x32 (
  output logic [31:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] memory [256];

  // The kit's own model ORs each write into the old word, which never clears
  // the unknown power-up contents, so a write replaces the word here. A write
  // that may happen at an unknown place corrupts the whole array, and read data
  // is unknown after a cycle without a read, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
    end

    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
