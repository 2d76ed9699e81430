// Age order of queue entries, one flop per pair of entries
module lsu_age_matrix #(
  parameter int DEPTH = 24
) (
  input  logic clk,

  // Allocation; alloc_older[j]: the new entry is older than entry j
  input  logic [DEPTH-1:0] alloc_write,
  input  logic [DEPTH-1:0] alloc_older,

  // older[i][j]: entry i is older than entry j; younger[i][j]: entry i is younger than entry j
  output logic [DEPTH-1:0][DEPTH-1:0] older,
  output logic [DEPTH-1:0][DEPTH-1:0] younger
);

  // A pair is rewritten when either of its entries is allocated. Entries that are not valid keep stale bits,
  // which every reader masks with its own valid vector.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_column
      if (i < j) begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (alloc_write[i]) begin
            older_q <= alloc_older[j];
          end else if (alloc_write[j]) begin
            older_q <= !alloc_older[i];
          end
        end

        assign older[i][j] = older_q;
        assign older[j][i] = !older_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end
      assign younger[i][j] = older[j][i];
    end
  end

endmodule
