// Forward minimum-cost pass over one block's match stream.
module lane_relax #(
  parameter int W = 32                    // match lengths priced per cycle, 8 to 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_start,
  input  logic [5:0]  cfg_sufficient,

  input  logic        match_valid,
  input  logic [11:0] match_pos,
  input  logic [5:0]  match_length,
  input  logic [11:0] match_offset,
  output logic        match_ready,

  output logic        node_write,
  output logic        node_bank,
  output logic [7:0]  node_addr,
  output logic [63:0] node_wdata,

  output logic        window_done,
  output logic [12:0] window_run,
  input  logic        window_free
);

  localparam int DEPTH = 32;              // farthest node a match reaches
  localparam int PASSES = 28 / W + 1;     // price passes of a 31-byte or sufficient 32-byte match
  localparam logic [7:0] PHASE_START = 8'd241;

  // BLOCK CLEAR

  // Clear a cycle after block_start to give the clear's wide fanout a whole cycle.
  logic block_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_clear <= 1'b0;
    end else begin
      block_clear <= block_start;
    end
  end

  // CLOCK GATE

  logic gated_clk;
  logic active;
  logic price_active;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (active | block_clear | price_active | node_write | window_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STATE

  logic [12:0] position;                  // next entry, 4096 is the closing node
  logic [3:0]  windows_freed;

  logic [13:0] literal;                   // cost of a literal from the last settled node
  logic [12:0] run;
  logic [7:0]  phase;                     // (run + 241) mod 255, zero when the next literal adds a length byte
  logic        forced;                    // next settled node ends a sufficient match
  logic [5:0]  discard_left;

  logic        slot_valid  [1:DEPTH];     // pending match arrival of node position - 1 + d
  logic [13:0] slot_cost   [1:DEPTH];
  logic [5:0]  slot_length [1:DEPTH];
  logic [11:0] slot_offset [1:DEPTH];

  logic [1:0]  price_pass;
  logic [13:0] price_cost3;
  logic [13:0] price_cost4;
  logic [5:0]  price_length;
  logic [11:0] price_offset;
  logic        price_sufficient;

  logic [31:0] hold_record;               // even node of a word

  // ENTRY ACCEPT

  logic        price_last;
  logic        price_busy;
  logic        closing;
  logic        accept;
  logic        discarded;
  logic        settle;
  logic        has_match;
  logic        sufficient;
  logic [1:0]  first_pass;

  always_comb begin
    price_last = price_sufficient || (8'd4 + 8'((32'(price_pass) + 1) * W) > {2'b0, price_length});
    price_busy = price_active && !price_last;
    closing = active && position == 13'd4096 && !price_busy;
    accept = (match_valid && match_ready) || closing;
    discarded = discard_left != 6'd0;
    settle = accept && position != 13'd0 && !discarded;
    has_match = accept && !closing && !discarded && match_length >= 6'd4;
    sufficient = match_length == cfg_sufficient;
    first_pass = sufficient ? 2'(32'(match_length - 6'd4) / W) : 2'd0;
  end

  // SETTLE DECISION

  // Every outcome is computed from registers alongside the compare, which then only selects.
  // The loop holds the literal's cost rather than the node's, to keep adders out of it.
  logic        take_match;
  logic [13:0] literal_next;
  logic [13:0] match_literal;
  logic [13:0] literal_cost3;
  logic [13:0] literal_cost4;
  logic [13:0] match_cost3;
  logic [13:0] match_cost4;
  logic [13:0] settled_literal;
  logic [12:0] settled_run;
  logic [7:0]  settled_phase;
  logic [31:0] settled_record;

  always_comb begin
    literal_next  = phase == 8'd254 ? literal + 14'd2 : literal + 14'd1;
    match_literal = slot_cost[1] + 14'd1;
    literal_cost3 = literal + 14'd3;
    literal_cost4 = literal + 14'd4;
    match_cost3   = slot_cost[1] + 14'd3;
    match_cost4   = slot_cost[1] + 14'd4;

    take_match = forced || (slot_valid[1] && slot_cost[1] <= literal);

    settled_literal = take_match ? match_literal : literal_next;
    settled_run     = take_match ? 13'd0 : run + 13'd1;
    settled_phase   = take_match ? PHASE_START : (phase == 8'd254 ? 8'd0 : phase + 8'd1);
    settled_record  = take_match ? {1'b1, slot_length[1], slot_offset[1], 13'd0}
                                 : {19'd0, settled_run};
  end

  // PRICE LANES

  logic [5:0]  lane_length  [W];
  logic        lane_pending [W];
  logic [13:0] lane_cost    [W];
  logic [13:0] lane_price   [W];
  logic        lane_hit     [W];
  logic        slot_hit     [1:DEPTH];

  always_comb begin
    for (int w = 0; w < W; w++) begin
      lane_length[w] = 6'd63;
      lane_pending[w] = 1'b0;
      lane_cost[w] = '0;
      for (int p = 0; p < PASSES; p++) begin
        if (32'(price_pass) == p && 4 + p * W + w <= DEPTH) begin
          lane_length[w] = 6'(4 + p * W + w);
          lane_pending[w] = slot_valid[(4 + p * W + w <= DEPTH) ? 4 + p * W + w : 1];
          lane_cost[w] = slot_cost[(4 + p * W + w <= DEPTH) ? 4 + p * W + w : 1];
        end
      end
      lane_price[w] = lane_length[w] >= 6'd19 ? price_cost4 : price_cost3;
      lane_hit[w] = price_active
                    && lane_length[w] <= price_length
                    && (!price_sufficient || lane_length[w] == price_length)
                    && (!lane_pending[w] || lane_price[w] < lane_cost[w]);
    end

    for (int d = 1; d <= DEPTH; d++) begin
      slot_hit[d] = 1'b0;
      for (int p = 0; p < PASSES; p++) begin
        if (32'(price_pass) == p && d - 4 - p * W >= 0 && d - 4 - p * W < W) begin
          slot_hit[d] = lane_hit[(d - 4 - p * W >= 0 && d - 4 - p * W < W) ? d - 4 - p * W : 0];
        end
      end
    end
  end

  // PENDING WINDOW

  logic        update_valid  [1:DEPTH];
  logic [13:0] update_cost   [1:DEPTH];
  logic [5:0]  update_length [1:DEPTH];
  logic [11:0] update_offset [1:DEPTH];

  always_comb begin
    for (int d = 1; d <= DEPTH; d++) begin
      if (slot_hit[d]) begin
        update_valid[d]  = 1'b1;
        update_cost[d]   = d >= 19 ? price_cost4 : price_cost3;
        update_length[d] = 6'(d);
        update_offset[d] = price_offset;
      end else begin
        update_valid[d]  = slot_valid[d];
        update_cost[d]   = slot_cost[d];
        update_length[d] = slot_length[d];
        update_offset[d] = slot_offset[d];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      for (int d = 1; d <= DEPTH; d++) begin
        slot_valid[d] <= 1'b0;
      end
    end else if (accept) begin
      for (int d = 1; d < DEPTH; d++) begin
        slot_valid[d] <= update_valid[d + 1];
      end
      slot_valid[DEPTH] <= 1'b0;
    end else begin
      for (int d = 1; d <= DEPTH; d++) begin
        slot_valid[d] <= update_valid[d];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      for (int d = 1; d < DEPTH; d++) begin
        slot_cost[d]   <= update_cost[d + 1];
        slot_length[d] <= update_length[d + 1];
        slot_offset[d] <= update_offset[d + 1];
      end
    end else begin
      for (int d = 1; d <= DEPTH; d++) begin
        slot_cost[d]   <= update_cost[d];
        slot_length[d] <= update_length[d];
        slot_offset[d] <= update_offset[d];
      end
    end
  end

  // SETTLED NODE

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      literal <= 14'd1;
      run <= '0;
      phase <= PHASE_START;
      forced <= 1'b0;
      discard_left <= '0;
    end else if (accept) begin
      if (settle) begin
        literal <= settled_literal;
        run <= settled_run;
        phase <= settled_phase;
      end
      if (discarded) begin
        discard_left <= discard_left - 6'd1;
        forced <= discard_left == 6'd1;
      end else begin
        forced <= 1'b0;
        if (has_match && sufficient) begin
          discard_left <= cfg_sufficient - 6'd1;
        end
      end
    end
  end

  // PRICE STAGE

  // Prices from node i go out in the cycles after i settles. The nearest node they reach,
  // i + 4, settles at least three entries later and finds its arrival in place.
  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      price_active <= 1'b0;
    end else if (has_match) begin
      price_active <= 1'b1;
    end else if (price_last) begin
      price_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (has_match) begin
      price_pass <= first_pass;
      // Only node 0 prices without settling, at cost 0.
      price_cost3 <= !settle ? 14'd3 : take_match ? match_cost3 : literal_cost3;
      price_cost4 <= !settle ? 14'd4 : take_match ? match_cost4 : literal_cost4;
      price_length <= match_length;
      price_offset <= match_offset;
      price_sufficient <= sufficient;
    end else if (price_active) begin
      price_pass <= price_pass + 2'd1;
    end
  end

  // NODE RECORDS

  // An even node whose odd neighbour is discarded is written at once, with an empty upper half.
  logic [9:0]  node_index;

  assign node_index = 10'(position - 13'd1);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      node_write <= 1'b0;
      window_done <= 1'b0;
    end else begin
      node_write <= settle && (node_index[0] || (has_match && sufficient));
      window_done <= settle && node_index[8:0] == 9'd511;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (settle) begin
      node_bank <= node_index[9];
      node_addr <= node_index[8:1];
      node_wdata <= node_index[0] ? {settled_record, hold_record} : {32'd0, settled_record};
      hold_record <= settled_record;
      window_run <= settled_run;
    end
  end

  // ENTRY COUNT AND READY

  logic        active_next;
  logic [12:0] position_next;
  logic [3:0]  freed_next;
  logic        price_active_next;
  logic        price_last_next;
  logic [1:0]  pass_next;
  logic [5:0]  length_next;
  logic        sufficient_next;
  logic [2:0]  start_window;
  logic        bank_ready;

  always_comb begin
    active_next = active;
    position_next = position;
    if (block_clear) begin
      active_next = 1'b1;
      position_next = '0;
    end else if (accept) begin
      position_next = position + 13'd1;
      if (closing) begin
        active_next = 1'b0;
      end
    end

    freed_next = block_clear ? 4'd0 : windows_freed + {3'd0, window_free};

    price_active_next = has_match || (price_active && !price_last);
    pass_next = has_match ? first_pass : price_pass + 2'd1;
    length_next = has_match ? match_length : price_length;
    sufficient_next = has_match ? sufficient : price_sufficient;
    price_last_next = sufficient_next || (8'd4 + 8'((32'(pass_next) + 1) * W) > {2'b0, length_next});

    // The first node of window k + 2 waits until window k's emission has ended.
    start_window = 3'(position_next - 13'd1 >> 9);
    bank_ready = position_next[8:0] != 9'd1 || position_next < 13'd1024
                 || {1'b0, start_window} < freed_next + 4'd2;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      match_ready <= 1'b0;
      position <= '0;
      windows_freed <= '0;
    end else begin
      active <= active_next;
      position <= position_next;
      windows_freed <= freed_next;
      match_ready <= active_next && !block_clear && position_next < 13'd4096
                     && !(price_active_next && !price_last_next) && bank_ready;
    end
  end

  // CHECKS

  // A random start state is never judged: the checks arm at the first reset.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && match_valid && match_ready) begin
      assert (match_pos == position[11:0])
        else $error("lane_relax: match entry %0d arrived for position %0d", match_pos, position);
    end
    if (rst_n && checks_armed && has_match) begin
      assert ({1'b0, position} + {7'd0, match_length} <= (position[11:9] == 3'd7 ? 14'd4091 : {2'd0, position[11:9], 9'd0} + 14'd512)
              && match_offset != 12'd0 && match_length <= cfg_sufficient)
        else $error("lane_relax: match %0d/%0d at %0d breaks its window", match_length, match_offset, position);
    end
    if (rst_n && checks_armed && settle && forced) begin
      assert (slot_valid[1])
        else $error("lane_relax: sufficient match end %0d has no arrival", position);
    end
  end

endmodule
