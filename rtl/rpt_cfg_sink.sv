// Receiving side of the settings handshake, in the rx or tx domain.
module rpt_cfg_sink #(
  parameter int               WIDTH       = 94,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             cfg_req,
  input  logic [WIDTH-1:0] cfg_hold,
  output logic             cfg_ack,

  output logic [WIDTH-1:0] settings,
  output logic             cfg_valid
);

  logic req_seen;
  logic load;
  logic settings_clk;

  rpt_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (req_seen)
  );

  // A request still high after our reset is loaded again, so no write is missed.
  assign load = req_seen & ~cfg_ack;

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      if (load) begin
        cfg_ack <= 1'b1;
        cfg_valid <= 1'b1;
      end else if (!req_seen) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // SETTINGS
  // The gate is also open in reset, so that the reset value loads even where a simulator sees no reset edge.
  rpt_clock_gate u_gate (
    .clk     (clk),
    .enable  (load | ~rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings <= RESET_VALUE;
    end else begin
      settings <= cfg_hold;
    end
  end

endmodule
