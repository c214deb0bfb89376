// Cross-scale windowed attention unit.
module xsa #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [6:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic                 reset_sync_n;

  logic                 kv_write_valid;
  logic [1:0]           kv_write_level;
  logic [5:0]           kv_write_addr;
  logic [255:0]         kv_write_data;
  logic                 kv_window_ready;
  logic [20:0]          kv_window_tokens;
  logic                 kv_window_error;
  logic                 kv_swap;
  logic                 ring_write_valid;
  logic [5:0]           ring_write_addr;
  logic [255:0]         ring_write_data;
  logic                 ring_write_ready;
  logic                 ring_read;
  logic                 window_valid;
  logic [4:0]           window_query_count;
  logic [4:0]           window_received;
  logic [11:0]          window_scale;
  logic [3:0]           window_words;
  logic                 window_error;
  logic                 window_pop;

  logic                 read_valid;
  logic [1:0]           read_level;
  logic [5:0]           read_addr;
  logic                 read_missing;
  logic                 read_first;
  logic                 read_last;

  logic [LANES-1:0]     key_valid;
  logic [LANES-1:0]     key_first;
  logic [LANES-1:0]     key_last;
  logic [LANES*128-1:0] key;
  logic [127:0]         value;
  logic [LANES-1:0]     query_swap;
  logic [127:0]         query_data;
  logic [11:0]          query_scale;
  logic [LANES-1:0]     shadow_load;

  logic [LANES-1:0]     row_done;
  logic [LANES*688-1:0] row_acc;
  logic [LANES*24-1:0]  row_sum;
  logic                 pass_valid;
  logic [1:0]           pass_rows;
  logic                 pass_window_end;
  logic                 pass_error;
  logic                 result_free;

  logic                 beat_valid;
  logic                 beat_ready;
  logic [63:0]          beat_data;
  logic                 beat_last;
  logic                 beat_error;

  // RESET
  xsa_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  // INGRESS
  xsa_ingress u_ingress (
    .clk                (clk),
    .reset_sync_n       (reset_sync_n),
    .scan_en            (scan_en),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .kv_write_valid     (kv_write_valid),
    .kv_write_level     (kv_write_level),
    .kv_write_addr      (kv_write_addr),
    .kv_write_data      (kv_write_data),
    .kv_window_ready    (kv_window_ready),
    .kv_window_tokens   (kv_window_tokens),
    .kv_window_error    (kv_window_error),
    .kv_swap            (kv_swap),
    .ring_write_valid   (ring_write_valid),
    .ring_write_addr    (ring_write_addr),
    .ring_write_data    (ring_write_data),
    .ring_write_ready   (ring_write_ready),
    .ring_read          (ring_read),
    .window_valid       (window_valid),
    .window_query_count (window_query_count),
    .window_received    (window_received),
    .window_scale       (window_scale),
    .window_words       (window_words),
    .window_error       (window_error),
    .window_pop         (window_pop)
  );

  // SEQUENCER
  xsa_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                (clk),
    .reset_sync_n       (reset_sync_n),
    .scan_en            (scan_en),
    .window_valid       (window_valid),
    .window_query_count (window_query_count),
    .window_received    (window_received),
    .window_scale       (window_scale),
    .window_words       (window_words),
    .window_error       (window_error),
    .window_pop         (window_pop),
    .kv_window_ready    (kv_window_ready),
    .kv_window_tokens   (kv_window_tokens),
    .kv_window_error    (kv_window_error),
    .kv_swap            (kv_swap),
    .ring_write_valid   (ring_write_valid),
    .ring_write_addr    (ring_write_addr),
    .ring_write_data    (ring_write_data),
    .ring_write_ready   (ring_write_ready),
    .ring_read          (ring_read),
    .read_valid         (read_valid),
    .read_level         (read_level),
    .read_addr          (read_addr),
    .read_missing       (read_missing),
    .read_first         (read_first),
    .read_last          (read_last),
    .query_data         (query_data),
    .query_scale        (query_scale),
    .shadow_load        (shadow_load),
    .result_free        (result_free),
    .pass_valid         (pass_valid),
    .pass_rows          (pass_rows),
    .pass_window_end    (pass_window_end),
    .pass_error         (pass_error)
  );

  // KEY-VALUE BROADCAST
  xsa_kv_bcast #(
    .LANES (LANES)
  ) u_kv_bcast (
    .clk            (clk),
    .reset_sync_n   (reset_sync_n),
    .scan_en        (scan_en),
    .kv_write_valid (kv_write_valid),
    .kv_write_level (kv_write_level),
    .kv_write_addr  (kv_write_addr),
    .kv_write_data  (kv_write_data),
    .kv_swap        (kv_swap),
    .read_valid     (read_valid),
    .read_level     (read_level),
    .read_addr      (read_addr),
    .read_missing   (read_missing),
    .read_first     (read_first),
    .read_last      (read_last),
    .key_valid      (key_valid),
    .key_first      (key_first),
    .key_last       (key_last),
    .key            (key),
    .value          (value),
    .query_swap     (query_swap)
  );

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    xsa_lane u_lane (
      .clk          (clk),
      .reset_sync_n (reset_sync_n),
      .scan_en      (scan_en),
      .key_valid    (key_valid[i]),
      .key_first    (key_first[i]),
      .key_last     (key_last[i]),
      .key          (key[128*i +: 128]),
      .value        (value),
      .query_data   (query_data),
      .query_scale  (query_scale),
      .shadow_load  (shadow_load[i]),
      .query_swap   (query_swap[i]),
      .row_done     (row_done[i]),
      .row_acc      (row_acc[688*i +: 688]),
      .row_sum      (row_sum[24*i +: 24])
    );
  end

  // NORMALIZER
  xsa_normalizer #(
    .LANES (LANES)
  ) u_normalizer (
    .clk             (clk),
    .reset_sync_n    (reset_sync_n),
    .scan_en         (scan_en),
    .row_done        (row_done[0]),
    .row_acc         (row_acc),
    .row_sum         (row_sum),
    .pass_valid      (pass_valid),
    .pass_rows       (pass_rows),
    .pass_window_end (pass_window_end),
    .pass_error      (pass_error),
    .result_free     (result_free),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_error      (beat_error)
  );

  // EGRESS
  xsa_egress u_egress (
    .clk           (clk),
    .reset_sync_n  (reset_sync_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_error    (beat_error),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // SCAN
  // The chains are stitched in layout, which drives these outputs.
  assign scan_out = '0;

endmodule
