// Core-domain registers and configuration master. A request from the AXI
// slave is decoded and checked against the access rules, then either served
// from the registers here or sent to one partition over its cfg bus. The
// response is held with the acknowledge until the request falls.
module am_regs
  import am_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  // AXI slave
  input  logic                   req_valid,
  input  logic                   req_write,
  input  logic [19:0]            req_addr,
  input  logic [31:0]            req_wdata,
  input  logic                   req_strobe_full,
  output logic                   core_busy,
  output logic                   core_ack,
  output logic [1:0]             core_resp,
  output logic [31:0]            core_rdata,

  // Event flow
  input  logic                   event_admitted,
  input  logic                   event_refused,
  input  logic                   word_forwarded,
  input  logic                   trailer_sent,

  // Partitions
  output logic                   cfg_enable,
  output logic [2:0]             cfg_threshold,
  output logic                   cfg_clear,
  output logic                   cfg_write,
  output logic [15:0]            cfg_addr,
  output logic [31:0]            cfg_wdata,
  output logic                   conv_cfg_valid,
  input  logic                   conv_cfg_resp,
  input  logic                   conv_cfg_err,
  input  logic [31:0]            conv_cfg_rdata,
  input  logic                   conv_cfg_idle,
  output logic [SLICES-1:0]      slice_cfg_valid,
  input  logic [SLICES-1:0]      slice_cfg_resp,
  input  logic [SLICES-1:0]      slice_cfg_err,
  input  logic [SLICES-1:0][31:0] slice_cfg_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_THRESHOLD = 3'd1;
  localparam logic [2:0] REG_COMMAND = 3'd2;
  localparam logic [2:0] REG_STATUS = 3'd3;
  localparam logic [2:0] REG_EVENT_COUNT = 3'd4;
  localparam logic [2:0] REG_REFUSED_COUNT = 3'd5;
  localparam logic [2:0] REG_CONFIG = 3'd6;

  // The fill takes 256 cycles in every partition. The extra 8 cover the
  // partitions' input registers and SRAM write pipelines, so that no access
  // can reach a bank that is still being filled.
  localparam int CLEAR_CYCLES = 256 + 8;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WAIT_PARTITION,
    RESPOND
  } state_t;

  state_t       state;
  logic         armed;

  logic         access_register;
  logic         access_counter;
  logic         access_map;
  logic         access_pattern;
  logic [2:0]   register_index;
  logic [1:0]   slice_index;
  logic [SLICES:0] target;

  logic         enable;
  logic [2:0]   threshold;
  logic         aligned;
  logic [8:0]   clear_count;
  logic         clear_busy;
  logic         conv_idle;
  logic         block_idle;
  logic [15:0]  event_count;
  logic [15:0]  refused_count;
  logic [7:0]   events_in_flight;

  logic         word_aligned;
  logic         decode_register;
  logic         decode_counter;
  logic         decode_map;
  logic         decode_pattern;

  logic         decoded;
  logic         read_only;
  logic         restricted;
  logic         threshold_invalid;
  logic         enable_blocked;
  logic         config_open;
  logic         to_partition;
  logic [31:0]  register_data;

  logic         partition_resp;
  logic         partition_err;
  logic [31:0]  partition_rdata;

  // Address decode
  assign word_aligned = req_addr[1:0] == 2'd0;
  assign decode_register = word_aligned && req_addr[19:5] == '0 && req_addr[4:2] <= REG_CONFIG;
  assign decode_counter = word_aligned && req_addr[19:4] == 16'h0010 && req_addr[3:2] != 2'd3;
  assign decode_map = word_aligned && req_addr[19:13] == 7'd1 && req_addr[12:10] < 3'(LAYERS);
  assign decode_pattern = word_aligned && req_addr[19:18] == 2'b01 && req_addr[3:2] != 2'd3
                          && 32'(req_addr[15:13]) < LANES_PER_SLICE;

  // Access rules
  assign decoded = access_register || access_counter || access_map || access_pattern;
  assign read_only = access_counter
                     || (access_register && register_index >= REG_STATUS);
  assign restricted = access_map || access_pattern
                      || (access_register && (register_index == REG_THRESHOLD || register_index == REG_COMMAND));
  assign threshold_invalid = access_register && register_index == REG_THRESHOLD
                             && (req_wdata[2:0] == 3'd0 || req_wdata[2:0] == 3'd7);
  // An enable during a clear would sweep banks that are still being zeroed
  assign enable_blocked = access_register && register_index == REG_CTRL
                          && req_wdata[0] && clear_busy;
  assign config_open = !enable && block_idle;
  assign to_partition = access_counter || access_map || access_pattern;

  // Register read
  always_comb begin
    register_data = '0;
    case (register_index)
      REG_CTRL: register_data[0] = enable;
      REG_THRESHOLD: register_data[2:0] = threshold;
      REG_STATUS: register_data[3:0] = {aligned, clear_busy, block_idle, enable};
      REG_EVENT_COUNT: register_data[15:0] = event_count;
      REG_REFUSED_COUNT: register_data[15:0] = refused_count;
      REG_CONFIG: register_data[7:0] = {4'(SLICES), 4'(LANES_PER_SLICE)};
      default: register_data = '0;
    endcase
  end

  // Partition response
  always_comb begin
    partition_resp = target[0] && conv_cfg_resp;
    partition_err = target[0] && conv_cfg_err;
    partition_rdata = target[0] ? conv_cfg_rdata : '0;
    for (int s = 0; s < SLICES; s++) begin
      if (target[s+1]) begin
        partition_resp = partition_resp || slice_cfg_resp[s];
        partition_err = partition_err || slice_cfg_err[s];
        partition_rdata = partition_rdata | slice_cfg_rdata[s];
      end
    end
  end

  // Request handling
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      access_register <= 1'b0;
      access_counter <= 1'b0;
      access_map <= 1'b0;
      access_pattern <= 1'b0;
      target <= '0;
      core_resp <= RESP_OKAY;
      core_rdata <= '0;
      conv_cfg_valid <= 1'b0;
      slice_cfg_valid <= '0;
    end else begin
      conv_cfg_valid <= 1'b0;
      slice_cfg_valid <= '0;

      // A request still raised from before a core reset is ignored
      if (!req_valid) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (armed && req_valid) begin
            state <= CHECK;
            access_register <= decode_register;
            access_counter <= decode_counter;
            access_map <= decode_map;
            access_pattern <= decode_pattern;
          end
        end

        CHECK: begin
          state <= RESPOND;
          core_resp <= RESP_OKAY;
          core_rdata <= '0;
          // DECERR ranks ahead of SLVERR, the strobe's included
          if (!decoded) begin
            core_resp <= RESP_DECERR;
          end else if (req_write && !req_strobe_full) begin
            core_resp <= RESP_SLVERR;
          end else if (req_write && read_only) begin
            core_resp <= RESP_SLVERR;
          end else if (restricted && !config_open) begin
            core_resp <= RESP_SLVERR;
          end else if (req_write && threshold_invalid) begin
            core_resp <= RESP_SLVERR;
          end else if (req_write && enable_blocked) begin
            core_resp <= RESP_SLVERR;
          end else if (to_partition) begin
            state <= WAIT_PARTITION;
            target <= {access_pattern ? SLICES'(1 << slice_index) : SLICES'(0), !access_pattern};
            conv_cfg_valid <= !access_pattern;
            for (int s = 0; s < SLICES; s++) begin
              slice_cfg_valid[s] <= access_pattern && 32'(slice_index) == s;
            end
          end else if (!req_write) begin
            core_rdata <= register_data;
          end
        end

        WAIT_PARTITION: begin
          if (partition_resp) begin
            state <= RESPOND;
            target <= '0;
            core_resp <= partition_err ? RESP_DECERR : RESP_OKAY;
            core_rdata <= (partition_err || req_write) ? '0 : partition_rdata;
          end
        end

        RESPOND: begin
          if (!req_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign core_busy = state != IDLE;
  assign core_ack = state == RESPOND;

  // Request fields held for the access
  always_ff @(posedge core_clk) begin
    if (state == IDLE) begin
      register_index <= req_addr[4:2];
      slice_index <= req_addr[17:16];
    end
  end

  // Partition request
  always_ff @(posedge core_clk) begin
    if (state == CHECK) begin
      cfg_write <= req_write;
      cfg_addr <= req_addr[15:0];
      cfg_wdata <= req_wdata;
    end
  end

  // Register writes
  logic write_allowed;

  assign write_allowed = state == CHECK && req_write && req_strobe_full && access_register && decoded
                         && !(restricted && !config_open) && !threshold_invalid
                         && !enable_blocked;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      threshold <= 3'(THRESHOLD_DEFAULT);
      aligned <= 1'b0;
      clear_count <= '0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_clear <= 1'b0;

      if (clear_count != '0) begin
        clear_count <= clear_count - 9'd1;
      end

      if (word_forwarded) begin
        aligned <= 1'b1;
      end

      if (write_allowed && register_index == REG_CTRL) begin
        enable <= req_wdata[0];
        // Alignment starts over when the block is enabled
        if (!enable && req_wdata[0]) begin
          aligned <= 1'b0;
        end
      end

      if (write_allowed && register_index == REG_THRESHOLD) begin
        threshold <= req_wdata[2:0];
      end

      if (write_allowed && register_index == REG_COMMAND && req_wdata[0]) begin
        cfg_clear <= 1'b1;
        clear_count <= 9'(CLEAR_CYCLES);
      end
    end
  end

  assign clear_busy = clear_count != '0;
  assign cfg_enable = enable;
  assign cfg_threshold = threshold;

  // Counters and idle
  // Slices release an event's buffer at the end of its sweep, so while
  // road_ready is held low many events can wait for their trailers at once.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_count <= '0;
      refused_count <= '0;
      events_in_flight <= '0;
      conv_idle <= 1'b0;
      block_idle <= 1'b0;
    end else begin
      if (trailer_sent && event_count != '1) begin
        event_count <= event_count + 16'd1;
      end

      if (event_refused && refused_count != '1) begin
        refused_count <= refused_count + 16'd1;
      end

      if (event_admitted && !trailer_sent) begin
        events_in_flight <= events_in_flight + 8'd1;
      end else if (!event_admitted && trailer_sent) begin
        events_in_flight <= events_in_flight - 8'd1;
      end

      conv_idle <= conv_cfg_idle;
      block_idle <= !enable && conv_idle && events_in_flight == '0 && !clear_busy;
    end
  end

endmodule
