// Slice sweep control: sweep start, sweep end, buffer release and the event queue.
//
// Buffers are swept in the order in which they were filled, one at a time. A sweep
// ends when every lane has pushed its end token, which follows its last pattern out of
// the match pipeline. The swept buffer's row flags are then cleared and ss_release
// pulses. Each started event enters a two-entry queue that the drain pops with the
// slice end word, because the buffer's own tag may be overwritten by the next event
// while roads of this one are still draining.

module am_slice_sweep #(
  parameter int LANES = am_pkg::LANES_PER_SLICE
) (
  input  logic                 core_clk,
  input  logic                 reset,

  input  logic [1:0]           buffer_full,
  input  logic [1:0][7:0]      buffer_tag,
  input  logic [1:0][2:0]      buffer_refused,
  input  logic [1:0]           buffer_mismatch,
  output logic                 consume_valid,
  output logic                 consume_buffer,

  output logic                 sweep_start,
  output logic                 sweep_buffer,
  input  logic [LANES-1:0]     lane_done,

  output logic                 release_valid,
  output logic                 release_buffer,
  output logic                 ss_release,

  output logic [7:0]           event_tag,
  output logic [2:0]           event_refused,
  output logic                 event_mismatch,
  input  logic                 event_pop
);

  localparam int QUEUE_DEPTH = 2;

  logic             next_buffer_q;
  logic             active_buffer_q;
  logic             busy_q;
  logic             start_q;
  logic [LANES-1:0] done_q;
  logic             release_q;
  logic             start;
  logic             finish;

  logic [11:0]                  queue_q [QUEUE_DEPTH];
  logic                         queue_write_q;
  logic                         queue_read_q;
  logic [1:0]                   queue_count_q;

  // Start and end of a sweep
  assign start = (next_buffer_q ? buffer_full[1] : buffer_full[0]) && !busy_q && (queue_count_q != 2'(QUEUE_DEPTH));
  assign finish = busy_q && (done_q == '1);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      next_buffer_q <= 1'b0;
      active_buffer_q <= 1'b0;
      busy_q <= 1'b0;
      start_q <= 1'b0;
      done_q <= '0;
      release_q <= 1'b0;
    end else begin
      start_q <= start;
      release_q <= finish;
      if (start) begin
        next_buffer_q <= !next_buffer_q;
        active_buffer_q <= next_buffer_q;
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
      end
      if (finish) begin
        done_q <= '0;
      end else begin
        done_q <= done_q | lane_done;
      end
    end
  end

  assign consume_valid = start;
  assign consume_buffer = next_buffer_q;
  assign sweep_start = start_q;
  assign sweep_buffer = active_buffer_q;

  // The flags are cleared one cycle after finish, so release_buffer is still the swept buffer
  assign release_valid = release_q;
  assign release_buffer = active_buffer_q;
  assign ss_release = release_q;

  // Event queue
  logic [11:0] next_event;

  assign next_event = next_buffer_q ? {buffer_refused[1], buffer_mismatch[1], buffer_tag[1]}
                                    : {buffer_refused[0], buffer_mismatch[0], buffer_tag[0]};

  always_ff @(posedge core_clk) begin
    if (start) begin
      queue_q[queue_write_q] <= next_event;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
      queue_count_q <= '0;
    end else begin
      if (start) begin
        queue_write_q <= !queue_write_q;
      end
      if (event_pop) begin
        queue_read_q <= !queue_read_q;
      end
      if (start && !event_pop) begin
        queue_count_q <= queue_count_q + 2'd1;
      end else if (event_pop && !start) begin
        queue_count_q <= queue_count_q - 2'd1;
      end
    end
  end

  logic [11:0] head_event;

  assign head_event = queue_q[queue_read_q];
  assign event_tag = head_event[7:0];
  assign event_mismatch = head_event[8];
  assign event_refused = head_event[11:9];

endmodule
