module ktls_axil_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        lite_clk,
  input  logic        lite_reset,

  // register access
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // controls
  output logic        engine_enable,
  output logic [15:0] fetch_timeout,

  // events and status
  input  logic [7:0]  error_event,
  input  logic        segment_in_event,
  input  logic        segment_out_event,
  input  logic        retransmit_event,
  input  logic        segment_error_event,
  input  logic        context_load_event,
  input  logic        fetch_request_event,
  input  logic        stale_fetch_event,
  input  logic [31:0] connection_valid
);

  localparam int REGISTERS = 12;
  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_FETCH_TIMEOUT = 2;
  localparam int REG_ERROR_STATUS = 3;
  localparam int REG_FIRST_COUNTER = 4;
  localparam int REG_CONNECTIONS = 11;
  localparam int COUNTERS = 7;

  localparam logic [31:0] ID_VALUE = 32'h6B74_6C73;
  localparam logic [15:0] FETCH_TIMEOUT_RESET = 16'h1000;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // one-hot select of a mapped register, zero for any other address
  function automatic logic [REGISTERS-1:0] decode(input logic [11:0] address);
    decode = '0;
    if (address[11:6] == '0 && address[1:0] == 2'b00 && address[5:2] < 4'(REGISTERS))
      decode[address[5:2]] = 1'b1;
  endfunction

  logic                 core_in_reset;
  logic                 register_reset;
  logic                 aw_held;
  logic [11:0]          aw_address;
  logic                 w_held;
  logic [15:0]          w_data;
  logic                 b_pending;
  logic                 write_launch;
  logic [REGISTERS-1:0] write_decode;
  logic [REGISTERS-1:0] write_select;
  logic                 write_toggle;
  logic                 read_pending;
  logic [11:0]          ar_address;
  logic [REGISTERS-1:0] read_decode;
  logic [31:0]          read_word;
  logic                 r_pending;

  logic                 write_toggle_seen;
  logic                 write_pulse;
  logic [REGISTERS-1:0] write_strobe;
  logic [7:0]           error_clear;
  logic [7:0]           error_status;
  logic [COUNTERS-1:0]  counter_event;
  logic [31:0]          counter_value [COUNTERS];
  logic [31:0]          connections;
  logic [31:0]          register_word [REGISTERS];

  // clk reset seen from lite_clk
  // the ready outputs hold off while the registers are in reset. they use this
  // lite_clk copy because a path from the clk reset to the port would have
  // 1 ns, less than the 1.1 ns output delay.
  always_ff @(posedge lite_clk) begin
    core_in_reset <= reset;
  end

  // the registers enter reset one lite_clk edge late, once the copy is set and
  // the ready outputs have fallen, so no request is taken at a lite_clk edge at
  // which they are in reset
  assign register_reset = reset && core_in_reset;

  // handshake outputs
  assign axil_awready = !aw_held && !core_in_reset && !lite_reset;
  assign axil_wready = !w_held && !core_in_reset && !lite_reset;
  assign axil_bvalid = b_pending && !lite_reset;
  assign axil_arready = !read_pending && !r_pending && !core_in_reset && !lite_reset;
  assign axil_rvalid = r_pending && !lite_reset;

  // write address and data
  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      aw_held <= 1'b0;
    else if (axil_awvalid && axil_awready)
      aw_held <= 1'b1;
    else if (write_launch)
      aw_held <= 1'b0;
  end

  always_ff @(posedge lite_clk) begin
    if (axil_awvalid && axil_awready)
      aw_address <= axil_awaddr;
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      w_held <= 1'b0;
    else if (axil_wvalid && axil_wready)
      w_held <= 1'b1;
    else if (write_launch)
      w_held <= 1'b0;
  end

  always_ff @(posedge lite_clk) begin
    if (axil_wvalid && axil_wready)
      w_data <= axil_wdata[15:0];
  end

  // write launch and response
  // a write is launched only while the clk domain is out of reset. the registers
  // follow that reset one lite_clk edge late, so they are not in reset at the
  // clk edge after the launch, at which the write lands
  assign write_launch = aw_held && w_held && !b_pending && !reset;
  assign write_decode = decode(aw_address);

  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      b_pending <= 1'b0;
    else if (write_launch)
      b_pending <= 1'b1;
    else if (axil_bvalid && axil_bready)
      b_pending <= 1'b0;
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      axil_bresp <= OKAY;
    else if (write_launch)
      axil_bresp <= (write_decode == '0) ? SLVERR : OKAY;
  end

  always_ff @(posedge lite_clk) begin
    if (write_launch)
      write_select <= write_decode;
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      write_toggle <= 1'b0;
    else if (write_launch)
      write_toggle <= !write_toggle;
  end

  // read address and data
  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      read_pending <= 1'b0;
    else
      read_pending <= axil_arvalid && axil_arready;
  end

  always_ff @(posedge lite_clk) begin
    if (axil_arvalid && axil_arready)
      ar_address <= axil_araddr;
  end

  assign read_decode = decode(ar_address);

  always_comb begin
    read_word = '0;
    for (int index = 0; index < REGISTERS; index++)
      if (read_decode[index])
        read_word = read_word | register_word[index];
  end

  // read_word is taken straight from the clk registers. the two clocks are one
  // synchronous pair, so this is an ordinary 1 ns path and needs no synchronizer.
  always_ff @(posedge lite_clk) begin
    if (read_pending)
      axil_rdata <= read_word;
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      axil_rresp <= OKAY;
    else if (read_pending)
      axil_rresp <= (read_decode == '0) ? SLVERR : OKAY;
  end

  always_ff @(posedge lite_clk) begin
    if (lite_reset)
      r_pending <= 1'b0;
    else if (read_pending)
      r_pending <= 1'b1;
    else if (axil_rvalid && axil_rready)
      r_pending <= 1'b0;
  end

  // write pulse in the clk domain
  // lite_reset clears the toggle, which would replay the last write when the
  // toggle was set. lite_reset is still high for several clk cycles after
  // that, so masking the pulse with it removes the replay.
  always_ff @(posedge clk) begin
    write_toggle_seen <= write_toggle;
  end

  assign write_pulse = (write_toggle != write_toggle_seen) && !lite_reset;
  assign write_strobe = write_pulse ? write_select : '0;

  // w_data is not reloaded before the lite_clk edge after the launch, so the
  // pulse cycle reads it directly.
  always_ff @(posedge clk) begin
    if (register_reset)
      engine_enable <= 1'b0;
    else if (write_strobe[REG_CONTROL])
      engine_enable <= w_data[0];
  end

  always_ff @(posedge clk) begin
    if (register_reset)
      fetch_timeout <= FETCH_TIMEOUT_RESET;
    else if (write_strobe[REG_FETCH_TIMEOUT])
      fetch_timeout <= w_data[15:0];
  end

  // sticky errors
  assign error_clear = write_strobe[REG_ERROR_STATUS] ? w_data[7:0] : '0;

  always_ff @(posedge clk) begin
    if (register_reset)
      error_status <= '0;
    else
      error_status <= (error_status & ~error_clear) | error_event;
  end

  // event counters
  assign counter_event[0] = segment_in_event;
  assign counter_event[1] = segment_out_event;
  assign counter_event[2] = retransmit_event;
  assign counter_event[3] = segment_error_event;
  assign counter_event[4] = context_load_event;
  assign counter_event[5] = fetch_request_event;
  assign counter_event[6] = stale_fetch_event;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    ktls_event_counter u_counter (
      .clk       (clk),
      .reset     (register_reset),
      .clear     (write_strobe[REG_FIRST_COUNTER + index]),
      .increment (counter_event[index]),
      .count     (counter_value[index])
    );
  end

  always_ff @(posedge clk) begin
    if (register_reset)
      connections <= '0;
    else
      connections <= connection_valid;
  end

  // read words
  assign register_word[REG_ID] = ID_VALUE;
  assign register_word[REG_CONTROL] = {31'd0, engine_enable};
  assign register_word[REG_FETCH_TIMEOUT] = {16'd0, fetch_timeout};
  assign register_word[REG_ERROR_STATUS] = {24'd0, error_status};
  assign register_word[REG_CONNECTIONS] = connections;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter_word
    assign register_word[REG_FIRST_COUNTER + index] = counter_value[index];
  end

endmodule
