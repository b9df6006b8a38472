// Table clear and March C- memory test of the 14 table macros.
// After every reset the address counter writes zeros to every row of every
// macro and then raises ready. A rising edge of start drops ready, waits four
// cycles for F1 to F3 to drain, and runs March C- on all macros in parallel.
// Each read word is registered as "all ones" and "any one" per macro and
// compared with the expected value in the next cycle.

module bpu_mbist (
  input          clk,
  input          rst_n,
  input          start,
  output         ready,
  output         done,
  output         pass,
  output [13:0]  fail,
  output         bist_sel,
  output         bist_ce,
  output         bist_we,
  output [7:0]   bist_addr,
  output         bist_data,
  input  [407:0] bist_rdata34,
  input  [63:0]  bist_rdata32
);

  // The state is {ready, march, select}. Ready and the BIST select drive
  // wires across the block, and we want them straight from named flops.
  localparam [2:0] STATE_DRAIN  = 3'b000;
  localparam [2:0] STATE_CLEAR  = 3'b001;
  localparam [2:0] STATE_FINISH = 3'b010;
  localparam [2:0] STATE_MARCH  = 3'b011;
  localparam [2:0] STATE_IDLE   = 3'b100;

  localparam [2:0] LAST_ELEMENT = 3'd5;

  reg         ready_q;
  reg         march_q;
  reg         select_q;
  reg  [2:0]  element_q;
  reg         second_op_q;
  reg  [7:0]  address_q;
  reg  [1:0]  wait_q;
  reg         we_q;
  reg         data_q;
  reg         start_q;
  reg         done_q;
  reg         pass_q;
  reg  [13:0] fail_q;

  reg         read1_q;
  reg         expect1_q;
  reg         read2_q;
  reg         expect2_q;
  reg  [13:0] all_ones_q;
  reg  [13:0] any_one_q;

  reg  [2:0]  state_next;
  reg  [2:0]  element_next;
  reg         second_op_next;
  reg  [7:0]  address_next;
  reg  [1:0]  wait_next;

  wire [2:0]  state;
  wire        start_accept;
  wire        two_ops;
  wire        down;
  wire        last_op;
  wire        last_address;
  wire        next_down;
  wire        finish_end;
  wire [13:0] all_ones;
  wire [13:0] any_one;
  wire [13:0] mismatch;

  assign state = {ready_q, march_q, select_q};

  // Start edge, taken only when idle
  assign start_accept = (state == STATE_IDLE) & start & ~start_q;

  // March element decode
  assign two_ops      = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign down         = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_op      = ~two_ops | second_op_q;
  assign last_address = down ? (address_q == 8'd0) : (address_q == 8'd255);
  assign next_down    = (element_q == 3'd2) | (element_q == 3'd3);
  assign finish_end   = (state == STATE_FINISH) & (wait_q == 2'd2);

  // Sequencer
  always @(*) begin
    state_next     = state;
    element_next   = element_q;
    second_op_next = second_op_q;
    address_next   = address_q;
    wait_next      = wait_q;

    case (state)
      STATE_IDLE: begin
        wait_next = 2'd0;
        if (start_accept) begin
          state_next = STATE_DRAIN;
        end
      end

      STATE_DRAIN: begin
        wait_next = wait_q + 2'd1;
        if (wait_q == 2'd3) begin
          state_next = STATE_MARCH;
        end
      end

      STATE_FINISH: begin
        wait_next = wait_q + 2'd1;
        if (finish_end) begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        if (!last_op) begin
          second_op_next = 1'b1;
        end else if (!last_address) begin
          second_op_next = 1'b0;
          address_next   = down ? address_q - 8'd1 : address_q + 8'd1;
        end else begin
          second_op_next = 1'b0;
          address_next   = {8{next_down}};
          if (state == STATE_CLEAR) begin
            state_next = STATE_IDLE;
          end else if (element_q == LAST_ELEMENT) begin
            state_next   = STATE_FINISH;
            element_next = 3'd0;
          end else begin
            element_next = element_q + 3'd1;
          end
        end
      end
    endcase
  end

  // Sequencer and macro command registers
  // Reset itself issues the write of row 0, so the clear ends 256 cycles
  // after release.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= STATE_CLEAR[2];
      march_q     <= STATE_CLEAR[1];
      select_q    <= STATE_CLEAR[0];
      element_q   <= 3'd0;
      second_op_q <= 1'b0;
      address_q   <= 8'd0;
      wait_q      <= 2'd0;
      we_q        <= 1'b1;
      data_q      <= 1'b0;
      start_q     <= 1'b0;
    end else begin
      ready_q     <= state_next[2];
      march_q     <= state_next[1];
      select_q    <= state_next[0];
      element_q   <= element_next;
      second_op_q <= second_op_next;
      address_q   <= address_next;
      wait_q      <= wait_next;
      we_q        <= (element_next == 3'd0) | second_op_next;
      data_q      <= second_op_next ? ((element_next == 3'd1) | (element_next == 3'd3))
                                    : ((element_next == 3'd2) | (element_next == 3'd4));
      start_q     <= start;
    end
  end

  // Read word reduction per macro
  genvar m;
  generate
    for (m = 0; m < 12; m = m + 1) begin : g_table
      assign all_ones[m] = &bist_rdata34[34*m+33:34*m];
      assign any_one[m]  = |bist_rdata34[34*m+33:34*m];
    end
    for (m = 0; m < 2; m = m + 1) begin : g_base
      assign all_ones[12+m] = &bist_rdata32[32*m+31:32*m];
      assign any_one[12+m]  = |bist_rdata32[32*m+31:32*m];
    end
  endgenerate

  // Compare pipeline
  // A read's data leaves the macro one cycle after its command, so the
  // expected value follows the command by two register stages.
  always @(posedge clk) begin
    if (!rst_n) begin
      read1_q    <= 1'b0;
      expect1_q  <= 1'b0;
      read2_q    <= 1'b0;
      expect2_q  <= 1'b0;
      all_ones_q <= 14'd0;
      any_one_q  <= 14'd0;
    end else begin
      read1_q    <= select_q & ~we_q;
      expect1_q  <= data_q;
      read2_q    <= read1_q;
      expect2_q  <= expect1_q;
      all_ones_q <= all_ones;
      any_one_q  <= any_one;
    end
  end

  assign mismatch = expect2_q ? ~all_ones_q : any_one_q;

  // Result
  always @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 14'd0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (start_accept) begin
      fail_q <= 14'd0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else begin
      fail_q <= fail_q | ({14{read2_q}} & mismatch);
      if (finish_end) begin
        done_q <= 1'b1;
        pass_q <= ~|fail_q;
      end
    end
  end

  assign ready     = ready_q;
  assign done      = done_q;
  assign pass      = pass_q;
  assign fail      = fail_q;
  assign bist_sel  = select_q;
  assign bist_ce   = select_q;
  assign bist_we   = we_q;
  assign bist_addr = address_q;
  assign bist_data = data_q;

endmodule
