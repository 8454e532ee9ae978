module ktls_unit_queue
  import ktls_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        write,
  input  unit_t       write_unit,
  output logic        space,

  // the counter generator reads first and sees only what it needs
  output logic        generator_valid,
  output logic [2:0]  generator_kind,
  output logic [14:0] generator_value,
  output logic        generator_segment_first,
  output logic        generator_record_first,
  output logic        generator_issue,
  output logic        generator_j0,
  output logic        generator_context_index,
  input  logic        generator_advance,

  // the alignment unit reads behind it and frees the entry
  output logic        aligner_valid,
  output unit_t       aligner_unit,
  input  logic        aligner_advance,

  output logic        empty
);

  localparam int POINTER_BITS = $clog2(UNIT_QUEUE_DEPTH);

  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   generator_pointer;
  logic [POINTER_BITS:0]   aligner_pointer;
  logic [POINTER_BITS:0]   write_pointer_next;
  logic [POINTER_BITS:0]   generator_pointer_next;
  logic [POINTER_BITS:0]   aligner_pointer_next;
  logic [POINTER_BITS-1:0] generator_following;
  logic [POINTER_BITS-1:0] aligner_following;
  logic                    full;
  logic                    almost_full;

  // fields both readers use, and fields only the alignment unit uses
  logic [22:0] shared [UNIT_QUEUE_DEPTH];
  logic [19:0] private_part [UNIT_QUEUE_DEPTH];
  logic [22:0] write_shared;
  logic [19:0] write_private;
  logic [22:0] generator_head;
  logic [22:0] aligner_shared;
  logic [19:0] aligner_private;

  assign write_shared = {write_unit.kind, write_unit.value, write_unit.segment_first, write_unit.record_first,
                         write_unit.issue, write_unit.j0, write_unit.context_index};
  assign write_private = {write_unit.count, write_unit.lane, write_unit.position, write_unit.block_end,
                          write_unit.hash, write_unit.gap, write_unit.beat_last, write_unit.segment_last,
                          write_unit.error, write_unit.header_error};

  assign empty = write_pointer == aligner_pointer;
  assign full = (write_pointer - aligner_pointer) == (POINTER_BITS + 1)'(UNIT_QUEUE_DEPTH);
  assign almost_full = (write_pointer - aligner_pointer) == (POINTER_BITS + 1)'(UNIT_QUEUE_DEPTH - 1);

  // the late handshakes only select between a pointer and its increment
  assign write_pointer_next = write ? write_pointer + 1'b1 : write_pointer;
  assign generator_pointer_next = generator_advance ? generator_pointer + 1'b1 : generator_pointer;
  assign aligner_pointer_next = aligner_advance ? aligner_pointer + 1'b1 : aligner_pointer;
  assign generator_following = generator_pointer[POINTER_BITS-1:0] + 1'b1;
  assign aligner_following = aligner_pointer[POINTER_BITS-1:0] + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      generator_pointer <= '0;
      aligner_pointer <= '0;
      generator_valid <= 1'b0;
      aligner_valid <= 1'b0;
      space <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      generator_pointer <= generator_pointer_next;
      aligner_pointer <= aligner_pointer_next;
      generator_valid <= write_pointer_next != generator_pointer_next;
      aligner_valid <= generator_pointer_next != aligner_pointer_next;
      space <= write && !aligner_advance ? !almost_full : (aligner_advance && !write) || !full;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      shared[write_pointer[POINTER_BITS-1:0]] <= write_shared;
      private_part[write_pointer[POINTER_BITS-1:0]] <= write_private;
    end
  end

  // registered heads
  // the current and the following entry are read from registered pointers, so
  // the late advance signal only steers the last mux; a unit written into an
  // empty queue goes straight to the generator's head
  always_ff @(posedge clk) begin
    if (generator_advance) begin
      generator_head <= (write_pointer[POINTER_BITS-1:0] == generator_following) ? write_shared :
                        shared[generator_following];
    end else if (!generator_valid) begin
      generator_head <= write_shared;
    end
  end

  // the alignment unit's head reloads its own entry every cycle it does not
  // advance, which is harmless because an unread entry is never written
  always_ff @(posedge clk) begin
    if (aligner_advance) begin
      aligner_shared <= shared[aligner_following];
      aligner_private <= private_part[aligner_following];
    end else begin
      aligner_shared <= shared[aligner_pointer[POINTER_BITS-1:0]];
      aligner_private <= private_part[aligner_pointer[POINTER_BITS-1:0]];
    end
  end

  assign {generator_kind, generator_value, generator_segment_first, generator_record_first, generator_issue,
          generator_j0, generator_context_index} = generator_head;

  assign {aligner_unit.kind, aligner_unit.value, aligner_unit.segment_first, aligner_unit.record_first,
          aligner_unit.issue, aligner_unit.j0, aligner_unit.context_index} = aligner_shared;
  assign {aligner_unit.count, aligner_unit.lane, aligner_unit.position, aligner_unit.block_end,
          aligner_unit.hash, aligner_unit.gap, aligner_unit.beat_last, aligner_unit.segment_last,
          aligner_unit.error, aligner_unit.header_error} = aligner_private;

endmodule
