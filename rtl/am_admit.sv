// Event admission and ID broadcast. Each layer numbers its events from the
// core reset, and the first layer to start an event decides for all six:
// the event is admitted only when every slice holds fewer than two events.
// A refused event is dropped whole on every layer, and the count of refusals
// since the last admitted event travels in that event's end words.
module am_admit
  import am_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    rst_n,

  // Converter ID bus
  input  logic [LAYERS-1:0]                       conv_valid,
  input  logic [LAYERS-1:0]                       conv_last,
  input  logic [LAYERS*ID_BITS-1:0]               conv_id,

  // Slices
  input  logic [SLICES-1:0]                       slice_release,
  output logic [SLICES-1:0][LAYERS-1:0]           slice_valid,
  output logic [SLICES-1:0][LAYERS-1:0]           slice_last,
  output logic [SLICES-1:0][LAYERS*ID_BITS-1:0]   slice_id,

  // Event flow
  output logic                                    event_admitted,
  output logic                                    event_refused,
  output logic                                    word_forwarded
);

  // Layers are skewed by at most two events, so the events that any layer
  // can be in span four consecutive numbers. Two bits of event number and a
  // four-entry decision table are therefore enough.
  localparam int TABLE_ENTRIES = 4;
  localparam int HELD_LIMIT = 2;

  logic [LAYERS-1:0]                   in_event;
  logic [LAYERS-1:0][1:0]              layer_event;
  logic [1:0]                          next_event;
  logic [TABLE_ENTRIES-1:0]            table_admit;
  logic [TABLE_ENTRIES-1:0][REFUSED_BITS-1:0] table_refused;
  logic [REFUSED_BITS-1:0]             refused_run;
  logic [SLICES-1:0][1:0]              held;
  logic [SLICES-1:0]                   release_seen;
  logic                                word_seen;
  logic                                admitted_seen;
  logic                                refused_seen;

  logic                                slices_free;
  logic [LAYERS-1:0]                   fresh;
  logic                                new_event;
  logic                                admit_new;
  logic [LAYERS-1:0]                   word_admitted;
  logic [LAYERS-1:0][REFUSED_BITS-1:0] word_refused;

  logic [LAYERS-1:0]                   stage_valid;
  logic [LAYERS-1:0]                   stage_last;
  logic [LAYERS*ID_BITS-1:0]           stage_id;

  // Decision
  always_comb begin
    slices_free = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (32'(held[s]) >= HELD_LIMIT) begin
        slices_free = 1'b0;
      end
    end

    for (int k = 0; k < LAYERS; k++) begin
      fresh[k] = conv_valid[k] && !in_event[k] && layer_event[k] == next_event;
    end
    new_event = |fresh;
    admit_new = new_event && slices_free;

    for (int k = 0; k < LAYERS; k++) begin
      word_admitted[k] = fresh[k] ? slices_free : table_admit[layer_event[k]];
      word_refused[k] = fresh[k] ? refused_run : table_refused[layer_event[k]];
    end
  end

  // Decision table and counts
  always_ff @(posedge core_clk) begin
    if (new_event) begin
      table_admit[next_event] <= slices_free;
      table_refused[next_event] <= refused_run;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_event <= '0;
      layer_event <= '0;
      next_event <= '0;
      refused_run <= '0;
      held <= '0;
      release_seen <= '0;
      admitted_seen <= 1'b0;
      refused_seen <= 1'b0;
      event_admitted <= 1'b0;
      event_refused <= 1'b0;
      word_seen <= 1'b0;
      word_forwarded <= 1'b0;
    end else begin
      for (int k = 0; k < LAYERS; k++) begin
        if (conv_valid[k]) begin
          in_event[k] <= !conv_last[k];
        end
        if (conv_valid[k] && conv_last[k]) begin
          layer_event[k] <= layer_event[k] + 2'd1;
        end
      end

      if (new_event) begin
        next_event <= next_event + 2'd1;
      end

      if (admit_new) begin
        refused_run <= '0;
      end else if (new_event && refused_run != '1) begin
        refused_run <= refused_run + 1'b1;
      end

      // Slice releases
      release_seen <= slice_release;
      for (int s = 0; s < SLICES; s++) begin
        if (admit_new && !release_seen[s]) begin
          held[s] <= held[s] + 2'd1;
        end else if (!admit_new && release_seen[s]) begin
          held[s] <= held[s] - 2'd1;
        end
      end

      // The counters sit in the north band, so these pulses cross in two stages
      admitted_seen <= admit_new;
      refused_seen <= new_event && !slices_free;
      event_admitted <= admitted_seen;
      event_refused <= refused_seen;
      word_seen <= |conv_valid;
      word_forwarded <= word_seen;
    end
  end

  // First broadcast stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= conv_valid & word_admitted;
    end
  end

  // End words take the refusal count in bits 11:9
  always_ff @(posedge core_clk) begin
    stage_last <= conv_last;
    for (int k = 0; k < LAYERS; k++) begin
      if (conv_last[k]) begin
        stage_id[k*ID_BITS +: ID_BITS] <= {word_refused[k], conv_id[k*ID_BITS +: 9]};
      end else begin
        stage_id[k*ID_BITS +: ID_BITS] <= conv_id[k*ID_BITS +: ID_BITS];
      end
    end
  end

  // Second stage, one copy beside each slice
  // The copies carry keep, because synthesis would merge them otherwise.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_valid[s] <= stage_valid;
      end
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      slice_last[s] <= stage_last;
      slice_id[s] <= stage_id;
    end
  end

endmodule
