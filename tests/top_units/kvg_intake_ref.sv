// Index link intake FIFO, reference copy
// The intake as of commit 670384f, before its head register, kept as the
// reference of the intake equivalence proof (intake_equiv.sby).

module kvg_intake_ref #(
  parameter int DEPTH = kvg_pkg::INTAKE_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,
  input  logic        ready_enable,

  input  logic        idx_valid,
  output logic        idx_ready,
  input  logic        idx_config,
  input  logic [95:0] idx_data,

  output logic        head_valid,
  output logic        head_config,
  output logic [95:0] head_data,
  input  logic        pop
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     push;
  logic [COUNT_WIDTH:0]     free_after_pop;
  logic [96:0]              entry [DEPTH];
  logic [DEPTH-1:0]         entry_clk;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign push = idx_valid & idx_ready;

  // Entries, written straight from the pins
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [96:0] word;

    kvg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= {idx_config, idx_data};
    end

    assign entry[i] = word;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // Drive ready only while two entries are free after this cycle's pop,
  // because a transfer may complete at the same edge without idx_valid
  // being looked at here. The pin itself clears ready at the first edge
  // that samples the reset.
  assign free_after_pop = (COUNT_WIDTH + 1)'(DEPTH) - {1'b0, count} + (COUNT_WIDTH + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= ready_enable & rst_n_pin & (free_after_pop >= (COUNT_WIDTH + 1)'(2));
    end
  end

  // Head of the queue
  assign head_valid = (count != '0);
  assign head_config = entry[read_pointer][96];
  assign head_data = entry[read_pointer][95:0];

  // Check no push into a full queue and no pop from an empty one
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      assert (!(push & (count == COUNT_WIDTH'(DEPTH)) & ~pop));
      assert (!(pop & ~head_valid));
    end
  end

endmodule
