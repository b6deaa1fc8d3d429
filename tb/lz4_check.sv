`timescale 1ns/1ps
// LZ4 block decoder that checks an output block against its input block.
package lz4_check;

  localparam int BLOCK_BYTES = 4096;
  localparam int FRAME_BYTES = 4100;       // size word and a stored block
  localparam int WINDOW_BYTES = 512;       // parse window
  localparam int LAST_MATCH_START = 4084;  // 12 bytes before the end
  localparam int LAST_MATCH_END = 4091;    // the last 5 bytes are literals
  localparam int MATCH_MIN = 4;
  localparam int MATCH_MAX = 32;
  localparam logic [31:0] STORED_SIZE = 32'h8000_1000;

  typedef logic [7:0] block_t [0:BLOCK_BYTES-1];
  typedef logic [7:0] frame_t [0:FRAME_BYTES-1];

  // Returns an empty string for a correct block, else the first fault found.
  function automatic string check_frame(input frame_t frame, input int length, input block_t original,
                                        output bit stored, output int sequences);
    logic [31:0] size;
    logic [7:0] decoded [0:BLOCK_BYTES-1];
    int position;
    int finish;
    int written;
    int literals;
    int match_length;
    int offset;
    int extension;
    logic [7:0] token;

    stored = 1'b0;
    sequences = 0;
    if (length < 5) begin
      return $sformatf("block of %0d bytes is too short for a size word and data", length);
    end
    size = {frame[3], frame[2], frame[1], frame[0]};

    // STORED BLOCK
    if (size[31]) begin
      stored = 1'b1;
      if (size !== STORED_SIZE) begin
        return $sformatf("stored size word is %h, must be %h", size, STORED_SIZE);
      end
      if (length != 4 + BLOCK_BYTES) begin
        return $sformatf("stored block carries %0d bytes after its size word, must be 4096", length - 4);
      end
      for (int i = 0; i < BLOCK_BYTES; i++) begin
        if (frame[4 + i] !== original[i]) begin
          return $sformatf("stored byte %0d is %h, input byte is %h", i, frame[4 + i], original[i]);
        end
      end
      return "";
    end

    // COMPRESSED BLOCK
    if (size == 0 || size >= BLOCK_BYTES) begin
      return $sformatf("compressed size word %0d lies outside 1 to 4095", size);
    end
    if (length != 4 + size) begin
      return $sformatf("size word says %0d bytes, the block carries %0d", size, length - 4);
    end
    position = 4;
    finish = 4 + size;
    written = 0;
    forever begin
      if (position >= finish) begin
        return $sformatf("block ends after a match at output byte %0d, the last sequence must be literals only", written);
      end
      token = frame[position];
      position++;
      sequences++;

      // literals
      literals = token[7:4];
      if (literals == 15) begin
        do begin
          if (position >= finish) begin
            return $sformatf("literal length of sequence %0d runs past the block's end", sequences);
          end
          extension = frame[position];
          position++;
          literals += extension;
        end while (extension == 255);
      end
      if (position + literals > finish) begin
        return $sformatf("%0d literals of sequence %0d run past the block's end", literals, sequences);
      end
      if (written + literals > BLOCK_BYTES) begin
        return $sformatf("sequence %0d decodes past byte 4096", sequences);
      end
      for (int i = 0; i < literals; i++) begin
        decoded[written] = frame[position];
        written++;
        position++;
      end

      // final sequence
      if (position == finish) begin
        if (token[3:0] != 0) begin
          return $sformatf("final sequence %0d has match nibble %0d, must be 0", sequences, token[3:0]);
        end
        break;
      end

      // match
      if (position + 2 > finish) begin
        return $sformatf("offset of sequence %0d runs past the block's end", sequences);
      end
      offset = {frame[position + 1], frame[position]};
      position += 2;
      match_length = int'(token[3:0]) + MATCH_MIN;
      if (token[3:0] == 15) begin
        do begin
          if (position >= finish) begin
            return $sformatf("match length of sequence %0d runs past the block's end", sequences);
          end
          extension = frame[position];
          position++;
          match_length += extension;
        end while (extension == 255);
      end
      if (offset == 0) begin
        return $sformatf("sequence %0d has offset 0 at output byte %0d", sequences, written);
      end
      if (offset > written) begin
        return $sformatf("sequence %0d has offset %0d at output byte %0d, before the block's start", sequences, offset, written);
      end
      if (match_length > MATCH_MAX) begin
        return $sformatf("sequence %0d has match length %0d, over %0d", sequences, match_length, MATCH_MAX);
      end
      if (written > LAST_MATCH_START) begin
        return $sformatf("sequence %0d starts a match at byte %0d, after byte %0d", sequences, written, LAST_MATCH_START);
      end
      if (written + match_length > LAST_MATCH_END) begin
        return $sformatf("sequence %0d has a match ending at byte %0d, inside the last 5 bytes", sequences, written + match_length);
      end
      if (written / WINDOW_BYTES != (written + match_length - 1) / WINDOW_BYTES) begin
        return $sformatf("sequence %0d has a match of %0d at byte %0d that crosses a parse window's end", sequences, match_length, written);
      end
      for (int i = 0; i < match_length; i++) begin
        decoded[written] = decoded[written - offset];
        written++;
      end
    end

    // decoded data
    if (written != BLOCK_BYTES) begin
      return $sformatf("block decodes to %0d bytes, must be 4096", written);
    end
    for (int i = 0; i < BLOCK_BYTES; i++) begin
      if (decoded[i] !== original[i]) begin
        return $sformatf("decoded byte %0d is %h, input byte is %h", i, decoded[i], original[i]);
      end
    end
    return "";
  endfunction

endpackage
