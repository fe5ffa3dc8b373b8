// Converts the stub stream of one layer into superstrip IDs. A stub reads its
// module map entry in the cycle after the input register, and the ID is added
// up from the registered entry. The alignment gate and the repeat filter then
// act on the ID register in front of the output register. End words take the
// same path without a map read and leave with the expected event number.

module am_conv_layer
  import am_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Stubs
  input  logic               stub_valid,
  input  logic               stub_last,
  input  logic [31:0]        stub_data,

  // Map access
  input  logic               access_enable,
  input  logic               access_write,
  input  logic [7:0]         access_address,
  input  logic [31:0]        access_data,
  output logic [31:0]        map_data,

  // Alignment
  output logic               record_valid,
  output logic [7:0]         record_number,
  output logic               gate_valid,
  output logic               gate_last,
  output logic               gate_miss,
  output logic [7:0]         gate_number,
  input  logic               gate_pass,
  input  logic [7:0]         expected_number,

  // Counter events
  output logic               miss_event,
  output logic               repeat_event,
  output logic               mismatch_event,

  // IDs
  output logic               ss_valid,
  output logic               ss_last,
  output logic [ID_BITS-1:0] ss_id
);

  logic               in_valid;
  logic               in_last;
  logic [31:0]        in_data;

  logic               map_enable;
  logic               map_write;
  logic [7:0]         map_address;

  logic               lookup_valid;
  logic               lookup_last;
  logic [23:0]        lookup_position;

  logic               entry_valid;
  logic               entry_last;
  logic [23:0]        entry_position;
  logic               entry_mapped;
  logic [4:0]         entry_scale;
  logic [ID_BITS-1:0] entry_first;
  logic [ID_BITS-1:0] scaled_position;
  logic [ID_BITS-1:0] superstrip;

  logic               id_valid;
  logic               id_last;
  logic               id_miss;
  logic [ID_BITS-1:0] id_value;

  logic               accepted;
  logic               repeated;
  logic               mismatch;
  logic [ID_BITS-1:0] end_word;

  // Input register
  // The valid bit has no reset, so that a word in the first cycle after the
  // reset is seen. The gate is closed during reset and discards it anyway.
  always_ff @(posedge clk) begin
    in_valid <= stub_valid;
    in_last <= stub_last;
    in_data <= stub_data;
  end

  assign record_valid = in_valid && in_last;
  assign record_number = in_data[7:0];

  // Map port
  // Configuration and clear accesses take the port from the stubs. They come
  // only while the converter is stopped and discards every word.
  assign map_enable = access_enable || (in_valid && !in_last);
  assign map_write = access_enable && access_write;
  assign map_address = access_enable ? access_address : in_data[31:24];

  am_map_ram u_map (
    .clk        (clk),
    .enable     (map_enable),
    .write      (map_write),
    .address    (map_address),
    .write_data (access_data),
    .read_data  (map_data)
  );

  // Map read
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_last <= in_last;
    lookup_position <= in_data[23:0];
  end

  // Entry register
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_last <= lookup_last;
    entry_position <= lookup_position;
    entry_mapped <= map_data[31];
    entry_scale <= map_data[20:16];
    entry_first <= map_data[11:0];
  end

  // Superstrip ID
  assign scaled_position = ID_BITS'(entry_position >> entry_scale);
  assign superstrip = entry_first + scaled_position;

  always_ff @(posedge clk) begin
    if (reset) begin
      id_valid <= 1'b0;
    end else begin
      id_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    id_last <= entry_last;
    id_miss <= !entry_last && !entry_mapped;
    id_value <= entry_last ? {4'b0000, entry_position[7:0]} : superstrip;
  end

  assign gate_valid = id_valid;
  assign gate_last = id_last;
  assign gate_miss = id_miss;
  assign gate_number = id_value[7:0];

  // Repeat filter
  assign accepted = id_valid && gate_pass && !id_miss;

  am_conv_repeat u_repeat (
    .clk   (clk),
    .reset (reset),
    .valid (accepted),
    .last  (id_last),
    .id    (id_value),
    .hit   (repeated)
  );

  // End word
  assign mismatch = id_value[7:0] != expected_number;
  assign end_word = {3'b000, mismatch, expected_number};

  assign miss_event = id_valid && gate_pass && id_miss;
  assign repeat_event = accepted && !id_last && repeated;
  assign mismatch_event = accepted && id_last && mismatch;

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      ss_valid <= 1'b0;
      ss_last <= 1'b0;
    end else begin
      ss_valid <= accepted && (id_last || !repeated);
      ss_last <= id_last;
    end
  end

  always_ff @(posedge clk) begin
    ss_id <= id_last ? end_word : id_value;
  end

endmodule
