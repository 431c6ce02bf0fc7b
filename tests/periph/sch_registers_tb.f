rtl/sch_pkg.sv
rtl/sch_sync_bit.sv
rtl/sch_reset_sync.sv
rtl/sch_apb_bridge.sv
rtl/sch_registers.sv
tests/periph/sch_registers_tb.sv
