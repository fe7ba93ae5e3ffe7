// Snapshot bank

module moco_bank (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        w_write,
  input  logic        w_read,
  input  logic [8:0]  w_addr,
  input  logic [31:0] w_data,
  input  logic        r_read,
  input  logic [8:0]  r_addr,
  output logic [31:0] rdata,
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_check,
  input  logic [31:0] bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        writer_access;
  logic        any_access;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [8:0]  macro_addr;
  logic [31:0] macro_data;
  logic [31:0] macro_dout;
  logic        address_clock;
  logic        data_clock;
  logic        read_done;
  logic        read_clock;

  assign writer_access = w_write || w_read;
  assign any_access = writer_access || r_read;

  // collar controls
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
    end else begin
      macro_enable <= any_access;
      macro_write <= w_write;
      macro_read <= w_read || r_read;
    end
  end

  // collar address
  moco_clock_gate u_address_gate (
    .clock       (clock),
    .enable      (any_access),
    .scan_en     (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    macro_addr <= writer_access ? w_addr : r_addr;
  end

  // collar write data
  moco_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (w_write),
    .scan_en     (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    macro_data <= w_data;
  end

  // macro
  moco_sram_512x32 u_sram (
    .clock    (clock),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .men      (macro_enable),
    .wen      (macro_write),
    .ren      (macro_read),
    .addr     (macro_addr),
    .din      (macro_data),
    .dout     (macro_dout),
    .bist_en  (bist_mode),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_wdata)
  );

  // Mark a functional or test read in the macro
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= macro_read || (bist_men && bist_ren);
    end
  end

  // Capture A_DOUT with no logic in front, because the macro's 6.4 ns
  // clock-to-output leaves less than 2 ns of the period at the slow corner.
  moco_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_done),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    rdata <= macro_dout;
  end

  // sticky test compare
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check && (rdata != bist_expect)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
