// Link format constants and check functions for the rx and tx units.
package rpt_pkg;

  localparam logic [6:0] HDR_MARKER = 7'b1011010;
  localparam logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32_POLY = 32'h04C1_1DB7;
  localparam logic [7:0] HCS_POLY = 8'h07;
  localparam int unsigned MIN_LEN = 3;

  // HEADER CHECK
  function automatic logic [7:0] hcs8(input logic [23:0] fields);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ fields[i])
        crc = {crc[6:0], 1'b0} ^ HCS_POLY;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic header_ok(input logic [31:0] lane);
    return lane[23:17] == HDR_MARKER
        && lane[31:24] == hcs8(lane[23:0])
        && lane[11:0] >= 12'(MIN_LEN);
  endfunction

  function automatic logic [31:0] make_header(input logic sol, input logic sof, input logic ctrl,
                                              input logic [1:0] stream, input logic [11:0] len);
    logic [23:0] fields;
    fields = {HDR_MARKER, sol, sof, ctrl, stream, len};
    return {hcs8(fields), fields};
  endfunction

  // PACKET CRC
  function automatic logic [31:0] crc32_lane(input logic [31:0] crc, input logic [31:0] lane);
    logic [31:0] next;
    next = crc;
    for (int i = 31; i >= 0; i--) begin
      if (next[31] ^ lane[i])
        next = {next[30:0], 1'b0} ^ CRC32_POLY;
      else
        next = {next[30:0], 1'b0};
    end
    return next;
  endfunction

endpackage
