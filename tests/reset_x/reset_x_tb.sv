`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_EDGES = 8;
  localparam int RESET_DELAY = 4;
  localparam int IDLE_EDGES = 100;
  localparam int LATENCY = 14;
  localparam int TAIL_EDGES = 16;
  localparam int REPORT_LIMIT = 20;

  // rst_n is sampled low at edges 1 to RESET_EDGES
  localparam int FIRST_RESET_EDGE = 1 + RESET_DELAY;
  localparam int LAST_RESET_EDGE = RESET_EDGES + RESET_DELAY;

  // The beat after the first edge in reset may close a packet that the
  // power-on state left open, so checks start one edge later.
  localparam int FIRST_CHECKED_EDGE = FIRST_RESET_EDGE + 1;
  localparam int PACKET_EDGE = LAST_RESET_EDGE + IDLE_EDGES + 1;
  localparam int OUTPUT_EDGE = PACKET_EDGE + LATENCY - 1;
  localparam int LAST_EDGE = OUTPUT_EDGE + TAIL_EDGES;

  // test packet
  localparam logic [7:0] PACKET_SOURCE = 8'd3;
  localparam logic [5:0] PACKET_EMPTY = 6'd4;
  localparam logic [7:0] CPU_PORT = 8'd255;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic         in_valid = 1'b0;
  logic         in_start = 1'b0;
  logic         in_end = 1'b0;
  logic [5:0]   in_empty = 'x;
  logic [7:0]   in_src_port = 'x;
  logic [511:0] in_data = 'x;
  logic         out_valid;
  logic         out_start;
  logic         out_end;
  logic [5:0]   out_empty;
  logic [7:0]   out_src_port;
  logic [7:0]   out_eg_port;
  logic         out_exception;
  logic [511:0] out_data;

  terryn_spp dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_end        (in_end),
    .in_empty      (in_empty),
    .in_src_port   (in_src_port),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .out_end       (out_end),
    .out_empty     (out_empty),
    .out_src_port  (out_src_port),
    .out_eg_port   (out_eg_port),
    .out_exception (out_exception),
    .out_data      (out_data)
  );

  int edge_index = 0;
  int errors = 0;
  int checked_edges = 0;
  bit packet_checked = 1'b0;

  // Ethernet, NSH over EtherType 0x894F with SPI 0x000123 and SI 255, padded to 60 bytes
  function automatic logic [511:0] packet_bytes();
    logic [511:0] beat;
    beat = '0;
    beat[511 -: 48] = 48'h02_00_00_00_00_01;
    beat[463 -: 48] = 48'h02_00_00_00_00_02;
    beat[415 -: 16] = 16'h894F;
    beat[399 -: 64] = 64'h0FC2_0203_0001_23FF;
    for (int index = 22; index < 60; index++)
      beat[511 - 8 * index -: 8] = 8'(index);
    return beat;
  endfunction

  function automatic void report(string detail);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("reset_x: edge %0d %s", edge_index, detail);
  endfunction

  function automatic void expect_known(string name, logic [15:0] value);
    if ($isunknown(value))
      report($sformatf("%s is %0b", name, value));
  endfunction

  function automatic void expect_value(string name, logic [15:0] value, logic [15:0] expected);
    if (value !== expected)
      report($sformatf("%s is 0x%0h, expected 0x%0h", name, value, expected));
  endfunction

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  always @(posedge core_clk) edge_index++;

  // Outputs are read and inputs changed half a cycle after each edge,
  // which also holds for a zero-delay netlist.
  always @(negedge core_clk) begin
    if (edge_index >= FIRST_CHECKED_EDGE) begin
      checked_edges++;

      // defined outputs
      expect_known("out_valid", 16'(out_valid));
      expect_known("out_start", 16'(out_start));
      expect_known("out_end", 16'(out_end));
      expect_known("out_empty", 16'(out_empty));
      expect_known("out_src_port", 16'(out_src_port));
      expect_known("out_eg_port", 16'(out_eg_port));
      expect_known("out_exception", 16'(out_exception));
      expect_known("scan_out", scan_out);

      // exception packet in its slot, idle everywhere else
      if (edge_index == OUTPUT_EDGE) begin
        expect_value("out_valid", 16'(out_valid), 16'd1);
        expect_value("out_start", 16'(out_start), 16'd1);
        expect_value("out_end", 16'(out_end), 16'd1);
        expect_value("out_empty", 16'(out_empty), 16'(PACKET_EMPTY));
        expect_value("out_src_port", 16'(out_src_port), 16'(PACKET_SOURCE));
        expect_value("out_eg_port", 16'(out_eg_port), 16'(CPU_PORT));
        expect_value("out_exception", 16'(out_exception), 16'd1);
        packet_checked = 1'b1;
      end else begin
        expect_value("out_valid", 16'(out_valid), 16'd0);
      end
    end

    // stimulus for the next edge
    rst_n <= edge_index + 1 > RESET_EDGES;
    if (edge_index + 1 == PACKET_EDGE) begin
      in_valid <= 1'b1;
      in_start <= 1'b1;
      in_end <= 1'b1;
      in_empty <= PACKET_EMPTY;
      in_src_port <= PACKET_SOURCE;
      in_data <= packet_bytes();
    end else begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end <= 1'b0;
      in_empty <= 'x;
      in_src_port <= 'x;
      in_data <= 'x;
    end

    if (edge_index == LAST_EDGE) begin
      if (!packet_checked || checked_edges != LAST_EDGE - FIRST_CHECKED_EDGE + 1)
        report("run ended before every edge was checked");
      if (errors == 0)
        $display("RESET_X PASS edges %0d to %0d, packet at edge %0d left after edge %0d to port %0d",
                 FIRST_CHECKED_EDGE, LAST_EDGE, PACKET_EDGE, OUTPUT_EDGE, CPU_PORT);
      else
        $display("RESET_X FAIL %0d errors", errors);
      $finish;
    end
  end

endmodule
