module wfb_dispatcher
  import wfb_model::*;
(
  input  logic drive_tick,
  output logic launch_ready
);

  // POLICY
  int ready_percent = 100;
  bit stall = 0;
  int stall_period = 0;             // periodic stall pattern, zero for none
  int stall_length = 0;
  int grants = 0;                   // cycles of launch_ready allowed through a stall
  longint ticks = 0;

  initial
    launch_ready = 0;

  always @(posedge drive_tick) begin
    ticks++;
    if (stall && grants > 0) begin
      launch_ready = 1;
      grants--;
    end else if (stall)
      launch_ready = 0;
    else if (stall_period > 0 && (ticks % stall_period) < stall_length)
      launch_ready = 0;
    else
      launch_ready = chance(ready_percent);
  end

endmodule
