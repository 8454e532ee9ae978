module ktls_egress
  import ktls_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // beats from the alignment unit
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic         beat_last,
  input  logic [63:0]  beat_user,
  output logic         beat_ready,

  // ciphertext port
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic [63:0]  out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  output logic         segment_out_event,
  output logic         segment_error_event
);

  logic         accept;
  logic         send;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [63:0]  skid_user;

  // out_tready only steers the two registers, so its 400 ps input budget
  // never reaches the alignment unit
  assign beat_ready = !skid_valid;
  assign accept = beat_valid && beat_ready;
  assign send = out_tvalid && out_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      out_tkeep <= '0;
      out_tlast <= 1'b0;
    end else begin
      // keep and last load only with a beat, so these two control outputs are
      // known from reset on
      if (accept && (!out_tvalid || send)) begin
        out_tkeep <= beat_keep;
        out_tlast <= beat_last;
      end else if (send) begin
        out_tkeep <= skid_keep;
        out_tlast <= skid_last;
      end

      if (accept && out_tvalid && !send) begin
        skid_valid <= 1'b1;
      end else if (send) begin
        skid_valid <= 1'b0;
      end

      if (accept && (!out_tvalid || send)) begin
        out_tvalid <= 1'b1;
      end else if (send) begin
        out_tvalid <= skid_valid;
      end
    end
  end

  // the wide data registers load from their own state only, so the late
  // accept reaches just the valid flags, keep and last; a beat left in an
  // empty slot is never marked valid
  always_ff @(posedge clk) begin
    if (!out_tvalid || send) begin
      out_tdata <= skid_valid ? skid_data : beat_data;
      out_tuser <= skid_valid ? skid_user : beat_user;
    end

    if (!skid_valid) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
      skid_user <= beat_user;
    end
  end

  // counted at the last beat, a cycle later to keep the port off the counters
  always_ff @(posedge clk) begin
    segment_out_event <= send && out_tlast;
    segment_error_event <= send && out_tlast && out_tuser[1:0] == KIND_ERROR;
  end

endmodule
