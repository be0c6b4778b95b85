// AXI4-Lite slave port

module rcfe_axi (
  input  logic        axi_clk,
  input  logic        axi_aresetn,
  input  logic        scan_en,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        axi_rst,
  input  logic        window_hold,
  output logic        request_ready,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] read_data
);

  logic        interface_reset;
  logic        idle;
  logic        pending;
  logic        accept_write;
  logic        accept_read;
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic        aw_window_q;
  logic        ar_window_q;
  logic [15:0] awaddr_q;
  logic [15:0] araddr_q;
  logic        write_ready;
  logic        write_handshake;
  logic        read_handshake;
  logic        write_error;
  logic        read_error;
  logic        request_clock;

  // Register the reset
  always_ff @(posedge axi_clk) begin
    axi_rst <= !axi_aresetn;
  end

  // The pin also clears the handshake registers, so that the ready and
  // valid outputs are low from the first edge at which the reset is seen.
  assign interface_reset = axi_rst || !axi_aresetn;

  // Register the valid inputs and mark the window addresses
  always_ff @(posedge axi_clk) begin
    awvalid_q <= axi_awvalid;
    wvalid_q <= axi_wvalid;
    arvalid_q <= axi_arvalid;
    aw_window_q <= axi_awaddr[15:13] == 3'b001 || axi_awaddr[15:12] == 4'h4;
    ar_window_q <= axi_araddr[15:13] == 3'b001 || axi_araddr[15:12] == 4'h4;
  end

  // Accept one transfer, write first
  assign idle = !pending && !axi_bvalid && !axi_rvalid;
  // A window transfer waits while the main domain is in reset or still owes
  // the bank an earlier access, and a read waits behind a held write.
  assign accept_write = idle && awvalid_q && wvalid_q && !(aw_window_q && window_hold);
  assign accept_read = idle && !(awvalid_q && wvalid_q) && arvalid_q && !(ar_window_q && window_hold);

  // Hold the accepted transfer
  // The registers load at the edge that accepts a transfer and are only read
  // while it is pending.
  rcfe_clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (accept_write || accept_read),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    awaddr_q <= axi_awaddr;
    araddr_q <= axi_araddr;
    request_wdata <= axi_wdata;
    request_wstrb <= axi_wstrb;
  end

  always_ff @(posedge axi_clk) begin
    if (interface_reset) begin
      write_ready <= 1'b0;
      axi_arready <= 1'b0;
      request_write <= 1'b0;
      pending <= 1'b0;
    end else begin
      write_ready <= accept_write;
      axi_arready <= accept_read;
      if (accept_write || accept_read) begin
        request_write <= accept_write;
        pending <= 1'b1;
      end else if (response_valid || (write_ready || axi_arready) && !request_valid) begin
        pending <= 1'b0;
      end
    end
  end

  // Pair the write channels
  assign axi_awready = write_ready;
  assign axi_wready = write_ready;

  // Present a transfer only at its handshake
  // A master that enters reset drops its valids in the ready cycle, and the
  // registered reset is a cycle late, so the pins qualify the request.
  assign write_handshake = write_ready && axi_awvalid && axi_wvalid && axi_aresetn;
  assign read_handshake = axi_arready && axi_arvalid && axi_aresetn;
  assign request_valid = write_handshake || read_handshake;
  assign request_ready = write_ready || axi_arready;
  assign request_address = request_write ? awaddr_q : araddr_q;

  // Return the write response. The ready inputs act on the valid registers
  // directly, because a registered copy would repeat a response.
  always_ff @(posedge axi_clk) begin
    if (interface_reset) begin
      axi_bvalid <= 1'b0;
      write_error <= 1'b0;
    end else if (pending && response_valid && request_write) begin
      axi_bvalid <= 1'b1;
      write_error <= response_error;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  assign axi_bresp = {write_error, 1'b0};

  // Return the read response
  always_ff @(posedge axi_clk) begin
    if (interface_reset) begin
      axi_rvalid <= 1'b0;
      read_error <= 1'b0;
    end else if (pending && response_valid && !request_write) begin
      axi_rvalid <= 1'b1;
      read_error <= response_error;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  assign axi_rresp = {read_error, 1'b0};
  assign axi_rdata = read_data;

endmodule
