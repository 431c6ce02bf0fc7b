rtl/sch_pkg.sv
rtl/sch_sync_bit.sv
rtl/sch_reset_sync.sv
rtl/sch_tap.sv
rtl/sch_march_sequencer.sv
rtl/sch_mbist.sv
rtl/sch_clock_gate.sv
rtl/sch_sram_256x64.sv
rtl/sch_sram_2048x39.sv
rtl/sch_sram_256x34.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x34.sv
tests/periph/sch_bist_tb.sv
