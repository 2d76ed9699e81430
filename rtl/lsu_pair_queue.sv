// Two-entry queue whose first slot drives the outputs from flops
module lsu_pair_queue #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [1:0] valid,
  output logic [WIDTH-1:0] head
);

  logic [1:0] valid_q;
  logic [1:0][WIDTH-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      data_q <= '0;
    end else if (pop) begin
      valid_q[0] <= valid_q[1] || push;
      valid_q[1] <= valid_q[1] && push;
      // Slot 0 loads only what becomes valid, so an idle output holds known data
      if (valid_q[1]) begin
        data_q[0] <= data_q[1];
      end else if (push) begin
        data_q[0] <= push_data;
      end
      if (valid_q[1] && push) begin
        data_q[1] <= push_data;
      end
    end else if (push) begin
      if (!valid_q[0]) begin
        valid_q[0] <= 1'b1;
        data_q[0] <= push_data;
      end else begin
        valid_q[1] <= 1'b1;
        data_q[1] <= push_data;
      end
    end
  end

  assign valid = valid_q;
  assign head = data_q[0];

endmodule
