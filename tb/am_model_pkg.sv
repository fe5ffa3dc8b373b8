// Reference model of am_top at its ports: configuration, superstrip IDs, roads and trailers
package am_model_pkg;

  import am_pkg::*;

  localparam int LANES = LANES_PER_SLICE;
  localparam int PATTERNS = PATTERNS_PER_LANE;
  localparam int IDS = 1 << ID_BITS;
  localparam int MODULES = 256;
  localparam int HISTORY_DEPTH = 16;
  localparam int MAX_ROADS_PER_EVENT = 600;

  typedef bit [ID_BITS-1:0] id_t;

  typedef struct {
    bit valid;
    id_t id [LAYERS];
    bit [1:0] dont_care [LAYERS];
  } pattern_t;

  // Word formats
  function automatic bit [31:0] road_word(int slice, int lane, int address, bit [LAYERS-1:0] hits,
                                          bit [7:0] tag);
    /*verilator no_inline_task*/
    return {1'b0, 2'(slice), 3'(lane), 9'(address), hits, 3'b000, tag};
  endfunction

  function automatic bit [31:0] trailer_word(int refused, bit mismatch, int roads, bit [7:0] tag);
    /*verilator no_inline_task*/
    int saturated = refused > 7 ? 7 : refused;
    return {1'b1, 3'(saturated), mismatch, 14'(roads), 5'b00000, tag};
  endfunction

  // Alignment: a layer ends discarding at its first end word numbered E-1 or later, signed 8-bit
  function automatic bit ends_discard(bit [7:0] number, bit [7:0] first_event);
    /*verilator no_inline_task*/
    return $signed(8'(number - first_event + 8'd1)) >= 0;
  endfunction

  function automatic bit [31:0] map_entry(bit valid, int scale, int first);
    /*verilator no_inline_task*/
    return {valid, 10'b0, 5'(scale), 4'b0, 12'(first)};
  endfunction

  function automatic bit [13:0] pattern_field(id_t id, bit [1:0] dont_care);
    /*verilator no_inline_task*/
    return {dont_care, id};
  endfunction

  // Pattern words as written over AXI
  function automatic bit [31:0] pattern_word(pattern_t pattern, int word);
    /*verilator no_inline_task*/
    bit [31:0] value;
    value = {2'b00, pattern_field(pattern.id[2*word+1], pattern.dont_care[2*word+1]),
             2'b00, pattern_field(pattern.id[2*word], pattern.dont_care[2*word])};
    if (word == 2)
      value[31] = pattern.valid;
    return value;
  endfunction

  // Field match: bits 11:2 equal, bits 1:0 equal where the don't-care bit is 0
  function automatic bit field_matches(id_t field, bit [1:0] dont_care, id_t id);
    /*verilator no_inline_task*/
    return field[ID_BITS-1:2] == id[ID_BITS-1:2] && ((field[1:0] ^ id[1:0]) & ~dont_care) == 2'b00;
  endfunction

  // A random ID that the field matches
  function automatic id_t matching_id(id_t field, bit [1:0] dont_care);
    /*verilator no_inline_task*/
    id_t id = field;
    if (dont_care[0])
      id[0] = 1'($urandom);
    if (dont_care[1])
      id[1] = 1'($urandom);
    return id;
  endfunction

  // Stub words of one event and what the model makes of them. Layer queues are only ever replaced
  // whole: Verilator 5.046 miscompiles push_back on an array of queues with a variable index.
  class am_event_data;
    bit [31:0] stubs [LAYERS][$];
    id_t ids [LAYERS][$];
    int map_misses;
    int repeats;
    bit [31:0] roads [$];

    function void add_stub(int layer, bit [31:0] stub);
      bit [31:0] words [$] = stubs[layer];
      words.push_back(stub);
      stubs[layer] = words;
    endfunction

    function void clear_layer(int layer);
      bit [31:0] words [$];
      stubs[layer] = words;
    endfunction
  endclass

  class am_model;

    bit [31:0] map [LAYERS][MODULES];
    int usable [LAYERS][$];
    bit [31:0] bank [SLICES][LANES][PATTERNS][3];
    bit [31:0] staging [SLICES][2];
    pattern_t decoded [SLICES][LANES][PATTERNS];
    int threshold;

    function new();
      clear();
      threshold = THRESHOLD_DEFAULT;
      foreach (staging[s, w])
        staging[s][w] = '0;
    endfunction

    // Clear command
    function void clear();
      foreach (map[k, m])
        map[k][m] = '0;
      for (int k = 0; k < LAYERS; k++)
        refresh_usable(k);
      foreach (bank[s, l, p, w])
        bank[s][l][p][w] = '0;
      foreach (decoded[s, l, p])
        decoded[s][l][p] = decode(s, l, p);
    endfunction

    function void write_map(int layer, int module_number, bit [31:0] value);
      map[layer][module_number] = value;
      refresh_usable(layer);
    endfunction

    function void refresh_usable(int layer);
      int modules [$];
      for (int m = 0; m < MODULES; m++)
        if (map[layer][m][31] && map[layer][m][20:16] <= 12)
          modules.push_back(m);
      usable[layer] = modules;
    endfunction

    // A stub that maps to the ID, through a valid module whose scale leaves room in 24 position bits
    function bit [31:0] stub_for_id(int layer, id_t id);
      int module_number = usable[layer][$urandom_range(usable[layer].size() - 1, 0)];
      bit [31:0] entry = map[layer][module_number];
      int scale = int'(entry[20:16]);
      int offset = (int'(id) - int'(entry[11:0])) & (IDS - 1);
      bit [31:0] position = (32'(offset) << scale) | ($urandom & ((32'd1 << scale) - 1));
      return {8'(module_number), position[23:0]};
    endfunction

    function bit [31:0] stub_without_map(int layer);
      int module_number;
      do
        module_number = $urandom_range(MODULES - 1, 0);
      while (map[layer][module_number][31]);
      return {8'(module_number), 24'($urandom)};
    endfunction

    // Words 0 and 1 land in the slice staging register; word 2 stores the whole pattern
    function void write_pattern(int slice, int lane, int address, int word, bit [31:0] value);
      bit [31:0] stored = value & (word == 2 ? 32'hBFFF_3FFF : 32'h3FFF_3FFF);
      if (word < 2) begin
        staging[slice][word] = stored;
        return;
      end
      bank[slice][lane][address][0] = staging[slice][0];
      bank[slice][lane][address][1] = staging[slice][1];
      bank[slice][lane][address][2] = stored;
      decoded[slice][lane][address] = decode(slice, lane, address);
    endfunction

    function bit [31:0] read_pattern(int slice, int lane, int address, int word);
      return bank[slice][lane][address][word];
    endfunction

    function pattern_t decode(int slice, int lane, int address);
      pattern_t pattern;
      for (int k = 0; k < LAYERS; k++) begin
        bit [13:0] field = 14'(bank[slice][lane][address][k / 2] >> (16 * (k % 2)));
        pattern.id[k] = field[11:0];
        pattern.dont_care[k] = field[13:12];
      end
      pattern.valid = bank[slice][lane][address][2][31];
      return pattern;
    endfunction

    // Module map lookup; returns 0 when the entry is invalid
    function bit stub_id(int layer, bit [31:0] stub, output id_t id);
      bit [31:0] entry = map[layer][stub[31:24]];
      bit [23:0] position = stub[23:0];
      int scale = entry[20:16];
      id = id_t'(entry[11:0] + id_t'(position >> scale));
      return entry[31];
    endfunction

    // Map and repeat filter of one layer
    function void convert_layer(int layer, am_event_data event_data);
      id_t history [$];
      id_t forwarded [$];
      foreach (event_data.stubs[layer][i]) begin
        id_t id;
        bit repeated = 0;
        if (!stub_id(layer, event_data.stubs[layer][i], id)) begin
          event_data.map_misses++;
          continue;
        end
        foreach (history[h])
          if (history[h] == id)
            repeated = 1;
        if (repeated) begin
          event_data.repeats++;
          continue;
        end
        forwarded.push_back(id);
        history.push_back(id);
        if (history.size() > HISTORY_DEPTH)
          void'(history.pop_front());
      end
      event_data.ids[layer] = forwarded;
    endfunction

    // Roads of every lane in slice, lane, address order
    function void match(am_event_data event_data, bit [7:0] tag);
      bit hit_map [LAYERS][IDS];
      event_data.roads.delete();
      foreach (event_data.ids[k, i])
        hit_map[k][event_data.ids[k][i]] = 1;
      for (int s = 0; s < SLICES; s++)
        for (int l = 0; l < LANES; l++)
          for (int p = 0; p < PATTERNS; p++) begin
            bit [LAYERS-1:0] hits = '0;
            int count = 0;
            if (!decoded[s][l][p].valid)
              continue;
            for (int k = 0; k < LAYERS; k++) begin
              id_t field = decoded[s][l][p].id[k];
              bit [1:0] dont_care = decoded[s][l][p].dont_care[k];
              for (int low = 0; low < 4; low++) begin
                id_t candidate = {field[ID_BITS-1:2], 2'(low)};
                if (field_matches(field, dont_care, candidate) && hit_map[k][candidate])
                  hits[k] = 1;
              end
              count += int'(hits[k]);
            end
            if (count >= threshold)
              event_data.roads.push_back(road_word(s, l, p, hits, tag));
          end
    endfunction

    function void run_event(am_event_data event_data, bit [7:0] tag);
      event_data.map_misses = 0;
      event_data.repeats = 0;
      for (int k = 0; k < LAYERS; k++)
        convert_layer(k, event_data);
      match(event_data, tag);
    endfunction

  endclass

endpackage
