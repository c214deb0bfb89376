// Egress register slice with a two-entry skid buffer.
module xsa_egress (
  input  logic        clk,
  input  logic        reset_sync_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_error,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // RESET AND CLOCK GATE
  // The synchronized reset opens the gate one cycle before reset_q does, so
  // that tvalid and its flags clear at the same edge as the ingress's tready,
  // whatever state the gate's latch powers up in.
  logic       reset_q;
  logic       gated_clk;
  logic [1:0] count_q;  // beats in the skid buffer

  always_ff @(posedge clk)
    reset_q <= ~reset_sync_n;

  xsa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_valid | m_axis_tvalid | (|count_q) | reset_q | ~reset_sync_n),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // SKID BUFFER
  // A beat that finds the skid buffer and the output register empty goes
  // straight to the output register. Every other beat is written at the write
  // pointer, because whether the output register takes it depends on tready.
  logic [65:0] entry_q [2];
  logic        write_q;
  logic        read_q;
  logic        push;
  logic        stored;
  logic [65:0] head;
  logic        offer;
  logic        take;
  logic        bypass;
  logic [1:0]  count_worst;

  assign push = beat_valid & beat_ready;
  assign stored = |count_q;
  assign head = stored ? entry_q[read_q] : {beat_error, beat_last, beat_data};
  assign offer = stored | push;

  always_ff @(posedge gated_clk)
    if (push & (stored | m_axis_tvalid))
      entry_q[write_q] <= {beat_error, beat_last, beat_data};

  // OUTPUT REGISTER
  // Only the load of the output register and the pointers follow tready, to
  // keep its input path short. Ready towards the normalizer assumes that no
  // beat leaves, so it never depends on tready.
  assign take = offer & (~m_axis_tvalid | m_axis_tready);
  assign bypass = offer & ~m_axis_tvalid;
  assign count_worst = count_q + 2'(push) - 2'(bypass);

  always_ff @(posedge gated_clk)
    if (take)
      m_axis_tdata <= head[63:0];

  always_ff @(posedge gated_clk)
    if (~reset_sync_n)
      {m_axis_tuser, m_axis_tlast} <= 2'b00;
    else if (take)
      {m_axis_tuser, m_axis_tlast} <= head[65:64];

  always_ff @(posedge gated_clk)
    m_axis_tvalid <= reset_sync_n & (offer | (m_axis_tvalid & ~m_axis_tready));

  always_ff @(posedge gated_clk)
    if (reset_q) begin
      count_q <= 2'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      beat_ready <= 1'b1;
    end else begin
      count_q <= count_q + 2'(push) - 2'(take);
      if (push)
        write_q <= ~write_q;
      if (take)
        read_q <= ~read_q;
      beat_ready <= (count_worst <= 2'd1);
    end

endmodule
