rtl/sch_pkg.sv
rtl/sch_reset_sync.sv
rtl/sch_ingress.sv
tests/periph/sch_ingress_tb.sv
