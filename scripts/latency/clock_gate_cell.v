// ==========================================================================
// clock_gate_cell.v  Zero-delay model of the clock gate cell
// ==========================================================================

// The Liberty view gives the latch of this cell as a state table, which
// the netlist reader cannot turn into logic, so the cell is kept as a
// black box there and simulated from this model.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enabled;

  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
