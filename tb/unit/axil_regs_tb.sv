module axil_regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] FETCH_TIMEOUT = 12'h008;
  localparam logic [11:0] ERROR_STATUS = 12'h00C;
  localparam logic [11:0] SEGMENTS_IN = 12'h010;
  localparam logic [11:0] CONNECTIONS = 12'h02C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int COUNTERS = 7;

  logic        clk = 1'b0;
  logic        lite_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic        reset_n;
  logic        lite_reset_n;
  logic        reset;
  logic        lite_reset;

  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = 4'hF;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;

  logic        engine_enable;
  logic [15:0] fetch_timeout;
  logic [COUNTERS-1:0] counter_event = '0;
  logic [7:0]  error_event = '0;
  logic [31:0] connection_valid = '0;

  // clocks in phase, lite_clk rising with every second clk rising edge
  initial begin
    forever begin
      #500;
      clk = 1'b1;
      lite_clk = 1'b1;
      #500;
      clk = 1'b0;
      #500;
      clk = 1'b1;
      lite_clk = 1'b0;
      #500;
      clk = 1'b0;
    end
  end

  ktls_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (reset_n)
  );

  ktls_reset_sync u_lite_reset_sync (
    .clk         (lite_clk),
    .reset_n_in  (lite_rst_n),
    .reset_n_out (lite_reset_n)
  );

  assign reset = !reset_n;
  assign lite_reset = !lite_reset_n;

  ktls_axil_regs dut (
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
    .segment_in_event    (counter_event[0]),
    .segment_out_event   (counter_event[1]),
    .retransmit_event    (counter_event[2]),
    .segment_error_event (counter_event[3]),
    .context_load_event  (counter_event[4]),
    .fetch_request_event (counter_event[5]),
    .stale_fetch_event   (counter_event[6]),
    .connection_valid    (connection_valid)
  );

  // results
  int errors = 0;
  int directed_checks = 0;
  int reads_checked = 0;
  int writes_checked = 0;
  int writes_applied = 0;
  int writes_at_reset_edge = 0;
  int lite_edge_events = 0;
  int other_edge_events = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL %0t ps: %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    directed_checks++;
    if (!condition)
      fail(message);
  endfunction

  // reference model, updated mid-cycle with the values after the next clk edge
  logic        model_enable;
  logic [15:0] model_timeout;
  logic [7:0]  model_errors;
  logic [31:0] model_counter [COUNTERS];
  logic [31:0] model_connections;

  function automatic bit mapped(input logic [11:0] address);
    return address[11:6] == '0 && address[1:0] == 2'b00 && address[5:2] < 4'd12;
  endfunction

  function automatic logic [31:0] model_word(input logic [11:0] address);
    if (!mapped(address))
      return '0;
    case (address[5:2])
      4'd0: return 32'h6B74_6C73;
      4'd1: return {31'd0, model_enable};
      4'd2: return {16'd0, model_timeout};
      4'd3: return {24'd0, model_errors};
      4'd11: return model_connections;
      default: return model_counter[3'(address[5:2] - 4'd4)];
    endcase
  endfunction

  // scoreboard state
  logic [11:0] aw_queue [$];
  logic [31:0] w_queue [$];
  bit          previous_bvalid = 1'b0;
  bit          previous_reset = 1'b1;
  bit          read_sample_due = 1'b0;
  logic [11:0] read_address_seen;
  bit          r_expected_valid = 1'b0;
  logic [31:0] r_expected_data;
  logic [1:0]  r_expected_response;
  bit          b_expected_valid = 1'b0;
  logic [1:0]  b_expected_response;
  bit          b_waiting = 1'b0;
  logic [1:0]  b_held_response;
  bit          r_waiting = 1'b0;
  logic [31:0] r_held_data;
  logic [1:0]  r_held_response;

  // lite reset phase coverage
  bit          previous_lite_reset = 1'b0;
  logic [7:0]  phase_before_edge;
  logic [7:0]  lite_reset_phases = '0;
  bit          core_reset_hold_seen = 1'b0;
  bit          lite_reset_before_edge = 1'b0;
  int          first_edge_requests = 0;

  // lite_clk samples clk registers as they were before the common edge
  logic [31:0] clk_edges = '0;
  logic [31:0] lite_copy;

  always @(posedge clk)
    clk_edges <= clk_edges + 32'd1;

  always @(posedge lite_clk)
    lite_copy <= clk_edges;

  // the registers are in reset at a clk edge while the clk reset is high and was
  // already high at the last lite_clk edge before it
  bit          reset_at_lite_edge = 1'b1;
  bit          registers_reset;
  bit          model_known = 1'b0;

  always @(posedge lite_clk)
    reset_at_lite_edge <= (reset !== 1'b0);

  always @(negedge clk) begin
    logic [11:0] address;
    logic [31:0] data;
    logic [7:0]  error_clear;
    bit          write_now;

    if (lite_clk && lite_copy != clk_edges - 32'd1)
      fail("lite_clk edge sampled a clk register after its update");

    registers_reset = (reset === 1'b1) && reset_at_lite_edge;

    // no handshake output while the lite_clk logic is in reset
    if (lite_reset === 1'b1 && (axil_awready || axil_wready || axil_bvalid || axil_arready || axil_rvalid))
      fail("handshake output high during lite reset");

    // phase in which lite reset starts
    if (lite_clk) begin
      if (lite_reset === 1'b1 && !previous_lite_reset)
        lite_reset_phases = lite_reset_phases | phase_before_edge;
      previous_lite_reset = (lite_reset === 1'b1);
    end

    if (reset === 1'b1 && (dut.aw_held || dut.w_held) && !dut.write_launch && lite_reset === 1'b0)
      core_reset_hold_seen = 1'b1;

    // handshakes at the coming lite_clk edge
    if (!lite_clk) begin
      phase_before_edge[0] = dut.aw_held && !dut.w_held;
      phase_before_edge[1] = dut.w_held && !dut.aw_held;
      phase_before_edge[2] = dut.write_launch;
      phase_before_edge[3] = dut.b_pending;
      phase_before_edge[4] = dut.read_pending;
      phase_before_edge[5] = dut.r_pending;
      phase_before_edge[6] = (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready);
      phase_before_edge[7] = (axil_bvalid && axil_bready) || (axil_rvalid && axil_rready);

      if (registers_reset && ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) ||
                              (axil_arvalid && axil_arready)))
        fail("request taken at a lite_clk edge at which the registers are in reset");

      // every request is taken at the first edge after lite reset
      if (lite_reset === 1'b0 && lite_reset_before_edge) begin
        if ((axil_awvalid && !axil_awready) || (axil_wvalid && !axil_wready) || (axil_arvalid && !axil_arready))
          fail("request refused at the first edge after lite reset");
        if (axil_awvalid || axil_wvalid || axil_arvalid)
          first_edge_requests++;
      end
      lite_reset_before_edge = (lite_reset === 1'b1);

      if (lite_reset === 1'b1) begin
        aw_queue.delete();
        w_queue.delete();
        read_sample_due = 1'b0;
        r_expected_valid = 1'b0;
        b_expected_valid = 1'b0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else if (lite_reset === 1'b0) begin
        if (b_waiting && !(axil_bvalid && axil_bresp == b_held_response))
          fail("bvalid or bresp changed before the B handshake");
        if (r_waiting && !(axil_rvalid && axil_rdata == r_held_data && axil_rresp == r_held_response))
          fail("rvalid, rdata or rresp changed before the R handshake");
        b_waiting = axil_bvalid && !axil_bready;
        b_held_response = axil_bresp;
        r_waiting = axil_rvalid && !axil_rready;
        r_held_data = axil_rdata;
        r_held_response = axil_rresp;

        if (read_sample_due) begin
          r_expected_data = model_word(read_address_seen);
          r_expected_response = mapped(read_address_seen) ? OKAY : SLVERR;
          r_expected_valid = 1'b1;
          read_sample_due = 1'b0;
        end
        if (axil_arvalid && axil_arready) begin
          read_address_seen = axil_araddr;
          read_sample_due = 1'b1;
        end
        if (axil_awvalid && axil_awready)
          aw_queue.push_back(axil_awaddr);
        if (axil_wvalid && axil_wready)
          w_queue.push_back(axil_wdata);
        if (axil_rvalid && axil_rready) begin
          if (!r_expected_valid)
            fail("R handshake without a read");
          else if (axil_rdata != r_expected_data || axil_rresp != r_expected_response)
            fail($sformatf("read of 0x%03h gave 0x%08h/%0d, model 0x%08h/%0d", read_address_seen, axil_rdata, axil_rresp, r_expected_data, r_expected_response));
          r_expected_valid = 1'b0;
          reads_checked++;
        end
        if (axil_bvalid && axil_bready) begin
          if (!b_expected_valid)
            fail("B handshake without a write");
          else if (axil_bresp != b_expected_response)
            fail($sformatf("bresp %0d, model %0d", axil_bresp, b_expected_response));
          b_expected_valid = 1'b0;
          writes_checked++;
        end
      end
    end

    // a write takes effect in the clk cycle in which bvalid rises
    write_now = axil_bvalid && !previous_bvalid;
    previous_bvalid = axil_bvalid;
    address = '1;
    data = '0;
    if (write_now) begin
      if (aw_queue.size() == 0 || w_queue.size() == 0) begin
        fail("bvalid rose without an accepted address and data");
      end else begin
        address = aw_queue.pop_front();
        data = w_queue.pop_front();
        b_expected_response = mapped(address) ? OKAY : SLVERR;
        b_expected_valid = 1'b1;
        writes_applied++;
        if (reset === 1'b1 && previous_reset)
          fail("write launched while the clk reset was in force");
        if (reset === 1'b1)
          writes_at_reset_edge++;
      end
    end

    // outputs against the model, which show when the registers are in reset
    if (model_known && (engine_enable !== model_enable || fetch_timeout !== model_timeout))
      fail($sformatf("controls %0d/0x%04h, model %0d/0x%04h", engine_enable, fetch_timeout, model_enable, model_timeout));

    if (counter_event != '0 || error_event != '0) begin
      if (!lite_clk)
        lite_edge_events++;
      else
        other_edge_events++;
    end

    // model update
    previous_reset = (reset !== 1'b0);
    if (registers_reset) begin
      model_known = 1'b1;
      model_enable = 1'b0;
      model_timeout = 16'h1000;
      model_errors = '0;
      model_connections = '0;
      for (int index = 0; index < COUNTERS; index++)
        model_counter[index] = '0;
    end else begin
      if (write_now && address == CONTROL)
        model_enable = data[0];
      if (write_now && address == FETCH_TIMEOUT)
        model_timeout = data[15:0];
      error_clear = (write_now && address == ERROR_STATUS) ? data[7:0] : '0;
      model_errors = (model_errors & ~error_clear) | error_event;
      for (int index = 0; index < COUNTERS; index++) begin
        if (write_now && address == SEGMENTS_IN + 12'(4 * index))
          model_counter[index] = '0;
        else if (counter_event[index])
          model_counter[index] = model_counter[index] + 32'd1;
      end
      model_connections = connection_valid;
    end
  end

  // channel drivers, each starting and ending 100 ps after a lite_clk edge
  bit keep_valid_in_reset = 1'b0;

  task automatic lite_step();
    @(posedge lite_clk);
    #100;
  endtask

  task automatic clk_step();
    @(posedge clk);
    #100;
  endtask

  task automatic drive_aw(input logic [11:0] address, input int delay, output bit done, output int stalls);
    done = 1'b0;
    stalls = 0;
    repeat (delay)
      lite_step();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    while (!done) begin
      if (lite_reset && !keep_valid_in_reset)
        break;
      if (axil_awready)
        done = 1'b1;
      else
        stalls++;
      lite_step();
    end
    axil_awvalid = 1'b0;
  endtask

  task automatic drive_w(input logic [31:0] data, input int delay, output bit done, output int stalls);
    done = 1'b0;
    stalls = 0;
    repeat (delay)
      lite_step();
    axil_wdata = data;
    axil_wvalid = 1'b1;
    while (!done) begin
      if (lite_reset && !keep_valid_in_reset)
        break;
      if (axil_wready)
        done = 1'b1;
      else
        stalls++;
      lite_step();
    end
    axil_wvalid = 1'b0;
  endtask

  task automatic drive_ar(input logic [11:0] address, input int delay, output bit done, output int stalls);
    done = 1'b0;
    stalls = 0;
    repeat (delay)
      lite_step();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    while (!done) begin
      if (lite_reset && !keep_valid_in_reset)
        break;
      if (axil_arready)
        done = 1'b1;
      else
        stalls++;
      lite_step();
    end
    axil_arvalid = 1'b0;
  endtask

  // ready_delay below zero holds the ready high before valid arrives
  task automatic take_b(input int ready_delay, output bit done, output logic [1:0] response);
    int waited;
    done = 1'b0;
    waited = 0;
    axil_bready = (ready_delay < 0);
    while (!done) begin
      if (lite_reset && !keep_valid_in_reset)
        break;
      if (axil_bvalid) begin
        if (waited >= ready_delay)
          axil_bready = 1'b1;
        if (axil_bready) begin
          response = axil_bresp;
          done = 1'b1;
        end
        waited++;
      end
      lite_step();
    end
    axil_bready = 1'b0;
  endtask

  task automatic take_r(input int ready_delay, output bit done, output logic [31:0] data, output logic [1:0] response);
    int waited;
    done = 1'b0;
    waited = 0;
    axil_rready = (ready_delay < 0);
    while (!done) begin
      if (lite_reset && !keep_valid_in_reset)
        break;
      if (axil_rvalid) begin
        if (waited >= ready_delay)
          axil_rready = 1'b1;
        if (axil_rready) begin
          data = axil_rdata;
          response = axil_rresp;
          done = 1'b1;
        end
        waited++;
      end
      lite_step();
    end
    axil_rready = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input int aw_delay, input int w_delay,
                                input int b_delay, output bit done, output logic [1:0] response);
    bit aw_done;
    bit w_done;
    bit b_done;
    int aw_stalls;
    int w_stalls;
    fork
      drive_aw(address, aw_delay, aw_done, aw_stalls);
      drive_w(data, w_delay, w_done, w_stalls);
      take_b(b_delay, b_done, response);
    join
    done = aw_done && w_done && b_done;
  endtask

  task automatic read_register(input logic [11:0] address, input int ar_delay, input int r_delay, output bit done,
                               output logic [31:0] data, output logic [1:0] response);
    bit ar_done;
    bit r_done;
    int ar_stalls;
    fork
      drive_ar(address, ar_delay, ar_done, ar_stalls);
      take_r(r_delay, r_done, data, response);
    join
    done = ar_done && r_done;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    bit done;
    logic [1:0] response;
    write_register(address, data, 0, 0, 0, done, response);
    check(done && response == expected, $sformatf("write 0x%03h: done %0d bresp %0d, expected %0d", address, done, response, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    bit done;
    logic [31:0] data;
    logic [1:0] response;
    read_register(address, 0, 0, done, data, response);
    check(done && data == expected && response == expected_response,
          $sformatf("read 0x%03h: 0x%08h/%0d, expected 0x%08h/%0d", address, data, response, expected, expected_response));
  endtask

  task automatic read_all();
    bit done;
    logic [31:0] data;
    logic [1:0] response;
    for (int index = 0; index < 12; index++) begin
      read_register(12'(4 * index), 0, 0, done, data, response);
      check(done, "read did not complete");
    end
  endtask

  task automatic clear_all();
    for (int index = 0; index < COUNTERS; index++)
      write_expect(SEGMENTS_IN + 12'(4 * index), '1, OKAY);
    write_expect(ERROR_STATUS, 32'hFF, OKAY);
  endtask

  // the first event is sampled at a lite_clk edge when on_lite_edge is set
  task automatic pulse_events(input logic [COUNTERS-1:0] counters, input logic [7:0] errors, input int cycles, input bit on_lite_edge);
    clk_step();
    if (lite_clk == on_lite_edge)
      clk_step();
    counter_event = counters;
    error_event = errors;
    repeat (cycles)
      clk_step();
    counter_event = '0;
    error_event = '0;
  endtask

  // drives the events in the clk cycle in which the next write takes effect, or the cycle after
  task automatic events_at_write(input logic [COUNTERS-1:0] counters, input logic [7:0] errors, input int cycles_after);
    bit was_valid;
    was_valid = 1'b1;
    forever begin
      clk_step();
      if (axil_bvalid && !was_valid)
        break;
      was_valid = axil_bvalid;
    end
    repeat (cycles_after)
      clk_step();
    check(cycles_after != 0 || dut.write_pulse, "event placed outside the write pulse");
    counter_event = counters;
    error_event = errors;
    clk_step();
    counter_event = '0;
    error_event = '0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (10)
      lite_step();
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    wait (reset === 1'b0 && lite_reset === 1'b0);
    lite_step();
  endtask

  // every register after reset, its access and SLVERR
  task automatic test_registers();
    logic [11:0] unmapped [8] = '{12'h030, 12'h03C, 12'h040, 12'h044, 12'h100, 12'h804, 12'hFFC, 12'h006};

    read_expect(ID, 32'h6B74_6C73, OKAY);
    read_expect(CONTROL, 32'h0, OKAY);
    read_expect(FETCH_TIMEOUT, 32'h1000, OKAY);
    read_expect(ERROR_STATUS, 32'h0, OKAY);
    for (int index = 0; index < COUNTERS; index++)
      read_expect(SEGMENTS_IN + 12'(4 * index), 32'h0, OKAY);
    read_expect(CONNECTIONS, 32'h0, OKAY);
    check(engine_enable == 1'b0 && fetch_timeout == 16'h1000, "controls after reset");

    write_expect(CONTROL, 32'hFFFF_FFFF, OKAY);
    read_expect(CONTROL, 32'h1, OKAY);
    check(engine_enable == 1'b1, "engine_enable after CONTROL write");
    write_expect(CONTROL, 32'hFFFF_FFFE, OKAY);
    read_expect(CONTROL, 32'h0, OKAY);
    check(engine_enable == 1'b0, "engine_enable after CONTROL clear");

    write_expect(FETCH_TIMEOUT, 32'hDEAD_BEEF, OKAY);
    read_expect(FETCH_TIMEOUT, 32'h0000_BEEF, OKAY);
    check(fetch_timeout == 16'hBEEF, "fetch_timeout output");
    axil_wstrb = 4'h0;
    write_expect(FETCH_TIMEOUT, 32'h0000_0000, OKAY);
    axil_wstrb = 4'hF;
    read_expect(FETCH_TIMEOUT, 32'h0, OKAY);
    check(fetch_timeout == 16'h0, "write with wstrb zero");

    write_expect(ID, 32'h0, OKAY);
    read_expect(ID, 32'h6B74_6C73, OKAY);

    connection_valid = 32'hA5A5_0F0F;
    repeat (2)
      lite_step();
    read_expect(CONNECTIONS, 32'hA5A5_0F0F, OKAY);
    write_expect(CONNECTIONS, 32'h0, OKAY);
    read_expect(CONNECTIONS, 32'hA5A5_0F0F, OKAY);
    connection_valid = 32'h8000_0001;
    repeat (2)
      lite_step();
    read_expect(CONNECTIONS, 32'h8000_0001, OKAY);

    // write clears a counter whatever the data
    pulse_events('1, 8'hFF, 3, 1'b0);
    for (int index = 0; index < COUNTERS; index++)
      read_expect(SEGMENTS_IN + 12'(4 * index), 32'd3, OKAY);
    for (int index = 0; index < COUNTERS; index++) begin
      write_expect(SEGMENTS_IN + 12'(4 * index), 32'h0000_0005, OKAY);
      read_expect(SEGMENTS_IN + 12'(4 * index), 32'd0, OKAY);
    end

    // rw1c
    read_expect(ERROR_STATUS, 32'hFF, OKAY);
    write_expect(ERROR_STATUS, 32'hFFFF_FF0F, OKAY);
    read_expect(ERROR_STATUS, 32'hF0, OKAY);
    write_expect(ERROR_STATUS, 32'h0000_0000, OKAY);
    read_expect(ERROR_STATUS, 32'hF0, OKAY);
    write_expect(ERROR_STATUS, 32'h0000_0030, OKAY);
    read_expect(ERROR_STATUS, 32'hC0, OKAY);
    write_expect(ERROR_STATUS, 32'h0000_00C0, OKAY);
    read_expect(ERROR_STATUS, 32'h00, OKAY);

    // unmapped addresses answer SLVERR and change nothing
    write_expect(CONTROL, 32'h1, OKAY);
    write_expect(FETCH_TIMEOUT, 32'h0000_2345, OKAY);
    pulse_events(7'b0000001, 8'h00, 1, 1'b1);
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], 32'h0, SLVERR);
      write_expect(unmapped[index], 32'hFFFF_FFFF, SLVERR);
    end
    read_expect(CONTROL, 32'h1, OKAY);
    read_expect(FETCH_TIMEOUT, 32'h2345, OKAY);
    read_expect(ERROR_STATUS, 32'h0, OKAY);
    read_expect(SEGMENTS_IN, 32'h1, OKAY);
    read_expect(SEGMENTS_IN + 12'h4, 32'h0, OKAY);
    read_expect(ID, 32'h6B74_6C73, OKAY);
  endtask

  // single and back-to-back events on both clk phases
  task automatic test_event_phases();
    int lengths [4] = '{1, 2, 3, 17};

    for (int phase = 0; phase < 2; phase++) begin
      foreach (lengths[index]) begin
        clear_all();
        pulse_events('1, 8'hFF, lengths[index], phase[0]);
        for (int counter = 0; counter < COUNTERS; counter++)
          read_expect(SEGMENTS_IN + 12'(4 * counter), lengths[index], OKAY);
        read_expect(ERROR_STATUS, 32'hFF, OKAY);
      end

      // two singles one idle cycle apart
      clear_all();
      clk_step();
      if (lite_clk == phase[0])
        clk_step();
      counter_event = '1;
      clk_step();
      counter_event = '0;
      clk_step();
      counter_event = '1;
      clk_step();
      counter_event = '0;
      for (int counter = 0; counter < COUNTERS; counter++)
        read_expect(SEGMENTS_IN + 12'(4 * counter), 32'd2, OKAY);

      // each error bit alone
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        pulse_events('0, 8'(1 << bit_index), 1, phase[0]);
        read_expect(ERROR_STATUS, 32'(1 << bit_index), OKAY);
        write_expect(ERROR_STATUS, 32'(1 << bit_index), OKAY);
        read_expect(ERROR_STATUS, 32'h0, OKAY);
      end
    end
  endtask

  // an event and a clearing write in one clk cycle
  task automatic test_event_with_write();
    bit done;
    logic [1:0] response;

    for (int counter = 0; counter < COUNTERS; counter++) begin
      pulse_events('1, 8'h00, 2, counter[0]);
      fork
        write_register(SEGMENTS_IN + 12'(4 * counter), 32'h0, 0, 0, 0, done, response);
        events_at_write('1, 8'h00, 0);
      join
      read_expect(SEGMENTS_IN + 12'(4 * counter), 32'd0, OKAY);
      fork
        write_register(SEGMENTS_IN + 12'(4 * counter), 32'h0, 0, 0, 0, done, response);
        events_at_write('1, 8'h00, 1);
      join
      read_expect(SEGMENTS_IN + 12'(4 * counter), 32'd1, OKAY);
    end

    clear_all();
    pulse_events('0, 8'h04, 1, 1'b1);
    fork
      write_register(ERROR_STATUS, 32'h04, 0, 0, 0, done, response);
      events_at_write('0, 8'h04, 0);
    join
    read_expect(ERROR_STATUS, 32'h04, OKAY);
    fork
      write_register(ERROR_STATUS, 32'h04, 0, 0, 0, done, response);
      events_at_write('0, 8'h20, 0);
    join
    read_expect(ERROR_STATUS, 32'h20, OKAY);
    fork
      write_register(ERROR_STATUS, 32'hFF, 0, 0, 0, done, response);
      events_at_write('0, 8'h20, 1);
    join
    read_expect(ERROR_STATUS, 32'h20, OKAY);
    write_expect(ERROR_STATUS, 32'hFF, OKAY);
  endtask

  // channel order, held ready and concurrent access
  task automatic test_channels();
    bit done;
    bit read_done;
    bit aw_done;
    bit w_done;
    int aw_stalls;
    int w_stalls;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;

    write_register(FETCH_TIMEOUT, 32'h0000_0101, 0, 3, 0, done, response);
    check(done && response == OKAY, "AW before W");
    read_expect(FETCH_TIMEOUT, 32'h0101, OKAY);
    write_register(FETCH_TIMEOUT, 32'h0000_0202, 4, 0, 0, done, response);
    check(done && response == OKAY, "W before AW");
    read_expect(FETCH_TIMEOUT, 32'h0202, OKAY);
    write_register(FETCH_TIMEOUT, 32'h0000_0303, 0, 0, -1, done, response);
    check(done && response == OKAY, "AW and W together");
    read_expect(FETCH_TIMEOUT, 32'h0303, OKAY);
    write_register(12'h0FC, 32'h0000_0404, 2, 0, 0, done, response);
    check(done && response == SLVERR, "W before AW, unmapped");
    read_expect(FETCH_TIMEOUT, 32'h0303, OKAY);

    // bready and rready held low while the counter under the read keeps counting
    write_register(FETCH_TIMEOUT, 32'h0000_0505, 0, 0, 12, done, response);
    check(done && response == OKAY, "bready held low");
    write_expect(SEGMENTS_IN, 32'h0, OKAY);
    pulse_events(7'b0000001, 8'h00, 4, 1'b0);
    fork
      read_register(SEGMENTS_IN, 0, 12, read_done, data, read_response);
      begin
        wait (axil_rvalid === 1'b1);
        pulse_events(7'b0000001, 8'h00, 20, 1'b1);
      end
    join
    check(read_done && data == 32'd4 && read_response == OKAY, $sformatf("rready held low: 0x%08h", data));
    read_expect(SEGMENTS_IN, 32'd24, OKAY);

    // a second write waits behind an unanswered B
    fork
      write_register(FETCH_TIMEOUT, 32'h0000_1111, 0, 0, 10, done, response);
      begin
        repeat (3)
          lite_step();
        fork
          drive_aw(FETCH_TIMEOUT, 0, aw_done, aw_stalls);
          drive_w(32'h0000_2222, 1, w_done, w_stalls);
        join
      end
    join
    check(done && aw_done && w_done && aw_stalls == 0 && w_stalls == 0, "second write taken while B is held");
    check(fetch_timeout == 16'h1111, "second write applied before the first B");
    take_b(0, done, response);
    check(done && response == OKAY && fetch_timeout == 16'h2222, "second write after the first B");
    read_expect(FETCH_TIMEOUT, 32'h2222, OKAY);

    // read and write in flight together
    for (int offset = 0; offset < 6; offset++) begin
      fork
        write_register(FETCH_TIMEOUT, 32'(offset), offset % 3, 0, offset % 2, done, response);
        read_register(FETCH_TIMEOUT, offset / 2, offset % 3, read_done, data, read_response);
      join
      check(done && read_done, "read and write together");
    end
  endtask

  // counters wrap at 32 bits
  task automatic test_wrap();
    clear_all();
    clk_step();
    for (int counter = 0; counter < COUNTERS; counter++)
      model_counter[counter] = 32'hFFFF_FFFE;
    dut.g_counter[0].u_counter.count = 32'hFFFF_FFFE;
    dut.g_counter[1].u_counter.count = 32'hFFFF_FFFE;
    dut.g_counter[2].u_counter.count = 32'hFFFF_FFFE;
    dut.g_counter[3].u_counter.count = 32'hFFFF_FFFE;
    dut.g_counter[4].u_counter.count = 32'hFFFF_FFFE;
    dut.g_counter[5].u_counter.count = 32'hFFFF_FFFE;
    dut.g_counter[6].u_counter.count = 32'hFFFF_FFFE;
    pulse_events('1, 8'h00, 3, 1'b1);
    for (int counter = 0; counter < COUNTERS; counter++)
      read_expect(SEGMENTS_IN + 12'(4 * counter), 32'd1, OKAY);
  endtask

  // random reads, writes and events, all checked against the model
  logic [11:0] random_addresses [16] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
                                         12'h020, 12'h024, 12'h028, 12'h02C, 12'h00C, 12'h004, 12'h030, 12'hFFE};
  int traffic_running;

  task automatic random_writes(input int operations);
    bit done;
    logic [1:0] response;
    for (int count = 0; count < operations; count++) begin
      axil_wstrb = 4'($urandom);
      write_register(random_addresses[$urandom_range(15, 0)], $urandom, $urandom_range(3, 0), $urandom_range(3, 0),
                     int'($urandom_range(5, 0)) - 1, done, response);
      if (!done)
        fail("random write did not complete");
    end
    axil_wstrb = 4'hF;
    traffic_running--;
  endtask

  task automatic random_reads(input int operations);
    bit done;
    logic [31:0] data;
    logic [1:0] response;
    for (int count = 0; count < operations; count++) begin
      read_register(random_addresses[$urandom_range(15, 0)], $urandom_range(3, 0), int'($urandom_range(5, 0)) - 1,
                    done, data, response);
      if (!done)
        fail("random read did not complete");
    end
    traffic_running--;
  endtask

  task automatic random_events();
    while (traffic_running > 0) begin
      counter_event = 7'($urandom & $urandom);
      error_event = ($urandom_range(15, 0) == 0) ? 8'($urandom) : 8'h00;
      if ($urandom_range(63, 0) == 0)
        connection_valid = $urandom;
      clk_step();
    end
    counter_event = '0;
    error_event = '0;
  endtask

  task automatic test_random(input int operations);
    traffic_running = 2;
    fork
      random_writes(operations);
      random_reads(operations);
      random_events();
    join
    read_all();
  endtask

  // lite reset alone at every clk offset of a write and a read
  task automatic lite_reset_pulse(input int offset);
    repeat (offset)
      @(posedge clk);
    #300;
    lite_rst_n = 1'b0;
    #8000;
    lite_rst_n = 1'b1;
  endtask

  task automatic access_after_lite_reset(input int variant);
    bit write_done;
    bit data_done;
    bit read_done;
    int aw_stalls;
    int w_stalls;
    int ar_stalls;
    bit b_done;
    bit r_done;
    logic [1:0] response;
    logic [31:0] data;

    wait (lite_reset === 1'b1);
    while (lite_reset)
      lite_step();
    if (variant == 0) begin
      fork
        drive_ar(SEGMENTS_IN, 0, read_done, ar_stalls);
        take_r(0, r_done, data, response);
      join
      check(read_done && r_done && ar_stalls == 0, "read in the first cycle after lite reset");
    end else begin
      fork
        drive_aw(FETCH_TIMEOUT, 0, write_done, aw_stalls);
        drive_w(32'h0000_0C0C, 0, data_done, w_stalls);
        take_b(0, b_done, response);
      join
      check(write_done && data_done && b_done && aw_stalls == 0 && w_stalls == 0, "write in the first cycle after lite reset");
    end
  endtask

  task automatic test_lite_reset();
    bit done;
    bit read_done;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;

    lite_reset_phases = '0;

    // a set write toggle must not replay the last write
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1)
        write_expect(CONTROL, 32'h1, OKAY);
      write_expect(SEGMENTS_IN, 32'h0, OKAY);
      pulse_events(7'b0000001, 8'h00, 3, 1'b0);
      fork
        lite_reset_pulse(0);
        access_after_lite_reset(0);
      join
      read_expect(SEGMENTS_IN, 32'd3, OKAY);
    end

    for (int offset = 0; offset < 28; offset++) begin
      write_expect(SEGMENTS_IN, 32'h0, OKAY);
      fork
        write_register(FETCH_TIMEOUT, 32'(offset + 16'h100), (offset % 3 == 1) ? 2 : 0, (offset % 3 == 2) ? 2 : 0, 3, done, response);
        read_register(CONTROL, 0, 3, read_done, data, response);
        pulse_events(7'b0000001, 8'h00, 2, offset[0]);
        lite_reset_pulse(offset);
        access_after_lite_reset(offset % 2);
      join
      read_all();
    end
    check(lite_reset_phases == 8'hFF, $sformatf("lite reset phases covered 0x%02h", lite_reset_phases));

    // requests presented during lite reset wait for its end
    lite_rst_n = 1'b0;
    wait (lite_reset === 1'b1);
    keep_valid_in_reset = 1'b1;
    lite_step();
    fork
      write_register(FETCH_TIMEOUT, 32'h0000_0A0A, 0, 0, 0, done, response);
      read_register(ERROR_STATUS, 0, 0, read_done, data, read_response);
      begin
        #6000;
        lite_rst_n = 1'b1;
      end
    join
    keep_valid_in_reset = 1'b0;
    check(done && read_done && response == OKAY && read_response == OKAY, "requests held through lite reset");
    read_expect(FETCH_TIMEOUT, 32'h0A0A, OKAY);
    check(first_edge_requests > 0, "no request met the first edge after lite reset");
  endtask

  // clk reset alone, and both resets together, at every offset of a write
  task automatic core_reset_pulse(input int offset, input bit with_lite);
    repeat (offset)
      @(posedge clk);
    #300;
    rst_n = 1'b0;
    if (with_lite)
      lite_rst_n = 1'b0;
    #4000;
    rst_n = 1'b1;
    if (with_lite) begin
      #4000;
      lite_rst_n = 1'b1;
    end
  endtask

  task automatic test_core_reset();
    bit done;
    bit aw_done;
    bit w_done;
    int cleared_before;
    bit read_done;
    logic [1:0] response;
    logic [31:0] data;
    int stalls;

    for (int together = 0; together < 2; together++) begin
      for (int offset = 0; offset < 20; offset++) begin
        write_expect(CONTROL, 32'h1, OKAY);
        write_expect(FETCH_TIMEOUT, 32'h0000_0777, OKAY);
        pulse_events('1, 8'h81, 2, 1'b0);
        fork
          write_register(FETCH_TIMEOUT, 32'(offset + 16'h200), offset % 3, (offset + 1) % 3, 1, done, response);
          read_register(SEGMENTS_IN, 1, 1, read_done, data, response);
          core_reset_pulse(offset, together[0]);
        join
        wait (reset === 1'b0 && lite_reset === 1'b0);
        #100;
        drive_ar(CONTROL, 0, read_done, stalls);
        check(read_done && stalls <= 1, $sformatf("read after clk reset stalled %0d cycles", stalls));
        take_r(0, read_done, data, response);
        read_all();
      end
    end
    check(core_reset_hold_seen, "no access was held off by a clk reset");

    // a write queued behind a held B waits out a clk reset
    fork
      begin
        write_register(FETCH_TIMEOUT, 32'h0000_0111, 0, 0, 8, done, response);
        check(reset === 1'b1, "first B not taken during the clk reset");
      end
      begin
        repeat (3)
          lite_step();
        fork
          drive_aw(FETCH_TIMEOUT, 0, aw_done, stalls);
          drive_w(32'h0000_0222, 0, w_done, stalls);
        join
        rst_n = 1'b0;
        #20000;
        rst_n = 1'b1;
      end
    join
    check(done && aw_done && w_done, "write queued before the clk reset");
    cleared_before = writes_at_reset_edge;
    take_b(0, done, response);
    check(done && response == OKAY && fetch_timeout == 16'h0222 && writes_at_reset_edge == cleared_before,
          "queued write applied after the clk reset");

    // a write whose pulse meets the first clk reset cycle takes effect, and the registers'
    // reset that follows clears it with the rest
    wait (reset === 1'b0);
    lite_step();
    fork
      write_register(FETCH_TIMEOUT, 32'h0000_0333, 0, 0, 0, done, response);
      begin
        wait (dut.aw_held === 1'b1);
        #100;
        rst_n = 1'b0;
        #4000;
        rst_n = 1'b1;
      end
    join
    check(done && response == OKAY && writes_at_reset_edge == cleared_before + 1, "write at the clk reset edge");
    wait (reset === 1'b0);
    read_expect(FETCH_TIMEOUT, 32'h1000, OKAY);
  endtask

  initial begin
    #(5_000_000_000);
    $display("FAIL watchdog");
    $fatal(1);
  end

  initial begin
    power_up();
    test_registers();
    test_event_phases();
    test_event_with_write();
    test_channels();
    test_wrap();
    test_random(3000);
    test_lite_reset();
    test_core_reset();
    repeat (4)
      lite_step();

    $display("directed checks %0d, reads checked %0d, writes checked %0d, writes applied %0d, cleared at a clk reset edge %0d",
             directed_checks, reads_checked, writes_checked, writes_applied, writes_at_reset_edge);
    $display("event cycles sampled at a lite_clk edge %0d, between lite_clk edges %0d, lite reset phases 0x%02h",
             lite_edge_events, other_edge_events, lite_reset_phases);
    if (errors == 0 && reads_checked > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
