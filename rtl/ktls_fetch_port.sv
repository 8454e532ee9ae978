module ktls_fetch_port (
  input  logic         clk,
  input  logic         reset,
  input  logic [15:0]  timeout,

  // gap request from the tracker
  input  logic         request,
  input  logic [31:0]  request_sequence,
  input  logic [15:0]  request_length,
  input  logic [4:0]   request_connection,

  // fetch port
  output logic [63:0]  fetch_req_data,
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,
  input  logic [63:0]  fetch_rsp_data,
  input  logic [7:0]   fetch_rsp_keep,
  input  logic         fetch_rsp_last,
  input  logic         fetch_rsp_valid,
  output logic         fetch_rsp_ready,

  // gap bytes in 16-byte beats, zero and flagged after a failure
  output logic         gap_valid,
  output logic [127:0] gap_data,
  output logic         gap_error,
  input  logic         gap_pop,

  output logic         idle,
  output logic         request_event,
  output logic         stale_event,
  output logic         short_event,
  output logic         timeout_event
);

  localparam logic [2:0] PORT_IDLE = 3'd0;
  localparam logic [2:0] PORT_REQUEST = 3'd1;
  localparam logic [2:0] PORT_ACCEPTED = 3'd2;
  localparam logic [2:0] PORT_ECHO = 3'd3;
  localparam logic [2:0] PORT_RECEIVE = 3'd4;

  logic [2:0]   state;
  logic [10:0]  request_tag;
  logic [15:0]  expected;
  logic [15:0]  undelivered;
  logic [15:0]  elapsed;
  logic         failed;
  logic         discard;
  logic         half;
  logic         take;
  logic         open;
  logic         waiting;
  logic         expired;
  logic         stalled;
  logic         discard_next;
  logic [3:0]   beat_bytes;
  logic [7:0]   beat_keep;
  logic         beat_final;
  logic         beat_good;
  logic         beat_complete;
  logic         fill;
  logic [4:0]   fill_bytes;
  logic         blocked;
  logic         hold;
  logic         response_kept;
  logic         beat_taken;
  logic         gap_complete;
  logic         gap_valid_next;
  logic         response_valid_next;
  logic         tag_step;
  logic         response_valid;
  logic [63:0]  response_data;
  logic [7:0]   response_keep;
  logic         response_last;

  // response input register
  // every response beat is registered at the port and handled a cycle later;
  // the request handshake passes through PORT_ACCEPTED for one cycle, so the
  // states, the time-out and the beats all keep their order at the port
  assign fetch_req_valid = state == PORT_REQUEST;
  assign blocked = state == PORT_RECEIVE && !discard && gap_valid;
  assign take = response_valid && !blocked;

  // the port is held only while a gap beat waits, and ready comes straight
  // from a register that holds that condition for the next cycle; a beat
  // that can still be taken then empties the input register
  assign fetch_rsp_ready = !hold;
  assign response_valid_next = fetch_rsp_ready ? fetch_rsp_valid : response_valid && !take;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      response_valid <= response_valid_next;
      hold <= response_valid_next && gap_valid_next;
    end
  end

  // the input register kept its beat at the last edge, so that beat was taken
  // at an earlier edge
  always_ff @(posedge clk) begin
    response_kept <= hold;
  end

  always_ff @(posedge clk) begin
    if (fetch_rsp_ready) begin
      response_data <= fetch_rsp_data;
      response_keep <= fetch_rsp_keep;
      response_last <= fetch_rsp_last;
    end
  end

  // the time-out counts only the cycles spent waiting on the responder: the
  // request not yet accepted, or no beat of its response in the input register.
  // cycles in which a data beat waits for the ring are the engine's own and are
  // not counted. a count that is reached before acceptance ends the request
  // once it is accepted, since a presented request is never withdrawn.
  // a beat kept in the input register from an earlier edge meets the time-out
  // only after a write of FETCH_TIMEOUT. it was taken before the ending cycle,
  // so it is handled first, and a last beat then answers the request
  assign open = state == PORT_ECHO || state == PORT_RECEIVE;
  assign waiting = state == PORT_REQUEST || state == PORT_ACCEPTED || state == PORT_ECHO ||
                   (state == PORT_RECEIVE && !response_valid);
  assign expired = open && timeout != 16'd0 && elapsed >= timeout && !(response_valid && response_kept);

  // a request that the responder leaves unaccepted past the time-out stays
  // presented, and is shown to software through the time-out event until it
  // is accepted
  assign stalled = state == PORT_REQUEST && timeout != 16'd0 && elapsed >= timeout;

  // expected shape of the next data beat
  assign beat_bytes = expected > 16'd8 ? 4'd8 : expected[3:0];
  assign beat_keep = 8'((9'd1 << beat_bytes) - 9'd1);
  assign beat_final = expected <= 16'd8;
  assign beat_good = response_keep == beat_keep && response_last == beat_final;
  assign beat_complete = half || beat_final;

  // gap beat handshake
  assign beat_taken = take && !discard && state == PORT_RECEIVE && !expired && beat_good;
  assign gap_complete = beat_taken && beat_complete;
  assign gap_valid_next = fill || gap_complete || (gap_valid && !gap_pop);

  // after a failure the remaining gap is delivered as flagged zero beats
  assign fill = failed && !gap_valid && undelivered != 16'd0;
  assign fill_bytes = undelivered > 16'd16 ? 5'd16 : undelivered[4:0];

  assign idle = state == PORT_IDLE && undelivered == 16'd0 && !gap_valid;

  // discard of a stale response, beat by beat
  // a time-out only adds the rest of a response in progress, so a stale
  // response that is already being discarded runs on to its last beat
  always_comb begin
    discard_next = discard;
    if (take) begin
      if (discard) begin
        discard_next = !response_last;
      end else if (state == PORT_ECHO && !expired) begin
        if (response_data != fetch_req_data) begin
          discard_next = !response_last;
        end
      end else if (state == PORT_RECEIVE && !expired) begin
        if (!beat_good) begin
          discard_next = !response_last;
        end
      end else begin
        discard_next = !response_last;
      end
    end
    if (expired && state == PORT_RECEIVE && !(take && response_last)) begin
      discard_next = 1'b1;
    end
  end

  // the tag survives rst_n so a response from before a reset stays stale;
  // its step flag has no reset either, so a request accepted just before a
  // reset still moves the tag on
  always_ff @(posedge clk) begin
    tag_step <= fetch_req_valid && fetch_req_ready;
    if (tag_step) begin
      request_tag <= request_tag + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= PORT_IDLE;
      expected <= '0;
      undelivered <= '0;
      elapsed <= '0;
      failed <= 1'b0;
      discard <= 1'b0;
      half <= 1'b0;
      gap_valid <= 1'b0;
      gap_error <= 1'b0;
    end else begin
      gap_valid <= gap_valid_next;

      if (state == PORT_IDLE) begin
        elapsed <= '0;
      end else if (waiting && elapsed != 16'hffff) begin
        elapsed <= elapsed + 16'd1;
      end

      case (state)
        PORT_IDLE: begin
          if (request) begin
            state <= PORT_REQUEST;
            fetch_req_data <= {request_tag, request_connection, request_length, request_sequence};
            expected <= request_length;
            undelivered <= request_length;
            failed <= 1'b0;
            half <= 1'b0;
          end
        end
        PORT_REQUEST: begin
          if (fetch_req_ready) begin
            state <= PORT_ACCEPTED;
          end
        end
        PORT_ACCEPTED: begin
          state <= PORT_ECHO;
        end
        default: begin
        end
      endcase

      discard <= discard_next;

      // response beats
      if (take) begin
        if (discard) begin
          // the rest of a stale response goes, as discard_next gives
        end else if (state == PORT_ECHO && !expired) begin
          if (response_data == fetch_req_data && !response_last) begin
            state <= PORT_RECEIVE;
          end else if (response_data == fetch_req_data) begin
            state <= PORT_IDLE;
            failed <= 1'b1;
          end
        end else if (state == PORT_RECEIVE && !expired) begin
          if (!beat_good) begin
            state <= PORT_IDLE;
            failed <= 1'b1;
          end else begin
            expected <= expected - 16'(beat_bytes);
            half <= !beat_complete;
            if (beat_complete) begin
              gap_error <= 1'b0;
              undelivered <= undelivered - (half ? 16'd8 : 16'd0) - 16'(beat_bytes);
              if (beat_final) begin
                state <= PORT_IDLE;
              end
            end
          end
        end
      end

      if (expired) begin
        state <= PORT_IDLE;
        failed <= 1'b1;
      end

      if (fill) begin
        gap_error <= 1'b1;
        undelivered <= undelivered - 16'(fill_bytes);
      end
    end
  end

  // gap beat assembly
  // the first half goes straight into the gap beat, which is free because a
  // data beat is taken only while no gap beat waits
  always_ff @(posedge clk) begin
    if (beat_taken) begin
      if (!half) begin
        gap_data[63:0] <= response_data;
      end
      if (half) begin
        gap_data[127:64] <= response_data;
      end else if (beat_final) begin
        gap_data[127:64] <= '0;
      end
    end else if (fill) begin
      gap_data <= '0;
    end
  end

  // events, registered so the port inputs stay off the counters
  always_ff @(posedge clk) begin
    request_event <= fetch_req_valid && fetch_req_ready;
    stale_event <= take && !discard &&
                   (state == PORT_IDLE || state == PORT_REQUEST || state == PORT_ACCEPTED ||
                    (state == PORT_ECHO && (expired || response_data != fetch_req_data)));
    short_event <= take && !discard && !expired &&
                   ((state == PORT_ECHO && response_data == fetch_req_data && response_last) ||
                    (state == PORT_RECEIVE && !beat_good));
    timeout_event <= expired || stalled;
  end

endmodule
