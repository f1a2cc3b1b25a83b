// Distributor unit test

module distributor_tb;

  parameter int CYCLES = 4000;

  localparam int CREDITS = 8;

  logic        clk;
  logic        rst_n;
  logic        release_valid;
  logic [67:0] release_group;
  logic        release_taken;
  logic        hit_valid;
  logic [67:0] hit_group;
  logic        hit_taken;
  logic [3:0]  credit_available;
  logic [3:0]  req_valid;
  logic [11:0]  req_slot;
  logic [7:0]   req_head;
  logic [35:0]  req_page;
  logic [15:0]  req_row_valid;
  logic [63:0]  req_offset;
  logic [127:0] req_mask;
  logic [3:0]  req_credit;

  kvg_distributor dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_pin        (rst_n),
    .release_valid    (release_valid),
    .release_group    (release_group),
    .release_taken    (release_taken),
    .hit_valid        (hit_valid),
    .hit_group        (hit_group),
    .hit_taken        (hit_taken),
    .credit_available (credit_available),
    .req_valid        (req_valid),
    .req_slot         (req_slot),
    .req_head         (req_head),
    .req_page         (req_page),
    .req_row_valid    (req_row_valid),
    .req_offset       (req_offset),
    .req_mask         (req_mask),
    .req_credit       (req_credit)
  );

  // Expected groups per partition, and each partition's request queue
  logic [67:0] expected [4][16];
  int          expected_cycle [4][16];
  int          expected_head [4];
  int          expected_count [4];
  int queue_fill [4];
  int errors;
  int sent;
  int received;
  int hit_percent;
  int release_percent;
  int drain_percent;
  int cycle;
  int most_latency;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [67:0] random_group();
    logic [67:0] group;
    group = {$urandom, $urandom, $urandom};
    group[51:48] = 4'b0001 | 4'($urandom);
    return group;
  endfunction

  task automatic expect_group(input logic [67:0] group);
    int p;
    int tail;
    p = group[64:63];
    tail = (expected_head[p] + expected_count[p]) % 16;
    expected[p][tail] = group;
    expected_cycle[p][tail] = cycle;
    expected_count[p]++;
    sent++;
  endtask

  // Watch the partition pins and model the request queues
  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (release_taken && hit_taken) begin
        $display("ERROR release and hit taken together");
        errors++;
      end
      if (release_valid && !release_taken) begin
        $display("ERROR release not taken");
        errors++;
      end
      if (release_taken) begin
        expect_group(release_group);
      end
      if (hit_taken) begin
        expect_group(hit_group);
      end
      for (int p = 0; p < 4; p++) begin
        if (req_valid[p]) begin
          logic [67:0] group;
          int latency;
          if (expected_count[p] == 0) begin
            $display("ERROR partition %0d got a group nobody sent", p);
            errors++;
          end else begin
            group = expected[p][expected_head[p]];
            latency = cycle - expected_cycle[p][expected_head[p]];
            expected_head[p] = (expected_head[p] + 1) % 16;
            expected_count[p]--;
            if (latency != 2) begin
              $display("ERROR partition %0d group after %0d edges", p, latency);
              errors++;
            end
            if ({req_slot[3*p +: 3], req_head[2*p +: 2], req_page[9*p +: 9], req_row_valid[4*p +: 4], req_offset[16*p +: 16], req_mask[32*p +: 32]} !== {group[67:65], group[62:0]}) begin
              $display("ERROR partition %0d fields differ", p);
              errors++;
            end
          end
          queue_fill[p]++;
          if (queue_fill[p] > CREDITS) begin
            $display("ERROR partition %0d queue overrun", p);
            errors++;
          end
          received++;
        end
      end
    end
  end

  // Drain the request queues at random, one credit pulse per group
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n && queue_fill[p] > 0 && ($urandom % 100) < drain_percent) begin
        req_credit[p] <= 1'b1;
        queue_fill[p]--;
      end else begin
        req_credit[p] <= 1'b0;
      end
    end
  end

  initial begin
    errors = 0;
    sent = 0;
    received = 0;
    cycle = 0;
    for (int p = 0; p < 4; p++) begin
      queue_fill[p] = 0;
      expected_head[p] = 0;
      expected_count[p] = 0;
    end
    rst_n = 1'b0;
    release_valid = 1'b0;
    hit_valid = 1'b0;
    release_group = '0;
    hit_group = '0;
    drain_percent = 50;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("distributor_tb: random traffic, %0d cycles", CYCLES);
    for (int c = 0; c < CYCLES; c++) begin
      if (c % 1000 == 0) begin
        hit_percent = 30 + ($urandom % 71);
        release_percent = $urandom % 40;
        drain_percent = 3 + ($urandom % 60);
        $display("distributor_tb: cycle %0d, hits %0d%%, releases %0d%%, drain %0d%%, %0d sent", c, hit_percent, release_percent, drain_percent, sent);
      end
      if (!hit_valid || hit_taken) begin
        hit_valid = ($urandom % 100) < hit_percent;
        hit_group = random_group();
      end
      release_group = random_group();
      release_valid = (($urandom % 100) < release_percent) && credit_available[release_group[64:63]];
      @(posedge clk);
      #1;
    end
    hit_valid = 1'b0;
    release_valid = 1'b0;
    drain_percent = 100;
    repeat (20) @(posedge clk);
    #1;
    for (int p = 0; p < 4; p++) begin
      if (expected_count[p] != 0 || !credit_available[p] || dut.credit[p] != 4'(CREDITS)) begin
        $display("ERROR partition %0d: %0d groups lost, credits not returned", p, expected_count[p]);
        errors++;
      end
    end
    $display("distributor_tb: %0d sent, %0d received, %0d errors", sent, received, errors);
    if (errors == 0 && sent == received) begin
      $display("PASS distributor_tb");
    end else begin
      $display("FAIL distributor_tb");
    end
    $finish;
  end

endmodule
