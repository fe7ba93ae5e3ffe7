// Memory BIST controller

module moco_mbist (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         bist_en,
  output logic         datapath_clear,
  output logic [3:0]   bist_mode,
  output logic [3:0]   bist_men,
  output logic [3:0]   bist_wen,
  output logic [3:0]   bist_ren,
  output logic [35:0]  bist_addr,
  output logic [127:0] bist_wdata,
  output logic [3:0]   bist_check,
  output logic [127:0] bist_expect,
  output logic [3:0]   bist_clear,
  input  logic [11:0]  bank_fail,
  output logic         bist_done,
  output logic         bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    MARCH,
    DRAIN,
    DONE,
    EXIT
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] ENTRY_STEPS  = 2'd2;
  // The last read reaches the sticky fail bits four cycles after it is
  // issued (group register, macro, read register, compare).
  localparam logic [1:0] DRAIN_STEPS  = 2'd3;
  localparam logic [1:0] EXIT_STEPS   = 2'd1;

  state_t      state_q;
  state_t      state_d;
  logic [1:0]  step_q;
  logic        enable_sync;

  logic        background_q;
  logic [2:0]  element_q;
  logic [8:0]  address_q;
  logic        second_q;
  logic        address_clock;
  logic        address_load;
  logic        start;
  logic        last_op;
  logic        last_address;
  logic        march_end;

  logic        op_write;
  logic        op_invert;
  logic        op_down;
  logic        issue_mode;
  logic        issue_op;
  logic        issue_clear;
  logic [8:0]  issue_addr;
  logic [1:0]  issue_pattern;

  logic        check_d1;
  logic        check_d2;
  logic [1:0]  expect_d1;
  logic [1:0]  expect_d2;

  // group registers
  logic [3:0]      group_mode;
  logic [3:0]      group_men;
  logic [3:0]      group_wen;
  logic [3:0]      group_ren;
  logic [3:0][8:0] group_addr;
  logic [3:0][1:0] group_wdata;
  logic [3:0]      group_check;
  logic [3:0][1:0] group_expect;
  logic [3:0]      group_clear;

  // synchronize bist_en
  moco_sync #(
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clock   (clock),
    .reset_n (reset_n),
    .d       (bist_en),
    .q       (enable_sync)
  );

  // decode March C- element
  // elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign last_op = (element_q == 3'd0) || (element_q == LAST_ELEMENT) || second_q;
  assign last_address = (address_q == 9'd511);
  assign march_end = last_op && last_address && (element_q == LAST_ELEMENT) && background_q;
  assign op_write = (element_q == 3'd0) || second_q;
  assign op_down = (element_q == 3'd3) || (element_q == 3'd4);

  always_comb begin
    unique case (element_q)
      3'd1,
      3'd3:    op_invert = second_q;
      3'd2,
      3'd4:    op_invert = !second_q;
      default: op_invert = 1'b0;
    endcase
  end

  // sequence entry, march, drain and exit
  always_comb begin
    state_d = state_q;
    unique case (state_q)
      IDLE: begin
        if (enable_sync) begin
          state_d = ENTRY;
        end
      end
      ENTRY: begin
        if (step_q == ENTRY_STEPS) begin
          state_d = MARCH;
        end
      end
      MARCH: begin
        if (!enable_sync) begin
          state_d = EXIT;
        end else if (march_end) begin
          state_d = DRAIN;
        end
      end
      DRAIN: begin
        if (!enable_sync) begin
          state_d = EXIT;
        end else if (step_q == DRAIN_STEPS) begin
          state_d = DONE;
        end
      end
      DONE: begin
        if (!enable_sync) begin
          state_d = EXIT;
        end
      end
      EXIT: begin
        if (step_q == EXIT_STEPS) begin
          state_d = IDLE;
        end
      end
      default: state_d = IDLE;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state_q <= IDLE;
      step_q  <= '0;
    end else begin
      state_q <= state_d;
      if (state_d != state_q) begin
        step_q <= '0;
      end else begin
        step_q <= step_q + 2'd1;
      end
    end
  end

  // Raise datapath_clear on the first synchronized cycle and lower it
  // after the last exit step, so that the units issue a bank access no
  // earlier than two cycles after A_BIST_EN has fallen at the macro.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      datapath_clear <= 1'b0;
    end else if (state_q == IDLE) begin
      datapath_clear <= enable_sync;
    end else if ((state_q == EXIT) && (step_q == EXIT_STEPS)) begin
      datapath_clear <= 1'b0;
    end
  end

  // step the address counter
  assign start = (state_q == IDLE) && enable_sync;
  assign address_load = start || ((state_q == MARCH) && last_op);

  moco_clock_gate u_address_gate (
    .clock       (clock),
    .enable      (address_load),
    .scan_en     (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock or negedge reset_n) begin
    if (!reset_n) begin
      address_q <= '0;
    end else if (start) begin
      address_q <= '0;
    end else begin
      address_q <= address_q + 9'd1;
    end
  end

  // step operation, element and background
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_q     <= 1'b0;
      element_q    <= '0;
      background_q <= 1'b0;
    end else if (start) begin
      second_q     <= 1'b0;
      element_q    <= '0;
      background_q <= 1'b0;
    end else if (state_q == MARCH) begin
      second_q <= !last_op;
      if (last_op && last_address) begin
        if (element_q == LAST_ELEMENT) begin
          element_q    <= '0;
          background_q <= 1'b1;
        end else begin
          element_q <= element_q + 3'd1;
        end
      end
    end
  end

  // Issue the macro controls one cycle ahead of the group registers.
  // A_BIST_EN reaches the macro three cycles after datapath_clear rises: a
  // request that a unit registered before seeing datapath_clear still
  // reaches the macro in the next cycle, and one idle cycle must follow it.
  // A_BIST_MEN then stays low for one more cycle.
  assign issue_op = (state_q == MARCH);
  assign issue_mode = (state_q == MARCH) || (state_q == DRAIN) || (state_q == DONE)
                   || ((state_q == ENTRY) && (step_q == ENTRY_STEPS))
                   || ((state_q == EXIT) && (step_q == 2'd0));
  assign issue_clear = (state_q == ENTRY) && (step_q == 2'd0);
  assign issue_addr = op_down ? ~address_q : address_q;

  // pattern bits: [0] even data bits, [1] odd data bits
  assign issue_pattern = {op_invert, background_q ^ op_invert};

  // Delay the compare by two cycles, to meet the bank read register.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_d1  <= 1'b0;
      check_d2  <= 1'b0;
      expect_d1 <= '0;
      expect_d2 <= '0;
    end else begin
      check_d1  <= issue_op && !op_write;
      check_d2  <= check_d1;
      expect_d1 <= issue_pattern;
      expect_d2 <= expect_d1;
    end
  end

  // Drive each bank group from its own register, placed beside the group.
  // The keep attribute stops synthesis from merging the four equal copies.
  for (genvar g = 0; g < 4; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        group_mode[g]   <= 1'b0;
        group_men[g]    <= 1'b0;
        group_wen[g]    <= 1'b0;
        group_ren[g]    <= 1'b0;
        group_addr[g]   <= '0;
        group_wdata[g]  <= '0;
        group_check[g]  <= 1'b0;
        group_expect[g] <= '0;
        group_clear[g]  <= 1'b0;
      end else begin
        group_mode[g]   <= issue_mode;
        group_men[g]    <= issue_op;
        group_wen[g]    <= issue_op && op_write;
        group_ren[g]    <= issue_op && !op_write;
        group_addr[g]   <= issue_addr;
        group_wdata[g]  <= issue_pattern;
        group_check[g]  <= check_d2;
        group_expect[g] <= expect_d2;
        group_clear[g]  <= issue_clear;
      end
    end

    assign bist_addr[g*9 +: 9] = group_addr[g];

    // spread the pattern bits over the data
    for (genvar i = 0; i < 32; i++) begin : g_bit
      assign bist_wdata[g*32 + i] = group_wdata[g][i % 2];
      assign bist_expect[g*32 + i] = group_expect[g][i % 2];
    end
  end

  assign bist_mode = group_mode;
  assign bist_men = group_men;
  assign bist_wen = group_wen;
  assign bist_ren = group_ren;
  assign bist_check = group_check;
  assign bist_clear = group_clear;

  // report the result
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= (state_d == DONE);
      bist_fail <= (state_d == DONE) && (|bank_fail);
    end
  end

endmodule
