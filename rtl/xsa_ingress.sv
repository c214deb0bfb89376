// Ingress decoder: input skid buffer, packet framing, window tags and queue.
module xsa_ingress (
  input  logic         clk,
  input  logic         reset_sync_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic [6:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         kv_write_valid,
  output logic [1:0]   kv_write_level,
  output logic [5:0]   kv_write_addr,
  output logic [255:0] kv_write_data,
  output logic         kv_window_ready,
  output logic [20:0]  kv_window_tokens,
  output logic         kv_window_error,
  input  logic         kv_swap,
  output logic         ring_write_valid,
  output logic [5:0]   ring_write_addr,
  output logic [255:0] ring_write_data,
  input  logic         ring_write_ready,
  input  logic         ring_read,
  output logic         window_valid,
  output logic [4:0]   window_query_count,
  output logic [4:0]   window_received,
  output logic [11:0]  window_scale,
  output logic [3:0]   window_words,
  output logic         window_error,
  input  logic         window_pop
);

  // RESET AND CLOCK GATE
  logic reset_q;
  logic gated_clk;
  logic busy;

  always_ff @(posedge clk)
    reset_q <= ~reset_sync_n;

  xsa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | reset_q),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // SKID BUFFER
  // The buffer runs on the free clock, because a beat can arrive while the
  // unit's gate is closed. Ready assumes that a beat arrives in every cycle in
  // which it is high, so it never depends on tvalid.
  logic [135:0] entry_q [2];  // tuser, tlast, tdata
  logic [1:0]   count_q;
  logic         write_q;
  logic         read_q;
  logic         push;
  logic         take;
  logic [1:0]   count_worst;

  assign push = s_axis_tvalid & s_axis_tready;
  assign count_worst = count_q + 2'(s_axis_tready) - 2'(take);

  always_ff @(posedge clk)
    if (push)
      entry_q[write_q] <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};

  always_ff @(posedge clk)
    if (reset_q) begin
      count_q <= 2'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      count_q <= count_q + 2'(push) - 2'(take);
      if (push)
        write_q <= ~write_q;
      if (take)
        read_q <= ~read_q;
    end

  always_ff @(posedge clk)
    s_axis_tready <= reset_sync_n & (count_worst <= 2'd1);

  // PACKET DECODE
  logic         head_valid;
  logic [3:0]   head_tag;
  logic [2:0]   head_type;
  logic         head_last;
  logic [127:0] head_data;
  logic [1:0]   head_level;

  logic        packet_q;        // inside a packet after its first beat
  logic        query_q;         // the packet is stored as queries
  logic        kv_q;            // the packet is stored as tokens
  logic [1:0]  level_q;
  logic [7:0]  index_q;         // beat index, held at 128
  logic        long_q;          // query beats beyond query_count were dropped
  logic [3:0]  query_tag_q;     // q
  logic [3:0]  kv_tag_q;        // e
  logic [4:0]  config_count_q;
  logic [11:0] config_scale_q;
  logic        pending_q;       // flag of the next query window
  logic [2:0]  received_q;      // levels of window e
  logic        kv_error_q;      // flag of window e
  logic [5:0]  ring_pointer_q;  // first word of the next query window
  logic [6:0]  ring_free_q;
  logic [7:0]  window_valid_q;  // valid bit of each queue entry
  logic        queue_full;

  assign head_valid = |count_q;
  assign {head_tag, head_type, head_last, head_data} = entry_q[read_q];
  assign head_level = 2'(head_type - 3'd2);

  logic       first;
  logic       is_config;
  logic       is_query;
  logic       is_kv;
  logic       is_reserved;
  logic [7:0] index;
  logic [1:0] level;
  logic [3:0] query_distance;
  logic [3:0] kv_distance;
  logic [3:0] level_received;

  assign first = head_valid & ~packet_q;
  assign is_config = first & (head_type == 3'd0);
  assign is_query = first & (head_type == 3'd1);
  assign is_kv = first & (head_type >= 3'd2) & (head_type <= 3'd4);
  assign is_reserved = first & (head_type >= 3'd5);
  assign index = packet_q ? index_q : 8'd0;
  assign level = packet_q ? level_q : head_level;
  assign query_distance = head_tag - query_tag_q;
  assign kv_distance = head_tag - kv_tag_q;
  assign level_received = {1'b0, received_q};

  // TAG CASES
  logic query_stale;
  logic query_gap;
  logic query_leads;
  logic kv_stale;
  logic kv_unqueued;
  logic kv_later;
  logic kv_current;
  logic kv_duplicate;

  assign query_stale = query_distance[3];
  assign query_gap = ~query_distance[3] & (query_distance != 4'd0);
  assign query_leads = (kv_tag_q != query_tag_q) & (kv_distance >= 4'd6);
  assign kv_stale = kv_distance[3];
  assign kv_unqueued = ~kv_distance[3] & ~query_distance[3];
  assign kv_later = ~kv_distance[3] & query_distance[3] & (kv_distance != 4'd0);
  assign kv_current = ~kv_distance[3] & query_distance[3] & (kv_distance == 4'd0);
  assign kv_duplicate = level_received[head_level];

  // BEAT ACTIONS
  logic [3:0] config_words;
  logic       config_ok;
  logic       query_beat;
  logic       query_beyond;
  logic       query_final;
  logic       query_store;
  logic       kv_beat;
  logic       kv_store;
  logic       write_room;
  logic       ring_room;
  logic       close_due;
  logic       close_ready;
  logic       accept;
  logic       place;
  logic       close_later;
  logic       close;
  logic       store_query;
  logic       store_kv;
  logic       end_query;
  logic       end_kv;
  logic       flush;
  logic       pending_set;
  logic       kv_error_set;
  logic       queue_push;

  assign config_words = 4'((config_count_q + 5'd1) >> 1);
  assign config_ok = (head_data[4:0] != 5'd0) & (head_data[4:0] <= 5'd16);
  assign query_beat = packet_q ? query_q : (is_query & ~query_stale & ~query_gap);
  assign query_beyond = index[7] | (index[6:0] >= 7'(config_count_q));
  assign query_final = (index[4:0] + 5'd1) == config_count_q;
  assign query_store = query_beat & ~query_beyond;
  assign kv_beat = packet_q ? kv_q : (is_kv & kv_current & ~kv_duplicate);
  assign kv_store = kv_beat & ~index[7];

  // The write register takes the next half word in the cycle in which the
  // ring takes its word, so query beats run back to back.
  assign write_room = ~ring_write_valid | ring_write_ready;
  assign ring_room = ring_free_q >= 7'(config_words);
  assign queue_full = window_valid_q[7];

  // A window whose three levels have arrived is closed before the next beat
  // is decoded, so that the beat sees the new e.
  assign close_due = (received_q == 3'b111) & ~kv_window_ready;
  assign close_ready = ~kv_window_ready & ~ring_write_valid;

  // A query packet of window t first closes, flagged, every queued window up
  // to t-6, each after the swap of the one before. Otherwise a burst of lost
  // key-value packets can fill the queue with open windows and hold the packet
  // that would close them behind the waiting query.
  assign accept = packet_q | is_config | is_reserved
                | (is_query & (query_stale | (~query_gap & ~query_leads & ~queue_full & ring_room)))
                | (is_kv & (kv_stale | (kv_current & ~kv_window_ready)));
  assign take = head_valid & ~close_due & accept & (~query_store | write_room);
  assign place = head_valid & ~close_due & ~queue_full
               & ((is_query & query_gap) | (is_kv & kv_unqueued));
  assign close_later = head_valid & ~close_due & close_ready
                     & ((is_kv & kv_later) | (is_query & ~query_stale & query_leads));
  assign close = (close_due & ~ring_write_valid) | close_later;

  assign store_query = take & query_store;
  assign store_kv = take & kv_store;
  assign end_query = take & query_beat & head_last;
  assign end_kv = take & kv_beat & head_last;
  assign flush = store_query & (index[0] | head_last | query_final);
  assign queue_push = place | end_query;

  // A reserved packet of one beat flags the next query window, as an ignored
  // configuration word does.
  assign pending_set = take & ((is_query & query_stale)
                             | (is_config & (~head_last | ~config_ok))
                             | (is_reserved & head_last));
  assign kv_error_set = take & ((is_kv & (kv_stale | (kv_current & kv_duplicate)))
                              | (kv_beat & (index[7] | (head_last & (index < 8'd127)))));

  assign busy = head_valid | close_due | ring_write_valid | kv_write_valid
              | kv_swap | window_pop | ring_read;

  // PACKET STATE
  always_ff @(posedge gated_clk)
    if (reset_q)
      packet_q <= 1'b0;
    else if (take)
      packet_q <= ~head_last;

  always_ff @(posedge gated_clk)
    if (take) begin
      if (first) begin
        query_q <= query_beat;
        kv_q <= kv_beat;
        level_q <= head_level;
        index_q <= 8'd1;
        long_q <= 1'b0;
      end else begin
        if (~index_q[7])
          index_q <= index_q + 8'd1;
        if (query_beat & query_beyond)
          long_q <= 1'b1;
      end
    end

  // CONFIGURATION
  always_ff @(posedge gated_clk)
    if (reset_q) begin
      config_count_q <= 5'd16;
      config_scale_q <= 12'h05C;
    end else if (take & is_config & config_ok) begin
      config_count_q <= head_data[4:0];
      config_scale_q <= head_data[27:16];
    end

  // QUERY WINDOWS
  logic [4:0] received_count;
  logic       query_error;

  assign received_count = query_beyond ? config_count_q : index[4:0] + 5'd1;
  // long_q describes the packet before until the first beat has been taken,
  // and at query_count 1 that beat is also the packet's last.
  assign query_error = (packet_q & long_q) | query_beyond | ~query_final;

  always_ff @(posedge gated_clk)
    if (reset_q) begin
      query_tag_q <= 4'd0;
      pending_q <= 1'b0;
    end else begin
      if (queue_push)
        query_tag_q <= query_tag_q + 4'd1;
      if (queue_push)
        pending_q <= 1'b0;
      else if (pending_set)
        pending_q <= 1'b1;
    end

  // RING WRITES
  // A word is allocated in full at the first beat of its window, and the
  // pointer moves to the window's end even when the packet is short.
  always_ff @(posedge gated_clk)
    if (reset_q) begin
      ring_free_q <= 7'd64;
      ring_pointer_q <= 6'd0;
    end else begin
      ring_free_q <= ring_free_q + 7'(ring_read) - ((take & first & query_beat) ? 7'(config_words) : 7'd0);
      if (end_query)
        ring_pointer_q <= ring_pointer_q + 6'(config_words);
    end

  always_ff @(posedge gated_clk)
    if (store_query & ~index[0])
      ring_write_data[127:0] <= head_data;

  always_ff @(posedge gated_clk)
    if (store_query & index[0])
      ring_write_data[255:128] <= head_data;

  always_ff @(posedge gated_clk)
    if (flush)
      ring_write_addr <= ring_pointer_q + 6'(index[4:1]);

  always_ff @(posedge gated_clk)
    if (reset_q)
      ring_write_valid <= 1'b0;
    else if (flush)
      ring_write_valid <= 1'b1;
    else if (ring_write_ready)
      ring_write_valid <= 1'b0;

  // KEY-VALUE WRITES
  always_ff @(posedge gated_clk)
    if (store_kv & ~index[0])
      kv_write_data[127:0] <= head_data;

  always_ff @(posedge gated_clk)
    if (store_kv & index[0]) begin
      kv_write_data[255:128] <= head_data;
      kv_write_addr <= index[6:1];
      kv_write_level <= level;
    end

  always_ff @(posedge gated_clk)
    if (reset_q)
      kv_write_valid <= 1'b0;
    else
      kv_write_valid <= store_kv & index[0];

  // KEY-VALUE WINDOW
  always_ff @(posedge gated_clk)
    for (int l = 0; l < 3; l++)
      if (reset_q | kv_swap)
        kv_window_tokens[7*l +: 7] <= 7'd0;
      else if (store_kv & index[0] & (level == 2'(l)))
        kv_window_tokens[7*l +: 7] <= {1'b0, index[6:1]} + 7'd1;

  always_ff @(posedge gated_clk)
    if (reset_q | kv_swap)
      received_q <= 3'd0;
    else if (end_kv)
      received_q[level] <= 1'b1;

  always_ff @(posedge gated_clk)
    if (reset_q) begin
      kv_window_ready <= 1'b0;
      kv_tag_q <= 4'd0;
      kv_error_q <= 1'b0;
    end else begin
      if (close)
        kv_window_ready <= 1'b1;
      else if (kv_swap)
        kv_window_ready <= 1'b0;
      if (close)
        kv_tag_q <= kv_tag_q + 4'd1;
      if (close)
        kv_error_q <= 1'b0;
      else if (kv_error_set)
        kv_error_q <= 1'b1;
    end

  always_ff @(posedge gated_clk)
    if (close)
      kv_window_error <= kv_error_q | close_later;

  // WINDOW QUEUE
  // Entry 0 is the head and drives the outputs. A pop shifts the entries
  // down, and a push writes the first free entry after the shift.
  logic [26:0] queue_q [8];  // query_count, received, scale, words, error
  logic [7:0]  valid_shifted;
  logic [7:0]  slot;
  logic [26:0] queue_in;

  assign valid_shifted = window_pop ? {1'b0, window_valid_q[7:1]} : window_valid_q;
  assign slot = {8{queue_push}} & ~valid_shifted & {valid_shifted[6:0], 1'b1};
  assign queue_in = query_beat
                  ? {config_count_q, received_count, config_scale_q, config_words, query_error | pending_q}
                  : {config_count_q, 5'd0, config_scale_q, 4'd0, 1'b1};

  always_ff @(posedge gated_clk)
    if (reset_q)
      window_valid_q <= 8'd0;
    else
      window_valid_q <= valid_shifted | slot;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    if (i < 7) begin : g_shift
      always_ff @(posedge gated_clk)
        if (slot[i])
          queue_q[i] <= queue_in;
        else if (window_pop & window_valid_q[i + 1])
          queue_q[i] <= queue_q[i + 1];
    end else begin : g_tail
      always_ff @(posedge gated_clk)
        if (slot[i])
          queue_q[i] <= queue_in;
    end
  end

  assign window_valid = window_valid_q[0];
  assign {window_query_count, window_received, window_scale, window_words, window_error} = queue_q[0];

endmodule
