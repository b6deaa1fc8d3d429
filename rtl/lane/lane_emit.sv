// LZ4 sequence encoder and packer for the lane's seq link.
module lane_emit #(
  parameter int LITERAL_SLOTS = 4         // literal reads in flight, a power of 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_start,

  input  logic        desc_valid,
  input  logic        desc_bank,
  input  logic        desc_head_valid,
  input  logic [7:0]  desc_head,
  input  logic        desc_last,
  input  logic [12:0] desc_final_run,
  output logic        desc_taken,

  output logic        record_read,
  output logic        record_bank,
  output logic [7:0]  record_addr,
  input  logic [63:0] record_data,

  output logic        window_free,

  output logic        lit_req,
  output logic [11:0] lit_addr,
  input  logic        lit_grant,
  input  logic        lit_data_valid,
  input  logic [63:0] lit_data,

  output logic        seq_valid,
  output logic [63:0] seq_data,
  output logic [3:0]  seq_bytes,
  output logic        seq_last,
  input  logic        seq_credit,

  output logic        block_done
);

  localparam int SLOT_BITS = $clog2(LITERAL_SLOTS);

  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    HEAD,
    EXTEND,
    LITERAL,
    TAIL,
    WINDOW_END,
    FINAL,
    FLUSH
  } state_t;

  state_t      state;
  logic        window_last;
  logic [12:0] final_run;

  logic [12:0] sequence_count;
  logic [5:0]  sequence_length;
  logic [11:0] sequence_offset;
  logic        sequence_final;
  logic        sequence_linked;           // another sequence follows in this window
  logic [12:0] extend_left;               // literal count minus 15, less the 255s sent
  logic [12:0] literal_left;

  logic        next_valid;                // prefetched sequence record
  logic [11:0] next_start;
  logic [12:0] next_count;
  logic [5:0]  next_length;
  logic [11:0] next_offset;
  logic        next_final;
  logic        next_linked;
  logic        next_requested;            // its literal reads have started
  logic        start_requests;

  logic        fetch_wanted;
  logic [7:0]  fetch_link;
  logic        fetch_arriving;

  logic [9:0]  request_left;              // 8-byte reads not yet requested
  logic [11:0] request_addr;
  logic [SLOT_BITS:0] slots_free;

  logic [63:0] fifo_data [LITERAL_SLOTS];
  logic [SLOT_BITS-1:0] fifo_head;
  logic [SLOT_BITS-1:0] fifo_tail;
  logic [SLOT_BITS:0]   fifo_count;

  logic [127:0] pack_data;
  logic [4:0]   pack_count;
  logic [2:0]   credits;
  logic         credit_q;

  logic        chunk_valid;
  logic [63:0] chunk_data;
  logic [3:0]  chunk_bytes;
  logic        chunk_ready;
  logic        fifo_pop;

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

  // Send opens the gate, because a beat can leave while the sequencer waits for a window.
  logic gated_clk;
  logic send;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (state != IDLE || desc_valid || block_clear || seq_valid || block_done
                  || window_free || send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CHUNK SOURCE

  logic [7:0]  token;
  logic [12:0] first_extend;
  logic [3:0]  literal_bytes;
  logic [63:0] byte_mask;

  always_comb begin
    token[7:4] = sequence_count >= 13'd15 ? 4'd15 : sequence_count[3:0];
    token[3:0] = sequence_final ? 4'd0 : (sequence_length >= 6'd19 ? 4'd15 : 4'(sequence_length - 6'd4));
    first_extend = sequence_count - 13'd15;
    literal_bytes = literal_left >= 13'd8 ? 4'd8 : literal_left[3:0];

    chunk_valid = 1'b0;
    chunk_data = '0;
    chunk_bytes = 4'd1;
    fifo_pop = 1'b0;

    case (state)
      HEAD: begin
        chunk_valid = 1'b1;
        chunk_data = {48'd0, first_extend[7:0], token};
        chunk_bytes = sequence_count >= 13'd15 && first_extend < 13'd255 ? 4'd2 : 4'd1;
      end

      EXTEND: begin
        chunk_valid = 1'b1;
        chunk_data = {56'd0, extend_left >= 13'd255 ? 8'd255 : extend_left[7:0]};
      end

      LITERAL: begin
        chunk_valid = fifo_count != '0;
        chunk_data = fifo_data[fifo_head];
        chunk_bytes = literal_bytes;
        fifo_pop = chunk_valid && chunk_ready;
      end

      TAIL: begin
        chunk_valid = 1'b1;
        chunk_data = {40'd0, 8'(sequence_length - 6'd19), 4'd0, sequence_offset};
        chunk_bytes = sequence_length >= 6'd19 ? 4'd3 : 4'd2;
      end

      default: begin
      end
    endcase

    byte_mask = '0;
    for (int b = 0; b < 8; b++) begin
      if (b < int'(chunk_bytes)) begin
        byte_mask[8 * b +: 8] = 8'hff;
      end
    end
  end

  // RECORD PREFETCH

  // Read the next record while the current sequence is encoded. A sequence without literals
  // then takes two cycles.
  logic chunk_taken;
  logic load;

  always_comb begin
    chunk_taken = chunk_valid && chunk_ready;
    load = next_valid && (state == NEXT || (state == TAIL && chunk_taken && sequence_linked));
    record_read = fetch_wanted && !fetch_arriving && (!next_valid || load);
    record_addr = fetch_link;
  end

  assign desc_taken = state == IDLE && desc_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      fetch_wanted <= 1'b0;
      fetch_arriving <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      fetch_arriving <= record_read;

      if (desc_taken) begin
        fetch_wanted <= desc_head_valid;
        fetch_link <= desc_head;
        record_bank <= desc_bank;
      end else if (fetch_arriving) begin
        fetch_wanted <= record_data[51];
        fetch_link <= record_data[50:43];
      end else if (record_read) begin
        fetch_wanted <= 1'b0;
      end

      if (fetch_arriving) begin
        next_valid <= 1'b1;
        next_start <= record_data[11:0];
        next_count <= record_data[24:12];
        next_length <= record_data[30:25];
        next_offset <= record_data[42:31];
        next_linked <= record_data[51];
        next_final <= 1'b0;
        next_requested <= 1'b0;
      end else if (state == FINAL) begin
        next_valid <= 1'b1;
        next_start <= 12'(13'd4096 - final_run);
        next_count <= final_run;
        next_length <= '0;
        next_offset <= '0;
        next_linked <= 1'b0;
        next_final <= 1'b1;
        next_requested <= 1'b0;
      end else begin
        if (load) begin
          next_valid <= 1'b0;
        end
        if (start_requests) begin
          next_requested <= 1'b1;
        end
      end
    end
  end

  // SEQUENCER

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      state <= IDLE;
      window_free <= 1'b0;
    end else begin
      window_free <= 1'b0;

      if (load) begin
        sequence_count <= next_count;
        sequence_length <= next_length;
        sequence_offset <= next_offset;
        sequence_final <= next_final;
        sequence_linked <= next_linked;
        extend_left <= next_count - 13'd15;
        literal_left <= next_count;
      end

      case (state)
        IDLE: begin
          if (desc_valid) begin
            window_last <= desc_last;
            final_run <= desc_final_run;
            state <= desc_head_valid ? NEXT : WINDOW_END;
          end
        end

        NEXT: begin
          if (load) begin
            state <= HEAD;
          end
        end

        HEAD: begin
          if (chunk_taken) begin
            if (sequence_count >= 13'd15 && first_extend >= 13'd255) begin
              state <= EXTEND;
            end else if (sequence_count != 13'd0) begin
              state <= LITERAL;
            end else begin
              state <= TAIL;
            end
          end
        end

        EXTEND: begin
          if (chunk_taken) begin
            extend_left <= extend_left - 13'd255;
            if (extend_left < 13'd255) begin
              state <= LITERAL;
            end
          end
        end

        LITERAL: begin
          if (chunk_taken) begin
            literal_left <= literal_left - {9'd0, literal_bytes};
            if (literal_left <= 13'd8) begin
              state <= sequence_final ? FLUSH : TAIL;
            end
          end
        end

        TAIL: begin
          if (chunk_taken) begin
            if (!sequence_linked) begin
              state <= WINDOW_END;
            end else if (load) begin
              state <= HEAD;
            end else begin
              state <= NEXT;
            end
          end
        end

        WINDOW_END: begin
          window_free <= 1'b1;
          state <= window_last ? FINAL : IDLE;
        end

        FINAL: begin
          state <= NEXT;
        end

        FLUSH: begin
          if (seq_valid && seq_last) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LITERAL READS

  // Reads for the prefetched sequence start once the current one has all its reads out. A read
  // claims its FIFO slot when requested, which leaves room for every returning word.
  logic request_taken;
  logic request_raise;

  always_comb begin
    start_requests = next_valid && !next_requested && next_count != 13'd0 && request_left == 10'd0;
    request_taken = lit_req && lit_grant;
    request_raise = (!lit_req || lit_grant) && request_left != 10'd0 && slots_free != '0;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      lit_req <= 1'b0;
      request_left <= '0;
      slots_free <= (SLOT_BITS + 1)'(LITERAL_SLOTS);
    end else begin
      if (start_requests) begin
        request_left <= 10'((next_count + 13'd7) >> 3);
        request_addr <= next_start;
      end else if (request_raise) begin
        request_left <= request_left - 10'd1;
        request_addr <= request_addr + 12'd8;
      end

      if (request_raise) begin
        lit_req <= 1'b1;
        lit_addr <= request_addr;
      end else if (request_taken) begin
        lit_req <= 1'b0;
      end

      slots_free <= slots_free - (SLOT_BITS + 1)'(request_raise) + (SLOT_BITS + 1)'(fifo_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (lit_data_valid) begin
        fifo_data[fifo_tail] <= lit_data;
        fifo_tail <= fifo_tail + SLOT_BITS'(1);
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + SLOT_BITS'(1);
      end
      fifo_count <= fifo_count + (SLOT_BITS + 1)'(lit_data_valid) - (SLOT_BITS + 1)'(fifo_pop);
    end
  end

  // BYTE PACKER

  // A full beat leaves only when a byte follows it. The block's last beat is then known as such.
  logic         send_last;
  logic [127:0] after_data;
  logic [4:0]   after_count;

  always_comb begin
    send = credits != 3'd0 && (pack_count >= 5'd9 || (state == FLUSH && pack_count != 5'd0));
    send_last = state == FLUSH && pack_count <= 5'd8;
    after_data = send ? {64'd0, pack_data[127:64]} : pack_data;
    after_count = send ? (send_last ? 5'd0 : pack_count - 5'd8) : pack_count;
    chunk_ready = after_count <= 5'd8;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      pack_data <= '0;
      pack_count <= '0;
      seq_valid <= 1'b0;
      seq_last <= 1'b0;
      block_done <= 1'b0;
    end else begin
      if (chunk_taken) begin
        pack_data <= after_data | ({64'd0, chunk_data & byte_mask} << {after_count, 3'd0});
        pack_count <= after_count + {1'b0, chunk_bytes};
      end else begin
        pack_data <= after_data;
        pack_count <= after_count;
      end
      seq_valid <= send;
      seq_last <= send && send_last;
      block_done <= seq_valid && seq_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      seq_data <= pack_data[63:0];
      seq_bytes <= send_last ? pack_count[3:0] : 4'd8;
    end
  end

  // SEQ CREDITS

  // Credits run on the free clock, because the merger returns them after the emitter idles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= 3'd4;
    end else begin
      credit_q <= seq_credit;
      credits <= credits - {2'd0, send} + {2'd0, credit_q};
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
    if (rst_n && checks_armed) begin
      assert (credits <= 3'd4)
        else $error("lane_emit: %0d seq credits held", credits);
      if (fetch_arriving) begin
        assert (record_data[63:52] == 12'd0)
          else $error("lane_emit: sequence record at %0d is not one", fetch_link);
      end
    end
  end

endmodule
