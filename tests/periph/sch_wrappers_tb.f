rtl/sch_clock_gate.sv
rtl/sch_reset_sync.sv
rtl/sch_sync_bit.sv
tests/periph/sch_wrappers_tb.sv
