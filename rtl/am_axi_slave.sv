// AXI4-Lite slave on axi_clk. It takes one access at a time, a write only
// when address and data are both valid, and a write ahead of a waiting read.
// Each access is handed to the core domain as a level request that is held
// until the core raises its acknowledge, and the response is copied back
// from registers that the core holds until the request falls. The strobe goes
// with a write's request, and the core checks it after the address decode.
// Every reset that this module reads is a register of a clock that is timed
// against axi_clk: rst_n on axi_clk, core_up on core_clk.
module am_axi_slave (
  input  logic        axi_clk,
  input  logic        rst_n,

  // Core side
  input  logic        core_up,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [1:0]  core_resp,
  input  logic [31:0] core_rdata,
  output logic        req_valid,
  output logic        req_write,
  output logic [19:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_strobe_full,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [19:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [19:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  localparam logic [1:0] RESP_SLVERR = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT_CORE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        write_valid;
  logic        read_valid;
  logic [1:0]  response;
  logic [31:0] read_data;
  logic        can_accept;
  logic        write_taken;
  logic        read_taken;

  // An access is taken only when the core is out of reset and has finished
  // the previous one. core_up falls on the first core_clk edge of a core
  // reset, two core_clk edges before the core logic's reset copies, and
  // rises with them. After an AXI reset this keeps the readies low until a
  // request taken before the reset has been completed.
  assign can_accept = core_up && !core_busy;

  // The readies are high in the two accept states, so a handshake is taken
  // there if the valids are still high. A master that was reset meanwhile
  // has dropped them. The core logic is still running at that edge even
  // when core_up has fallen, and an access waiting for the core when the
  // slave sees core_up low is answered from WAIT_CORE with SLVERR.
  assign write_taken = state == WRITE_ACCEPT && s_axi_awvalid && s_axi_wvalid;
  assign read_taken = state == READ_ACCEPT && s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      response <= 2'd0;
      read_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (can_accept && s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ACCEPT;
            write_ready <= 1'b1;
          end else if (can_accept && s_axi_arvalid) begin
            state <= READ_ACCEPT;
            read_ready <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          write_ready <= 1'b0;
          if (write_taken) begin
            req_write <= 1'b1;
            req_valid <= 1'b1;
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end

        READ_ACCEPT: begin
          read_ready <= 1'b0;
          if (read_taken) begin
            req_write <= 1'b0;
            req_valid <= 1'b1;
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end

        WAIT_CORE: begin
          if (!core_up || core_ack) begin
            req_valid <= 1'b0;
            write_valid <= req_write;
            read_valid <= !req_write;
            if (req_write) begin
              state <= WRITE_RESPONSE;
            end else begin
              state <= READ_RESPONSE;
            end
          end
          // A core reset drops the access, which is then refused
          if (!core_up) begin
            response <= RESP_SLVERR;
            read_data <= '0;
          end else if (core_ack) begin
            response <= core_resp;
            read_data <= core_rdata;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            write_valid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            read_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request address, data and strobe, taken at the handshake
  always_ff @(posedge axi_clk) begin
    if (write_taken) begin
      req_addr <= s_axi_awaddr;
      req_wdata <= s_axi_wdata;
      req_strobe_full <= s_axi_wstrb == 4'b1111;
    end else if (read_taken) begin
      req_addr <= s_axi_araddr;
    end
  end

  // Handshake outputs
  // The AXI reset register gates them, so that they fall on the first edge
  // of an AXI reset, one edge ahead of the state. The core reset is not
  // gated in here, because a core_clk register launches a cycle before the
  // axi_clk edge and would leave the outputs no time for their 940 ps.
  assign s_axi_awready = write_ready && rst_n;
  assign s_axi_wready = write_ready && rst_n;
  assign s_axi_arready = read_ready && rst_n;
  assign s_axi_bvalid = write_valid && rst_n;
  assign s_axi_bresp = response;
  assign s_axi_rvalid = read_valid && rst_n;
  assign s_axi_rresp = response;
  assign s_axi_rdata = read_data;

endmodule
