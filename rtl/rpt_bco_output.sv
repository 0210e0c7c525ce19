// Back-channel output register with round-robin between the two sources.
module rpt_bco_output #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] fifo_data,
  input  logic             fifo_avail,
  output logic             fifo_take,

  input  logic [WIDTH-1:0] queue_data,
  input  logic             queue_avail,
  output logic             queue_take,

  output logic [WIDTH-1:0] bco_data,
  output logic             bco_valid,
  input  logic             bco_ready
);

  logic load;
  logic pick_fifo;
  logic pick_queue;
  logic taken;
  logic last_fifo;    // the previous word came from the FIFO
  logic data_clk;

  // bco_ready reaches the load enable unregistered, so the port moves a word every cycle.
  assign load = ~bco_valid | bco_ready;

  // ARBITRATION
  assign pick_fifo = fifo_avail & (~queue_avail | ~last_fifo);
  assign pick_queue = queue_avail & (~fifo_avail | last_fifo);
  assign fifo_take = load & pick_fifo;
  assign queue_take = load & pick_queue;
  assign taken = fifo_take | queue_take;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bco_valid <= 1'b0;
      last_fifo <= 1'b0;
    end else begin
      if (load) begin
        bco_valid <= fifo_avail | queue_avail;
      end
      if (taken) begin
        last_fifo <= pick_fifo;
      end
    end
  end

  rpt_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (taken),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bco_data <= pick_fifo ? fifo_data : queue_data;
  end

endmodule
