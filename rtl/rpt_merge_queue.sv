// Local control packet queue in front of the back-channel output.
module rpt_merge_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_avail,
  input  logic             out_take
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [WIDTH-1:0]      port_data;      // port word, registered
  logic                  port_valid;
  logic                  port_accepted;  // in_ready was high when port_valid was sampled
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] held;           // count after this edge if nothing is taken or arrives
  logic                  room_one;
  logic                  room_two;
  logic                  arrive;
  logic                  push;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    port_data <= in_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_accepted <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_accepted <= in_ready;
    end
  end

  assign push = port_valid & port_accepted;
  assign held = count + COUNT_BITS'(push);
  assign room_one = held < FULL_COUNT;
  assign room_two = held < FULL_COUNT - 1'b1;
  assign arrive = in_valid & in_ready;

  // POINTERS AND COUNT
  // in_valid and out_take come late from lc_valid and bco_ready, so they only
  // select between values computed ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (out_take) begin
        read_index <= read_index == LAST_INDEX ? '0 : read_index + 1'b1;
      end
      case ({push, out_take})
        2'b10: count <= count + 1'b1;
        2'b01: count <= count - 1'b1;
        default: count <= count;
      endcase
      case ({arrive, out_take})
        2'b10: in_ready <= room_two;
        2'b01: in_ready <= held <= FULL_COUNT;
        default: in_ready <= room_one;
      endcase
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    rpt_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_index == INDEX_BITS'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= port_data;
    end

    assign entry[i] = value;
  end

  assign out_avail = count != '0;
  assign out_data = entry[read_index];

endmodule
