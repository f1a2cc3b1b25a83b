// Row group distributor

module kvg_distributor #(
  parameter int CREDITS = kvg_pkg::REQ_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  input  logic        release_valid,
  input  logic [67:0] release_group,
  output logic        release_taken,

  input  logic        hit_valid,
  input  logic [67:0] hit_group,
  output logic        hit_taken,

  output logic [3:0]  credit_available,

  output logic [3:0]   req_valid,
  output logic [11:0]  req_slot,
  output logic [7:0]   req_head,
  output logic [35:0]  req_page,
  output logic [15:0]  req_row_valid,
  output logic [63:0]  req_offset,
  output logic [127:0] req_mask,
  input  logic [3:0]   req_credit
);

  // A row group is {slot[4:0], head[1:0], page[8:0], row_valid[3:0],
  // offset[15:0], mask[31:0]}, with the partition in slot bits 1:0.
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);

  logic [CREDIT_WIDTH-1:0] credit [4];
  logic [3:0]              credit_back_near;
  logic [3:0]              credit_back;
  logic                    send;
  logic [67:0]             send_group;
  logic [1:0]              send_partition;
  logic                    near_valid;
  logic [67:0]             near_group;
  logic [3:0]              near_partition;
  logic [3:0]              far_valid;
  logic [65:0]             far_group [4];

  // Released groups go ahead of new hits
  assign release_taken = release_valid;
  assign hit_taken = hit_valid & ~release_valid & credit_available[hit_group[64:63]];
  assign send = release_taken | hit_taken;
  assign send_group = release_valid ? release_group : hit_group;
  assign send_partition = send_group[64:63];

  // Return credits through two registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back_near <= '0;
      credit_back <= '0;
    end else begin
      credit_back_near <= req_credit;
      credit_back <= credit_back_near;
    end
  end

  // Credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        credit[p] <= CREDIT_WIDTH'(CREDITS);
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic spend;
        spend = send & (send_partition == p[1:0]);
        credit[p] <= credit[p] + CREDIT_WIDTH'(credit_back[p]) - CREDIT_WIDTH'(spend);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credit_available[p] = (credit[p] != '0);
    end
  end

  // Near stage, shared by the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      near_group <= send_group;
    end
  end

  // Decode the near group's partition
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      near_partition[p] = near_valid & (near_group[64:63] == p[1:0]);
    end
  end

  // Far stage, one copy per partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_valid <= '0;
    end else begin
      far_valid <= near_partition;
    end
  end

  // Load each copy only with its own partition's groups, so that synthesis
  // keeps the four copies apart and each can be placed by its partition
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (near_partition[p]) begin
        far_group[p] <= {near_group[67:65], near_group[62:0]};
      end
    end
  end

  // Drive each partition from its own copy
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      req_valid[p] = far_valid[p];
      req_slot[3*p +: 3] = far_group[p][65:63];
      req_head[2*p +: 2] = far_group[p][62:61];
      req_page[9*p +: 9] = far_group[p][60:52];
      req_row_valid[4*p +: 4] = far_group[p][51:48];
      req_offset[16*p +: 16] = far_group[p][47:32];
      req_mask[32*p +: 32] = far_group[p][31:0];
    end
  end

  // Check credits stay within the queue depth and are spent only when held
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      for (int p = 0; p < 4; p++) begin
        assert (credit[p] <= CREDIT_WIDTH'(CREDITS));
      end
      assert (!(send & ~credit_available[send_partition]));
    end
  end

endmodule
