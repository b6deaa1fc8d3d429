// Candidate search for every block position, one chain or compare step every two cycles.
module lane_match (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_start,
  input  logic [2:0]  cfg_depth,
  input  logic [5:0]  cfg_sufficient,

  input  logic        entry_valid,
  input  logic [15:0] entry_head,
  input  logic [2:0]  entry_tag,
  output logic        entry_pop,

  output logic        chain_read,
  output logic [11:0] chain_pos,
  input  logic [15:0] chain_entry,

  output logic        cand_read,
  output logic [7:0]  cand_even_addr,
  output logic [7:0]  cand_odd_addr,
  output logic        cand_first_odd,
  output logic [2:0]  cand_shift,
  input  logic [63:0] cand_data,

  output logic        ahead_req,
  output logic [8:0]  ahead_word,
  input  logic        ahead_grant,
  input  logic        ahead_valid,
  input  logic [63:0] ahead_data,

  output logic        match_valid,
  output logic [11:0] match_pos,
  output logic [5:0]  match_length,
  output logic [11:0] match_offset,
  input  logic        match_ready
);

  // NEXT POSITION

  // The next position is decoded one cycle ahead from the hash queue, so
  // its first step can issue in the cycle that the current position ends.
  // Its limit is computed from load_pos a cycle before the load, which
  // holds because a load always leaves NP full for at least one cycle.
  logic        np_valid;
  logic [11:0] np_pos;
  logic [5:0]  np_limit;
  logic        np_searchable;
  logic        np_first;                  // first position of a parse window
  logic        np_tag_match;
  logic [2:0]  np_tag;
  logic [11:0] np_cand;
  logic [7:0]  np_even_addr;
  logic [8:0]  np_ahead_end;              // last lookahead word it needs
  logic [12:0] load_pos;                  // next position to decode

  logic        np_take;
  logic        np_load;
  logic [9:0]  cap;
  logic [5:0]  limit;
  logic        head_ok;
  logic        load_fresh;                // load_ fields below match load_pos
  logic [5:0]  load_limit;
  logic        load_searchable;
  logic        load_first;
  logic [8:0]  load_ahead_end;

  always_comb begin
    if (load_pos[11:9] != 3'd7) begin
      cap = 10'd512 - {1'b0, load_pos[8:0]};
    end else if (load_pos[11:0] <= 12'd4084) begin
      cap = 10'(12'd4091 - load_pos[11:0]);
    end else begin
      cap = 10'd0;
    end
    limit   = (cap >= {4'd0, cfg_sufficient}) ? cfg_sufficient : cap[5:0];
    head_ok = entry_head[15] && entry_head[14:3] < load_pos[11:0];
  end

  always_ff @(posedge clk) begin
    load_limit      <= limit;
    load_searchable <= cap >= 10'd4;
    load_first      <= load_pos[8:0] == 9'd0;
    load_ahead_end  <= (load_pos[11:3] >= 9'd507) ? 9'd511 : load_pos[11:3] + 9'd4;
  end

  assign np_load   = entry_valid && !load_pos[12] && !np_valid && load_fresh;
  assign entry_pop = np_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_valid   <= 1'b0;
      load_pos   <= 13'd0;
      load_fresh <= 1'b0;
    end else if (block_start) begin
      np_valid   <= 1'b0;
      load_pos   <= 13'd0;
      load_fresh <= 1'b0;
    end else begin
      load_fresh <= !np_load;
      if (np_load) begin
        np_valid <= 1'b1;
        load_pos <= load_pos + 13'd1;
      end else if (np_take) begin
        np_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (np_load) begin
      np_pos        <= load_pos[11:0];
      np_limit      <= load_limit;
      np_searchable <= load_searchable && head_ok;
      np_first      <= load_first;
      np_tag_match  <= entry_head[2:0] == entry_tag;
      np_tag        <= entry_tag;
      np_cand       <= entry_head[14:3];
      np_even_addr  <= entry_head[14:7] + {7'd0, entry_head[6]};
      np_ahead_end  <= load_ahead_end;
    end
  end

  // LOOKAHEAD WORDS

  // Eight words of the block at and after the oldest unfinished position,
  // each in the slot given by the low bits of its word index.
  logic [63:0] ahead [8];
  logic [9:0]  ahead_next;                // next word to fetch
  logic        ahead_wait;
  logic        ahead_staged;
  logic [63:0] ahead_stage;
  logic [8:0]  oldest_word;
  logic        cur_active;
  logic [11:0] cur_pos;
  logic        ahead_ready;

  assign oldest_word = cur_active ? cur_pos[11:3] : (np_valid ? np_pos[11:3] : load_pos[11:3]);
  assign ahead_word  = ahead_next[8:0];
  assign ahead_ready = ahead_next > {1'b0, np_ahead_end};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_req  <= 1'b0;
      ahead_wait <= 1'b0;
      ahead_next <= 10'd0;
    end else if (block_start) begin
      ahead_req  <= 1'b0;
      ahead_wait <= 1'b0;
      ahead_next <= 10'd0;
    end else begin
      ahead_wait <= (ahead_req && ahead_grant) || ahead_valid;
      if (ahead_req && ahead_grant) begin
        ahead_req <= 1'b0;
      end else if (!ahead_req && !ahead_wait && !ahead_valid && !ahead_staged && !ahead_next[9]
                   && ahead_next <= {1'b0, oldest_word} + 10'd7) begin
        ahead_req <= 1'b1;
      end
      if (ahead_staged) begin
        ahead_next <= ahead_next + 10'd1;
      end
    end
  end

  // Fetched words pass a staging register so that the SRAM output sees a
  // single load instead of the whole slot array.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_staged <= 1'b0;
    end else begin
      ahead_staged <= ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    ahead_stage <= ahead_data;
    if (ahead_staged) begin
      ahead[ahead_next[2:0]] <= ahead_stage;
    end
  end

  // CURRENT POSITION

  logic [5:0]  cur_limit;
  logic        cur_sufficient;            // limit equals S
  logic [2:0]  cur_tag;
  logic [5:0]  best_length;
  logic [11:0] best_cand;
  logic [2:0]  cand_count;
  logic [11:0] cand_pos;
  logic [1:0]  extension;
  logic [9:0]  pool;
  logic [4:0]  skip_left;

  // step in flight
  logic        wait_q;                    // issued last cycle
  logic        ready_q;                   // result registered, decide now
  logic        step_compare;              // compare step, else a tag drop
  logic        step_chain;                // step also read the chain
  logic [3:0]  step_need;                 // bytes of this compare below the limit
  logic        step_more;                 // limit lies beyond this compare
  logic [2:0]  step_slot;                 // lookahead slot of the first word
  logic [2:0]  step_shift;

  // registered results
  logic [7:0]  equal_q;                   // byte agrees or lies beyond the limit
  logic        next_ok;                   // next candidate may be visited
  logic        next_tag_match;
  logic [11:0] next_cand;
  logic [7:0]  next_even_addr;
  logic [8:0]  step_word;                 // window word of this compare
  logic [8:0]  ext_word;                  // word of the next extension compare
  logic [7:0]  ext_even_addr;

  // COMPARE

  logic [127:0] ahead_pair;
  logic [63:0]  ahead_bytes;
  logic [7:0]   equal;
  logic [3:0]   lead;                     // leading equal bytes of the registered compare

  assign ahead_pair  = {ahead[step_slot + 3'd1], ahead[step_slot]};
  assign ahead_bytes = ahead_pair[{1'b0, step_shift, 3'b000} +: 64];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      equal[j] = (ahead_bytes[8*j +: 8] == cand_data[8*j +: 8]) || (4'(j) >= step_need);
    end
    lead = 4'd8;
    for (int j = 7; j >= 0; j--) begin
      if (!equal_q[j]) begin
        lead = 4'(j);
      end
    end
  end

  // DECISION

  logic        decide;
  logic        pool_left;
  logic        all_equal;
  logic        reached;
  logic        extend;
  logic        cut;
  logic        go_next;
  logic        visit_next;
  logic        done;
  logic        done_sufficient;
  logic [5:0]  cand_length;
  logic        cand_finished;
  logic        better;
  logic [5:0]  final_length;
  logic [11:0] final_cand;
  logic        out_space;
  logic        skip_zero;
  logic        take_search;
  logic        take_empty;
  logic        issue;
  logic        issue_compare;
  logic        issue_chain;
  logic        issue_extend;
  logic        issue_first;
  logic [11:0] issue_cand;

  assign pool_left = pool != 10'd0;
  assign skip_zero = skip_left == 5'd0;
  assign decide    = cur_active && ready_q && out_space;

  assign all_equal = step_compare && equal_q == 8'hFF;
  assign reached   = all_equal && !step_more;
  assign extend    = decide && all_equal && step_more && pool_left;
  assign cut       = all_equal && step_more && !pool_left;
  assign go_next   = decide && !reached && !(all_equal && step_more);
  assign visit_next = go_next && next_ok && pool_left;
  assign done      = decide && !extend && !visit_next;
  assign done_sufficient = reached && cur_sufficient;

  assign cand_finished = step_compare && !(all_equal && step_more && pool_left);
  assign cand_length   = reached ? cur_limit : {extension, 3'd0} + (cut ? 6'd8 : {2'd0, lead});
  assign better        = decide && cand_finished && cand_length > best_length;
  assign final_length  = better ? cand_length : best_length;
  assign final_cand    = better ? cand_pos : best_cand;

  assign take_search = np_valid && np_searchable && skip_zero && ahead_ready && out_space
                       && (!cur_active || (done && !done_sufficient));
  assign take_empty  = np_valid && !cur_active && out_space && (!skip_zero || !np_searchable);
  assign np_take     = take_search || take_empty;

  assign issue_extend  = extend;
  assign issue_first   = take_search;
  assign issue         = issue_extend || visit_next || issue_first;
  assign issue_compare = issue_extend || (visit_next && next_tag_match) || (issue_first && np_tag_match);
  assign issue_chain   = visit_next || issue_first;
  assign issue_cand    = issue_first ? np_cand : next_cand;

  // ISSUE

  assign chain_read = issue_chain;
  assign chain_pos  = issue_cand;

  always_comb begin
    cand_read      = issue_compare;
    cand_even_addr = issue_first ? np_even_addr : next_even_addr;
    cand_odd_addr  = issue_cand[11:4];
    cand_first_odd = issue_cand[3];
    cand_shift     = issue_cand[2:0];
    if (issue_extend) begin
      cand_even_addr = ext_even_addr;
      cand_odd_addr  = ext_word[8:1];
      cand_first_odd = ext_word[0];
      cand_shift     = cand_pos[2:0];
    end
  end

  // STEP STATE

  logic [5:0]  issue_limit;
  logic [1:0]  issue_extension;
  logic [11:0] issue_pos;
  logic [5:0]  issue_left;                // limit minus the bytes before this compare
  logic [8:0]  issue_word;

  assign issue_limit     = issue_first ? np_limit : cur_limit;
  assign issue_pos       = issue_first ? np_pos : cur_pos;
  assign issue_extension = issue_extend ? extension + 2'd1 : 2'd0;
  assign issue_left      = issue_limit - {issue_extension, 3'd0};
  assign issue_word      = issue_extend ? ext_word : issue_cand[11:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q  <= 1'b0;
      ready_q <= 1'b0;
    end else if (block_start) begin
      wait_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      wait_q  <= issue;
      ready_q <= wait_q || (ready_q && !decide);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      step_compare <= issue_compare;
      step_chain   <= issue_chain;
      step_need    <= (issue_left >= 6'd8) ? 4'd8 : issue_left[3:0];
      step_more    <= issue_left > 6'd8;
      step_slot    <= 3'(issue_pos[5:3] + {1'b0, issue_extension});
      step_shift   <= issue_pos[2:0];
      step_word    <= issue_word;
    end
    if (wait_q) begin
      equal_q       <= equal;
      ext_word      <= step_word + 9'd1;
      ext_even_addr <= 8'((10'(step_word) + 10'd2) >> 1);
    end
    if (wait_q && step_chain) begin
      next_ok        <= chain_entry[15] && chain_entry[14:3] < cand_pos && cand_count < cfg_depth;
      next_tag_match <= chain_entry[2:0] == cur_tag;
      next_cand      <= chain_entry[14:3];
      next_even_addr <= chain_entry[14:7] + {7'd0, chain_entry[6]};
    end
  end

  // POSITION STATE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active <= 1'b0;
      skip_left  <= 5'd0;
    end else if (block_start) begin
      cur_active <= 1'b0;
      skip_left  <= 5'd0;
    end else begin
      if (take_search) begin
        cur_active <= 1'b1;
      end else if (done) begin
        cur_active <= 1'b0;
      end
      if (done && done_sufficient) begin
        skip_left <= 5'(cfg_sufficient - 6'd1);
      end else if (take_empty && !skip_zero) begin
        skip_left <= skip_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_search) begin
      cur_pos        <= np_pos;
      cur_limit      <= np_limit;
      cur_sufficient <= np_limit == cfg_sufficient;
      cur_tag        <= np_tag;
      best_length    <= 6'd0;
      best_cand      <= np_cand;
      cand_count     <= 3'd1;
      cand_pos       <= np_cand;
      extension      <= 2'd0;
    end else begin
      if (better) begin
        best_length <= cand_length;
        best_cand   <= cand_pos;
      end
      if (extend) begin
        extension <= extension + 2'd1;
      end
      if (visit_next) begin
        cand_count <= cand_count + 3'd1;
        cand_pos   <= next_cand;
        extension  <= 2'd0;
      end
    end

    // The pool is set at a window's first position, searched or not.
    if (np_take && np_first) begin
      pool <= 10'd512;
    end else if (extend || visit_next) begin
      pool <= pool - 10'd1;
    end
  end

  // MATCH STREAM

  logic        emit;
  logic [29:0] emit_entry;
  logic [29:0] out_entry [4];
  logic [2:0]  out_count;
  logic [2:0]  out_count_next;
  logic        out_pop;
  logic [11:0] emit_offset;
  logic        emit_match;

  assign emit        = done || take_empty;
  assign emit_match  = done && final_length >= 6'd4;
  assign emit_offset = cur_pos - final_cand;
  assign emit_entry  = done ? {cur_pos, emit_match ? final_length : 6'd0, emit_match ? emit_offset : 12'd0}
                            : {np_pos, 6'd0, 12'd0};

  assign out_pop        = match_valid && match_ready;
  assign out_count_next = out_count + {2'd0, emit} - {2'd0, out_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count   <= 3'd0;
      out_space   <= 1'b0;
      match_valid <= 1'b0;
    end else begin
      out_count   <= out_count_next;
      out_space   <= out_count_next <= 3'd2;
      match_valid <= out_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (emit && 3'(i) == out_count - {2'd0, out_pop}) begin
        out_entry[i] <= emit_entry;
      end else if (out_pop && i < 3) begin
        out_entry[i] <= out_entry[i + 1];
      end
    end
  end

  assign match_pos    = out_entry[0][29:18];
  assign match_length = out_entry[0][17:12];
  assign match_offset = out_entry[0][11:0];

  // ASSERTIONS

  // A random start state is never judged: the checks arm at the first reset.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  logic [12:0] visit_distance;

  assign visit_distance = 13'(issue_pos) - 13'(issue_cand);

  // Every candidate that takes a step lies 1 to 4,095 bytes behind its position.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    issue_chain |-> visit_distance >= 13'd1 && visit_distance <= 13'd4095);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) !(done && take_empty));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) emit |-> out_count < 3'd4 || out_pop);

endmodule
