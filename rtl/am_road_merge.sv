// Road merge. Each slice stream passes a relay stage beside its slice, then
// the merge takes the road with the lowest pattern address at the slices'
// heads, the lowest-numbered slice on a tie. A slice
// whose end word has been taken waits until all four end words of the event
// are in, and the merge then sends one trailer in place of them. The output
// stage sits at the east edge.
module am_road_merge
  import am_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  // Falls on the first core_clk edge of a core reset, two edges before
  // rst_n, and rises two edges before it
  input  logic                   port_rst_n,

  // Slices
  input  logic [SLICES-1:0]       slice_road_valid,
  output logic [SLICES-1:0]       slice_road_ready,
  input  logic [SLICES-1:0][31:0] slice_road_data,

  // Road port
  output logic                   road_valid,
  input  logic                   road_ready,
  output logic [31:0]            road_data,

  output logic                   trailer_sent
);

  logic [SLICES-1:0]        head_valid;
  logic [31:0]              head_data [SLICES];
  logic [SLICES-1:0]        head_pop;

  logic [SLICES-1:0]        ended;
  logic [ROAD_COUNT_BITS-1:0] road_count;
  logic [REFUSED_BITS-1:0]  event_refused;
  logic                     event_mismatch;
  logic [7:0]               event_tag;

  logic [SLICES-1:0]        end_pop;
  logic [SLICES-1:0]        road_waiting;
  logic [SLICES-1:0]        road_pop;
  logic [SLICES-1:0]        road_oldest;
  logic                     road_taken;
  logic [31:0]              road_word;
  logic                     all_ended;
  logic                     trailer_push;
  logic [REFUSED_BITS-1:0]  trailer_refused;
  logic                     trailer_mismatch;
  logic [7:0]               trailer_tag;
  logic [31:0]              trailer_word;

  logic                     merge_valid;
  logic                     trailer_seen;
  logic [31:0]              merge_data;
  logic                     merge_free;
  logic                     output_ready;
  logic                     output_valid;
  logic                     port_ready;

  // Slice relays
  for (genvar s = 0; s < SLICES; s++) begin : relay
    am_skid_buffer #(
      .WIDTH(32)
    ) u_relay (
      .clk(core_clk),
      .rst_n(rst_n),
      .in_valid(slice_road_valid[s]),
      .in_ready(slice_road_ready[s]),
      .in_data(slice_road_data[s]),
      .out_valid(head_valid[s]),
      .out_ready(head_pop[s]),
      .out_data(head_data[s])
    );
  end

  // Selection
  // End words need no slot in the merge register, so every slice's end word
  // is taken as soon as it arrives, in parallel with one road.
  assign merge_free = !merge_valid || output_ready;

  always_comb begin
    road_word = '0;
    road_pop = '0;
    trailer_refused = event_refused;
    trailer_mismatch = event_mismatch;
    trailer_tag = event_tag;
    for (int s = 0; s < SLICES; s++) begin
      end_pop[s] = head_valid[s] && head_data[s][ROAD_KIND_BIT] && !ended[s];
      road_waiting[s] = head_valid[s] && !head_data[s][ROAD_KIND_BIT] && !ended[s];
      if (end_pop[s]) begin
        trailer_refused = trailer_refused | head_data[s][30:28];
        trailer_mismatch = trailer_mismatch | head_data[s][27];
        trailer_tag = trailer_tag | head_data[s][7:0];
      end
    end

    for (int s = 0; s < SLICES; s++) begin
      if (road_oldest[s]) begin
        road_pop[s] = merge_free;
        road_word = head_data[s];
      end
    end
  end

  // Oldest road first
  // The slices sweep in step, so the lowest pattern address is the oldest
  // road. Serving by slice number instead would starve slice 3 under a busy
  // road port and stretch its sweep well past the event slot.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      road_oldest[s] = road_waiting[s];
      for (int t = 0; t < SLICES; t++) begin
        if (t < s && road_waiting[t] && head_data[t][25:17] <= head_data[s][25:17]) begin
          road_oldest[s] = 1'b0;
        end
        if (t > s && road_waiting[t] && head_data[t][25:17] < head_data[s][25:17]) begin
          road_oldest[s] = 1'b0;
        end
      end
    end
  end

  assign road_taken = |road_pop;
  assign head_pop = end_pop | road_pop;
  assign all_ended = &(ended | end_pop);
  assign trailer_push = all_ended && merge_free;
  assign trailer_word = {1'b1, trailer_refused, trailer_mismatch, road_count, 5'd0, trailer_tag};

  // Event state
  // The end words of one event carry the same tag and refusal count, so
  // gathering them with OR gives exactly those fields.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ended <= '0;
      road_count <= '0;
      event_refused <= '0;
      event_mismatch <= 1'b0;
      event_tag <= '0;
    end else if (trailer_push) begin
      ended <= '0;
      road_count <= '0;
      event_refused <= '0;
      event_mismatch <= 1'b0;
      event_tag <= '0;
    end else begin
      ended <= ended | end_pop;
      road_count <= road_count + ROAD_COUNT_BITS'(road_taken);
      event_refused <= trailer_refused;
      event_mismatch <= trailer_mismatch;
      event_tag <= trailer_tag;
    end
  end

  // Merge register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (merge_free) begin
      merge_valid <= road_taken || trailer_push;
    end
  end

  always_ff @(posedge core_clk) begin
    if (merge_free && trailer_push) begin
      merge_data <= trailer_word;
    end else if (merge_free) begin
      merge_data <= road_word;
    end
  end

  // Output stage
  // The port's valid and ready are gated by the port's reset register, so
  // that road_valid falls on the first edge of a core reset, three edges
  // ahead of the stage itself, and no word is taken from the port meanwhile.
  // When the gate rises the stage is in reset and empty.
  assign road_valid = output_valid && port_rst_n;
  assign port_ready = road_ready && port_rst_n;

  am_skid_buffer #(
    .WIDTH(32)
  ) u_output (
    .clk(core_clk),
    .rst_n(rst_n),
    .in_valid(merge_valid),
    .in_ready(output_ready),
    .in_data(merge_data),
    .out_valid(output_valid),
    .out_ready(port_ready),
    .out_data(road_data)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      trailer_seen <= 1'b0;
      trailer_sent <= 1'b0;
    end else begin
      // The event counter sits in the north band, so the pulse crosses in two stages
      trailer_seen <= road_valid && road_ready && road_data[ROAD_KIND_BIT];
      trailer_sent <= trailer_seen;
    end
  end

endmodule
