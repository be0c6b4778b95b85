// Macro pin monitor

// One port of a macro, checked at its pins
module rcfe_tb_macro_port #(
  parameter string PORT = "read"
) (
  input logic clock,
  input logic enable,
  input logic write
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PRINTED_VIOLATIONS = 3;

  string macro_name;
  int slot = -1;
  int edges_in_cycle = 0;
  int violations = 0;
  logic enable_at_clock = 1'b0;
  logic enable_at_edge = 1'b0;

  // Strip the bench levels and the port from the instance path
  function automatic string macro_of(input string path);
    int first;
    int last;
    first = 0;
    last = path.len();
    for (int i = 0; i + 4 <= path.len(); i++) begin
      if (path.substr(i, i + 3) == "dut.") begin
        first = i + 4;
        break;
      end
    end
    for (int i = path.len() - 1; i > first; i--) begin
      if (path[i] == ".") begin
        last = i;
        break;
      end
    end
    return path.substr(first, last - 1);
  endfunction

  // Report a violation, and count it for the verdict
  function automatic void violation(input string what);
    violations++;
    rcfe_tb_macros.violations++;
    if (violations <= PRINTED_VIOLATIONS)
      $error("macro %s, %s port: %s at %.3f ns, cycle %0d", macro_name, PORT, what, $realtime,
             rcfe_tb_macros.bench.cycle);
  endfunction

  // Register the port under its macro
  initial begin
    macro_name = macro_of($sformatf("%m"));
    slot = rcfe_tb_macros.register_port(macro_name);
  end

  // Count the edges at the clock pin
  always @(posedge clock) begin
    if (clock === 1'b1) begin
      edges_in_cycle++;
      enable_at_clock = enable;
      if (slot >= 0) begin
        if (write === 1'b1) rcfe_tb_macros.write_edges[slot]++;
        else rcfe_tb_macros.read_edges[slot]++;
      end
    end
  end

  // Sample the enable at each edge of clk
  always @(posedge rcfe_tb_macros.bench.clk) begin
    enable_at_edge = enable;
  end

  // Judge the cycle once its edge has passed
  always @(negedge rcfe_tb_macros.bench.clk) begin
    if (rcfe_tb_macros.checking && rcfe_tb_macros.bench.scan_en === 1'b0) begin
      if ($isunknown(enable_at_edge))
        violation("enable unknown");
      else if (edges_in_cycle > 1)
        violation($sformatf("%0d clock edges in one cycle", edges_in_cycle));
      else if (edges_in_cycle == 1 && enable_at_clock !== 1'b1)
        violation("clock edge with the enable low");
      else if (edges_in_cycle == 0 && enable_at_edge === 1'b1)
        violation("enable high with the clock gated off");
    end
    edges_in_cycle = 0;
  end

endmodule

// Testbench with every macro port under the monitor
module rcfe_tb_macros;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MACROS = 20;
  localparam int PORTS = 36;

  rcfe_tb bench ();

  // Bind by module, so that the checkers also land in a flattened design
  bind fakeregfile_64x64 rcfe_tb_macro_port #(.PORT("read")) read_port (
    .clock  (rclk),
    .enable (ren_in),
    .write  (1'b0)
  );

  bind fakeregfile_64x64 rcfe_tb_macro_port #(.PORT("write")) write_port (
    .clock  (wclk),
    .enable (wen_in),
    .write  (1'b1)
  );

  bind fakeram7_256x32 rcfe_tb_macro_port #(.PORT("single")) single_port (
    .clock  (clk),
    .enable (ce_in),
    .write  (we_in)
  );

  string macro_names [$];
  int ports_found = 0;
  longint read_edges [MACROS];
  longint write_edges [MACROS];
  int violations = 0;
  bit checking = 0;
  int reset_edges = 0;

  // Give each macro a slot for its counts
  function automatic int register_port(input string name);
    ports_found++;
    foreach (macro_names[i]) begin
      if (macro_names[i] == name) return i;
    end
    if (macro_names.size() >= MACROS) return -1;
    macro_names.push_back(name);
    read_edges[macro_names.size() - 1] = 0;
    write_edges[macro_names.size() - 1] = 0;
    return macro_names.size() - 1;
  endfunction

  // Start checking once the main reset has cleared the enables. The
  // registers start unknown or random, so the first cycles are skipped.
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b0 && reset_edges < 6) reset_edges++;
    if (reset_edges >= 6) checking = 1;
  end

  // Order the macros by kind and index for the report
  function automatic int report_order(input string name);
    int open;
    int index;
    open = -1;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "[") begin
        open = i;
        break;
      end
    end
    index = 0;
    if (open >= 0) void'($sscanf(name.substr(open + 1, name.len() - 1), "%d", index));
    return (name.substr(0, 8) == "u_capture") ? 100 + index : index;
  endfunction

  // Settle the verdict and report the activity at the end of the run
  initial begin
    int order [$];
    wait (bench.finish_requested);
    if (ports_found != PORTS || macro_names.size() != MACROS)
      bench.fail($sformatf("macro pin monitor attached to %0d ports of %0d macros, expected %0d of %0d",
                           ports_found, macro_names.size(), PORTS, MACROS));
    if (violations > 0)
      bench.fail($sformatf("macro pin monitor: %0d violations", violations));
    else
      bench.pass($sformatf("macro pin monitor: %0d ports, every clock edge with its enable", ports_found));

    if (bench.test_name == "workload") begin
      foreach (macro_names[i]) order.push_back(i);
      order.sort(item) with (report_order(macro_names[item]));
      foreach (order[i]) begin
        $display("macro activity: %s read %0d write %0d clock edges", macro_names[order[i]],
                 read_edges[order[i]], write_edges[order[i]]);
      end
      $display("macro activity: run length %0d clocks", bench.cycle);
    end
  end

endmodule
