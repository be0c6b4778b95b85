// AXI4-Lite master and protocol monitor

module rcfe_tb_axi (
  output logic        aresetn,
  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {IDLE, REQUEST, RESPONSE} channel_state_t;

  // Edge count, top cycle and errors
  int edge_number = 0;
  longint cycle = 0;
  int errors = 0;
  bit monitor_enable = 0;

  // Write channel
  channel_state_t write_state = IDLE;
  bit write_pending = 0;
  bit write_done = 0;
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_resp = '0;
  int write_start_edge = 0;
  int write_accept_edge = 0;
  longint write_accept_cycle = 0;
  longint write_done_cycle = 0;
  int data_delay = 0;
  int data_wait = 0;
  bit address_taken = 0;
  bit data_taken = 0;

  // Read channel
  channel_state_t read_state = IDLE;
  bit read_pending = 0;
  bit read_done = 0;
  logic [15:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_resp = '0;
  int read_start_edge = 0;
  int read_accept_edge = 0;
  longint read_accept_cycle = 0;
  longint read_done_cycle = 0;

  // Response ready behaviour
  int bready_delay = 0;
  int rready_delay = 0;
  bit hold_bready = 0;
  bit hold_rready = 0;
  int bready_wait = 0;
  int rready_wait = 0;

  // Monitor state
  int writes_open = 0;
  int reads_open = 0;
  int reset_edges = 0;
  int reset_samples = 0;
  bit last_bvalid = 0;
  bit last_bready = 0;
  logic [1:0] last_bresp = '0;
  bit last_rvalid = 0;
  bit last_rready = 0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;

  initial begin
    aresetn = 1'b0;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("FAIL axi edge %0d cycle %0d: %s", edge_number, cycle, message);
  endfunction

  // Queue requests from the test
  function automatic void start_write(input logic [15:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_pending = 1;
    write_done = 0;
  endfunction

  function automatic void start_read(input logic [15:0] address);
    read_address = address;
    read_pending = 1;
    read_done = 0;
  endfunction

  function automatic bit write_busy();
    return write_pending || write_state != IDLE;
  endfunction

  function automatic bit write_accepted();
    return write_state == RESPONSE;
  endfunction

  function automatic bit read_busy();
    return read_pending || read_state != IDLE;
  endfunction

  // Drop whatever is in flight when the port is reset
  function automatic void abandon();
    write_pending = 0;
    read_pending = 0;
    write_state = IDLE;
    read_state = IDLE;
    writes_open = 0;
    reads_open = 0;
    last_bvalid = 0;
    last_rvalid = 0;
  endfunction

  function automatic void set_reset(input bit asserted);
    aresetn = !asserted;
    if (asserted) begin
      abandon();
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
      bready = 1'b0;
      rready = 1'b0;
    end
  endfunction

  // Sample just before an AXI edge: check the port, then take the handshakes of that edge
  function automatic void sample_edge(input longint top_cycle);
    bit aw_handshake;
    bit w_handshake;
    bit ar_handshake;
    bit b_handshake;
    bit r_handshake;

    edge_number++;
    cycle = top_cycle;

    if (aresetn !== 1'b1) begin
      // Check outputs low once the reset has been sampled
      if (monitor_enable && reset_edges >= 1) begin
        reset_samples++;
        if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0)
          fail("ready output high while axi_aresetn is low");
        if (bvalid !== 1'b0 || rvalid !== 1'b0)
          fail("response valid high while axi_aresetn is low");
      end
      reset_edges++;
      return;
    end
    reset_edges = 0;

    if (monitor_enable) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        fail("handshake output unknown");
      if (awready !== wready)
        fail($sformatf("axi_awready %b and axi_wready %b differ", awready, wready));

      // Answer only what was accepted
      if (bvalid === 1'b1 && writes_open == 0)
        fail("axi_bvalid without an accepted write");
      if (rvalid === 1'b1 && reads_open == 0)
        fail("axi_rvalid without an accepted read");

      // Hold responses until taken
      if (last_bvalid && !last_bready) begin
        if (bvalid !== 1'b1) fail("axi_bvalid dropped before axi_bready");
        else if (bresp !== last_bresp) fail("axi_bresp changed while waiting for axi_bready");
      end
      if (last_rvalid && !last_rready) begin
        if (rvalid !== 1'b1) fail("axi_rvalid dropped before axi_rready");
        else if (rdata !== last_rdata || rresp !== last_rresp)
          fail("read response changed while waiting for axi_rready");
      end
    end

    aw_handshake = awvalid && awready === 1'b1;
    w_handshake = wvalid && wready === 1'b1;
    ar_handshake = arvalid && arready === 1'b1;
    b_handshake = bready && bvalid === 1'b1;
    r_handshake = rready && rvalid === 1'b1;

    if (monitor_enable) begin
      if (aw_handshake != w_handshake)
        fail("write address and data accepted at different edges");
      if (ar_handshake && (aw_handshake || writes_open > 0))
        fail("read accepted while a write is in progress");
      if (aw_handshake && reads_open > 0)
        fail("write accepted while a read is in progress");
      if (ar_handshake && awvalid && wvalid && writes_open == 0 && reads_open == 0)
        fail("read accepted ahead of a waiting write");
      if (bvalid === 1'b1 && $isunknown(bresp)) fail("axi_bresp unknown");
      if (rvalid === 1'b1 && $isunknown(rresp)) fail("axi_rresp unknown");
    end

    last_bvalid = (bvalid === 1'b1);
    last_bready = bready;
    last_bresp = bresp;
    last_rvalid = (rvalid === 1'b1);
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;

    // Advance the write channel
    if (write_state == REQUEST) begin
      if (aw_handshake) address_taken = 1;
      if (w_handshake) data_taken = 1;
      if (address_taken && data_taken) begin
        write_state = RESPONSE;
        write_accept_edge = edge_number;
        write_accept_cycle = top_cycle;
        writes_open++;
        bready_wait = bready_delay;
      end
    end else if (write_state == RESPONSE && b_handshake) begin
      write_state = IDLE;
      write_done = 1;
      write_resp = bresp;
      write_done_cycle = top_cycle;
      writes_open--;
    end

    // Advance the read channel
    if (read_state == REQUEST && ar_handshake) begin
      read_state = RESPONSE;
      read_accept_edge = edge_number;
      read_accept_cycle = top_cycle;
      reads_open++;
      rready_wait = rready_delay;
    end else if (read_state == RESPONSE && r_handshake) begin
      read_state = IDLE;
      read_done = 1;
      read_data = rdata;
      read_resp = rresp;
      read_done_cycle = top_cycle;
      reads_open--;
    end
  endfunction

  // Drive just after an AXI edge
  function automatic void drive_edge();
    if (aresetn !== 1'b1) begin
      awvalid = 1'b0;
      wvalid = 1'b0;
      arvalid = 1'b0;
      bready = 1'b0;
      rready = 1'b0;
      return;
    end

    // Drive the write channel
    if (write_state == IDLE && write_pending) begin
      write_pending = 0;
      write_state = REQUEST;
      address_taken = 0;
      data_taken = 0;
      data_wait = data_delay;
      write_start_edge = edge_number + 1;
    end
    if (write_state == REQUEST) begin
      awaddr = write_address;
      awvalid = !address_taken;
      wdata = write_data;
      wstrb = write_strobe;
      if (data_wait > 0) begin
        wvalid = 1'b0;
        data_wait--;
      end else begin
        wvalid = !data_taken;
      end
    end else begin
      awvalid = 1'b0;
      wvalid = 1'b0;
    end
    if (write_state == RESPONSE) begin
      if (bready_wait > 0) begin
        bready = 1'b0;
        bready_wait--;
      end else begin
        bready = !hold_bready;
      end
    end else begin
      bready = 1'b0;
    end

    // Drive the read channel
    if (read_state == IDLE && read_pending) begin
      read_pending = 0;
      read_state = REQUEST;
      read_start_edge = edge_number + 1;
    end
    if (read_state == REQUEST) begin
      araddr = read_address;
      arvalid = 1'b1;
    end else begin
      arvalid = 1'b0;
    end
    if (read_state == RESPONSE) begin
      if (rready_wait > 0) begin
        rready = 1'b0;
        rready_wait--;
      end else begin
        rready = !hold_rready;
      end
    end else begin
      rready = 1'b0;
    end
  endfunction

endmodule
