// Hash of every block position into the head table and the chain.
module lane_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_start,

  input  logic         clear_write,
  input  logic [7:0]   clear_addr,

  output logic         word_req,
  output logic [8:0]   word_index,
  input  logic         word_grant,
  input  logic         word_valid,
  input  logic [63:0]  word_data,

  output logic         head_ce,
  output logic         head_we,
  output logic [7:0]   head_addr,
  output logic [63:0]  head_wdata,
  input  logic [63:0]  head_rdata,

  output logic         chain0_ce,
  output logic         chain0_we,
  output logic [7:0]   chain0_addr,
  output logic [127:0] chain0_wdata,
  input  logic [127:0] chain0_rdata,
  output logic         chain1_ce,
  output logic         chain1_we,
  output logic [7:0]   chain1_addr,
  output logic [127:0] chain1_wdata,
  input  logic [127:0] chain1_rdata,

  input  logic         chain_read,
  input  logic [11:0]  chain_pos,
  output logic [15:0]  chain_entry,      // cycle after chain_read

  output logic         entry_valid,
  output logic [15:0]  entry_head,       // chain entry of the next position
  output logic [2:0]   entry_tag,        // tag of the next position
  input  logic         entry_pop
);

  localparam int QUEUE_DEPTH = 8;

  // SEQUENCING

  logic        active;
  logic        phase;                    // head reads on phase 1, writes on phase 0
  logic        step;
  logic        room;
  logic [12:0] next_pos;                 // next position to enter the pipeline
  logic        push;
  logic [11:0] push_pos;
  logic [3:0]  queue_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase  <= 1'b0;
    end else if (block_start) begin
      active <= 1'b1;
      phase  <= 1'b0;
    end else begin
      if (push && push_pos == 12'd4095) begin
        active <= 1'b0;
      end
      phase <= active && !phase;
    end
  end

  assign room = queue_count <= 4'(QUEUE_DEPTH - 4);
  assign step = active && !phase && room;

  // WORD BUFFER

  logic [63:0] words [4];
  logic [9:0]  word_next;
  logic [8:0]  word_pos;
  logic        words_ready;
  logic        fetch_wanted;
  logic        fetch_wait;                // granted, data not yet returned
  logic        word_staged;
  logic [63:0] word_stage;

  assign word_pos     = next_pos[11:3];
  assign words_ready  = (word_next > {1'b0, word_pos} + 10'd1) || word_next == 10'd512;
  assign fetch_wanted = !word_next[9] && word_next <= {1'b0, word_pos} + 10'd3;
  assign word_index   = word_next[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_req   <= 1'b0;
      word_next  <= 10'd0;
      fetch_wait <= 1'b0;
    end else if (block_start) begin
      word_req   <= 1'b0;
      word_next  <= 10'd0;
      fetch_wait <= 1'b0;
    end else begin
      fetch_wait <= word_req && word_grant;
      if (word_req && word_grant) begin
        word_req <= 1'b0;
      end else if (!word_req && !fetch_wait && !word_valid && !word_staged && active && fetch_wanted) begin
        word_req <= 1'b1;
      end
      if (word_staged) begin
        word_next <= word_next + 10'd1;
      end
    end
  end

  // Fetched words pass a staging register so that the SRAM output sees a
  // single load instead of the whole buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_staged <= 1'b0;
    end else begin
      word_staged <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_stage <= word_data;
    if (word_staged) begin
      words[word_next[1:0]] <= word_stage;
    end
  end

  // PREFIX STAGE

  logic         take;
  logic         insert;
  logic [127:0] word_pair;
  logic [31:0]  prefix;

  assign insert    = next_pos <= 13'd4092;
  assign take      = !next_pos[12] && (words_ready || !insert);
  assign word_pair = {words[word_pos[1:0] + 2'd1], words[word_pos[1:0]]};
  assign prefix    = insert ? word_pair[{1'b0, next_pos[2:0], 3'b000} +: 32] : 32'd0;

  logic        v_valid;
  logic        v_insert;
  logic [11:0] v_pos;
  logic [31:0] v_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pos <= 13'd0;
      v_valid  <= 1'b0;
    end else if (block_start) begin
      next_pos <= 13'd0;
      v_valid  <= 1'b0;
    end else if (step) begin
      next_pos <= next_pos + {12'd0, take};
      v_valid  <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      v_insert <= insert;
      v_pos    <= next_pos[11:0];
      v_value  <= prefix;
    end
  end

  // MULTIPLY STAGES

  // The constant 0x9E3779B1 is applied one byte at a time and the partial
  // products are summed over two more stages. Bit 7 of the low byte (0xB1)
  // is added in the second stage to shorten the first.
  logic        m1_valid;
  logic        m1_insert;
  logic [11:0] m1_pos;
  logic [31:0] m1_byte0;                  // v * 0x31
  logic [24:0] m1_value;
  logic [23:0] m1_byte1;
  logic [15:0] m1_byte2;
  logic [7:0]  m1_byte3;

  logic        m2_valid;
  logic        m2_insert;
  logic [11:0] m2_pos;
  logic [31:0] m2_low;
  logic [15:0] m2_high;

  logic        ix_valid;
  logic        ix_insert;
  logic [11:0] ix_pos;
  logic [9:0]  ix_index;
  logic [2:0]  ix_tag;
  logic [12:0] hash_bits;                 // product bits 31:19

  assign hash_bits = 13'((m2_low + {m2_high, 16'd0}) >> 19);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      ix_valid <= 1'b0;
    end else if (block_start) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      ix_valid <= 1'b0;
    end else if (step) begin
      m1_valid <= v_valid;
      m2_valid <= m1_valid;
      ix_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      m1_insert <= v_insert;
      m1_pos    <= v_pos;
      m1_byte0  <= v_value * 32'h31;
      m1_value  <= v_value[24:0];
      m1_byte1  <= v_value[23:0] * 24'h79;
      m1_byte2  <= v_value[15:0] * 16'h37;
      m1_byte3  <= v_value[7:0] * 8'h9E;

      m2_insert <= m1_insert;
      m2_pos    <= m1_pos;
      m2_low    <= m1_byte0 + {m1_byte1, 8'd0} + {m1_value, 7'd0};
      m2_high   <= m1_byte2 + {m1_byte3, 8'd0};

      ix_insert <= m2_insert;
      ix_pos    <= m2_pos;
      ix_index  <= hash_bits[12:3];
      ix_tag    <= hash_bits[2:0];
    end
  end

  // HEAD READ-MODIFY-WRITE

  logic        step_q;
  logic        read_head;
  logic        r1_valid;
  logic        r1_insert;
  logic [11:0] r1_pos;
  logic [7:0]  r1_word;
  logic [1:0]  r1_bucket;
  logic [2:0]  r1_tag;
  logic        r2_valid;
  logic        r2_insert;
  logic [11:0] r2_pos;
  logic [7:0]  r2_word;
  logic [1:0]  r2_bucket;
  logic [2:0]  r2_tag;
  logic [63:0] head_q;

  logic        mod_valid;                // mod_word holds the last inserted word
  logic        mod_write;
  logic [7:0]  mod_addr;
  logic [63:0] mod_word;
  logic [63:0] base_word;
  logic [63:0] new_word;
  logic [15:0] old_entry;

  assign read_head = step_q && ix_valid && ix_insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q   <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      step_q   <= step;
      r1_valid <= step_q && ix_valid;
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_insert <= ix_insert;
    r1_pos    <= ix_pos;
    r1_word   <= ix_index[9:2];
    r1_bucket <= ix_index[1:0];
    r1_tag    <= ix_tag;
    r2_insert <= r1_insert;
    r2_pos    <= r1_pos;
    r2_word   <= r1_word;
    r2_bucket <= r1_bucket;
    r2_tag    <= r1_tag;
    if (r1_valid && r1_insert) begin
      head_q <= head_rdata;
    end
  end

  // Position p reads its word before p - 1 writes it back, so the word of
  // the previous insert is forwarded when the two share a head word.
  assign base_word = (mod_valid && mod_addr == r2_word) ? mod_word : head_q;
  // Constant part-selects per bucket, because an indexed write into a
  // vector simulates wrongly in some tools once the netlist reader has
  // turned it into a shifted select.
  always_comb begin
    old_entry = base_word[15:0];
    new_word  = base_word;
    for (int bucket = 0; bucket < 4; bucket++) begin
      if (r2_bucket == 2'(bucket)) begin
        old_entry                   = base_word[16 * bucket +: 16];
        new_word[16 * bucket +: 16] = {1'b1, r2_pos, r2_tag};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mod_valid <= 1'b0;
      mod_write <= 1'b0;
    end else if (block_start) begin
      mod_valid <= 1'b0;
      mod_write <= 1'b0;
    end else begin
      mod_write <= r2_valid && r2_insert;
      if (r2_valid && r2_insert) begin
        mod_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid && r2_insert) begin
      mod_word <= new_word;
      mod_addr <= r2_word;
    end
  end

  always_comb begin
    head_ce    = clear_write || read_head || mod_write;
    head_we    = clear_write || mod_write;
    head_addr  = ix_index[9:2];
    head_wdata = mod_word;
    if (clear_write) begin
      head_addr  = clear_addr;
      head_wdata = 64'd0;
    end else if (mod_write) begin
      head_addr  = mod_addr;
    end
  end

  // POSITION QUEUE

  logic [18:0] queue [QUEUE_DEPTH];
  logic [18:0] push_entry;

  assign push       = r2_valid;
  assign push_pos   = r2_pos;
  assign push_entry = {r2_insert ? old_entry : 16'd0, r2_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_count + {3'd0, push} - {3'd0, entry_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && 4'(i) == queue_count - {3'd0, entry_pop}) begin
        queue[i] <= push_entry;
      end else if (entry_pop && i < QUEUE_DEPTH - 1) begin
        queue[i] <= queue[i + 1];
      end
    end
  end

  assign entry_valid = queue_count != 4'd0;
  assign entry_head  = queue[0][18:3];
  assign entry_tag   = queue[0][2:0];

  // CHAIN GATHER

  logic [15:0]  gather [8];
  logic [8:0]   gather_group;
  logic         held;                    // a full group waits for its chain write
  logic [8:0]   held_group;
  logic [127:0] held_word;
  logic         held_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_group <= 9'd0;
      held         <= 1'b0;
    end else if (block_start) begin
      gather_group <= 9'd0;
      held         <= 1'b0;
    end else begin
      if (push) begin
        gather_group <= 9'((13'(push_pos) + 13'd1) >> 3);
      end
      if (push && push_pos[2:0] == 3'd7) begin
        held <= 1'b1;
      end else if (held_write) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      gather[push_pos[2:0]] <= push_entry[18:3];
    end
    if (push && push_pos[2:0] == 3'd7) begin
      held_group <= push_pos[11:3];
      held_word  <= {push_entry[18:3], gather[6], gather[5], gather[4],
                     gather[3], gather[2], gather[1], gather[0]};
    end
  end

  // The finder has first claim on the chain; a held word waits for a cycle
  // without a finder read of its SRAM.
  assign held_write = held && !(chain_read && chain_pos[3] == held_group[0]);

  always_comb begin
    chain0_ce    = (chain_read && !chain_pos[3]) || (held_write && !held_group[0]);
    chain0_we    = held_write && !held_group[0];
    chain0_addr  = chain0_we ? held_group[8:1] : chain_pos[11:4];
    chain0_wdata = held_word;
    chain1_ce    = (chain_read && chain_pos[3]) || (held_write && held_group[0]);
    chain1_we    = held_write && held_group[0];
    chain1_addr  = chain1_we ? held_group[8:1] : chain_pos[11:4];
    chain1_wdata = held_word;
  end

  // CHAIN READ

  logic        forward_gather;
  logic        forward_held;
  logic        forward_q;
  logic [15:0] forward_entry_q;
  logic        read_odd_q;
  logic [2:0]  read_slot_q;
  logic [127:0] read_word;

  assign forward_gather = chain_pos[11:3] == gather_group;
  assign forward_held   = held && chain_pos[11:3] == held_group;

  always_ff @(posedge clk) begin
    if (chain_read) begin
      forward_q       <= forward_gather || forward_held;
      forward_entry_q <= forward_gather ? gather[chain_pos[2:0]] : held_word[{chain_pos[2:0], 4'd0} +: 16];
      read_odd_q      <= chain_pos[3];
      read_slot_q     <= chain_pos[2:0];
    end
  end

  assign read_word   = read_odd_q ? chain1_rdata : chain0_rdata;
  assign chain_entry = forward_q ? forward_entry_q : read_word[{read_slot_q, 4'd0} +: 16];

  // ASSERTIONS

  // A random start state is never judged: the checks arm at the first reset.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) push && push_pos[2:0] == 3'd7 |-> !held || held_write);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) push |-> queue_count < 4'(QUEUE_DEPTH) || entry_pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(read_head && mod_write));

endmodule
