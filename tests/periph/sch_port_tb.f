rtl/sch_pkg.sv
rtl/sch_reset_sync.sv
rtl/sch_port.sv
tests/periph/sch_port_tb.sv
