// Probe of $isunknown under Icarus Verilog, run by `make isunknown-probe`.
// Each form below stands in an if condition at rising clock edges: three
// samples with a known operand, then three with an unknown one. The probe
// prints how many samples of each kind the form called unknown; a correct
// simulator prints 0 of 3 and 3 of 3 on every line. It judges nothing.
//
// The first two forms are those that the project's Icarus benches use: a
// whole vector under && (the SRAM models' address) and a one-bit signal (the
// rate-mux bench's clock output). The third, a concatenation of elements of
// packed arrays at a generate index, is a form that the four-state reset
// check once used.
module isunknown_probe;
  logic            clk = 1'b0;
  logic            enable = 1'b1;
  logic [7:0]      address;
  logic            clock_out;
  logic [1:0][7:0] beat;
  logic [1:0]      flag;
  int              vector_unknown   = 0;
  int              bit_unknown      = 0;
  int              element_unknown[2];

  always #5 clk = ~clk;

  always @(posedge clk)
    if (enable === 1'b1 && !$isunknown(address)) ;
    else vector_unknown++;

  always @(posedge clk)
    if ($isunknown(clock_out)) bit_unknown++;

  for (genvar p = 0; p < 2; p++) begin : g_element
    always @(posedge clk)
      if ($isunknown({beat[p], flag[p]})) element_unknown[p]++;
  end

  task automatic report(input string form, input int known_said, input int total_said);
    $display("%s: called unknown in %0d of 3 known samples and %0d of 3 unknown samples",
             form, known_said, total_said - known_said);
  endtask

  initial begin
    int vector_known, bit_known, element_known[2];
    element_unknown[0] = 0; element_unknown[1] = 0;
    address = 8'h03; clock_out = 1'b0; beat = '0; flag = '0;
    repeat (3) @(negedge clk);
    vector_known = vector_unknown; bit_known = bit_unknown;
    element_known[0] = element_unknown[0]; element_known[1] = element_unknown[1];
    address = 8'b0000_x000; clock_out = 1'bx; beat[0] = 8'bx; beat[1] = 8'h55; flag[1] = 1'bz;
    repeat (3) @(negedge clk);
    report("whole vector under &&", vector_known, vector_unknown);
    report("one-bit signal", bit_known, bit_unknown);
    for (int p = 0; p < 2; p++)
      report($sformatf("concatenated packed-array elements at generate index %0d", p),
             element_known[p], element_unknown[p]);
    $finish;
  end
endmodule

// The same count for the form that the four-state reset check once used, in
// a module of its own: a concatenation of packed-array elements at a
// generate index, in an if condition, with known operands only. Icarus
// Verilog 13.0 called every sample of it unknown when this probe was
// written, although the same form in isunknown_probe above was judged right.
module isunknown_probe_fault;
  logic            clk = 1'b0;
  logic [3:0][7:0] beat;
  logic [3:0]      flag;
  int              said_unknown[2];

  always #5 clk = ~clk;

  for (genvar p = 0; p < 2; p++) begin : g_element
    always @(posedge clk)
      if ($isunknown({beat[p], flag[p]})) said_unknown[p]++;
  end

  initial begin
    beat = '0; flag = '0;
    repeat (3) @(negedge clk);
    for (int p = 0; p < 2; p++)
      $display("known concatenated packed-array elements at generate index %0d: called unknown in %0d of 3 samples",
               p, said_unknown[p]);
    $finish;
  end
endmodule
