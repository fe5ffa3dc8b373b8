// One lane: six layer bitmaps, two pattern banks, the match pipeline and the road FIFO.
//
// The fill side writes every ID of an event into the bitmap of its layer on the
// ungated clock. During a sweep the lane reads patterns 0 to 511 from its banks, one
// per cycle, looks each field up in its layer bitmap and pushes a FIFO entry for
// every pattern that fires, followed by an end token. The read side runs on a gated
// clock that is open only while a sweep, a configuration access or a clear needs it.

module am_lane (
  input  logic                 core_clk,
  input  logic                 reset,
  input  logic                 scan_mode,

  input  logic [5:0]           fill_valid,
  input  logic [5:0][6:0]      fill_row,
  input  logic [5:0][5:0]      fill_column,
  input  logic [5:0]           fill_first,

  input  logic                 sweep_start,
  input  logic                 sweep_buffer,
  input  logic [5:0][63:0]     row_flags,
  input  logic [2:0]           threshold,
  output logic                 sweep_done,

  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [8:0]           access_pattern,
  input  logic [84:0]          access_data,
  input  logic                 clear_active,
  input  logic [7:0]           clear_address,
  output logic [84:0]          readback,

  output logic                 head_valid,
  output logic                 head_token,
  output logic [8:0]           head_address,
  output logic [5:0]           head_hits,
  input  logic                 head_pop
);

  localparam int LAYERS = am_pkg::LAYERS;
  localparam int FIFO_DEPTH = 8;
  localparam int FIELD_BITS = 14;
  localparam int PATTERN_VALID_BIT = LAYERS * FIELD_BITS;

  logic gated_clk;
  logic clock_enable;

  // Fill write registers, one copy per lane next to its bitmaps
  logic [5:0]      write_valid_q;
  logic [5:0][6:0] write_row_q;
  logic [5:0][5:0] write_column_q;
  logic [5:0]      write_first_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_row_q <= fill_row;
    write_column_q <= fill_column;
    write_first_q <= fill_first;
  end

  // Sweep counter
  // Slots 0 to 511 read patterns and slot 512 carries the end token down the pipeline.
  logic       running_q;
  logic [9:0] slot_q;
  logic       buffer_q;
  logic       room;
  logic       issue;
  logic [9:0] issue_slot;

  // Issue stage, drives the bank pins
  logic         issue_valid_q;
  logic         issue_token_q;
  logic [1:0]   bank_enable_q;
  logic         bank_write_q;
  logic [7:0]   bank_address_q;
  logic [84:0]  bank_data_q;

  // Bank read in progress
  logic         read_valid_q;
  logic         read_token_q;
  logic [8:0]   read_address_q;
  logic         readback_pending_q;

  // Pattern word, drives the bitmap read pins
  logic         pattern_valid_q;
  logic         pattern_token_q;
  logic [8:0]   pattern_address_q;
  logic [84:0]  pattern_q;

  // Bitmap read in progress
  logic            lookup_valid_q;
  logic            lookup_token_q;
  logic [8:0]      lookup_address_q;
  logic            lookup_pattern_valid_q;
  logic [5:0]      row_flag_q;
  logic [5:0][3:0] group_q;
  logic [5:0][3:0] match_mask_q;

  // Match result
  logic         match_valid_q;
  logic         match_token_q;
  logic [8:0]   match_address_q;
  logic         match_pattern_valid_q;
  logic [5:0]   hits_q;

  logic [3:0]   fifo_count;
  logic [3:0]   in_flight;
  logic [3:0]   committed;

  // Bits 127:85 of a pattern word are written as zero and never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Issue control
  // Every word in the pipeline is counted as a future FIFO entry, so the FIFO never overflows.
  assign in_flight = 4'(issue_valid_q) + 4'(read_valid_q) + 4'(pattern_valid_q)
                   + 4'(lookup_valid_q) + 4'(match_valid_q);
  assign committed = fifo_count + in_flight;
  assign room = (committed < 4'(FIFO_DEPTH));
  assign issue = (running_q || sweep_start) && room && !access_valid && !clear_active;
  assign issue_slot = sweep_start ? 10'd0 : slot_q;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running_q <= 1'b0;
      slot_q <= '0;
    end else begin
      if (sweep_start) begin
        running_q <= 1'b1;
      end else if (issue && slot_q[9]) begin
        running_q <= 1'b0;
      end
      if (issue) begin
        slot_q <= issue_slot[9] ? 10'd0 : issue_slot + 10'd1;
      end else if (sweep_start) begin
        slot_q <= '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sweep_start) begin
      buffer_q <= sweep_buffer;
    end
  end

  // Issue stage
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
      bank_enable_q <= '0;
      bank_write_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      bank_enable_q[0] <= (issue && !issue_slot[9] && !issue_slot[8])
                        || (access_valid && !access_pattern[8])
                        || clear_active;
      bank_enable_q[1] <= (issue && !issue_slot[9] && issue_slot[8])
                        || (access_valid && access_pattern[8])
                        || clear_active;
      bank_write_q <= (access_valid && access_write) || clear_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_token_q <= issue_slot[9];
    if (clear_active) begin
      bank_address_q <= clear_address;
    end else if (access_valid) begin
      bank_address_q <= access_pattern[7:0];
    end else begin
      bank_address_q <= issue_slot[7:0];
    end
    if (clear_active) begin
      bank_data_q <= '0;
    end else if (access_valid) begin
      bank_data_q <= access_data;
    end
  end

  // Pattern banks, bank 0 holds patterns 0 to 255
  am_pattern_ram u_bank0 (
    .clk          (gated_clk),
    .chip_enable  (bank_enable_q[0]),
    .write_enable (bank_write_q),
    .address      (bank_address_q),
    .write_data   ({43'd0, bank_data_q}),
    .read_data    (bank0_data)
  );

  am_pattern_ram u_bank1 (
    .clk          (gated_clk),
    .chip_enable  (bank_enable_q[1]),
    .write_enable (bank_write_q),
    .address      (bank_address_q),
    .write_data   ({43'd0, bank_data_q}),
    .read_data    (bank1_data)
  );

  // Bank read
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
      readback_pending_q <= 1'b0;
    end else begin
      read_valid_q <= issue_valid_q;
      readback_pending_q <= (bank_enable_q != 2'b00) && !bank_write_q && !issue_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_token_q <= issue_token_q;
    read_address_q <= {bank_enable_q[1], bank_address_q};
  end

  // Pattern register, bank select only between the bank outputs and the flops
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pattern_valid_q <= 1'b0;
    end else begin
      pattern_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    pattern_token_q <= read_token_q;
    pattern_address_q <= read_address_q;
    if (read_address_q[8]) begin
      pattern_q <= bank1_data[84:0];
    end else begin
      pattern_q <= bank0_data[84:0];
    end
  end

  assign readback = pattern_q;

  // Layer bitmaps, flag lookup and column select
  logic [5:0]      row_flag_next;
  logic [5:0][3:0] group_next;
  logic [5:0][3:0] match_mask_next;
  logic [5:0]      hits_next;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [63:0] column_bit;
    logic [63:0] write_mask;
    logic [11:0] id;
    logic [1:0]  dont_care;
    logic [63:0] layer_flags;
    logic [63:0] bitmap_data;
    logic [3:0]  group_bits;

    assign column_bit = 64'd1 << write_column_q[layer];
    assign write_mask = write_first_q[layer] ? '1 : column_bit;
    assign id = pattern_q[layer * FIELD_BITS +: 12];
    assign dont_care = pattern_q[layer * FIELD_BITS + 12 +: 2];

    // The first write of a row in an event writes the whole row, which clears the previous event's bits
    am_bitmap_ram u_bitmap (
      .write_clk     (core_clk),
      .write_enable  (write_valid_q[layer]),
      .write_address (write_row_q[layer]),
      .write_data    (column_bit),
      .write_mask    (write_mask),
      .read_clk      (gated_clk),
      .read_enable   (pattern_valid_q && !pattern_token_q),
      .read_address  ({buffer_q, id[11:6]}),
      .read_data     (bitmap_data)
    );

    // Row flag and match mask during the bitmap read
    assign layer_flags = row_flags[layer];
    assign row_flag_next[layer] = layer_flags[id[11:6]];
    assign group_next[layer] = id[5:2];

    for (genvar position = 0; position < 4; position++) begin : g_position
      assign match_mask_next[layer][position] = ((2'(position) ^ id[1:0]) & ~dont_care) == 2'b00;
    end

    // Column select on the bitmap output
    assign group_bits = bitmap_data[group_q[layer] * 4 +: 4];
    assign hits_next[layer] = row_flag_q[layer] && ((group_bits & match_mask_q[layer]) != 4'd0);
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= pattern_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    lookup_token_q <= pattern_token_q;
    lookup_address_q <= pattern_address_q;
    lookup_pattern_valid_q <= pattern_q[PATTERN_VALID_BIT];
    row_flag_q <= row_flag_next;
    group_q <= group_next;
    match_mask_q <= match_mask_next;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      match_valid_q <= 1'b0;
    end else begin
      match_valid_q <= lookup_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    match_token_q <= lookup_token_q;
    match_address_q <= lookup_address_q;
    match_pattern_valid_q <= lookup_pattern_valid_q;
    hits_q <= hits_next;
  end

  // Majority and FIFO push
  logic [2:0] hit_count;
  logic       fire;
  logic       push;

  assign hit_count = 3'(hits_q[0]) + 3'(hits_q[1]) + 3'(hits_q[2])
                   + 3'(hits_q[3]) + 3'(hits_q[4]) + 3'(hits_q[5]);

  assign fire = match_valid_q && !match_token_q && match_pattern_valid_q && (hit_count >= threshold);
  assign push = fire || (match_valid_q && match_token_q);
  assign sweep_done = match_valid_q && match_token_q;

  logic [15:0] head_data;

  am_lane_fifo #(
    .DEPTH (FIFO_DEPTH),
    .WIDTH (16)
  ) u_fifo (
    .clk        (core_clk),
    .reset      (reset),
    .push       (push),
    .push_data  ({match_token_q, match_address_q, hits_q}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (fifo_count)
  );

  assign head_token = head_data[15];
  assign head_address = head_data[14:6];
  assign head_hits = head_data[5:0];

  // Lane clock gate
  // The gate stays open until match_valid_q has cleared, because a valid frozen in the
  // gated pipeline would push into the ungated FIFO on every cycle.
  assign clock_enable = reset
                     || sweep_start
                     || running_q
                     || issue_valid_q
                     || read_valid_q
                     || pattern_valid_q
                     || lookup_valid_q
                     || match_valid_q
                     || access_valid
                     || (bank_enable_q != 2'b00)
                     || readback_pending_q
                     || clear_active;

  am_clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

endmodule
