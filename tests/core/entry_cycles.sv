// =============================================================================
// entry_cycles.sv : where in-flight entry cycles go in a bench window
// =============================================================================

// Runs as a second top beside the top-level testbench and reads the core by
// hierarchical names. It reports once for every measurement window of the
// bench (window_on).
module entry_cycles;
  import sch_pkg::*;

  localparam int N = N_INFLIGHT;

  // ===========================================================================
  // Per-entry times
  // ===========================================================================
  int   cycle = 0;
  logic window;
  logic window_before = 1'b0;
  int   allocated_at [N];
  int   completed_at [N];
  int   work_at      [N];
  int   kind         [N];
  bit   worked       [N];

  // kinds of allocation
  localparam int REPLICA = 0;
  localparam int ATOMIC  = 1;
  localparam int DIRECT  = 2;
  localparam int ENGINE  = 3;

  // ===========================================================================
  // Sums over the window
  // ===========================================================================
  longint samples;
  longint used_sum;
  longint reserve_sum;
  real    to_work_sum [4];
  int     to_work_count [4];
  real    release_sum;
  int     release_count;
  real    hold_sum;
  int     hold_count;
  real    life_sum;
  int     life_count;

  task automatic clear();
    samples       = 0;
    used_sum      = 0;
    reserve_sum   = 0;
    release_sum   = 0.0;
    release_count = 0;
    hold_sum      = 0.0;
    hold_count    = 0;
    life_sum      = 0.0;
    life_count    = 0;
    for (int k = 0; k < 4; k++) begin
      to_work_sum[k]   = 0.0;
      to_work_count[k] = 0;
    end
  endtask

  initial clear();

  // ===========================================================================
  // Sampling
  // ===========================================================================
  always @(posedge tartu_sch_tb.dut.clk) begin
    cycle++;
    window = tartu_sch_tb.window_on;
    if (window) begin
      samples++;
      used_sum    += tartu_sch_tb.dut.used_count;
      reserve_sum += tartu_sch_tb.dut.reserve_count;
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (tartu_sch_tb.dut.pin_work_valid[p] && tartu_sch_tb.dut.pin_work_ready[p]) begin
        automatic int handle = tartu_sch_tb.dut.pin_work_data[p][71:64];
        automatic logic grant = tartu_sch_tb.dut.pin_work_data[p][31:30] == TAG_GRANT;
        if (handle < N && !grant && !worked[handle]) begin
          worked[handle]  = 1'b1;
          work_at[handle] = cycle;
          if (window) begin
            to_work_sum[kind[handle]] += real'(cycle - allocated_at[handle]);
            to_work_count[kind[handle]]++;
          end
        end
      end
      if (tartu_sch_tb.dut.pin_cmd_valid[p] && tartu_sch_tb.dut.pin_cmd_ready[p]
          && tartu_sch_tb.dut.pin_cmd_data[p][1:0] == CMD_COMPLETE) begin
        automatic int handle = tartu_sch_tb.dut.pin_cmd_data[p][9:2];
        if (handle < N) begin
          completed_at[handle] = cycle;
          if (window && worked[handle]) begin
            hold_sum += real'(cycle - work_at[handle]);
            hold_count++;
          end
        end
      end
    end

    if (window_before && !window) report();
    window_before = window;
  end

  for (genvar i = 0; i < N; i++) begin : g_entry
    always @(posedge tartu_sch_tb.dut.clk) begin
      if (tartu_sch_tb.dut.u_inflight.g_entry[i].allocated) begin
        allocated_at[i] = cycle + 1;
        worked[i]       = 1'b0;
        kind[i]         = tartu_sch_tb.dut.replica_alloc                       ? REPLICA
                        : tartu_sch_tb.dut.engine_alloc_entry.atomic_arrival ? ATOMIC
                        : tartu_sch_tb.dut.engine_alloc_entry.delivered      ? DIRECT
                        :                                                       ENGINE;
      end
      if (tartu_sch_tb.dut.u_inflight.g_entry[i].released && window) begin
        life_sum += real'(cycle + 1 - allocated_at[i]);
        life_count++;
        if (completed_at[i] > allocated_at[i]) begin
          release_sum += real'(cycle + 1 - completed_at[i]);
          release_count++;
        end
      end
    end
  end

  // ===========================================================================
  // Report
  // ===========================================================================
  function automatic real mean(real sum, int count);
    return count > 0 ? sum / real'(count) : 0.0;
  endfunction

  task automatic report();
    $display("entry cycles: %0d samples, %.2f entries in use, %.2f reserved for replicas",
             samples, real'(used_sum) / real'(samples), real'(reserve_sum) / real'(samples));
    $display("entry cycles: allocation to work transfer %.2f (replica %.2f x %0d, ATOMIC arrival %.2f x %0d, direct %.2f x %0d, through the engine %.2f x %0d)",
             mean(to_work_sum[0] + to_work_sum[1] + to_work_sum[2] + to_work_sum[3],
                  to_work_count[0] + to_work_count[1] + to_work_count[2] + to_work_count[3]),
             mean(to_work_sum[REPLICA], to_work_count[REPLICA]), to_work_count[REPLICA],
             mean(to_work_sum[ATOMIC], to_work_count[ATOMIC]), to_work_count[ATOMIC],
             mean(to_work_sum[DIRECT], to_work_count[DIRECT]), to_work_count[DIRECT],
             mean(to_work_sum[ENGINE], to_work_count[ENGINE]), to_work_count[ENGINE]);
    $display("entry cycles: hold %.2f, COMPLETE at the pins to free entry %.2f, allocation to free entry %.2f",
             mean(hold_sum, hold_count), mean(release_sum, release_count), mean(life_sum, life_count));
    clear();
  endtask

endmodule
