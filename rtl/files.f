rtl/smd_clock_gate.sv
rtl/smd_sync.sv
rtl/smd_reset_sync.sv
rtl/smd_sram_256x64.sv
rtl/smd_ring_search.sv
rtl/smd_input.sv
rtl/smd_dispatch.sv
rtl/smd_lane.sv
rtl/smd_arbiter.sv
rtl/smd_xbar.sv
rtl/smd_bank.sv
rtl/smd_rob.sv
rtl/smd_table_port.sv
rtl/smd_regs.sv
rtl/smd_slice.sv
