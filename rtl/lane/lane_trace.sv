// Backward trace of each parse window, linking its sequences forward.
module lane_trace (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        block_start,

  input  logic        node_write,
  input  logic        node_bank,
  input  logic [7:0]  node_addr,
  input  logic [63:0] node_wdata,

  input  logic        window_done,
  input  logic [12:0] window_run,

  input  logic        record_read,
  input  logic        record_bank,
  input  logic [7:0]  record_addr,
  output logic [63:0] record_data,

  output logic        desc_valid,
  output logic        desc_bank,
  output logic        desc_head_valid,
  output logic [7:0]  desc_head,
  output logic        desc_last,
  output logic [12:0] desc_final_run,
  input  logic        desc_taken,

  output logic        node0_ce,
  output logic        node0_we,
  output logic [7:0]  node0_addr,
  output logic [63:0] node0_wdata,
  input  logic [63:0] node0_rdata,

  output logic        node1_ce,
  output logic        node1_we,
  output logic [7:0]  node1_addr,
  output logic [63:0] node1_wdata,
  input  logic [63:0] node1_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    STEP,
    WRITE,
    DONE
  } state_t;

  state_t      state;
  logic [1:0]  windows_ready;             // settled windows not yet traced
  logic [2:0]  window;
  logic [12:0] base;                      // node 512k
  logic [12:0] run_start [2];             // R(512k) by window parity
  logic [12:0] run_base;
  logic [12:0] current;                   // node being read or stepped from
  logic        source_read;               // the record read is a match source
  logic        first_visit;
  logic [31:0] record;
  logic [5:0]  sequence_length;
  logic [11:0] sequence_offset;
  logic [12:0] sequence_source;
  logic [12:0] sequence_count;
  logic        link_valid;
  logic [7:0]  link;
  logic [12:0] final_run;
  logic        record_bank_q;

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

  clock_gate u_gate (
    .clk         (clk),
    .enable      (state != IDLE || windows_ready != 2'd0 || window_done || block_clear
                  || desc_valid || record_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // RECORD FIELDS

  logic        record_match;
  logic [5:0]  record_length;
  logic [11:0] record_offset;
  logic [12:0] record_run;
  logic [12:0] record_source;
  logic [12:0] literal_target;
  logic [12:0] sequence_next;
  logic [7:0]  sequence_word;

  always_comb begin
    record_match = record[31];
    record_length = record[30:25];
    record_offset = record[24:13];
    record_run = record[12:0];
    record_source = current - {7'd0, record_length};
    literal_target = current - record_run;
    sequence_next = sequence_source - sequence_count;
    // A match covers at least four nodes, and one aligned word lies wholly inside them. The
    // trace never reads those nodes again, and the sequence record takes their place.
    sequence_word = 8'((sequence_source - base + 13'd1) >> 1);
  end

  // TRACE SEQUENCER

  always_ff @(posedge gated_clk) begin
    if (!rst_n || block_clear) begin
      state <= IDLE;
      windows_ready <= '0;
      window <= '0;
      desc_valid <= 1'b0;
    end else begin
      windows_ready <= windows_ready + {1'b0, window_done} - {1'b0, state == IDLE && windows_ready != 2'd0};
      if (desc_taken) begin
        desc_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (windows_ready != 2'd0) begin
            state <= READ;
            base <= {1'b0, window, 9'd0};
            current <= {1'b0, window, 9'd0} + 13'd512;
            run_base <= run_start[window[0]];
            source_read <= 1'b0;
            first_visit <= 1'b1;
            link_valid <= 1'b0;
          end
        end

        READ: begin
          state <= WAIT;
        end

        WAIT: begin
          // Node j sits in the upper half of its word when j is even.
          record <= !current[0] ? (window[0] ? node1_rdata[63:32] : node0_rdata[63:32])
                                : (window[0] ? node1_rdata[31:0] : node0_rdata[31:0]);
          state <= STEP;
        end

        // A step that needs another record reads it at once.
        STEP: begin
          first_visit <= 1'b0;
          if (first_visit) begin
            final_run <= record_run;
          end
          if (source_read) begin
            sequence_count <= record_match ? 13'd0 : record_run;
            state <= WRITE;
          end else if (!record_match) begin
            current <= literal_target;
            state <= literal_target <= base ? DONE : WAIT;
          end else begin
            sequence_length <= record_length;
            sequence_offset <= record_offset;
            sequence_source <= record_source;
            if (record_source == base) begin
              sequence_count <= run_base;
              state <= WRITE;
            end else begin
              current <= record_source;
              source_read <= 1'b1;
              state <= WAIT;
            end
          end
        end

        WRITE: begin
          link_valid <= 1'b1;
          link <= sequence_word;
          source_read <= 1'b0;
          current <= sequence_next;
          if (sequence_next <= base) begin
            state <= DONE;
          end else if (sequence_count == 13'd0) begin
            state <= STEP;
          end else begin
            state <= READ;
          end
        end

        DONE: begin
          if (!desc_valid || desc_taken) begin
            desc_valid <= 1'b1;
            desc_bank <= window[0];
            desc_head_valid <= link_valid;
            desc_head <= link;
            desc_last <= window == 3'd7;
            desc_final_run <= final_run;
            window <= window + 3'd1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Entry 0 is cleared at the block start, and each window's end fills the other parity.
  // A window ends with the write of its last node, whose node_bank names it.
  always_ff @(posedge gated_clk) begin
    if (block_clear) begin
      run_start[0] <= '0;
    end else if (window_done) begin
      run_start[~node_bank] <= window_run;
    end
  end

  // NODE SRAM PORTS

  // The forward pass, the trace and the emitter never share a bank in one cycle, because a
  // bank is handed on only when its previous owner has finished.
  logic        step_read;
  logic        trace_access;
  logic        trace_write;
  logic [7:0]  trace_addr;
  logic [63:0] trace_wdata;

  logic [12:0] read_node;
  logic [7:0]  read_word;

  always_comb begin
    step_read = state == STEP && !source_read
                && (record_match ? record_source != base : literal_target > base);
    read_node = !step_read ? current : record_match ? record_source : literal_target;
    read_word = 8'((read_node - 13'd1) >> 1);
    trace_access = state == READ || state == WRITE || step_read;
    trace_write = state == WRITE;
    trace_addr = trace_write ? sequence_word : read_word;
    // Sequence record: next valid, next word, offset, length, literal count, first literal
    trace_wdata = {12'd0, link_valid, link, sequence_offset, sequence_length,
                   sequence_count, 12'(sequence_next)};

    node0_ce = 1'b0;
    node0_we = 1'b0;
    node0_addr = record_addr;
    node0_wdata = trace_wdata;
    node1_ce = 1'b0;
    node1_we = 1'b0;
    node1_addr = record_addr;
    node1_wdata = trace_wdata;

    if (node_write && !node_bank) begin
      node0_ce = 1'b1;
      node0_we = 1'b1;
      node0_addr = node_addr;
      node0_wdata = node_wdata;
    end else if (trace_access && !window[0]) begin
      node0_ce = 1'b1;
      node0_we = trace_write;
      node0_addr = trace_addr;
    end else if (record_read && !record_bank) begin
      node0_ce = 1'b1;
    end

    if (node_write && node_bank) begin
      node1_ce = 1'b1;
      node1_we = 1'b1;
      node1_addr = node_addr;
      node1_wdata = node_wdata;
    end else if (trace_access && window[0]) begin
      node1_ce = 1'b1;
      node1_we = trace_write;
      node1_addr = trace_addr;
    end else if (record_read && record_bank) begin
      node1_ce = 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_read) begin
      record_bank_q <= record_bank;
    end
  end

  assign record_data = record_bank_q ? node1_rdata : node0_rdata;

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
      assert (!(node_write && trace_access && node_bank == window[0]))
        else $error("lane_trace: forward pass and trace share node bank %0d", node_bank);
      assert (!(node_write && record_read && node_bank == record_bank))
        else $error("lane_trace: forward pass and emitter share node bank %0d", node_bank);
      assert (!(trace_access && record_read && record_bank == window[0]))
        else $error("lane_trace: trace and emitter share node bank %0d", record_bank);
    end
  end

endmodule
