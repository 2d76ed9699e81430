// Behavioural model of the 64x256 single-port macro: a write replaces the row, read data is registered
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  reg [255:0] mem [0:63];

  // Stored-bit faults for the testbench. Each +fakeram7_64x256_faultN=EDGE,ROW,BITS,NAME (N from 0 to 7) inverts
  // the bits set in BITS (hex) of row ROW at the EDGE-th rising clock edge, in every instance whose path contains
  // NAME. A write to the row at that edge is inverted as it is stored.
  localparam FAULTS = 8;

  reg [63:0] fault_edge [0:FAULTS-1];
  reg [5:0] fault_row [0:FAULTS-1];
  reg [255:0] fault_bits [0:FAULTS-1];
  reg [63:0] edge_count;
  reg [255:0] stored;
  integer f;

  function automatic bit path_contains(input string path, input string name);
    path_contains = 1'b0;
    for (int start = 0; start + name.len() <= path.len(); start++)
      if (name.len() > 0 && path.substr(start, start + name.len() - 1) == name)
        path_contains = 1'b1;
  endfunction

  initial begin
    string text;
    string name;
    string path;
    int edge_number;
    int row;
    reg [255:0] bits;
    edge_count = 0;
    path = $sformatf("%m");
    for (f = 0; f < FAULTS; f = f + 1) begin
      fault_edge[f] = 0;
      fault_row[f] = 0;
      fault_bits[f] = 0;
      if ($value$plusargs($sformatf("fakeram7_64x256_fault%0d=%%s", f), text)) begin
        if ($sscanf(text, "%d,%d,%h,%s", edge_number, row, bits, name) == 4 && path_contains(path, name)) begin
          fault_edge[f] = edge_number;
          fault_row[f] = row;
          fault_bits[f] = bits;
        end
      end
    end
  end

  // A write cycle reads the old row, as the macro does
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    for (f = 0; f < FAULTS; f = f + 1) begin
      if (fault_bits[f] != 0 && edge_count + 1 == fault_edge[f]) begin
        stored = (ce_in && we_in && addr_in == fault_row[f]) ? wd_in : mem[fault_row[f]];
        mem[fault_row[f]] <= stored ^ fault_bits[f];
      end
    end
  end

endmodule
