// Merger of the four lane streams into the egress slots, with the stored copy.
module top_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [3:0]          seq_valid,
  input  logic [3:0][63:0]    seq_data,
  input  logic [3:0][3:0]     seq_bytes,
  input  logic [3:0]          seq_last,
  output logic [3:0]          seq_credit,

  input  logic                start,
  input  logic [1:0]          start_slot,
  input  logic [1:0]          start_lane,
  output logic [3:0]          lane_draining,   // block or credits of the lane not finished

  output logic [1:0]          write_target,    // egress RAM written this cycle, one-hot
  output logic [7:0]          write_addr,
  output logic [255:0]        write_data,

  output logic                copy_claim,      // copy reads remain on the ingress RAM
  output logic                copy_request,
  output logic                copy_ram,
  output logic [7:0]          copy_addr,
  input  logic                copy_grant,
  input  logic [1:0][255:0]   ingress_rdata,

  output logic                copy_write,
  output logic [7:0]          copy_write_addr,
  output logic [255:0]        copy_write_data,
  input  logic                copy_write_grant,

  output logic                done,            // compressed block complete
  output logic [1:0]          done_slot,
  output logic [11:0]         done_size,
  output logic                stored_done,     // stored copy complete
  output logic [1:0]          stored_slot,
  output logic [3:0]          slot_release
);

  logic                   gated_clk;
  logic                   active;

  logic [3:0]             seq_valid_q;
  logic [3:0][63:0]       seq_data_q;
  logic [3:0][3:0]        seq_bytes_q;
  logic [3:0]             seq_last_q;

  logic [63:0]            buffer_data [4][4];
  logic [3:0]             word_ready;
  logic [3:0]             word_final;
  logic [3:0]             lane_active;
  logic [3:0][1:0]        lane_slot;
  logic [3:0][9:0]        lane_beat;
  logic [3:0][6:0]        lane_word;
  logic [3:0][12:0]       lane_count;
  logic [3:0]             lane_over;
  logic [3:0][2:0]        owed;
  logic [3:0][2:0]        owed_now;
  logic [3:0]             owing;
  logic [3:0]             owed_left;

  logic [3:0]             in_range;
  logic [3:0][13:0]       total;
  logic [3:0]             discard;
  logic [3:0]             discard_final;

  logic [1:0]             turn;
  logic                   grant_valid;
  logic [1:0]             write_lane;
  logic [1:0]             grant_lane;
  logic [1:0]             grant_slot;
  logic [2:0]             grant_beats;
  logic                   grant_final;
  logic                   release_compressed;

  logic [3:0]             copy_pending;
  logic                   copy_active;
  logic [1:0]             copy_slot;
  logic [7:0]             copy_read_word;
  logic [6:0]             copy_write_word;
  logic                   copy_inflight;
  logic                   copy_issue;
  logic                   copy_finish;
  logic [1:0]             copy_next;

  // CLOCK GATE
  assign active = (|seq_valid_q) | (|word_ready) | (|owed_left) | (|write_target) | (|seq_credit)
                | (|copy_pending) | copy_active | done | stored_done | (|slot_release) | start;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid_q <= 4'd0;
    end else begin
      seq_valid_q <= seq_valid;
    end
  end

  always_ff @(posedge clk) begin
    seq_data_q  <= seq_data;
    seq_bytes_q <= seq_bytes;
    seq_last_q  <= seq_last;
  end

  // WORD BUFFERS
  // Every beat but the last carries 8 bytes, which puts beat k in bytes 8k to
  // 8k+7 of the slot, and each lane buffer holds one aligned word. With 4
  // credits a lane cannot send into a buffer that waits for its write. Beats
  // from 512 on lie past 4,096 bytes and are counted and dropped.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      in_range[l]      = !lane_beat[l][9];
      total[l]         = {1'b0, lane_count[l]} + {10'd0, seq_bytes_q[l]};
      discard[l]       = seq_valid_q[l] && !in_range[l];
      discard_final[l] = discard[l] && seq_last_q[l];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (seq_valid_q[l] && in_range[l]) begin
        buffer_data[l][lane_beat[l][1:0]] <= seq_data_q[l];
      end
    end
  end

  // WRITE ARBITER
  always_comb begin
    grant_valid = |word_ready;
    grant_lane  = turn;
    for (int k = 3; k >= 0; k--) begin
      if (word_ready[2'(turn + 2'(k))]) begin
        grant_lane = 2'(turn + 2'(k));
      end
    end
    grant_slot  = lane_slot[grant_lane];
    grant_beats = (lane_beat[grant_lane][1:0] == 2'd0) ? 3'd4 : {1'b0, lane_beat[grant_lane][1:0]};
    grant_final = grant_valid && word_final[grant_lane];
  end

  // The word is written in the cycle after its grant, straight from its
  // buffer, which saves a 256-bit write register. The buffer holds still
  // because the lane gets the word's credits only after that cycle.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      turn         <= 2'd0;
      write_target <= 2'd0;
    end else begin
      if (grant_valid) begin
        turn <= grant_lane + 2'd1;
      end
      write_target <= {grant_valid && grant_slot[0], grant_valid && !grant_slot[0]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (grant_valid) begin
      write_lane <= grant_lane;
      write_addr <= {grant_slot[1], lane_word[grant_lane]};
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_data[64 * j +: 64] = buffer_data[write_lane][j];
    end
  end

  // LANE STATE
  // A lane stays busy until the credits of its last word have gone back,
  // because its next block must start with all 4.
  always_ff @(posedge gated_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (!rst_n) begin
        lane_active[l] <= 1'b0;
        word_ready[l]  <= 1'b0;
        word_final[l]  <= 1'b0;
        lane_slot[l]   <= 2'd0;
        lane_beat[l]   <= 10'd0;
        lane_word[l]   <= 7'd0;
        lane_count[l]  <= 13'd0;
        lane_over[l]   <= 1'b0;
        owed[l]        <= 3'd0;
      end else begin
        owed[l] <= owed_now[l] - {2'd0, owing[l]};

        if (start && start_lane == 2'(l)) begin
          lane_active[l] <= 1'b1;
          lane_slot[l]   <= start_slot;
          lane_beat[l]   <= 10'd0;
          lane_word[l]   <= 7'd0;
          lane_count[l]  <= 13'd0;
          lane_over[l]   <= 1'b0;
        end

        if (seq_valid_q[l]) begin
          lane_count[l] <= total[l][12:0];
          lane_over[l]  <= lane_over[l] || total[l][13] || total[l][12];
          if (in_range[l]) begin
            lane_beat[l] <= lane_beat[l] + 10'd1;
            if (lane_beat[l][1:0] == 2'd3 || seq_last_q[l]) begin
              word_ready[l] <= 1'b1;
              word_final[l] <= seq_last_q[l];
            end
          end
        end

        if (grant_valid && grant_lane == 2'(l)) begin
          word_ready[l] <= 1'b0;
          lane_word[l]  <= lane_word[l] + 7'd1;
        end

        if (grant_final && grant_lane == 2'(l) || discard_final[l]) begin
          lane_active[l] <= 1'b0;
        end
      end
    end
  end

  // CREDIT RETURN
  // The first credit of a word leaves in the cycle of its grant.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      owed_now[l]  = owed[l] + {2'd0, discard[l]} + ((grant_valid && grant_lane == 2'(l)) ? grant_beats : 3'd0);
      owing[l]     = owed_now[l] != 3'd0;
      owed_left[l] = owed[l] != 3'd0;
    end
  end

  assign lane_draining = lane_active | owed_left;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      seq_credit <= 4'd0;
    end else begin
      seq_credit <= owing;
    end
  end

  // COMPLETION
  // A block ending past 4,096 bytes ends on a dropped beat or on a word whose
  // count is already over, and both go to the stored copy.
  assign release_compressed = grant_final && !lane_over[grant_lane];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= release_compressed;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (release_compressed) begin
      done_slot <= grant_slot;
      done_size <= lane_count[grant_lane][11:0];
    end
  end

  // STORED COPY
  // One word is read, held and written before the next read, which makes a
  // copy two cycles a word without contention.
  always_comb begin
    copy_next = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (copy_pending[s]) begin
        copy_next = 2'(s);
      end
    end
  end

  assign copy_claim   = copy_active && !copy_read_word[7];
  assign copy_request = copy_active && !copy_read_word[7] && !copy_inflight && (!copy_write || copy_write_grant);
  assign copy_ram     = copy_slot[0];
  assign copy_addr    = {copy_slot[1], copy_read_word[6:0]};
  assign copy_issue   = copy_request && copy_grant;
  assign copy_finish  = copy_write && copy_write_grant && copy_write_word == 7'd127;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      copy_pending    <= 4'd0;
      copy_active     <= 1'b0;
      copy_slot       <= 2'd0;
      copy_read_word  <= 8'd0;
      copy_write_word <= 7'd0;
      copy_inflight   <= 1'b0;
      copy_write      <= 1'b0;
    end else begin
      if (grant_final && lane_over[grant_lane]) begin
        copy_pending[grant_slot] <= 1'b1;
      end
      for (int l = 0; l < 4; l++) begin
        if (discard_final[l]) begin
          copy_pending[lane_slot[l]] <= 1'b1;
        end
      end
      if (!copy_active && copy_pending != 4'd0) begin
        copy_pending[copy_next] <= 1'b0;
        copy_active             <= 1'b1;
        copy_slot               <= copy_next;
        copy_read_word          <= 8'd0;
        copy_write_word         <= 7'd0;
      end
      if (copy_issue) begin
        copy_read_word <= copy_read_word + 8'd1;
      end
      copy_inflight <= copy_issue;
      if (copy_inflight) begin
        copy_write <= 1'b1;
      end else if (copy_write_grant) begin
        copy_write <= 1'b0;
      end
      if (copy_write && copy_write_grant) begin
        copy_write_word <= copy_write_word + 7'd1;
      end
      if (copy_finish) begin
        copy_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (copy_inflight) begin
      copy_write_data <= ingress_rdata[copy_slot[0]];
    end
  end

  assign copy_write_addr = {copy_slot[1], copy_write_word};

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stored_done <= 1'b0;
    end else begin
      stored_done <= copy_finish;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (copy_finish) begin
      stored_slot <= copy_slot;
    end
  end

  // SLOT RELEASE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_release <= 4'd0;
    end else begin
      slot_release <= 4'd0;
      if (release_compressed) begin
        slot_release[grant_slot] <= 1'b1;
      end
      if (copy_finish) begin
        slot_release[copy_slot] <= 1'b1;
      end
    end
  end

endmodule
