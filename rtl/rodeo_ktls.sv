module rodeo_ktls (
  // clocks, resets, scan
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // segment intake
  input  logic [127:0] seg_tdata,
  input  logic [15:0]  seg_tkeep,
  input  logic         seg_tlast,
  input  logic [63:0]  seg_tuser,
  input  logic         seg_tvalid,
  output logic         seg_tready,

  // gap fetch request
  output logic [63:0]  fetch_req_data,
  output logic         fetch_req_valid,
  input  logic         fetch_req_ready,

  // gap fetch response
  input  logic [63:0]  fetch_rsp_data,
  input  logic [7:0]   fetch_rsp_keep,
  input  logic         fetch_rsp_last,
  input  logic         fetch_rsp_valid,
  output logic         fetch_rsp_ready,

  // ciphertext output
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic         out_tlast,
  output logic [63:0]  out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  // register access
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready
);

  import ktls_pkg::*;

  // resets
  logic rst_sync_n;
  logic lite_rst_sync_n;
  logic reset;
  logic lite_reset;

  ktls_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (rst_sync_n)
  );

  ktls_reset_sync u_lite_reset_sync (
    .clk         (lite_clk),
    .reset_n_in  (lite_rst_n),
    .reset_n_out (lite_rst_sync_n)
  );

  assign reset = !rst_sync_n;
  assign lite_reset = !lite_rst_sync_n;
  assign scan_out = '0;

  // registers
  logic        engine_enable;
  logic [15:0] fetch_timeout;
  logic [7:0]  error_event;
  logic [7:0]  tracker_error_event;
  logic [7:0]  align_error_event;
  logic        segment_in_event;
  logic        segment_out_event;
  logic        retransmit_event;
  logic        segment_error_event;
  logic        context_load_event;
  logic        fetch_request_event;
  logic        stale_fetch_event;
  logic        gap_short_event;
  logic        gap_timeout_event;
  logic [31:0] connection_valid;

  always_comb begin
    error_event = tracker_error_event | align_error_event;
    error_event[ERROR_GAP_SHORT] = gap_short_event;
    error_event[ERROR_GAP_TIMEOUT] = gap_timeout_event;
  end

  ktls_axil_regs u_regs (
    .clk                 (clk),
    .reset               (reset),
    .lite_clk            (lite_clk),
    .lite_reset          (lite_reset),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bresp          (axil_bresp),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .engine_enable       (engine_enable),
    .fetch_timeout       (fetch_timeout),
    .error_event         (error_event),
    .segment_in_event    (segment_in_event),
    .segment_out_event   (segment_out_event),
    .retransmit_event    (retransmit_event),
    .segment_error_event (segment_error_event),
    .context_load_event  (context_load_event),
    .fetch_request_event (fetch_request_event),
    .stale_fetch_event   (stale_fetch_event),
    .connection_valid    (connection_valid)
  );

  // intake
  logic         intake_ready;
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic [4:0]   head_count;
  logic         head_last;
  logic [63:0]  head_user;
  logic         head_first;
  logic         head_pop;

  ktls_intake u_intake (
    .clk              (clk),
    .reset            (reset),
    .engine_enable    (engine_enable),
    .seg_tdata        (seg_tdata),
    .seg_tkeep        (seg_tkeep),
    .seg_tlast        (seg_tlast),
    .seg_tuser        (seg_tuser),
    .seg_tvalid       (seg_tvalid && rst_sync_n),
    .seg_tready       (intake_ready),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_keep        (head_keep),
    .head_count       (head_count),
    .head_last        (head_last),
    .head_user        (head_user),
    .head_first       (head_first),
    .head_pop         (head_pop),
    .segment_in_event (segment_in_event),
    .retransmit_event (retransmit_event)
  );

  // no port takes or offers a transfer while its domain is in reset
  assign seg_tready = intake_ready && rst_sync_n;

  // payload fifo
  logic         fifo_write;
  logic         fifo_space;
  logic         payload_valid;
  logic [127:0] payload_data;
  logic         payload_pop;
  logic         fifo_empty;

  ktls_payload_fifo u_payload_fifo (
    .clk        (clk),
    .reset      (reset),
    .write      (fifo_write),
    .write_data (head_data),
    .space      (fifo_space),
    .head_valid (payload_valid),
    .head_data  (payload_data),
    .pop        (payload_pop),
    .empty      (fifo_empty)
  );

  // tracker
  logic                      unit_write;
  unit_t                     unit_written;
  logic                      unit_space;
  key_context_t [1:0]        key_context;
  hash_context_t [1:0]       hash_context;
  logic                      context_release;
  logic                      context_release_index;
  logic                      engine_idle;
  logic                      hash_request;
  logic [127:0]              hash_state;
  logic [4:0]                hash_connection;
  logic                      hash_aes256;
  logic                      hash_accept;
  logic                      ring_out_valid;
  logic [127:0]              ring_out_state;
  logic [RING_TAG_WIDTH-1:0] ring_out_tag;
  logic                      key_write;
  logic [4:0]                key_connection;
  logic [3:0]                key_round;
  logic [127:0]              key_data;
  logic                      fetch_request;
  logic [31:0]               fetch_sequence;
  logic [15:0]               fetch_length;
  logic [4:0]                fetch_connection;
  logic                      checkpoint_read;
  logic [7:0]                checkpoint_address;
  logic [127:0]              checkpoint_read_data;
  logic                      checkpoint_write;
  logic [127:0]              checkpoint_write_accumulator;
  logic [63:0]               checkpoint_write_meta;

  ktls_tracker u_tracker (
    .clk                          (clk),
    .reset                        (reset),
    .test_enable                  (scan_en),
    .head_valid                   (head_valid),
    .head_data                    (head_data),
    .head_keep                    (head_keep),
    .head_count                   (head_count),
    .head_last                    (head_last),
    .head_user                    (head_user),
    .head_first                   (head_first),
    .head_pop                     (head_pop),
    .fifo_write                   (fifo_write),
    .fifo_space                   (fifo_space),
    .unit_write                   (unit_write),
    .unit                         (unit_written),
    .unit_space                   (unit_space),
    .key_context                  (key_context),
    .hash_context                 (hash_context),
    .context_release              (context_release),
    .context_release_index        (context_release_index),
    .engine_idle                  (engine_idle),
    .hash_request                 (hash_request),
    .hash_state                   (hash_state),
    .hash_connection              (hash_connection),
    .hash_aes256                  (hash_aes256),
    .hash_accept                  (hash_accept),
    .ring_out_valid               (ring_out_valid),
    .ring_out_state               (ring_out_state),
    .ring_out_hash                (ring_out_tag[RING_TAG_WIDTH-1]),
    .key_write                    (key_write),
    .key_connection               (key_connection),
    .key_round                    (key_round),
    .key_data                     (key_data),
    .fetch_request                (fetch_request),
    .fetch_sequence               (fetch_sequence),
    .fetch_length                 (fetch_length),
    .fetch_connection             (fetch_connection),
    .checkpoint_read              (checkpoint_read),
    .checkpoint_address           (checkpoint_address),
    .checkpoint_read_data         (checkpoint_read_data),
    .checkpoint_write             (checkpoint_write),
    .checkpoint_write_accumulator (checkpoint_write_accumulator),
    .checkpoint_write_meta        (checkpoint_write_meta),
    .connection_valid             (connection_valid),
    .error_event                  (tracker_error_event),
    .context_load_event           (context_load_event)
  );

  // work units
  logic        generator_valid;
  logic [2:0]  generator_kind;
  logic [14:0] generator_value;
  logic        generator_segment_first;
  logic        generator_record_first;
  logic        generator_issue;
  logic        generator_j0;
  logic        generator_context_index;
  logic        generator_advance;
  logic  aligner_valid;
  unit_t aligner_unit;
  logic  aligner_advance;
  logic  queue_empty;

  ktls_unit_queue u_unit_queue (
    .clk                     (clk),
    .reset                   (reset),
    .write                   (unit_write && unit_space),
    .write_unit              (unit_written),
    .space                   (unit_space),
    .generator_valid         (generator_valid),
    .generator_kind          (generator_kind),
    .generator_value         (generator_value),
    .generator_segment_first (generator_segment_first),
    .generator_record_first  (generator_record_first),
    .generator_issue         (generator_issue),
    .generator_j0            (generator_j0),
    .generator_context_index (generator_context_index),
    .generator_advance       (generator_advance),
    .aligner_valid           (aligner_valid),
    .aligner_unit            (aligner_unit),
    .aligner_advance         (aligner_advance),
    .empty                   (queue_empty)
  );

  // counter generator and ring
  logic                      reserve_ready;
  logic [KEYSTREAM_INDEX_BITS-1:0] reserve_index;
  logic                      reserve;
  logic                      ring_in_valid;
  logic                      ring_in_ready;
  logic [127:0]              ring_in_state;
  logic [4:0]                ring_in_connection;
  logic                      ring_in_aes256;
  logic [RING_TAG_WIDTH-1:0] ring_in_tag;
  logic                      ring_idle;

  ktls_ctr_gen u_ctr_gen (
    .clk                (clk),
    .test_enable        (scan_en),
    .unit_valid         (generator_valid),
    .unit_kind          (generator_kind),
    .unit_value         (generator_value),
    .unit_segment_first (generator_segment_first),
    .unit_record_first  (generator_record_first),
    .unit_issue         (generator_issue),
    .unit_j0            (generator_j0),
    .unit_context_index (generator_context_index),
    .unit_advance       (generator_advance),
    .key_context     (key_context),
    .hash_request    (hash_request),
    .hash_state      (hash_state),
    .hash_connection (hash_connection),
    .hash_aes256     (hash_aes256),
    .hash_accept     (hash_accept),
    .reserve_ready   (reserve_ready),
    .reserve_index   (reserve_index),
    .reserve         (reserve),
    .ring_valid      (ring_in_valid),
    .ring_ready      (ring_in_ready),
    .ring_state      (ring_in_state),
    .ring_connection (ring_in_connection),
    .ring_aes256     (ring_in_aes256),
    .ring_tag        (ring_in_tag)
  );

  ktls_ring #(
    .TAG_WIDTH (RING_TAG_WIDTH)
  ) u_ring (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .in_valid       (ring_in_valid),
    .in_ready       (ring_in_ready),
    .in_state       (ring_in_state),
    .in_connection  (ring_in_connection),
    .in_aes256      (ring_in_aes256),
    .in_tag         (ring_in_tag),
    .out_valid      (ring_out_valid),
    .out_state      (ring_out_state),
    .out_tag        (ring_out_tag),
    .key_write      (key_write),
    .key_connection (key_connection),
    .key_round      (key_round),
    .key_data       (key_data),
    .idle           (ring_idle)
  );

  // keystream buffer
  logic         keystream_valid;
  logic [127:0] keystream_data;
  logic         keystream_pop;
  logic         keystream_empty;

  ktls_keystream_buffer u_keystream_buffer (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .reserve_ready (reserve_ready),
    .reserve_index (reserve_index),
    .reserve       (reserve),
    .ring_valid    (ring_out_valid),
    .ring_state    (ring_out_state),
    .ring_tag      (ring_out_tag),
    .head_valid    (keystream_valid),
    .head_data     (keystream_data),
    .pop           (keystream_pop),
    .empty         (keystream_empty)
  );

  // gap fetch
  logic         fetch_req_valid_internal;
  logic         fetch_rsp_ready_internal;
  logic         gap_valid;
  logic [127:0] gap_data;
  logic         gap_error;
  logic         gap_pop;
  logic         fetch_idle;

  ktls_fetch_port u_fetch_port (
    .clk                (clk),
    .reset              (reset),
    .timeout            (fetch_timeout),
    .request            (fetch_request),
    .request_sequence   (fetch_sequence),
    .request_length     (fetch_length),
    .request_connection (fetch_connection),
    .fetch_req_data     (fetch_req_data),
    .fetch_req_valid    (fetch_req_valid_internal),
    .fetch_req_ready    (fetch_req_ready && rst_sync_n),
    .fetch_rsp_data     (fetch_rsp_data),
    .fetch_rsp_keep     (fetch_rsp_keep),
    .fetch_rsp_last     (fetch_rsp_last),
    .fetch_rsp_valid    (fetch_rsp_valid && rst_sync_n),
    .fetch_rsp_ready    (fetch_rsp_ready_internal),
    .gap_valid          (gap_valid),
    .gap_data           (gap_data),
    .gap_error          (gap_error),
    .gap_pop            (gap_pop),
    .idle               (fetch_idle),
    .request_event      (fetch_request_event),
    .stale_event        (stale_fetch_event),
    .short_event        (gap_short_event),
    .timeout_event      (gap_timeout_event)
  );

  assign fetch_req_valid = fetch_req_valid_internal && rst_sync_n;
  assign fetch_rsp_ready = fetch_rsp_ready_internal && rst_sync_n;

  // ghash
  logic         op_valid;
  logic         op_ready;
  logic         op_stream;
  logic [1:0]   op_code;
  logic [127:0] op_data;
  logic [1:0]   stream_idle;
  logic [127:0] fresh_y;
  logic [127:0] retransmit_y;

  ktls_ghash u_ghash (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_stream    (op_stream),
    .op_code      (op_code),
    .op_data      (op_data),
    .stream_idle  (stream_idle),
    .fresh_y      (fresh_y),
    .retransmit_y (retransmit_y)
  );

  // alignment
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic [63:0]  beat_user;
  logic         beat_ready;
  logic         aligner_idle;

  ktls_align u_align (
    .clk                          (clk),
    .reset                        (reset),
    .test_enable                  (scan_en),
    .unit_valid                   (aligner_valid),
    .unit                         (aligner_unit),
    .unit_advance                 (aligner_advance),
    .hash_context                 (hash_context),
    .context_release              (context_release),
    .context_release_index        (context_release_index),
    .payload_valid                (payload_valid),
    .payload_data                 (payload_data),
    .payload_pop                  (payload_pop),
    .gap_valid                    (gap_valid),
    .gap_data                     (gap_data),
    .gap_error                    (gap_error),
    .gap_pop                      (gap_pop),
    .keystream_valid              (keystream_valid),
    .keystream_data               (keystream_data),
    .keystream_pop                (keystream_pop),
    .op_valid                     (op_valid),
    .op_ready                     (op_ready),
    .op_stream                    (op_stream),
    .op_code                      (op_code),
    .op_data                      (op_data),
    .stream_idle                  (stream_idle),
    .fresh_y                      (fresh_y),
    .retransmit_y                 (retransmit_y),
    .checkpoint_read              (checkpoint_read),
    .checkpoint_address           (checkpoint_address),
    .checkpoint_read_data         (checkpoint_read_data),
    .checkpoint_write             (checkpoint_write),
    .checkpoint_write_accumulator (checkpoint_write_accumulator),
    .checkpoint_write_meta        (checkpoint_write_meta),
    .beat_valid                   (beat_valid),
    .beat_data                    (beat_data),
    .beat_keep                    (beat_keep),
    .beat_last                    (beat_last),
    .beat_user                    (beat_user),
    .beat_ready                   (beat_ready),
    .error_event                  (align_error_event),
    .idle                         (aligner_idle)
  );

  // a context load and a checkpoint search wait for all earlier work to finish
  assign engine_idle = fifo_empty && queue_empty && aligner_idle && keystream_empty && ring_idle &&
                       stream_idle == 2'b11 && fetch_idle;

  // output
  logic egress_valid;

  ktls_egress u_egress (
    .clk                 (clk),
    .reset               (reset),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_keep           (beat_keep),
    .beat_last           (beat_last),
    .beat_user           (beat_user),
    .beat_ready          (beat_ready),
    .out_tdata           (out_tdata),
    .out_tkeep           (out_tkeep),
    .out_tlast           (out_tlast),
    .out_tuser           (out_tuser),
    .out_tvalid          (egress_valid),
    .out_tready          (out_tready && rst_sync_n),
    .segment_out_event   (segment_out_event),
    .segment_error_event (segment_error_event)
  );

  assign out_tvalid = egress_valid && rst_sync_n;

endmodule
