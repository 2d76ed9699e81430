// Data array: eight way macros with their access, write-data and T registers
module lsu_data_array
  import lsu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Next access of each way, loaded into the access registers at the coming edge
  input  logic [WAYS-1:0] access_enable,
  input  logic [WAYS-1:0] access_write,
  input  logic [WAYS-1:0][7:0] access_address,
  input  logic write_load,
  input  logic write_from_fill,
  input  logic [127:0] fill_data,
  input  logic [127:0] drain_data,

  // Load read, doubleword of every way into the T registers
  input  logic load_capture,
  input  logic load_dword,
  output logic [WAYS-1:0][63:0] way_dword,

  // Single-way row read for the line reader or the drain
  input  logic row_read,
  input  logic [2:0] row_read_way,
  input  logic row_read_drain,
  output logic row_valid,
  output logic row_drain,
  output logic [127:0] row_data
);

  // Access registers
  logic [WAYS-1:0] enable_q;
  logic [WAYS-1:0] write_q;
  logic [WAYS-1:0][7:0] address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
      address_q <= '0;
    end else begin
      enable_q <= access_enable;
      write_q <= access_write;
      address_q <= access_address;
    end
  end

  // Write data, one row shared by every way
  logic [127:0] write_data_q;
  logic write_clock;

  lsu_clock_gate u_write_gate (
    .clk_in(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .clk_out(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_q <= write_from_fill ? fill_data : drain_data;
  end

  // Macros and T registers, one pair of each per way
  logic [WAYS-1:0][127:0] read_data;

  for (genvar w = 0; w < WAYS; w++) begin : way
    logic dword_clock;
    logic [63:0] dword_q;

    lsu_data_ram u_ram (
      .clk(clk),
      .enable(enable_q[w]),
      .write_enable(write_q[w]),
      .address(address_q[w]),
      .write_data(write_data_q),
      .read_data(read_data[w])
    );

    lsu_clock_gate u_dword_gate (
      .clk_in(clk),
      .enable(load_capture),
      .test_enable(scan_en),
      .clk_out(dword_clock)
    );

    always_ff @(posedge dword_clock) begin
      dword_q <= load_dword ? read_data[w][127:64] : read_data[w][63:0];
    end

    assign way_dword[w] = dword_q;
  end

  // Row read tracking, data valid two cycles after the grant
  logic [1:0] row_pipe_q;
  logic [1:0] row_drain_q;
  logic [2:0] row_way_access_q;
  logic [2:0] row_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_pipe_q <= '0;
      row_drain_q <= '0;
      row_way_access_q <= '0;
      row_way_q <= '0;
    end else begin
      row_pipe_q <= {row_pipe_q[0], row_read};
      row_drain_q <= {row_drain_q[0], row_read_drain};
      row_way_access_q <= row_read_way;
      row_way_q <= row_way_access_q;
    end
  end

  assign row_valid = row_pipe_q[1];
  assign row_drain = row_drain_q[1];
  assign row_data = read_data[row_way_q];

endmodule
