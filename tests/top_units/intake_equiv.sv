// Intake equivalence proof

module intake_equiv (
  input logic        clk,
  input logic        rst_n,
  input logic        rst_n_pin,
  input logic        scan_en,
  input logic        ready_enable,
  input logic        idx_valid,
  input logic        idx_config,
  input logic [95:0] idx_data,
  input logic        pop
);

  localparam int DEPTH = kvg_pkg::INTAKE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic        reference_idx_ready;
  logic        reference_head_valid;
  logic        reference_head_config;
  logic [95:0] reference_head_data;
  logic        design_idx_ready;
  logic        design_head_valid;
  logic        design_head_config;
  logic [95:0] design_head_data;

  // Both intakes on the same pins
  // The proof runs with multiclock on and clk as a free input, so the
  // entries' gated clocks are modelled with their latches as built.
  kvg_intake_ref u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_pin    (rst_n_pin),
    .scan_en      (scan_en),
    .ready_enable (ready_enable),
    .idx_valid    (idx_valid),
    .idx_ready    (reference_idx_ready),
    .idx_config   (idx_config),
    .idx_data     (idx_data),
    .head_valid   (reference_head_valid),
    .head_config  (reference_head_config),
    .head_data    (reference_head_data),
    .pop          (pop)
  );

  kvg_intake u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_pin    (rst_n_pin),
    .scan_en      (scan_en),
    .ready_enable (ready_enable),
    .idx_valid    (idx_valid),
    .idx_ready    (design_idx_ready),
    .idx_config   (idx_config),
    .idx_data     (idx_data),
    .head_valid   (design_head_valid),
    .head_config  (design_head_config),
    .head_data    (design_head_data),
    .pop          (pop)
  );

  // Mark the first edge, which samples rst_n low
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start both from the same power-up state and a common reset.
  // Every register that both copies have starts equal, because the entries
  // are never reset and an entry written at the first edge depends on the
  // write pointer and idx_ready before reset. The head, second pointer and
  // valid registers of the design start free.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_design.write_pointer == u_reference.write_pointer);
      assume (u_design.read_pointer == u_reference.read_pointer);
      assume (u_design.count == u_reference.count);
      assume (design_idx_ready == reference_idx_ready);
    end
  end

  // Check every output in every cycle after the first edge
  always_comb begin
    if (started) begin
      assert (design_idx_ready == reference_idx_ready);
      assert (design_head_valid == reference_head_valid);
      assert (design_head_config == reference_head_config);
      assert (design_head_data == reference_head_data);
    end
  end

  // Keep the state of both copies in step, so that induction closes
  always_comb begin
    if (started) begin
      assert (u_design.write_pointer == u_reference.write_pointer);
      assert (u_design.read_pointer == u_reference.read_pointer);
      assert (u_design.count == u_reference.count);
      assert (u_design.second_pointer == POINTER_WIDTH'((u_design.read_pointer + 1) % DEPTH));
      assert (u_design.head == u_design.entry[u_design.read_pointer]);
      assert (u_design.head_present == (u_design.count != '0));
    end
  end

  // Reach a full queue, a push into an empty one, and a push with a pop of
  // the last entry, by legal traffic only
  logic empty_pop = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n && pop && !reference_head_valid) begin
      empty_pop <= 1'b1;
    end
  end

  always_comb begin
    if (started && rst_n && !empty_pop) begin
      cover (u_reference.count == DEPTH);
      cover (u_reference.count == 0 && idx_valid && reference_idx_ready);
      cover (u_reference.count == 1 && pop && idx_valid && reference_idx_ready);
    end
  end

  // Keep each entry and its gate's latch equal in both copies
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic same_word;
    logic same_latch;

    assign same_word = (u_design.entry[i] == u_reference.entry[i]);
    assign same_latch = (u_design.gen_entry[i].u_gate.u_icg.enable_latch
                         == u_reference.gen_entry[i].u_gate.u_icg.enable_latch);

    always_comb begin
      if (!started) begin
        assume (same_word);
        assume (same_latch);
      end else begin
        assert (same_word);
        assert (same_latch);
      end
    end
  end

endmodule
