// Eight-entry asynchronous FIFO with Gray pointers and clock-gated entries.
module rpt_async_fifo #(
  parameter int WIDTH = 40
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_valid,
  output logic             wr_ready,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_avail,
  input  logic             rd_take,

  input  logic             scan_en
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    return {value[3], value[3] ^ value[2], value[3] ^ value[2] ^ value[1], ^value};
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] in_data;   // port word, registered
  logic       in_valid;
  logic       in_accepted;     // wr_ready was high when in_valid was sampled
  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;
  logic [3:0] rd_gray_seen;    // read pointer in wr_clk
  logic [3:0] rd_bin_seen;
  logic [3:0] held_after;      // words held after this edge, with the one that may arrive now
  logic       rd_side_open;    // read side released, seen in wr_clk
  logic       push;

  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray;
  logic [3:0] wr_gray_seen;    // write pointer in rd_clk

  // WRITE SIDE
  rpt_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  // The read side's reset asserts together with ours, so this flag only delays the first write.
  rpt_sync #(.WIDTH(1)) u_open_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_rst_n),
    .q     (rd_side_open)
  );

  // PORT REGISTER
  always_ff @(posedge wr_clk) begin
    in_data <= wr_data;
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      in_valid <= 1'b0;
      in_accepted <= 1'b0;
    end else begin
      in_valid <= wr_valid;
      in_accepted <= wr_ready;
    end
  end

  assign push = in_valid & in_accepted;
  assign wr_bin_next = wr_bin + 4'd1;

  // WRITE POINTER AND READY
  // Ready is registered, so it counts the word that may be accepted at this edge as already held.
  // The synchronized read pointer is at worst old, which only delays ready.
  assign rd_bin_seen = from_gray(rd_gray_seen);
  assign held_after = wr_bin + {3'd0, push} + {3'd0, wr_ready} - rd_bin_seen;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
      wr_ready <= 1'b0;
    end else begin
      if (push) begin
        wr_bin <= wr_bin_next;
        wr_gray <= to_gray(wr_bin_next);
      end
      wr_ready <= rd_side_open && held_after < 4'd8;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rpt_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (push && wr_bin[2:0] == 3'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign entry[i] = value;
  end

  // READ SIDE
  rpt_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_take) begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  // An entry is read only after its pointer step has passed the synchronizer.
  assign rd_avail = rd_gray != wr_gray_seen;
  assign rd_data = entry[rd_bin[2:0]];

endmodule
