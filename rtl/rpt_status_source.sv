// Periodic status snapshot toward the ring, in the rx or tx domain.
module rpt_status_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] status,

  output logic [63:0] stat_hold,
  output logic        stat_toggle,
  input  logic        stat_ack
);

  logic [5:0] interval;
  logic       ack_seen;
  logic       capture;
  logic       hold_clk;

  rpt_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_ack),
    .q     (ack_seen)
  );

  // A new capture waits until the ring has returned the previous toggle.
  assign capture = interval == 6'd63 && ack_seen == stat_toggle;

  // INTERVAL AND TOGGLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 6'd0;
      stat_toggle <= 1'b0;
    end else begin
      interval <= interval + 6'd1;
      if (capture) begin
        stat_toggle <= ~stat_toggle;
      end
    end
  end

  // HELD STATUS
  // The gate is also open in reset, so that the reset value loads even where a simulator sees no reset edge.
  rpt_clock_gate u_gate (
    .clk     (clk),
    .enable  (capture | ~rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_hold <= 64'd0;
    end else begin
      stat_hold <= status;
    end
  end

endmodule
