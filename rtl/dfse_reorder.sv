// =============================================================================
// dfse_reorder.sv
// Ping-pong reorder buffer and final decision port
// =============================================================================

module dfse_reorder (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  // Final decisions in decode order
  input  logic        order_write,
  input  logic        order_valid,
  input  logic [11:0] order_decision,

  // Final decision port
  output logic        dec_valid,
  output logic [2:0]  dec_port,
  output logic [11:0] dec_data
);

  // ---------------------------------------------------------------------------
  // Window counters
  // ---------------------------------------------------------------------------

  // A window is 256 cycles in which one macro is written in decode order and
  // the other is read in capture order. The first decode write starts them.
  logic       active;
  logic [7:0] slot;
  logic       side;
  logic       loaded;
  logic       advance;
  logic       wrap;
  logic [7:0] slot_next;
  logic       side_next;
  logic       loaded_next;

  assign advance     = active || order_write;
  assign wrap        = active && (slot == 8'd255);
  assign slot_next   = active ? slot + 8'd1 : 8'd0;
  assign side_next   = side ^ wrap;
  assign loaded_next = loaded || wrap;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      active <= 1'b0;
      slot   <= 8'd0;
      side   <= 1'b0;
      loaded <= 1'b0;
    end else if (advance) begin
      active <= 1'b1;
      slot   <= slot_next;
      side   <= side_next;
      loaded <= loaded_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  // Row 16 s + q holds positions 2q (bits 12:0) and 2q + 1 (bits 25:13) of
  // port s, so the upper half of each macro is never used. Decode order brings the odd position first, so a row is written
  // with the even one, and capture order reads it at the even one.
  logic        write_even;
  logic        read_even;
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [6:0]  macro_address [2];
  logic [12:0] write_odd;
  logic [25:0] macro_data;
  logic        read_pending;
  logic        read_odd_pending;
  logic        read_side_pending;
  logic [2:0]  read_port_pending;

  assign write_even    = slot_next[0];
  assign read_even     = !slot_next[3];
  assign write_address = {slot_next[7:5], ~slot_next[4:1]};
  assign read_address  = {slot_next[2:0], slot_next[7:4]};

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (side_next == 1'(buffer)) begin
        macro_enable[buffer]  <= order_write && write_even;
        macro_write[buffer]   <= 1'b1;
        macro_address[buffer] <= write_address;
      end else begin
        macro_enable[buffer]  <= loaded_next && read_even;
        macro_write[buffer]   <= 1'b0;
        macro_address[buffer] <= read_address;
      end
    end
    read_pending      <= loaded_next;
    read_odd_pending  <= !read_even;
    read_side_pending <= !side_next;
    read_port_pending <= slot_next[2:0];
  end

  // The write data loads only in the cycles that use it, so that the macros'
  // data pins toggle no more often than their clocks
  always_ff @(posedge clk) begin
    if (write_even) begin
      macro_data <= {write_odd, order_valid, order_decision};
    end else begin
      write_odd  <= {order_valid, order_decision};
    end
  end

  // Each macro is clocked only at the edges that access it
  logic [1:0] macro_clock;

  // Bits 31:26 of each word are spare, written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] buffer0_word;
  logic [31:0] buffer1_word;
  /* verilator lint_on UNUSEDSIGNAL */

  dfse_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (macro_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (macro_clock[0])
  );

  dfse_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (macro_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (macro_clock[1])
  );

  dfse_sram_256x32 u_buf0 (
    .clk   (macro_clock[0]),
    .ce    (macro_enable[0]),
    .we    (macro_write[0]),
    .addr  ({1'b0, macro_address[0]}),
    .wdata ({6'd0, macro_data}),
    .rdata (buffer0_word)
  );

  dfse_sram_256x32 u_buf1 (
    .clk   (macro_clock[1]),
    .ce    (macro_enable[1]),
    .we    (macro_write[1]),
    .addr  ({1'b0, macro_address[1]}),
    .wdata ({6'd0, macro_data}),
    .rdata (buffer1_word)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  logic        read_done;
  logic        read_odd;
  logic        read_side;
  logic [2:0]  read_port;
  logic [25:0] read_word;
  logic [12:0] odd_held [8];
  logic [12:0] stored;
  logic        shown;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_odd  <= read_odd_pending;
    read_side <= read_side_pending;
    read_port <= read_port_pending;
  end

  // The odd half of a row waits here for its port's next slot, eight cycles on
  assign read_word = read_side ? buffer1_word[25:0] : buffer0_word[25:0];
  assign stored    = read_odd ? odd_held[read_port] : read_word[12:0];
  assign shown     = read_done && stored[12];

  always_ff @(posedge clk) begin
    if (read_done && !read_odd) begin
      odd_held[read_port] <= read_word[25:13];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      dec_valid <= 1'b0;
      dec_port  <= 3'd0;
      dec_data  <= 12'd0;
    end else begin
      dec_valid <= shown;
      dec_port  <= shown ? read_port : 3'd0;
      dec_data  <= shown ? stored[11:0] : 12'd0;
    end
  end

endmodule
