// Slice fill: ID bus input registers, row valid flags, write decode and end words.
//
// Each layer writes its IDs into the buffer that it is filling and moves to the other
// buffer after its end word. A row valid flag per buffer, layer and row tells whether
// the row has been written in the current event, so the first write of a row uses a
// full mask and later writes only their own bit. A buffer is full once all six layers
// have delivered its end word, and its flags are cleared when its sweep has ended.

module am_slice_fill (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 reset,

  input  logic [5:0]           ss_valid,
  input  logic [5:0]           ss_last,
  input  logic [71:0]          ss_id,

  output logic [5:0]           fill_valid,
  output logic [5:0][6:0]      fill_row,
  output logic [5:0][5:0]      fill_column,
  output logic [5:0]           fill_first,

  input  logic                 sweep_buffer,
  output logic [5:0][63:0]     row_flags,

  output logic [1:0]           buffer_full,
  output logic [1:0][7:0]      buffer_tag,
  output logic [1:0][2:0]      buffer_refused,
  output logic [1:0]           buffer_mismatch,
  input  logic                 consume_valid,
  input  logic                 consume_buffer,
  input  logic                 release_valid,
  input  logic                 release_buffer
);

  localparam int LAYERS = am_pkg::LAYERS;

  // Input registers
  logic [5:0]  in_valid_q;
  logic [5:0]  in_last_q;
  logic [71:0] in_id_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid_q <= '0;
    end else begin
      in_valid_q <= ss_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    in_last_q <= ss_last;
    in_id_q <= ss_id;
  end

  logic [5:0] fill_buffer_q;
  logic [5:0] end_word;
  logic [5:0] mismatch_bits;
  logic [1:0] clear;

  assign end_word = in_valid_q & in_last_q;
  assign clear[0] = release_valid && !release_buffer;
  assign clear[1] = release_valid && release_buffer;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fill_buffer_q <= '0;
    end else begin
      fill_buffer_q <= fill_buffer_q ^ end_word;
    end
  end

  // Write decode and row valid flags
  // A flag is set in the cycle of its write decode, so the next ID of the same row already sees it.
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic [11:0] id;
    logic        buffer;
    logic        data_word;
    logic [63:0] row_select;
    logic [63:0] filling_flags;
    logic [63:0] flags0_q;
    logic [63:0] flags1_q;

    assign id = in_id_q[layer * 12 +: 12];
    assign buffer = fill_buffer_q[layer];
    assign data_word = in_valid_q[layer] && !in_last_q[layer];
    assign row_select = 64'd1 << id[11:6];
    assign filling_flags = buffer ? flags1_q : flags0_q;

    assign fill_valid[layer] = data_word;
    assign fill_row[layer] = {buffer, id[11:6]};
    assign fill_column[layer] = id[5:0];
    assign fill_first[layer] = !filling_flags[id[11:6]];
    assign mismatch_bits[layer] = id[8];

    always_ff @(posedge core_clk) begin
      if (reset) begin
        flags0_q <= '0;
        flags1_q <= '0;
      end else begin
        flags0_q <= (flags0_q & {64{!clear[0]}}) | (row_select & {64{data_word && !buffer}});
        flags1_q <= (flags1_q & {64{!clear[1]}}) | (row_select & {64{data_word && buffer}});
      end
    end

    assign row_flags[layer] = sweep_buffer ? flags1_q : flags0_q;
  end

  // End words
  logic [1:0] consume;

  assign consume[0] = consume_valid && !consume_buffer;
  assign consume[1] = consume_valid && consume_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [5:0] arrived;
    logic [5:0] end_seen_q;
    logic       mismatch_q;
    logic [7:0] tag_q;
    logic [2:0] refused_q;

    assign arrived = end_word & (buffer == 0 ? ~fill_buffer_q : fill_buffer_q);

    always_ff @(posedge core_clk) begin
      if (reset) begin
        end_seen_q <= '0;
        mismatch_q <= 1'b0;
      end else begin
        end_seen_q <= (end_seen_q & {6{!consume[buffer]}}) | arrived;
        mismatch_q <= (mismatch_q && !consume[buffer]) || ((arrived & mismatch_bits) != '0);
      end
    end

    // Tag and refusal count are the same on every layer, so layer 0 supplies them
    always_ff @(posedge core_clk) begin
      if (arrived[0]) begin
        tag_q <= in_id_q[7:0];
        refused_q <= in_id_q[11:9];
      end
    end

    assign buffer_full[buffer] = (end_seen_q == 6'b111111);
    assign buffer_tag[buffer] = tag_q;
    assign buffer_refused[buffer] = refused_q;
    assign buffer_mismatch[buffer] = mismatch_q;
  end

endmodule
