// Configuration bus, map clear and counters of the converter. A request is
// decoded in the cycle after its input register and loads the map access
// registers. Every request is answered four cycles after it was on the
// ports, which leaves time for the map read.

module am_conv_cfg
  import am_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Configuration bus
  input  logic                     cfg_clear,
  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [15:0]              cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_resp,
  output logic                     cfg_err,
  output logic [31:0]              cfg_rdata,
  output logic                     clear_busy,

  // Map access
  output logic [LAYERS-1:0]        access_enable,
  output logic                     access_write,
  output logic [7:0]               access_address,
  output logic [31:0]              access_data,
  input  logic [LAYERS-1:0][31:0]  map_data,

  // Counter events
  input  logic [LAYERS-1:0]        miss_events,
  input  logic [LAYERS-1:0]        repeat_events,
  input  logic [LAYERS-1:0]        mismatch_events
);

  typedef struct packed {
    logic              error;
    logic              map_read;
    logic              counter_read;
    logic [1:0]        counter;
    logic [LAYERS-1:0] layer;
  } reply_t;

  logic              request;
  logic              request_write;
  logic [15:0]       request_address;
  logic [31:0]       request_data;
  logic              clear_start;

  logic              map_hit;
  logic              counter_hit;
  logic [LAYERS-1:0] map_select;
  reply_t            reply_next;
  logic              issued_valid;
  reply_t            issued;
  logic              returned_valid;
  reply_t            returned;

  logic              clear_active;
  logic              clear_tail;
  logic [7:0]        clear_address;

  logic [15:0]       miss_count;
  logic [15:0]       repeat_count;
  logic [15:0]       mismatch_count;
  logic [15:0]       counter_value;
  logic [LAYERS-1:0] read_select;
  logic [31:0]       read_value;

  // Input registers
  // No reset here, so that a request in the first cycle after the reset is
  // served. Nothing is sent to these ports during the reset.
  always_ff @(posedge clk) begin
    request <= cfg_valid;
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
    clear_start <= cfg_clear;
  end

  // Address decode
  assign map_hit = request_address[15:13] == 3'b001
                && request_address[12:10] < 3'(LAYERS)
                && request_address[1:0] == 2'b00;
  assign counter_hit = request_address[15:4] == 12'h010
                    && request_address[3:2] != 2'b11
                    && request_address[1:0] == 2'b00;

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      map_select[k] = map_hit && request_address[12:10] == 3'(k);
    end
  end

  assign reply_next.error = !(map_hit || (counter_hit && !request_write));
  assign reply_next.map_read = map_hit && !request_write;
  assign reply_next.counter_read = counter_hit && !request_write;
  assign reply_next.counter = request_address[3:2];
  assign reply_next.layer = map_select;

  // Map access registers
  // One address and data register serves all six maps. A map access is
  // issued from these in the cycle after the decode.
  always_ff @(posedge clk) begin
    if (reset) begin
      access_enable <= '0;
      access_write <= 1'b0;
    end else begin
      access_enable <= {LAYERS{clear_active}} | ({LAYERS{request}} & map_select);
      access_write <= clear_active || request_write;
    end
  end

  always_ff @(posedge clk) begin
    access_address <= clear_active ? clear_address : request_address[9:2];
    access_data <= clear_active ? 32'h0 : request_data;
  end

  // Clear
  // clear_tail covers the last write, which leaves the access registers one
  // cycle after clear_active has fallen.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b0;
      clear_tail <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_active <= 1'b1;
      end else if (clear_address == 8'hFF) begin
        clear_active <= 1'b0;
      end
      clear_tail <= clear_active;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      clear_address <= 8'(clear_address + 1);
    end else begin
      clear_address <= '0;
    end
  end

  assign clear_busy = clear_active || clear_tail;

  // Reply pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      returned_valid <= 1'b0;
    end else begin
      issued_valid <= request;
      returned_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    issued <= reply_next;
    returned <= issued;
  end

  // Counters
  am_conv_count u_miss_count (
    .clk    (clk),
    .reset  (reset),
    .events (miss_events),
    .count  (miss_count)
  );

  am_conv_count u_repeat_count (
    .clk    (clk),
    .reset  (reset),
    .events (repeat_events),
    .count  (repeat_count)
  );

  am_conv_count u_mismatch_count (
    .clk    (clk),
    .reset  (reset),
    .events (mismatch_events),
    .count  (mismatch_count)
  );

  // Read data
  always_comb begin
    case (returned.counter)
      2'd0:    counter_value = miss_count;
      2'd1:    counter_value = repeat_count;
      default: counter_value = mismatch_count;
    endcase
  end

  assign read_select = returned.layer & {LAYERS{returned.map_read}};

  always_comb begin
    read_value = {16'h0000, counter_value & {16{returned.counter_read}}};
    for (int k = 0; k < LAYERS; k++) begin
      if (read_select[k]) begin
        read_value |= map_data[k];
      end
    end
  end

  // Response registers
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_resp <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_resp <= returned_valid;
      cfg_err <= returned_valid && returned.error;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= read_value;
  end

endmodule
