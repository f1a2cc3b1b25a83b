// Request queue

module kvg_part_req_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_group,
  input  logic             pop,
  output logic [WIDTH-1:0] head_group,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;

  assign empty = write_pointer == read_pointer;
  assign head_group = entries[read_pointer[POINTER_BITS-1:0]];

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  // Store groups
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer[POINTER_BITS-1:0]] <= push_group;
  end

endmodule
