// Event alignment and stop of the six layers. After a reset or an enable we
// record the latest end word of every layer at the input registers until all
// six have one, pick the first event to forward from the latest of those
// numbers, and open each
// layer's gate at the ID register once its end word of the event before has
// passed. When the enable falls, the gates let every layer finish the latest
// event that any layer has begun, and then close.

module am_conv_align
  import am_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    cfg_enable,
  input  logic                    clear_busy,
  output logic                    cfg_idle,

  // End words at the input registers
  input  logic [LAYERS-1:0]       record_valid,
  input  logic [LAYERS-1:0][7:0]  record_number,

  // Words at the ID registers
  input  logic [LAYERS-1:0]       gate_valid,
  input  logic [LAYERS-1:0]       gate_last,
  input  logic [LAYERS-1:0]       gate_miss,
  input  logic [LAYERS-1:0][7:0]  gate_number,
  output logic [LAYERS-1:0]       gate_pass,
  output logic [LAYERS-1:0][7:0]  expected_number
);

  typedef enum logic [2:0] {
    STOPPED,
    SEEK,
    PICK,
    SET,
    RUN,
    STOP
  } phase_t;

  phase_t                     phase;
  logic                       enable;

  logic [LAYERS-1:0]          recording;
  logic [LAYERS-1:0]          seen;
  logic [LAYERS-1:0]          seen_next;
  logic [LAYERS-1:0][7:0]     recorded;
  logic [LAYERS-1:0][7:0]     recorded_next;
  logic [LAYERS-1:1][7:0]     offset;
  logic signed [7:0]          distance [LAYERS];
  logic [LAYERS-1:0]          leader;
  logic [LAYERS-1:0]          leader_next;
  logic [7:0]                 latest_recorded;

  logic [7:0]                 open_after;
  logic [LAYERS-1:0]          closed_valid;
  logic [LAYERS-1:0][7:0]     closed_number;
  logic [LAYERS-1:0]          open;
  logic [LAYERS-1:0]          done;
  logic [LAYERS-1:0]          accepted;
  logic [LAYERS-1:0]          starting;
  logic [7:0]                 latest;
  logic                       advance;

  // Enable input register
  always_ff @(posedge clk) begin
    enable <= cfg_enable;
  end

  // Latest end words
  // Every end word is recorded, not only the first, because a leading layer
  // may pass further end words before the last layer sends its first one.
  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      recording[k] = phase == SEEK && record_valid[k];
      seen_next[k] = seen[k] || recording[k];
      recorded_next[k] = recording[k] ? record_number[k] : recorded[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || phase == STOPPED) begin
      seen <= '0;
    end else if (phase == SEEK) begin
      seen <= seen_next;
    end
  end

  // The offsets are taken from the next values, so that they are ready in the
  // cycle after the last layer records. Offset, PICK and SET then take the
  // three cycles that a word needs from the input register to the gate, and
  // the gate knows the first event when the words that came with the last
  // record reach it.
  always_ff @(posedge clk) begin
    recorded <= recorded_next;
    for (int k = 1; k < LAYERS; k++) begin
      offset[k] <= recorded_next[k] - recorded_next[0];
    end
  end

  // Latest recorded number
  // Numbers are compared as signed 8-bit differences to layer 0. Every pair is
  // compared at once to keep this to one cycle, and a tie goes to the lower
  // layer.
  always_comb begin
    distance[0] = '0;
    for (int k = 1; k < LAYERS; k++) begin
      distance[k] = offset[k];
    end
    for (int k = 0; k < LAYERS; k++) begin
      leader_next[k] = 1'b1;
      for (int j = 0; j < LAYERS; j++) begin
        if (j < k) begin
          leader_next[k] &= distance[k] > distance[j];
        end else if (j > k) begin
          leader_next[k] &= distance[k] >= distance[j];
        end
      end
    end
  end

  always_comb begin
    latest_recorded = '0;
    for (int k = 0; k < LAYERS; k++) begin
      latest_recorded |= recorded[k] & {8{leader[k]}};
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PICK) begin
      leader <= leader_next;
    end
  end

  // Gates
  // A layer opens once an end word numbered open_after or later has passed its
  // gate. An exact match would leave a layer whose end word came with a wrong
  // number discarding for 256 events.
  // Until then it keeps the number of every end word that it discards.
  // closed_valid is cleared while stopped, so that a number left from an
  // earlier run or from power-up cannot open a gate.
  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      open[k] = closed_valid[k] && 8'(closed_number[k] - open_after) < 8'h80;
      done[k] = 8'(latest - expected_number[k]) >= 8'h80;
      gate_pass[k] = open[k] && (phase == RUN || (phase == STOP && !done[k]));
      accepted[k] = gate_valid[k] && gate_pass[k] && !gate_miss[k];
      starting[k] = accepted[k] && expected_number[k] == 8'(latest + 1);
    end
  end

  assign advance = |starting;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAYERS; k++) begin
      if (reset || phase == STOPPED) begin
        closed_valid[k] <= 1'b0;
      end else if (gate_valid[k] && gate_last[k] && !gate_pass[k]) begin
        closed_valid[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAYERS; k++) begin
      if (gate_valid[k] && gate_last[k] && !gate_pass[k]) begin
        closed_number[k] <= gate_number[k];
      end
    end
  end

  // Event numbers
  // latest is the latest event that any layer has begun to forward. A layer
  // can only begin the event after it, so one increment per cycle is enough,
  // and a word of an event that has begun elsewhere leaves it unchanged.
  always_ff @(posedge clk) begin
    if (phase == SET) begin
      open_after <= 8'(latest_recorded + 1);
      latest <= 8'(latest_recorded + 1);
    end else if (advance) begin
      latest <= 8'(latest + 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAYERS; k++) begin
      if (phase == SET) begin
        expected_number[k] <= 8'(latest_recorded + 2);
      end else if (accepted[k] && gate_last[k]) begin
        expected_number[k] <= 8'(expected_number[k] + 1);
      end
    end
  end

  // Phase
  // An enable that comes during a stop waits for the stop to end, so that the
  // event being completed is never cut short by a new alignment.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= STOPPED;
    end else begin
      case (phase)
        STOPPED: begin
          if (enable) begin
            phase <= SEEK;
          end
        end
        SEEK: begin
          if (!enable) begin
            phase <= STOPPED;
          end else if (&seen_next) begin
            phase <= PICK;
          end
        end
        PICK: begin
          if (!enable) begin
            phase <= STOPPED;
          end else begin
            phase <= SET;
          end
        end
        SET: begin
          if (!enable) begin
            phase <= STOPPED;
          end else begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (!enable) begin
            phase <= STOP;
          end
        end
        STOP: begin
          if (&done) begin
            phase <= STOPPED;
          end
        end
        default: begin
          phase <= STOPPED;
        end
      endcase
    end
  end

  // Idle
  // The output registers need no check here. The last word that a stop lets
  // through has left them by the time the phase returns to STOPPED.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= phase == STOPPED && !enable && !clear_busy;
    end
  end

endmodule
