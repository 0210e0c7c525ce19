// Register ring node with the settings and status registers.
module rpt_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [93:0] cfg_hold,
  output logic        cfg_req,
  input  logic        cfg_ack_rx,
  input  logic        cfg_ack_tx,
  input  logic        rx_alive,
  input  logic        tx_alive,
  input  logic        rx_loaded,
  input  logic        tx_loaded,

  input  logic [63:0] stat_hold_rx,
  input  logic        stat_toggle_rx,
  output logic        stat_ack_rx,
  input  logic [79:0] stat_hold_tx,
  input  logic        stat_toggle_tx,
  output logic        stat_ack_tx
);

  localparam logic [31:0] ID_VALUE = 32'h4E52_5054;
  localparam logic [7:0]  CMD_WRITE = 8'h01;
  localparam logic [2:0]  LAST_BYTE = 3'd6;

  logic [7:0]  in_data;          // input register, sampled in reset too
  logic        in_valid;
  logic        valid_last;       // in_valid at the previous edge, sampled in reset too
  logic        aligned;          // a gap has been seen since reset
  logic        byte_valid;
  logic [2:0]  byte_index;       // position of the incoming byte in its frame
  logic        hop_zero;
  logic        for_node;         // request with hop count zero
  logic        write_cmd;
  logic [7:0]  address;
  logic [11:0] write_upper;      // bits 27:16 of the written word
  logic [3:0]  write_nibble;     // bits 11:8 of the written word
  logic [23:0] read_tail;        // value bytes 4 to 6 of the response
  logic [31:0] read_value;
  logic [31:0] write_mask;
  logic        writable;
  logic        commit;
  logic [11:0] commit_lower;     // bits 11:0 of the written word
  logic [7:0]  data_mask_byte;
  logic [7:0]  response_byte;
  logic [7:0]  out_byte;

  logic [8:1]  setting_clk;
  logic [1:0]  local_stream;
  logic [7:0]  buf_map;
  logic [11:0] h_total;
  logic [3:0][11:0] slot_len;
  logic [11:0] lat_lo;
  logic [11:0] lat_hi;
  logic        rx_alive_seen;
  logic        tx_alive_seen;
  logic [63:0] status_rx;
  logic [79:0] status_tx;

  // REGISTER MAP
  // Addresses 0x01 to 0x08 hold the settings, and only their field bits can be written.
  assign writable = address >= 8'h01 && address <= 8'h08;

  always_comb begin
    case (address)
      8'h00: read_value = ID_VALUE;
      8'h01: read_value = {30'd0, local_stream};
      8'h02: read_value = {24'd0, buf_map};
      8'h03: read_value = {20'd0, h_total};
      8'h04: read_value = {20'd0, slot_len[0]};
      8'h05: read_value = {20'd0, slot_len[1]};
      8'h06: read_value = {20'd0, slot_len[2]};
      8'h07: read_value = {20'd0, slot_len[3]};
      8'h08: read_value = {4'd0, lat_hi, 4'd0, lat_lo};
      8'h10: read_value = status_rx[31:0];
      8'h11: read_value = status_rx[63:32];
      8'h12: read_value = status_tx[31:0];
      8'h13: read_value = status_tx[63:32];
      8'h14: read_value = {16'd0, status_tx[79:64]};
      default: read_value = 32'd0;
    endcase
  end

  always_comb begin
    case (address)
      8'h01: write_mask = 32'h0000_0003;
      8'h02: write_mask = 32'h0000_00FF;
      8'h03, 8'h04, 8'h05, 8'h06, 8'h07: write_mask = 32'h0000_0FFF;
      8'h08: write_mask = 32'h0FFF_0FFF;
      default: write_mask = 32'd0;
    endcase
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
  end

  // FRAME ALIGNMENT
  // A frame that began while the node was in reset is dropped whole, because its byte count is unknown.
  // Bytes count again once ring_in_valid has been low, and a frame that starts right after reset is kept.
  always_ff @(posedge clk) begin
    valid_last <= in_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
    end else if (!valid_last) begin
      aligned <= 1'b1;
    end
  end

  assign byte_valid = in_valid & (aligned | ~valid_last);

  // FRAME TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 3'd0;
      hop_zero <= 1'b0;
      for_node <= 1'b0;
      write_cmd <= 1'b0;
      address <= 8'd0;
      write_upper <= 12'd0;
      write_nibble <= 4'd0;
      read_tail <= 24'd0;
    end else if (!byte_valid) begin
      byte_index <= 3'd0;
      for_node <= 1'b0;
    end else begin
      byte_index <= byte_index == LAST_BYTE ? 3'd0 : byte_index + 3'd1;
      case (byte_index)
        3'd0: begin
          hop_zero <= in_data == 8'd0;
        end
        3'd1: begin
          for_node <= hop_zero & ~in_data[7];
          write_cmd <= in_data == CMD_WRITE;
        end
        3'd2: begin
          address <= in_data;
        end
        3'd3: begin
          read_tail <= read_value[23:0];
          write_upper[11:8] <= in_data[3:0];
        end
        3'd4: begin
          read_tail <= {read_tail[15:0], 8'd0};
          write_upper[7:0] <= in_data;
        end
        3'd5: begin
          read_tail <= {read_tail[15:0], 8'd0};
          write_nibble <= in_data[3:0];
        end
        default: ;
      endcase
    end
  end

  // RESPONSE BYTES
  // A written register answers with its new value, which is the byte as written under the field mask.
  // The value for a read is taken whole at byte 3, so a status word is never torn between snapshots.
  always_comb begin
    data_mask_byte = 8'd0;
    case (byte_index)
      3'd3: data_mask_byte = write_mask[31:24];
      3'd4: data_mask_byte = write_mask[23:16];
      3'd5: data_mask_byte = write_mask[15:8];
      3'd6: data_mask_byte = write_mask[7:0];
      default: ;
    endcase
  end

  always_comb begin
    if (write_cmd && writable) begin
      response_byte = in_data & data_mask_byte;
    end else if (byte_index == 3'd3) begin
      response_byte = read_value[31:24];
    end else begin
      response_byte = read_tail[23:16];
    end
  end

  // The hop count is decided before the command is seen, so only non-zero counts change.
  always_comb begin
    out_byte = in_data;
    case (byte_index)
      3'd0: begin
        if (in_data != 8'd0) begin
          out_byte = in_data - 8'd1;
        end
      end
      3'd1: begin
        if (hop_zero && !in_data[7]) begin
          out_byte = in_data | 8'h80;
        end
      end
      3'd2: ;
      default: begin
        if (for_node) begin
          out_byte = response_byte;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= byte_valid;
      ring_out_data <= byte_valid ? out_byte : 8'd0;
    end
  end

  // SETTINGS REGISTERS
  // A write takes effect only with the frame's last byte, so a frame cut short changes nothing.
  assign commit = byte_valid && byte_index == LAST_BYTE && for_node && write_cmd && writable;

  // No field reaches bits 31:28 or 15:12, so only the other bits of a write are kept.
  assign commit_lower = {write_nibble, in_data};

  // Each gate is also open in reset, so that the reset values load even where a simulator sees no reset edge.
  for (genvar a = 1; a <= 8; a++) begin : g_setting_gate
    rpt_clock_gate u_gate (
      .clk     (clk),
      .enable  ((commit && address[3:0] == 4'(a)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (setting_clk[a])
    );
  end

  always_ff @(posedge setting_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      local_stream <= 2'd0;
    end else begin
      local_stream <= commit_lower[1:0];
    end
  end

  always_ff @(posedge setting_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      buf_map <= 8'h93;
    end else begin
      buf_map <= commit_lower[7:0];
    end
  end

  always_ff @(posedge setting_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      h_total <= 12'd1500;
    end else begin
      h_total <= commit_lower;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_ff @(posedge setting_clk[4+s] or negedge rst_n) begin
      if (!rst_n) begin
        slot_len[s] <= 12'd370;
      end else begin
        slot_len[s] <= commit_lower;
      end
    end
  end

  always_ff @(posedge setting_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      lat_lo <= 12'd100;
      lat_hi <= 12'd800;
    end else begin
      lat_lo <= commit_lower;
      lat_hi <= write_upper;
    end
  end

  // SETTINGS TRANSFER
  rpt_cfg_source #(.WIDTH(94)) u_cfg_source (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .settings         ({lat_hi, lat_lo, slot_len[3], slot_len[2], slot_len[1], slot_len[0],
                        h_total, buf_map, local_stream}),
    .settings_written (commit),
    .rx_alive         (rx_alive),
    .tx_alive         (tx_alive),
    .rx_alive_seen    (rx_alive_seen),
    .tx_alive_seen    (tx_alive_seen),
    .rx_loaded        (rx_loaded),
    .tx_loaded        (tx_loaded),
    .cfg_hold         (cfg_hold),
    .cfg_req          (cfg_req),
    .cfg_ack_rx       (cfg_ack_rx),
    .cfg_ack_tx       (cfg_ack_tx)
  );

  // STATUS SNAPSHOTS
  rpt_status_sink u_status_rx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .source_alive (rx_alive_seen),
    .stat_hold    (stat_hold_rx),
    .stat_toggle  (stat_toggle_rx),
    .stat_ack     (stat_ack_rx),
    .status       (status_rx)
  );

  rpt_status_sink #(.WIDTH(80)) u_status_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .source_alive (tx_alive_seen),
    .stat_hold    (stat_hold_tx),
    .stat_toggle  (stat_toggle_tx),
    .stat_ack     (stat_ack_tx),
    .status       (status_tx)
  );

endmodule
