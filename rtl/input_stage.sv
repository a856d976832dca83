// Input stage

module input_stage
  import tailorbird_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [2:0]                       line_count_gray,
  output logic                             ibuf_enable,
  output logic                             ibuf_read,
  output logic [9:0]                       ibuf_address,
  input  logic [31:0]                      ibuf_read_data,
  output logic [31:0]                      ibuf_capture,
  output logic                             core_ready,
  output logic                             pixel_valid,
  output logic [9:0]                       pixel_column,
  output logic                             pixel_first_line,
  output logic [23:0]                      pixel_rgb,
  output logic                             lattice_write,
  output logic [1:0]                       lattice_colour,
  output logic [LATTICE_ADDRESS_WIDTH-1:0] lattice_address,
  output logic [ENTRY_WIDTH-1:0]           lattice_entry,
  output logic                             side,
  output logic [7:0]                       threshold,
  output logic [3:0]                       weight_right,
  output logic [3:0]                       weight_down,
  output logic [3:0]                       weight_offaxis
);

  localparam logic [9:0] LAST_COLUMN = 10'd991;
  localparam int STAGING_WIDTH = PACKET_DATA_WORDS * PAYLOAD_WIDTH;
  localparam logic [3:0] CRC_WORD = 4'(PACKET_DATA_WORDS);

  // Reset values of the configuration registers
  localparam logic       SIDE_RESET = 1'b0;
  localparam logic [7:0] THRESHOLD_RESET = 8'h10;
  localparam logic [11:0] WEIGHTS_RESET = 12'h457;

  // Line count crossing
  logic [2:0] count_synced;

  synchronizer #(
    .WIDTH (3)
  ) u_line_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (line_count_gray),
    .q     (count_synced)
  );

  // Startup wait and ready
  logic [1:0] startup_count;
  logic [2:0] count_local;
  logic       line_start;
  logic [2:0] local_binary;
  logic [2:0] local_next;

  assign local_binary[2] = count_local[2];
  assign local_binary[1] = count_local[2] ^ count_local[1];
  assign local_binary[0] = count_local[2] ^ count_local[1] ^ count_local[0];
  assign local_next = local_binary + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= 2'd0;
      core_ready <= 1'b0;
      count_local <= 3'd0;
    end else if (!core_ready) begin
      // Load the sender count on the fourth cycle
      startup_count <= startup_count + 2'd1;
      if (startup_count == 2'd3) begin
        core_ready <= 1'b1;
        count_local <= count_synced;
      end
    end else if (line_start) begin
      count_local <= local_next ^ (local_next >> 1);
    end
  end

  // Line start rule
  // The gap counter loads two less than the gap, because it starts one cycle after the last
  // read and the start decision takes one more.
  localparam int GAP_CYCLES = 32;

  logic       reading;
  logic [4:0] gap_count;
  logic       line_pending;

  assign line_pending = core_ready && (count_synced != count_local);
  assign line_start = line_pending && !reading && (gap_count == 5'd0);

  // Input buffer port B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      ibuf_enable <= 1'b0;
      ibuf_read <= 1'b0;
      ibuf_address <= 10'd0;
      gap_count <= 5'd0;
    end else begin
      if (line_start) begin
        reading <= 1'b1;
        ibuf_enable <= 1'b1;
        ibuf_read <= 1'b1;
        ibuf_address <= 10'd0;
      end else if (reading) begin
        if (ibuf_address == LAST_COLUMN) begin
          reading <= 1'b0;
          ibuf_enable <= 1'b0;
          ibuf_read <= 1'b0;
        end else begin
          ibuf_address <= ibuf_address + 10'd1;
        end
      end

      // Count the gap after the last read
      if (reading && (ibuf_address == LAST_COLUMN)) begin
        gap_count <= 5'(GAP_CYCLES - 2);
      end else if (gap_count != 5'd0) begin
        gap_count <= gap_count - 5'd1;
      end
    end
  end

  // Read tags beside the macro
  logic [1:0] tag_valid;
  logic [1:0] tag_first;
  logic [1:0] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[0], ibuf_read};
      tag_first <= {tag_first[0], ibuf_address == 10'd0};
      tag_last <= {tag_last[0], ibuf_address == LAST_COLUMN};
    end
  end

  // Capture at the macro pins
  // This register loads on every cycle, because the collar compares it during memory BIST.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ibuf_capture <= '0;
    end else begin
      ibuf_capture <= ibuf_read_data;
    end
  end

  // Unpack the buffer word
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic        word_blanking;
  logic        word_first_line;
  logic [23:0] word_pixel;

  assign word_valid = tag_valid[1];
  assign word_first = tag_first[1];
  assign word_last = tag_last[1];
  assign word_pixel = ibuf_capture[23:0];
  assign word_blanking = ibuf_capture[24];
  assign word_first_line = ibuf_capture[25];

  // Pixel stream for video lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_column <= 10'd0;
      pixel_first_line <= 1'b0;
      pixel_rgb <= 24'd0;
    end else begin
      pixel_valid <= word_valid && !word_blanking;
      if (word_valid && !word_blanking) begin
        pixel_first_line <= word_first_line;
        pixel_rgb <= word_pixel;
        if (word_first) begin
          pixel_column <= 10'd0;
        end else begin
          pixel_column <= pixel_column + 10'd1;
        end
      end
    end
  end

  // Packet word decode
  logic [PAYLOAD_WIDTH-1:0] payload;
  logic                     payload_valid;
  logic [1:0]               payload_kind;
  logic                     parse_valid;

  assign payload = {word_pixel[22:16], word_pixel[14:8], word_pixel[6:0]};
  assign payload_valid = (word_pixel[23] ^ word_pixel[22]) && (word_pixel[15] ^ word_pixel[14]) && (word_pixel[7] ^ word_pixel[6]);
  assign payload_kind = payload[20:19];
  assign parse_valid = word_valid && word_blanking;

  // Update the CRC by one payload
  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [PAYLOAD_WIDTH-1:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = PAYLOAD_WIDTH - 1; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0};
      if (feedback) begin
        value = value ^ 16'h1021;
      end
    end
    return value;
  endfunction

  // Packet parser state
  logic                     in_packet;
  logic [3:0]               word_count;
  logic                     packet_valid;
  logic                     header_ok;
  logic [PAYLOAD_WIDTH-1:0] header;
  logic [15:0]              crc;
  logic [STAGING_WIDTH-1:0] staging;
  logic                     packet_open;
  logic                     crc_word;
  logic                     commit;

  assign packet_open = !in_packet && payload_valid && (payload_kind != 2'd0);
  assign crc_word = in_packet && (word_count == CRC_WORD);
  assign commit = parse_valid && crc_word && packet_valid && payload_valid && header_ok && (payload[15:0] == crc);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      word_count <= 4'd0;
      packet_valid <= 1'b0;
      header_ok <= 1'b0;
      crc <= 16'hFFFF;
    end else if (parse_valid) begin
      // Run the CRC from its initial value outside a packet
      if (in_packet) begin
        crc <= crc_update(crc, payload);
      end else begin
        crc <= crc_update(16'hFFFF, payload);
      end

      // Open, fill and close the packet
      if (packet_open) begin
        in_packet <= 1'b1;
        word_count <= 4'd0;
        packet_valid <= 1'b1;
        header_ok <= ((payload_kind == 2'd1) || (payload_kind == 2'd2)) && (payload[18:17] != 2'd3);
      end else if (crc_word) begin
        in_packet <= 1'b0;
      end else if (in_packet) begin
        word_count <= word_count + 4'd1;
        packet_valid <= packet_valid && payload_valid;
      end

      // Drop a packet still open at the end of the window
      if (word_last) begin
        in_packet <= 1'b0;
      end
    end
  end

  // Packet header and data
  // These registers carry no reset, because they feed the lattice address and entry. A reset that
  // cleared some of their bits just ahead of a write edge would send the lattice a mixed entry.
  always_ff @(posedge clk) begin
    if (parse_valid && packet_open) begin
      header <= payload;
    end
    if (parse_valid && !packet_open && !crc_word && in_packet) begin
      staging <= {payload, staging[STAGING_WIDTH-1:PAYLOAD_WIDTH]};
    end
  end

  // Commit of a checked packet
  // The staging register and the header hold through the commit cycle, because the next
  // header loads one cycle later and its first data word one more.
  logic register_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_write <= 1'b0;
    end else begin
      register_write <= commit && (header[20:19] == 2'd2);
    end
  end

  // Clear the lattice write on a clock edge, so that the write strobe and the address that the
  // lattice registers take beside it never disagree inside one cycle of a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lattice_write <= 1'b0;
    end else begin
      lattice_write <= commit && (header[20:19] == 2'd1);
    end
  end

  assign lattice_colour = header[18:17];
  assign lattice_address = header[16:8];
  assign lattice_entry = ENTRY_WIDTH'(staging[USED_ENTRY_WIDTH-1:0]);

  // Shadow registers
  logic        side_shadow;
  logic [7:0]  threshold_shadow;
  logic [11:0] weights_shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_shadow <= SIDE_RESET;
      threshold_shadow <= THRESHOLD_RESET;
      weights_shadow <= WEIGHTS_RESET;
    end else if (register_write) begin
      case (header[7:0])
        8'h00: side_shadow <= staging[0];
        8'h01: threshold_shadow <= staging[7:0];
        8'h02: weights_shadow <= staging[11:0];
        default: begin
        end
      endcase
    end
  end

  // Active registers, loaded at a video start
  logic video_start;

  assign video_start = word_valid && word_first && !word_blanking && word_first_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side <= SIDE_RESET;
      threshold <= THRESHOLD_RESET;
      weight_right <= WEIGHTS_RESET[3:0];
      weight_down <= WEIGHTS_RESET[7:4];
      weight_offaxis <= WEIGHTS_RESET[11:8];
    end else if (video_start) begin
      side <= side_shadow;
      threshold <= threshold_shadow;
      weight_right <= weights_shadow[3:0];
      weight_down <= weights_shadow[7:4];
      weight_offaxis <= weights_shadow[11:8];
    end
  end

  // Line start bound
  // Keep the seen count one more cycle for the checks below. Synthesis drops these registers,
  // because only assertions read them.
  logic [2:0] count_previous;
  logic       start_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_previous <= 3'd0;
      start_expected <= 1'b0;
    end else begin
      count_previous <= count_synced;
      start_expected <= core_ready && (count_synced != count_previous);
    end
  end

  // Check the start latency that the input buffer margin assumes
  // A count change seen while the core is ready must start the line's first read on the next
  // cycle, and every read must stay inside the window.
  always @(posedge clk) begin
    if (rst_n && start_expected) begin
      start_bound: assert (ibuf_read && (ibuf_address == 10'd0));
    end
    if (rst_n && ibuf_read) begin
      read_range: assert (ibuf_address <= LAST_COLUMN);
    end
  end

endmodule
