// Four-state reset check: no output of aru is unknown after reset.
module aru_xcheck_tb;

  timeunit 1ps;
  timeprecision 10fs;

  localparam realtime CORE_HALF = 470.59ps;
  localparam realtime FAB_HALF = 1250ps;
  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 200;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic [511:0] in_data = '0;
  logic [7:0]   in_slot = '0;
  logic [2:0]   in_device = '0;
  logic [31:0]  in_max = '0;
  logic [31:0]  in_sum = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [63:0]  out_data;
  logic         out_first;
  logic         out_last;
  logic [7:0]   out_slot;
  logic [31:0]  out_max;
  logic [31:0]  out_sum;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  aru u_dut (.*);

  // CLOCKS
  always #CORE_HALF clk_core = ~clk_core;
  always #FAB_HALF clk_fab = ~clk_fab;

  // CHECK
  int failures = 0;

  task automatic check(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $error("%s is unknown at %0t: %0h", name, $realtime, value);
      end
    end
  endtask

  task automatic check_outputs();
    check("in_ready", in_ready);
    check("out_valid", out_valid);
    check("out_first", out_first);
    check("out_last", out_last);
    check("ahb_hreadyout", ahb_hreadyout);
    check("ahb_hresp", ahb_hresp);
    check("scan_out", scan_out);
    check("out_data", out_data);
    check("out_slot", out_slot);
    check("out_max", out_max);
    check("out_sum", out_sum);
    check("ahb_hrdata", ahb_hrdata);
  endtask

  // SEQUENCE
  // The design's assertions see an unknown reset until the synchronizers
  // have filled, so they are held off for the reset and enabled after it.
  initial begin
    $timeformat(-12, 2, " ps", 0);
    $assertoff(0);
    repeat (RESET_CYCLES) @(posedge clk_fab);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    $asserton(0);

    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      check_outputs();
    end

    if (failures == 0) begin
      $display("XCHECK PASS (%0d clk_core cycles after reset)", CHECK_CYCLES);
      $finish;
    end
    $display("XCHECK FAIL (%0d unknown outputs)", failures);
    $fatal(1, "outputs unknown after reset");
  end

endmodule
