// Bank-port turn monitor: a read or a write that wants the banks waits at most one cycle.
module aru_sched_monitor (
  input logic clk,
  input logic rst,
  input logic read_ready,
  input logic read_grant,
  input logic write_request,
  input logic write_grant
);

  int read_waits;
  int write_waits;
  int longest_read_wait;
  int longest_write_wait;
  int contests;
  int misses;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_waits <= 0;
      write_waits <= 0;
    end else begin
      read_waits <= read_ready && !read_grant ? read_waits + 1 : 0;
      write_waits <= write_request && !write_grant ? write_waits + 1 : 0;
      if (read_ready && write_request) contests <= contests + 1;
      if (read_waits > longest_read_wait) longest_read_wait <= read_waits;
      if (write_waits > longest_write_wait) longest_write_wait <= write_waits;
      if (read_waits > 1 || write_waits > 1) begin
        if (misses < 5) $display("SCHED MISS at %0t: read waited %0d, write waited %0d cycles", $time, read_waits, write_waits);
        misses <= misses + 1;
      end
    end
  end

  final begin
    $display("SCHED contests %0d, longest read wait %0d, longest write wait %0d, misses %0d",
             contests, longest_read_wait, longest_write_wait, misses);
    if (misses == 0 && contests > 0) $display("SCHED PASS");
    else $display("SCHED FAIL");
  end

endmodule

bind aru_bank_sched aru_sched_monitor u_sched_monitor (
  .clk           (clk),
  .rst           (rst),
  .read_ready    (read_ready),
  .read_grant    (read_grant),
  .write_request (write_request),
  .write_grant   (write_grant)
);
