// Ingress port, pending configuration and staging writes.
module top_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_type,
  input  logic [255:0]        in_data,

  output logic [3:0]          slot_full,
  output logic [3:0][8:0]     slot_config,     // {S, D} of the block in each slot
  input  logic [3:0]          slot_release,

  input  logic                dispatch_read,
  input  logic                dispatch_ram,
  input  logic [7:0]          dispatch_addr,

  input  logic                copy_claim,
  input  logic                copy_request,
  input  logic                copy_ram,
  input  logic [7:0]          copy_addr,
  output logic                copy_grant,

  output logic [1:0]          ram_ce,
  output logic [1:0]          ram_we,
  output logic [1:0][7:0]     ram_addr,
  output logic [255:0]        ram_wdata
);

  logic                   gated_clk;
  logic                   active;

  logic                   take_q;
  logic                   type_q;
  logic [255:0]           data_q;

  logic [2:0]             pending_depth;
  logic [5:0]             pending_sufficient;
  logic [2:0]             packet_depth;
  logic [5:0]             packet_sufficient;

  logic [255:0]           queue_data [2];
  logic [8:0]             queue_config [2];
  logic                   queue_write_ptr;
  logic                   queue_read_ptr;
  logic [1:0]             queue_count;
  logic [1:0]             queue_count_next;
  logic                   data_beat;
  logic                   push;
  logic                   pop;

  logic                   head_valid;
  logic [8:0]             head_config;
  logic [1:0]             write_slot;
  logic [6:0]             write_beat;
  logic [3:0]             slot_busy;
  logic                   head_ram;
  logic [7:0]             head_addr;
  logic                   slot_open;
  logic                   write_blocked;
  logic                   write_go;

  // CLOCK GATE
  assign active = in_ready | take_q | (queue_count != 2'd0) | (|slot_release);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTERS
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= in_valid & in_ready;
    end
  end

  always_ff @(posedge gated_clk) begin
    type_q <= in_type;
    data_q <= in_data;
  end

  // CONFIGURATION PACKETS
  always_comb begin
    packet_depth = data_q[2:0];
    if (data_q[2:0] == 3'd0) begin
      packet_depth = 3'd1;
    end else if (data_q[2:0] > 3'd4) begin
      packet_depth = 3'd4;
    end
    packet_sufficient = data_q[13:8];
    if (data_q[13:8] < 6'd8) begin
      packet_sufficient = 6'd8;
    end else if (data_q[13:8] > 6'd32) begin
      packet_sufficient = 6'd32;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending_depth      <= 3'd4;
      pending_sufficient <= 6'd32;
    end else if (take_q && type_q) begin
      pending_depth      <= packet_depth;
      pending_sufficient <= packet_sufficient;
    end
  end

  // BEAT QUEUE
  // A data beat is written straight from the input register when nothing waits
  // ahead of it, and queued otherwise. Every beat carries the pending
  // configuration, and the one written as beat 0 of a block fixes it for that
  // block.
  assign data_beat = take_q & !type_q;
  assign pop       = write_go && queue_count != 2'd0;
  assign push      = data_beat && !(write_go && queue_count == 2'd0);

  always_ff @(posedge gated_clk) begin
    if (push) begin
      queue_data[queue_write_ptr]   <= data_q;
      queue_config[queue_write_ptr] <= {pending_sufficient, pending_depth};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_write_ptr <= 1'b0;
      queue_read_ptr  <= 1'b0;
      queue_count     <= 2'd0;
    end else begin
      queue_write_ptr <= queue_write_ptr ^ push;
      queue_read_ptr  <= queue_read_ptr ^ pop;
      queue_count     <= queue_count_next;
    end
  end

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  // READY
  // The register counts one more beat in every cycle that in_ready is 1,
  // because a beat taken now reaches the queue two cycles later at worst.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ({1'b0, queue_count_next} + {2'b00, in_ready}) <= 3'd1;
    end
  end

  // STAGING WRITE
  assign head_valid    = queue_count != 2'd0 || data_beat;
  assign head_config   = (queue_count != 2'd0) ? queue_config[queue_read_ptr] : {pending_sufficient, pending_depth};
  assign head_ram      = write_slot[0];
  assign head_addr     = {write_slot[1], write_beat};
  assign slot_open     = (write_beat != 7'd0) | !slot_busy[write_slot];
  assign write_blocked = (dispatch_read && dispatch_ram == head_ram) || (copy_claim && copy_ram == head_ram);
  assign write_go      = head_valid && slot_open && !write_blocked;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      write_beat <= 7'd0;
    end else if (write_go) begin
      write_beat <= write_beat + 7'd1;
      if (write_beat == 7'd127) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  // SLOT STATE
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_busy <= 4'd0;
      slot_full <= 4'd0;
    end else begin
      slot_busy <= slot_busy & ~slot_release;
      slot_full <= slot_full & ~slot_release;
      if (write_go && write_beat == 7'd0) begin
        slot_busy[write_slot] <= 1'b1;
      end
      if (write_go && write_beat == 7'd127) begin
        slot_full[write_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_go && write_beat == 7'd0) begin
      slot_config[write_slot] <= head_config;
    end
  end

  // RAM PORTS
  // The dispatcher has first claim on a RAM, then the stored copy, then the
  // write. A stored copy holds off writes to its RAM until its last read, which
  // keeps the copy's handshake out of the write decision.
  assign copy_grant = copy_request && !(dispatch_read && dispatch_ram == copy_ram);
  assign ram_wdata  = (queue_count != 2'd0) ? queue_data[queue_read_ptr] : data_q;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      ram_ce[r]   = 1'b0;
      ram_we[r]   = 1'b0;
      ram_addr[r] = head_addr;
      if (dispatch_read && dispatch_ram == 1'(r)) begin
        ram_ce[r]   = 1'b1;
        ram_addr[r] = dispatch_addr;
      end else if (copy_grant && copy_ram == 1'(r)) begin
        ram_ce[r]   = 1'b1;
        ram_addr[r] = copy_addr;
      end else if (write_go && head_ram == 1'(r)) begin
        ram_ce[r]   = 1'b1;
        ram_we[r]   = 1'b1;
      end
    end
  end

endmodule
