// Crenelo-LVC top-level testbench
`timescale 1ns/1ps

module lvc_tb;
  import lvc_tb_pkg::*;
  import lvc_bench_pkg::*;

  // Clocks: clk from +period_ns, reg_clk at 4.0 ns with its own phase
  localparam real REG_PERIOD = 4.0;
  real clk_period = 1.0;
  lvc_tb_if bus();
  lvc_bench bench;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) bus.clk = ~bus.clk;
  end

  initial begin
    #1.37;
    forever #(REG_PERIOD / 2.0) bus.reg_clk = ~bus.reg_clk;
  end

  lvc_top dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .probe_valid(bus.probe_valid),
    .probe_data(bus.probe_data),
    .viol_valid(bus.viol_valid),
    .viol_record(bus.viol_record),
    .stop_req(bus.stop_req),
    .reg_clk(bus.reg_clk),
    .reg_rst_n(bus.reg_rst_n),
    .reg_req(bus.reg_req),
    .reg_write(bus.reg_write),
    .reg_addr(bus.reg_addr),
    .reg_wdata(bus.reg_wdata),
    .reg_ack(bus.reg_ack),
    .reg_rdata(bus.reg_rdata),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  always @(posedge bus.clk)
    bus.cycle <= bus.cycle + 1;

  // Registers start unknown, or random or all ones in a gate-level run, and each slice
  // takes its reset through registers of the top and its own, so its assertions can see
  // clock edges before its reset. They are switched on when rst_n is first released,
  // after the bench's first reset of at least 32 cycles.
  initial begin
    $assertoff;
    wait (bus.rst_n === 1'b1);
    $asserton;
  end

  // Beats leave the pins one cycle after they are driven, unless driven again
  always @(posedge bus.clk) begin
    bus.probe_valid <= 0;
    bus.probe_data <= random_vector();
  end

  // Address and data are scrambled whenever no request is up, from the first rising edge of
  // reg_clk after a bench starts. A later seed's bench starts with reg_clk high, where the
  // first starts with it low, and the wait gives both the same draws.
  bit scramble_on = 0;

  always @(posedge bus.reg_clk) begin
    if (bench != null)
      scramble_on = 1;
  end

  always @(negedge bus.reg_clk) begin
    if (scramble_on && !bus.reg_req) begin
      bus.reg_write = random_percent(50);
      bus.reg_addr = 16'(random64());
      bus.reg_wdata = 32'(random64());
    end
  end

  // Output checks
  always @(negedge bus.clk) begin
    if (bench != null)
      bench.clk_negedge();
  end

  always @(negedge bus.reg_clk) begin
    if (bench != null)
      bench.reg_clk_negedge();
  end

  always @(posedge bus.clk) begin
    if (bench != null && bus.cycle - bench.start_cycle == bench.watchdog_cycles) begin
      bench.fail($sformatf("watchdog: run still busy after %0d cycles", bench.watchdog_cycles));
      bench.finish_run();
    end
  end

  // Smallest time step after which clk and reg_clk are back at the phase of time 0
  function automatic real phase_step();
    longint clk_ps;
    longint reg_ps;
    longint a;
    longint b;
    longint remainder;
    clk_ps = longint'(clk_period * 1000.0);
    reg_ps = longint'(REG_PERIOD * 1000.0);
    a = clk_ps;
    b = reg_ps;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return real'(clk_ps / a * reg_ps) / 1000.0;
  endfunction

  // Each seed gets a bench of its own. A later seed starts from both resets at the clock phase
  // of the first, so that it plays exactly as it would in a run of its own.
  initial begin
    int unsigned seeds[$];
    lvc_bench previous;
    real step;
    real start;
    run_seeds(seeds);
    foreach (seeds[i]) begin
      if (i == 0)
        start = 0.1;
      else begin
        bench.hold_resets();
        previous = bench;
        step = phase_step();
        start = 0.1 + step * $ceil(($realtime - 0.1) / step + 0.5);
      end
      #(start - $realtime);
      scramble_on = 0;
      bench = new(bus);
      if (previous != null)
        bench.carry_from(previous);
      bench.clk_period = clk_period;
      bench.play(seeds[i]);
    end
    bench.finish_run();
  end

endmodule
