// Key-value buffers, read select and broadcast to the lanes.
module xsa_kv_bcast #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset_sync_n,
  input  logic                 scan_en,

  input  logic                 kv_write_valid,
  input  logic [1:0]           kv_write_level,
  input  logic [5:0]           kv_write_addr,
  input  logic [255:0]         kv_write_data,
  input  logic                 kv_swap,

  input  logic                 read_valid,
  input  logic [1:0]           read_level,
  input  logic [5:0]           read_addr,
  input  logic                 read_missing,
  input  logic                 read_first,
  input  logic                 read_last,

  output logic [LANES-1:0]     key_valid,
  output logic [LANES-1:0]     key_first,
  output logic [LANES-1:0]     key_last,
  output logic [LANES*128-1:0] key,
  output logic [127:0]         value,
  output logic [LANES-1:0]     query_swap
);

  logic               reset_q;
  logic               enable;
  logic               gated_clock;
  logic               bank_q;         // current buffer of every level, 0 is the a buffer
  logic [5:0]         sram_ce;        // index 2 * level + bank
  logic [5:0]         sram_we;
  logic [5:0][5:0]    sram_addr;
  logic [5:0][255:0]  sram_rdata;
  logic               fetch_valid;
  logic [1:0]         fetch_level;
  logic               fetch_bank;
  logic               fetch_missing;
  logic               fetch_first;
  logic               fetch_last;
  logic [255:0]       fetch_word;
  logic               select_valid;
  logic               select_last;
  logic [255:0]       select_q;
  logic [LANES-1:0]   swap_q;
  logic [LANES-1:0]   key_valid_q;
  logic [LANES-1:0]   key_first_q;
  logic [LANES-1:0]   key_last_q;
  logic [LANES-1:0][127:0] key_q;
  logic [5:0]         line_valid;
  logic [5:0][127:0]  slot_q;
  logic [2:0]         write_slot;
  logic [2:0]         read_slot;
  logic [127:0]       value_q;

  // RESET AND CLOCK GATE
  always_ff @(posedge clk) reset_q <= ~reset_sync_n;

  assign enable = reset_q | kv_swap | read_valid | fetch_valid | select_valid | (|line_valid);

  xsa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  // BANK SELECT
  always_ff @(posedge gated_clock) begin
    if (reset_q)
      bank_q <= 1'b0;
    else if (kv_swap)
      bank_q <= ~bank_q;
  end

  // SRAM PORTS
  // The sequencer reads the current buffer of a level and the ingress writes
  // the next one, so each SRAM takes its port from one side only.
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      if (bank_q == 1'(s % 2)) begin
        sram_ce[s]   = read_valid & (read_level == 2'(s / 2));
        sram_we[s]   = 1'b0;
        sram_addr[s] = read_addr;
      end else begin
        sram_ce[s]   = kv_write_valid & (kv_write_level == 2'(s / 2));
        sram_we[s]   = 1'b1;
        sram_addr[s] = kv_write_addr;
      end
    end
  end

  xsa_sram u_sram_l0a (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (kv_write_data),
    .rdata (sram_rdata[0])
  );

  xsa_sram u_sram_l0b (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (kv_write_data),
    .rdata (sram_rdata[1])
  );

  xsa_sram u_sram_l1a (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (kv_write_data),
    .rdata (sram_rdata[2])
  );

  xsa_sram u_sram_l1b (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (kv_write_data),
    .rdata (sram_rdata[3])
  );

  xsa_sram u_sram_l2a (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (kv_write_data),
    .rdata (sram_rdata[4])
  );

  xsa_sram u_sram_l2b (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (kv_write_data),
    .rdata (sram_rdata[5])
  );

  // READ STAGE
  // The bank is kept with the read, because the swap after a window's last
  // read toggles it at the edge that samples that read.
  always_ff @(posedge gated_clock) begin
    if (reset_q)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= read_valid;
  end

  always_ff @(posedge gated_clock) begin
    if (read_valid) begin
      fetch_level   <= read_level;
      fetch_bank    <= bank_q;
      fetch_missing <= read_missing;
      fetch_first   <= read_first;
      fetch_last    <= read_last;
    end
  end

  // SELECT REGISTER
  always_comb begin
    case (fetch_level)
      2'd0:    fetch_word = fetch_bank ? sram_rdata[1] : sram_rdata[0];
      2'd1:    fetch_word = fetch_bank ? sram_rdata[3] : sram_rdata[2];
      default: fetch_word = fetch_bank ? sram_rdata[5] : sram_rdata[4];
    endcase
  end

  always_ff @(posedge gated_clock) begin
    if (fetch_valid)
      select_q <= fetch_missing ? '0 : fetch_word;
  end

  // The swap copies stand in for the first flag of the select stage, and each
  // lane gets its own so that it can be placed at that lane.
  always_ff @(posedge gated_clock) begin
    if (reset_q) begin
      select_valid <= 1'b0;
      select_last  <= 1'b0;
      swap_q       <= '0;
    end else begin
      select_valid <= fetch_valid;
      select_last  <= fetch_valid & fetch_last;
      swap_q       <= {LANES{fetch_valid & fetch_first}};
    end
  end

  // BROADCAST REGISTERS
  for (genvar i = 0; i < LANES; i++) begin : gen_copy
    always_ff @(posedge gated_clock) begin
      if (reset_q) begin
        key_valid_q[i] <= 1'b0;
        key_first_q[i] <= 1'b0;
        key_last_q[i]  <= 1'b0;
      end else begin
        key_valid_q[i] <= select_valid;
        key_first_q[i] <= swap_q[i];
        key_last_q[i]  <= select_last;
      end
    end

    always_ff @(posedge gated_clock) begin
      if (select_valid)
        key_q[i] <= select_q[127:0];
    end

    assign key[128*i +: 128] = key_q[i];
  end

  // VALUE BUFFER
  // A value is written once into one of six slots and copied to the broadcast
  // register six valid edges later, where a delay line would shift seven stages
  // on every key. A slot is written again at the earliest on the edge that
  // copies its value out, and that edge still reads the old value.
  always_ff @(posedge gated_clock) begin
    if (reset_q)
      line_valid <= '0;
    else
      line_valid <= {line_valid[4:0], select_valid};
  end

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      write_slot <= 3'd0;
    else if (select_valid)
      write_slot <= (write_slot == 3'd5) ? 3'd0 : write_slot + 3'd1;
  end

  for (genvar k = 0; k < 6; k++) begin : gen_slot
    always_ff @(posedge gated_clock) begin
      if (select_valid & (write_slot == 3'(k)))
        slot_q[k] <= select_q[255:128];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (reset_q)
      read_slot <= 3'd0;
    else if (line_valid[5])
      read_slot <= (read_slot == 3'd5) ? 3'd0 : read_slot + 3'd1;
  end

  // The pointer never passes 5, and the select falls back on slot 0 so that
  // no read lies past the last slot.
  logic [127:0] slot_value;

  always_comb begin
    slot_value = slot_q[0];
    for (int k = 1; k < 6; k++) begin
      if (read_slot == 3'(k))
        slot_value = slot_q[k];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (line_valid[5])
      value_q <= slot_value;
  end

  assign key_valid  = key_valid_q;
  assign key_first  = key_first_q;
  assign key_last   = key_last_q;
  assign value      = value_q;
  assign query_swap = swap_q;

endmodule
