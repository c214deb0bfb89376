// Result buffer, division of each row by its sum, and beat packing.
module xsa_normalizer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset_sync_n,
  input  logic                 scan_en,
  input  logic                 row_done,
  input  logic [LANES*688-1:0] row_acc,
  input  logic [LANES*24-1:0]  row_sum,
  input  logic                 pass_valid,
  input  logic [1:0]           pass_rows,
  input  logic                 pass_window_end,
  input  logic                 pass_error,
  output logic                 result_free,
  output logic                 beat_valid,
  input  logic                 beat_ready,
  output logic [63:0]          beat_data,
  output logic                 beat_last,
  output logic                 beat_error
);

  // RESET AND CLOCK GATE
  logic reset_q;
  logic gated_clk;
  logic busy;
  logic empty_q;
  logic pending_q;
  logic divider_busy;

  always_ff @(posedge clk)
    reset_q <= ~reset_sync_n;

  assign busy = row_done | pending_q | pass_valid | ~empty_q | divider_busy | beat_valid;

  xsa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | reset_q),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // PASS QUEUE
  logic [3:0] pass_entry_q [2];  // rows, window end, error
  logic       pass_write_q;
  logic       pass_read_q;
  logic       copy;

  assign copy = (row_done | pending_q) & empty_q;

  always_ff @(posedge gated_clk)
    if (reset_q) begin
      pass_write_q <= 1'b0;
      pass_read_q <= 1'b0;
    end else begin
      if (pass_valid)
        pass_write_q <= ~pass_write_q;
      if (copy)
        pass_read_q <= ~pass_read_q;
    end

  always_ff @(posedge gated_clk)
    if (pass_valid)
      pass_entry_q[pass_write_q] <= {pass_rows, pass_window_end, pass_error};

  // RESULT BUFFER
  logic [687:0] accumulator_q [LANES];
  logic [23:0]  sum_q         [LANES];
  logic [1:0]   rows_q;
  logic         window_end_q;
  logic         error_q;
  logic         advance;
  logic         issue_last;

  always_ff @(posedge gated_clk)
    if (reset_q) begin
      empty_q <= 1'b1;
      pending_q <= 1'b0;
    end else begin
      if (copy)
        empty_q <= 1'b0;
      else if (advance & issue_last)
        empty_q <= 1'b1;
      pending_q <= (row_done | pending_q) & ~empty_q;
    end

  assign result_free = empty_q;

  always_ff @(posedge gated_clk)
    if (copy) begin
      for (int lane = 0; lane < LANES; lane++) begin
        accumulator_q[lane] <= row_acc[688*lane +: 688];
        sum_q[lane] <= row_sum[24*lane +: 24];
      end
      {rows_q, window_end_q, error_q} <= pass_entry_q[pass_read_q];
    end

  // ELEMENT ISSUE
  localparam int ROW_BITS = (LANES > 2) ? 2 : 1;

  logic [ROW_BITS-1:0] row_q;
  logic [3:0]          element_q;
  logic [1:0]          row_last;

  assign row_last = rows_q - 2'd1;
  assign issue_last = (row_q == row_last[ROW_BITS-1:0]) & (&element_q);

  always_ff @(posedge gated_clk)
    if (reset_q) begin
      row_q <= '0;
      element_q <= 4'd0;
    end else if (advance & ~empty_q) begin
      element_q <= element_q + 4'd1;
      if (issue_last)
        row_q <= '0;
      else if (&element_q)
        row_q <= row_q + 1'b1;
    end

  // ROW SELECT
  // At three lanes the row index has a fourth code, which is never reached. The
  // select falls back on row 0 there, so that no read lies past the last row.
  logic [687:0] selected_accumulator;
  logic [23:0]  selected_sum;

  if (LANES > 2) begin : g_row_select
    always_comb begin
      selected_accumulator = accumulator_q[0];
      selected_sum = sum_q[0];
      for (int row = 1; row < LANES; row++) begin
        if (row_q == ROW_BITS'(row)) begin
          selected_accumulator = accumulator_q[row];
          selected_sum = sum_q[row];
        end
      end
    end
  end

  // DIVISION
  logic        quotient_valid;
  logic [15:0] quotient;
  logic        quotient_last;
  logic        quotient_error;

  xsa_divider u_divider (
    .clk            (gated_clk),
    .reset          (reset_q),
    .advance        (advance),
    .in_valid       (~empty_q),
    .in_accumulator ((LANES > 2) ? selected_accumulator[43*element_q +: 43] : accumulator_q[row_q][43*element_q +: 43]),
    .in_sum         ((LANES > 2) ? selected_sum : sum_q[row_q]),
    .in_last        (window_end_q & issue_last),
    .in_error       (error_q),
    .busy           (divider_busy),
    .out_valid      (quotient_valid),
    .out_data       (quotient),
    .out_last       (quotient_last),
    .out_error      (quotient_error)
  );

  // BEAT PACKING
  // The whole pipeline holds while a finished beat waits for the egress.
  logic [1:0] slot_q;

  assign advance = ~beat_valid | beat_ready;

  always_ff @(posedge gated_clk)
    if (reset_q) begin
      slot_q <= 2'd0;
      beat_valid <= 1'b0;
    end else begin
      if (advance & quotient_valid)
        slot_q <= slot_q + 2'd1;
      beat_valid <= (advance & quotient_valid & (&slot_q)) | (beat_valid & ~beat_ready);
    end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    always_ff @(posedge gated_clk)
      if (advance & quotient_valid & (slot_q == 2'(i)))
        beat_data[16*i +: 16] <= quotient;
  end

  always_ff @(posedge gated_clk)
    if (advance & quotient_valid & (&slot_q)) begin
      beat_last <= quotient_last;
      beat_error <= quotient_error;
    end

endmodule
