`timescale 1ns/1ps

// reset pins of the registers, behind the two reset selects
`ifndef PCL_CORE_RESET_PIN
`define PCL_CORE_RESET_PIN dut.\u_core_reset.u_select .Y
`endif
`ifndef PCL_RING_RESET_PIN
`define PCL_RING_RESET_PIN dut.\u_ring_reset.u_select .Y
`endif

module pcl_test_mode_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clk_running = 1'b1;
  logic ring_clk_running = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic key_ready;
  logic upd_ready;
  logic res_valid;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [17:0] scan_out;

  pcl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(1'b0),
    .key_ready(key_ready),
    .key_tuple(104'b0),
    .key_tag(16'b0),
    .upd_valid(1'b0),
    .upd_ready(upd_ready),
    .upd_ctrl(4'b0),
    .upd_addr(16'b0),
    .upd_data(64'b0),
    .res_valid(res_valid),
    .res_hit(),
    .res_priority(),
    .res_action(),
    .res_tag(),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_address(8'h5A),
    .ring_in_valid(1'b0),
    .ring_in_data(8'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(18'b0),
    .scan_out(scan_out)
  );

  // clocks, each held low while stopped
  always begin
    #0.5;
    clk = clk_running ? ~clk : 1'b0;
  end

  initial begin
    #3.3;
    forever begin
      #5.0;
      ring_clk = ring_clk_running ? ~ring_clk : 1'b0;
    end
  end

  // The engines' reset ports sit behind the core select, past any buffers that the layout adds.
  wire [4:0] core_pins = {`PCL_CORE_RESET_PIN, dut.u_engine0.rst_n, dut.u_engine1.rst_n,
                          dut.u_engine2.rst_n, dut.u_engine3.rst_n};
  wire ring_pin = `PCL_RING_RESET_PIN;

  realtime core_changed = 0.0;
  realtime ring_changed = 0.0;
  int failures = 0;
  int checks = 0;

  always @(core_pins)
    core_changed = $realtime;

  always @(ring_pin)
    ring_changed = $realtime;

  task automatic check(bit good, string what);
    checks++;
    if (!good) begin
      failures++;
      $display("error: %s (checked at %0.1f ns, core pins %b, ring pin %b)", what, $realtime,
               core_pins, ring_pin);
    end
  endtask

  function automatic bit core_at(logic value);
    return core_pins === {5{value}};
  endfunction

  // Mid-cycle of clk, so that no clock edge falls between a reset edge and the check after it.
  task automatic mid_clk();
    @(posedge clk);
    #0.2;
  endtask

  // release through a synchroniser: low after the first edge, high from the second
  task automatic core_release_synchronised();
    realtime second;
    mid_clk();
    rst_n = 1'b1;
    #0.1;
    check(core_at(1'b0), "core reset pins released with rst_n, not through the synchroniser");
    @(posedge clk);
    #0.1;
    check(core_at(1'b0), "core reset pins released at the first clk edge");
    @(posedge clk);
    second = $realtime;
    #0.1;
    check(core_at(1'b1), "core reset pins still asserted after the second clk edge");
    check(core_changed == second, "core reset pins released away from the second clk edge");
  endtask

  task automatic ring_release_synchronised();
    realtime second;
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    #0.1;
    check(ring_pin === 1'b0,
          "ring reset pin released with ring_rst_n, not through the synchroniser");
    @(posedge ring_clk);
    #0.1;
    check(ring_pin === 1'b0, "ring reset pin released at the first ring_clk edge");
    @(posedge ring_clk);
    second = $realtime;
    #0.1;
    check(ring_pin === 1'b1, "ring reset pin still asserted after the second ring_clk edge");
    check(ring_changed == second, "ring reset pin released away from the second ring_clk edge");
  endtask

  // In test mode each pin must follow its port within the same time step, between clock edges.
  task automatic core_follows(logic value);
    realtime set;
    mid_clk();
    rst_n = value;
    set = $realtime;
    #0.1;
    check(core_at(value) && core_changed == set,
          $sformatf("core reset pins do not follow rst_n %b directly", value));
  endtask

  task automatic ring_follows(logic value);
    realtime set;
    @(posedge ring_clk);
    #2.0;
    ring_rst_n = value;
    set = $realtime;
    #0.1;
    check(ring_pin === value && ring_changed == set,
          $sformatf("ring reset pin does not follow ring_rst_n %b directly", value));
  endtask

  task automatic assert_both();
    mid_clk();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    check(core_at(1'b0) && ring_pin === 1'b0, "reset pins not asserted with the ports");
  endtask

  // The pins must hold across the change and over the clock edges after it.
  task automatic change_mode(logic value);
    realtime start;
    logic [4:0] core_held;
    logic ring_held;
    if (clk_running)
      mid_clk();
    start = $realtime;
    core_held = core_pins;
    ring_held = ring_pin;
    scan_mode = value;
    #30.0;
    check(core_changed < start && core_pins === core_held,
          $sformatf("core reset pins moved from %b to %b at %0.1f ns, scan_mode to %b at %0.1f ns",
                    core_held, core_pins, core_changed, value, start));
    check(ring_changed < start && ring_pin === ring_held,
          $sformatf("ring reset pin moved from %b to %b at %0.1f ns, scan_mode to %b at %0.1f ns",
                    ring_held, ring_pin, ring_changed, value, start));
  endtask

  task automatic run_functional(string when);
    realtime start;
    start = $realtime;
    repeat (100) @(posedge clk);
    #0.2;
    check(core_at(1'b1) && ring_pin === 1'b1 && core_changed < start && ring_changed < start,
          $sformatf("reset pins not steady and released %s", when));
    check(key_ready === 1'b1 && upd_ready === 1'b1 && res_valid === 1'b0,
          $sformatf("key_ready %b upd_ready %b res_valid %b %s", key_ready, upd_ready, res_valid,
                    when));
  endtask

  initial begin
    bit break_rule;
    break_rule = $test$plusargs("break_rule");

    // func, out of reset
    #20.0;
    check(core_at(1'b0) && ring_pin === 1'b0, "reset pins not asserted in the first reset");
    fork
      ring_release_synchronised();
      begin
        #20.0;
        core_release_synchronised();
      end
    join
    run_functional("in func");

    // into test mode under reset
    assert_both();
    #20.0;
    change_mode(1'b1);

    // test mode: the pins follow the ports
    core_follows(1'b1);
    ring_follows(1'b1);
    repeat (20) @(posedge clk);
    check(core_at(1'b1) && ring_pin === 1'b1, "reset pins not held by the ports in test mode");
    core_follows(1'b0);
    ring_follows(1'b0);
    core_follows(1'b1);
    ring_follows(1'b1);
    repeat (20) @(posedge clk);
    #0.2;
    check(core_at(1'b1) && ring_pin === 1'b1, "reset pins not steady in test mode");

    // back to func under reset, or against the rule with the resets released
    if (break_rule) begin
      $display("note: scan_mode lowered with both resets released and both synchronisers held");
      clk_running = 1'b0;
      ring_clk_running = 1'b0;
      #2.0;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #2.0;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #2.0;
      change_mode(1'b0);
      clk_running = 1'b1;
      ring_clk_running = 1'b1;
      assert_both();
      #20.0;
    end else begin
      assert_both();
      #20.0;
      change_mode(1'b0);
    end
    fork
      ring_release_synchronised();
      begin
        #20.0;
        core_release_synchronised();
      end
    join
    run_functional("in func after test mode");

    if (failures != 0)
      $fatal(1, "TEST MODE FAIL: %0d of %0d checks failed", failures, checks);
    $display("TEST MODE PASS: %0d checks, scan_mode changed twice under reset, %0.1f ns", checks,
             $realtime);
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "TEST MODE FAIL: watchdog at %0.1f ns", $realtime);
  end

endmodule
