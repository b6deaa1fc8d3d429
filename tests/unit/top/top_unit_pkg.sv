// Block encoder and helpers shared by the lane stand-in and the top unit testbench.
package top_unit_pkg;

  typedef logic [7:0] block_t [4096];
  typedef logic [7:0] stream_t [8192];

  // Blocks that start with this header ask the stand-in for a stream of a
  // given length instead of an encoding, to reach the size corners.
  localparam logic [15:0] FORCED_HEADER = 16'h5aa5;

  function automatic logic [2:0] clamp_depth(input logic [2:0] value);
    if (value == 3'd0) begin
      return 3'd1;
    end
    if (value > 3'd4) begin
      return 3'd4;
    end
    return value;
  endfunction

  function automatic logic [5:0] clamp_sufficient(input logic [5:0] value);
    if (value < 6'd8) begin
      return 6'd8;
    end
    if (value > 6'd32) begin
      return 6'd32;
    end
    return value;
  endfunction

  function automatic void put_length(ref stream_t stream, ref int length, input int value);
    int rest;
    rest = value;
    while (rest >= 255) begin
      stream[length] = 8'd255;
      length++;
      rest -= 255;
    end
    stream[length] = 8'(rest);
    length++;
  endfunction

  // Greedy LZ4 with offsets 1 to 2D and matches up to S, keeping the end rules
  function automatic int encode(ref block_t block, input logic [8:0] config_value, ref stream_t stream);
    int depth;
    int sufficient;
    int length;
    int anchor;
    int position;
    int best_length;
    int best_offset;
    int match;
    int limit;
    int literals;

    depth      = int'(config_value[2:0]);
    sufficient = int'(config_value[8:3]);

    if ({block[1], block[0]} == FORCED_HEADER) begin
      length = int'({block[3], block[2]});
      for (int j = 0; j < length; j++) begin
        stream[j] = block[j % 4096] ^ 8'(j) ^ {config_value[5:0], 2'b00} ^ {5'd0, config_value[8:6]};
      end
      return length;
    end

    length   = 0;
    anchor   = 0;
    position = 0;
    while (position <= 4084) begin
      best_length = 0;
      best_offset = 0;
      limit = (4091 - position < sufficient) ? 4091 - position : sufficient;
      for (int offset = 1; offset <= 2 * depth; offset++) begin
        if (offset <= position) begin
          match = 0;
          while (match < limit && block[position + match] == block[position + match - offset]) begin
            match++;
          end
          if (match > best_length) begin
            best_length = match;
            best_offset = offset;
          end
        end
      end
      if (best_length >= 4) begin
        literals = position - anchor;
        stream[length] = {(literals >= 15) ? 4'd15 : 4'(literals), (best_length - 4 >= 15) ? 4'd15 : 4'(best_length - 4)};
        length++;
        if (literals >= 15) begin
          put_length(stream, length, literals - 15);
        end
        for (int j = 0; j < literals; j++) begin
          stream[length] = block[anchor + j];
          length++;
        end
        stream[length] = 8'(best_offset);
        stream[length + 1] = 8'(best_offset >> 8);
        length += 2;
        if (best_length - 4 >= 15) begin
          put_length(stream, length, best_length - 4 - 15);
        end
        position += best_length;
        anchor = position;
      end else begin
        position++;
      end
    end

    literals = 4096 - anchor;
    stream[length] = {(literals >= 15) ? 4'd15 : 4'(literals), 4'd0};
    length++;
    if (literals >= 15) begin
      put_length(stream, length, literals - 15);
    end
    for (int j = 0; j < literals; j++) begin
      stream[length] = block[anchor + j];
      length++;
    end
    return length;
  endfunction

  // Decoder used to check the encoder itself, returns 1 when the stream gives the block
  function automatic bit decodes_to(ref stream_t stream, input int length, ref block_t block);
    int in;
    int out;
    int literals;
    int match;
    int offset;
    logic [7:0] value;
    logic [7:0] decoded [4096];

    in  = 0;
    out = 0;
    while (in < length) begin
      literals = int'(stream[in][7:4]);
      match    = int'(stream[in][3:0]);
      in++;
      if (literals == 15) begin
        do begin
          value = stream[in];
          in++;
          literals += int'(value);
        end while (value == 8'd255);
      end
      for (int j = 0; j < literals; j++) begin
        if (out >= 4096) begin
          return 1'b0;
        end
        decoded[out] = stream[in];
        out++;
        in++;
      end
      if (in >= length) begin
        break;
      end
      offset = int'({stream[in + 1], stream[in]});
      in += 2;
      if (match == 15) begin
        do begin
          value = stream[in];
          in++;
          match += int'(value);
        end while (value == 8'd255);
      end
      match += 4;
      if (offset == 0 || offset > out) begin
        return 1'b0;
      end
      for (int j = 0; j < match; j++) begin
        if (out >= 4096) begin
          return 1'b0;
        end
        decoded[out] = decoded[out - offset];
        out++;
      end
    end
    if (out != 4096) begin
      return 1'b0;
    end
    for (int j = 0; j < 4096; j++) begin
      if (decoded[j] !== block[j]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endpackage
