rtl/sch_pkg.sv
rtl/sch_sync_bit.sv
rtl/sch_tap.sv
tests/periph/sch_tap_tb.sv
