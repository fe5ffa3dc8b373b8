// Slice drain: priority merge of the lane FIFOs and the road output stage.
//
// Each cycle the drain takes the head road with the lowest pattern address, from
// the lowest-numbered lane on a tie. When every lane shows its end token, it
// sends the slice end word and pops all tokens at once. The output stage is a
// two-entry skid buffer, so the drain only looks at a registered space flag and
// never at road_ready.

module am_slice_drain #(
  parameter int LANES = am_pkg::LANES_PER_SLICE
) (
  input  logic                     core_clk,
  input  logic                     reset,
  input  logic [1:0]               slice_index,

  input  logic [LANES-1:0]         head_valid,
  input  logic [LANES-1:0]         head_token,
  input  logic [LANES-1:0][8:0]    head_address,
  input  logic [LANES-1:0][5:0]    head_hits,
  output logic [LANES-1:0]         head_pop,

  input  logic [7:0]               event_tag,
  input  logic [2:0]               event_refused,
  input  logic                     event_mismatch,
  output logic                     event_pop,

  output logic                     road_valid,
  input  logic                     road_ready,
  output logic [31:0]              road_data
);

  logic             skid_valid_q;
  logic [31:0]      skid_data_q;
  logic             road_valid_q;
  logic [31:0]      road_data_q;

  logic [LANES-1:0] road_at_head;
  logic [LANES-1:0] token_at_head;
  logic [LANES-1:0] selected;
  logic [2:0]       selected_lane;
  logic [8:0]       selected_address;
  logic [5:0]       selected_hits;
  logic             send_road;
  logic             send_end;
  logic             send;
  logic [31:0]      word;

  // Lane selection
  assign road_at_head = head_valid & ~head_token;
  assign token_at_head = head_valid & head_token;

  // Oldest road first
  // All lanes sweep in step, so the lowest head address is the oldest road.
  // Serving by lane number instead starves the last lane under a busy road
  // port, and its sweep then runs on long after the others have ended.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      selected[lane] = road_at_head[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane && road_at_head[other] && head_address[other] <= head_address[lane]) begin
          selected[lane] = 1'b0;
        end
        if (other > lane && road_at_head[other] && head_address[other] < head_address[lane]) begin
          selected[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    selected_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (selected[lane]) begin
        selected_lane = 3'(lane);
      end
    end
  end

  logic [14:0] selected_chain [LANES + 1];

  assign selected_chain[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign selected_chain[lane + 1] = selected_chain[lane] | (selected[lane] ? {head_address[lane], head_hits[lane]} : 15'd0);
  end

  assign selected_address = selected_chain[LANES][14:6];
  assign selected_hits = selected_chain[LANES][5:0];

  assign send_road = !skid_valid_q && (road_at_head != '0);
  assign send_end = !skid_valid_q && (road_at_head == '0) && (token_at_head == '1);
  assign send = send_road || send_end;
  assign event_pop = send_end;

  always_comb begin
    if (send_road) begin
      head_pop = selected;
    end else if (send_end) begin
      head_pop = '1;
    end else begin
      head_pop = '0;
    end
  end

  // Road and end words
  always_comb begin
    if (send_end) begin
      word = {1'b1, event_refused, event_mismatch, 19'd0, event_tag};
    end else begin
      word = {1'b0, slice_index, selected_lane, selected_address, selected_hits, 3'd0, event_tag};
    end
  end

  // Output register and skid buffer
  // road_ready only steers the load of these two registers.
  logic output_load;

  assign output_load = !road_valid_q || road_ready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      road_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (output_load) begin
        road_valid_q <= skid_valid_q || send;
        skid_valid_q <= 1'b0;
      end else if (send) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_load) begin
      road_data_q <= skid_valid_q ? skid_data_q : word;
    end
    if (!output_load && send) begin
      skid_data_q <= word;
    end
  end

  assign road_valid = road_valid_q;
  assign road_data = road_data_q;

endmodule
