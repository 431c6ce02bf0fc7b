rtl/sch_pkg.sv
rtl/sch_clock_gate.sv
rtl/sch_sram_256x64.sv
rtl/sch_sram_256x34.sv
rtl/sch_sram_2048x39.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x34.sv
tb/models/fakeram7_2048x39.sv
tests/periph/sch_sram_gate_tb.sv
