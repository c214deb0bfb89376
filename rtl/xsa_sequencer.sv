// Window sequencer: window start, key reads and lane query loads.
module xsa_sequencer #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             reset_sync_n,
  input  logic             scan_en,

  input  logic             window_valid,
  input  logic [4:0]       window_query_count,
  input  logic [4:0]       window_received,
  input  logic [11:0]      window_scale,
  input  logic [3:0]       window_words,
  input  logic             window_error,
  output logic             window_pop,

  input  logic             kv_window_ready,
  input  logic [20:0]      kv_window_tokens,
  input  logic             kv_window_error,
  output logic             kv_swap,

  input  logic             ring_write_valid,
  input  logic [5:0]       ring_write_addr,
  input  logic [255:0]     ring_write_data,
  output logic             ring_write_ready,
  output logic             ring_read,

  output logic             read_valid,
  output logic [1:0]       read_level,
  output logic [5:0]       read_addr,
  output logic             read_missing,
  output logic             read_first,
  output logic             read_last,

  output logic [127:0]     query_data,
  output logic [11:0]      query_scale,
  output logic [LANES-1:0] shadow_load,

  input  logic             result_free,
  output logic             pass_valid,
  output logic [1:0]       pass_rows,
  output logic             pass_window_end,
  output logic             pass_error
);

  logic             reset_q;
  logic             enable;
  logic             gated_clock;

  logic             start;
  logic             start_q;          // pop and swap
  logic             start_delay_q;
  logic             run_valid;        // a started window has passes to read
  logic [4:0]       run_remaining;    // queries of the window from the current pass on
  logic             run_error;
  logic [20:0]      run_tokens;
  logic             reading;
  logic [7:0]       read_count;       // level in bits 7:6, token in bits 5:0
  logic             pass_go;
  logic             pass_last;
  logic             window_last;
  logic             issue;
  logic [6:0]       level_tokens;
  logic             read_valid_q;
  logic [1:0]       read_level_q;
  logic [5:0]       read_addr_q;
  logic             read_missing_q;
  logic             read_first_q;
  logic             read_last_q;
  logic             pass_valid_q;
  logic [1:0]       pass_rows_q;
  logic             pass_window_end_q;
  logic             pass_error_q;

  logic             load_valid;       // the loader holds a window
  logic             load_started;
  logic [4:0]       load_count;
  logic [4:0]       load_received;
  logic [3:0]       load_words;
  logic [11:0]      load_scale;
  logic [4:0]       load_query;       // next query to load
  logic [1:0]       load_slot;        // its lane
  logic [1:0]       load_phase;       // 0 choose, 1 ring read at the SRAM, 2 word on the output
  logic             load_done;
  logic             load_free;
  logic             load_work;
  logic             take;
  logic             need_read;
  logic             fetch;
  logic             produce;
  logic             shadow_full;
  logic [1:0]       swap_wait_q;
  logic             ring_read_q;
  logic [5:0]       read_pointer;
  logic             ring_ce;
  logic             ring_we;
  logic [5:0]       ring_addr;
  logic [255:0]     ring_word;
  logic [127:0]     ring_upper_q;     // odd query of the last word read
  logic [127:0]     query_data_q;
  logic [11:0]      query_scale_q;
  logic [LANES-1:0] shadow_load_q;

  // RESET AND CLOCK GATE
  always_ff @(posedge clk) reset_q <= ~reset_sync_n;

  assign enable = reset_q | start | start_q | start_delay_q | take | pass_go | reading | read_valid_q
                | pass_valid_q | load_work | ring_read_q | (|shadow_load_q) | (|swap_wait_q);

  xsa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // WINDOW START
  // A window starts in the cycle that chooses the previous window's last
  // read. The swap then comes with that read at the SRAM, and the bank
  // toggles at the edge that samples it.
  assign pass_last   = reading & (read_count == 8'd191);
  assign window_last = pass_last & (run_remaining <= 5'(LANES));
  assign start       = load_valid & ~load_started & (~run_valid | window_last);

  always_ff @(posedge gated_clock) begin
    if (reset_q) begin
      start_q       <= 1'b0;
      start_delay_q <= 1'b0;
    end else begin
      start_q       <= start;
      start_delay_q <= start_q;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      run_valid <= 1'b0;
    else if (start)
      run_valid <= 1'b1;
    else if (window_last)
      run_valid <= 1'b0;
  end

  always_ff @(posedge gated_clock) begin
    if (start) begin
      run_remaining <= window_query_count;
      run_error     <= window_error | kv_window_error;
      run_tokens    <= kv_window_tokens;
    end else if (pass_last) begin
      run_remaining <= run_remaining - 5'(LANES);
    end
  end

  // KEY READS
  assign pass_go = run_valid & ~reading & shadow_full & result_free;
  assign issue   = pass_go | reading;

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      reading <= 1'b0;
    else if (pass_go)
      reading <= 1'b1;
    else if (pass_last)
      reading <= 1'b0;
  end

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      read_count <= '0;
    else if (issue)
      read_count <= pass_last ? 8'd0 : read_count + 8'd1;
  end

  always_comb begin
    case (read_count[7:6])
      2'd0:    level_tokens = run_tokens[6:0];
      2'd1:    level_tokens = run_tokens[13:7];
      default: level_tokens = run_tokens[20:14];
    endcase
  end

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= issue;
  end

  always_ff @(posedge gated_clock) begin
    if (issue) begin
      read_level_q   <= read_count[7:6];
      read_addr_q    <= read_count[5:0];
      read_missing_q <= {1'b0, read_count[5:0]} >= level_tokens;
      read_first_q   <= pass_go;
      read_last_q    <= pass_last;
    end
  end

  // PASS END
  always_ff @(posedge gated_clock) begin
    if (reset_q)
      pass_valid_q <= 1'b0;
    else
      pass_valid_q <= pass_last;
  end

  always_ff @(posedge gated_clock) begin
    if (pass_last) begin
      pass_rows_q       <= (run_remaining >= 5'(LANES)) ? 2'(LANES) : run_remaining[1:0];
      pass_window_end_q <= run_remaining <= 5'(LANES);
      pass_error_q      <= run_error;
    end
  end

  // QUERY LOADER
  // The loader fills the shadow registers for the pass after the running one,
  // which may be the first pass of the window at the queue head. It takes the
  // head only once the next buffers are closed as well, so that the window's
  // ring words are written, and never in a pop cycle or the one after it, to
  // give the queue time to show its next entry.
  assign load_done = (load_slot == 2'd0) & (load_query >= load_count);
  assign load_free = ~load_valid | (load_done & load_started);
  assign take      = load_free & window_valid & kv_window_ready & ~start_q & ~start_delay_q;
  assign load_work = load_valid & ~load_done & ~shadow_full & ~(|swap_wait_q);

  always_ff @(posedge gated_clock) begin
    if (reset_q) begin
      load_valid   <= 1'b0;
      load_started <= 1'b0;
    end else if (take) begin
      load_valid   <= 1'b1;
      load_started <= 1'b0;
    end else if (start) begin
      load_started <= 1'b1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (take) begin
      load_count    <= window_query_count;
      load_received <= window_received;
      load_words    <= window_words;
      load_scale    <= window_scale;
    end
  end

  // An even query opens a new ring word, and an odd one takes its upper half
  // from a register, even across a pass boundary.
  assign need_read = ~load_query[0] & (load_query[4:1] < load_words);
  assign fetch     = load_work & (load_phase == 2'd0) & need_read;
  assign produce   = load_work & ((load_phase == 2'd2) | ((load_phase == 2'd0) & ~need_read));

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      load_phase <= 2'd0;
    else if (fetch)
      load_phase <= 2'd1;
    else if (load_phase == 2'd1)
      load_phase <= 2'd2;
    else if (produce)
      load_phase <= 2'd0;
  end

  always_ff @(posedge gated_clock) begin
    if (take) begin
      load_query <= '0;
      load_slot  <= '0;
    end else if (produce) begin
      load_query <= load_query + 5'd1;
      load_slot  <= (load_slot == 2'(LANES - 1)) ? 2'd0 : load_slot + 2'd1;
    end
  end

  // The lanes swap their shadows three cycles after a pass starts, so the
  // loader waits that long before it writes them again.
  always_ff @(posedge gated_clock) begin
    if (reset_q) begin
      shadow_full <= 1'b0;
      swap_wait_q <= '0;
    end else begin
      swap_wait_q <= {swap_wait_q[0], pass_go};
      if (pass_go)
        shadow_full <= 1'b0;
      else if (produce & (load_slot == 2'(LANES - 1)))
        shadow_full <= 1'b1;
    end
  end

  // QUERY RING
  // A lane load takes the single port ahead of a waiting write. A write that
  // waits in the cycle of a fetch is taken there, because no read is at the
  // SRAM then, so a word is never read before its own pending write.
  always_ff @(posedge gated_clock) begin
    if (reset_q) begin
      ring_read_q  <= 1'b0;
      read_pointer <= '0;
    end else begin
      ring_read_q <= fetch;
      if (ring_read_q)
        read_pointer <= read_pointer + 6'd1;
    end
  end

  assign ring_ce   = ring_read_q | ring_write_valid;
  assign ring_we   = ~ring_read_q;
  assign ring_addr = ring_read_q ? read_pointer : ring_write_addr;

  xsa_sram u_sram_query (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (ring_write_data),
    .rdata (ring_word)
  );

  // SHADOW LOADS
  // The SRAM output is valid only in the cycle after its read, which is phase
  // 2, so the upper half is kept there for the odd query.
  always_ff @(posedge gated_clock) begin
    if (load_phase == 2'd2)
      ring_upper_q <= ring_word[255:128];
  end

  always_ff @(posedge gated_clock) begin
    if (produce) begin
      if (load_query >= load_received)
        query_data_q <= '0;
      else
        query_data_q <= load_query[0] ? ring_upper_q : ring_word[127:0];
      query_scale_q <= load_scale;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      shadow_load_q <= '0;
    else
      shadow_load_q <= produce ? LANES'(1) << load_slot : '0;
  end

  // OUTPUTS
  assign window_pop       = start_q;
  assign kv_swap          = start_q;
  assign ring_write_ready = ~ring_read_q;
  assign ring_read        = ring_read_q;
  assign read_valid       = read_valid_q;
  assign read_level       = read_level_q;
  assign read_addr        = read_addr_q;
  assign read_missing     = read_missing_q;
  assign read_first       = read_first_q;
  assign read_last        = read_last_q;
  assign query_data       = query_data_q;
  assign query_scale      = query_scale_q;
  assign shadow_load      = shadow_load_q;
  assign pass_valid       = pass_valid_q;
  assign pass_rows        = pass_rows_q;
  assign pass_window_end  = pass_window_end_q;
  assign pass_error       = pass_error_q;

endmodule
