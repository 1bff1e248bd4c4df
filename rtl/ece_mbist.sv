// ============================================================================
// ece_mbist.sv
// March C- memory test engine
// ============================================================================

module ece_mbist #(
  parameter int NUM_MACROS = 8,
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  output logic                             active,
  output logic                             mem_we,
  output logic [ADDR_WIDTH-1:0]            mem_addr,
  output logic [DATA_WIDTH-1:0]            mem_wdata,
  input  logic [NUM_MACROS*DATA_WIDTH-1:0] mem_rdata,
  output logic                             done,
  output logic [NUM_MACROS-1:0]            fail
);

  // --------------------------------------------------------------------------
  // March sequence
  // --------------------------------------------------------------------------
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). The run repeats them on a solid and then on a
  // checkerboard background.
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic                  start_q;
  logic                  background;
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] index;
  logic                  second_op;

  logic                  paired;
  logic                  descending;
  logic                  op_read;
  logic                  read_value;
  logic                  write_value;
  logic                  index_last;
  logic                  element_end;
  logic                  run_end;

  assign paired      = (element != 3'd0) && (element != ELEMENT_LAST);
  assign descending  = (element == 3'd3) || (element == 3'd4);
  assign op_read     = paired ? !second_op : (element == ELEMENT_LAST);
  assign read_value  = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign index_last  = &index;
  assign element_end = index_last && (second_op || !paired);
  assign run_end     = element_end && background && (element == ELEMENT_LAST);

  always_ff @(posedge clk) begin
    start_q <= start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start_q) begin
      active <= 1'b1;
    end else if (run_end) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_q || !active) begin
      background <= 1'b0;
      element    <= 3'd0;
      index      <= '0;
      second_op  <= 1'b0;
    end else if (paired && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      index     <= index + 1'b1;
      if (element_end) begin
        if (element == ELEMENT_LAST) begin
          element    <= 3'd0;
          background <= 1'b1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory access
  // --------------------------------------------------------------------------
  // Checkerboard inverts odd columns and odd rows.
  logic row_odd;
  logic write_even;
  logic write_odd;

  assign row_odd    = background && mem_addr[0];
  assign mem_we     = active && !op_read;
  assign mem_addr   = descending ? ~index : index;
  assign write_even = write_value ^ row_odd;
  assign write_odd  = write_value ^ row_odd ^ background;

  assign mem_wdata  = {(DATA_WIDTH / 2){write_odd, write_even}};

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------
  // Read data leaves the macros in the cycle after the access, so the
  // expected pattern is carried one cycle.
  logic                  check;
  logic                  check_last;
  logic                  expect_even;
  logic                  expect_odd;
  logic [DATA_WIDTH-1:0] expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check      <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check      <= active && op_read;
      check_last <= active && run_end;
    end
  end

  always_ff @(posedge clk) begin
    expect_even <= read_value ^ row_odd;
    expect_odd  <= read_value ^ row_odd ^ background;
  end

  assign expected = {(DATA_WIDTH / 2){expect_odd, expect_even}};

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      if (!rst_n || start_q) begin
        fail[macro] <= 1'b0;
      end else if (check && (mem_rdata[macro*DATA_WIDTH +: DATA_WIDTH] != expected)) begin
        fail[macro] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------
  // Done drops on the start pulse itself, one cycle ahead of the sequence,
  // so it reads low from the first cycle after the start.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      done <= 1'b0;
    end else if (check_last) begin
      done <= 1'b1;
    end
  end

endmodule
